#!/usr/bin/env bash
# usage: equiv.sh TOP WORK NETLIST STAGES "RTL FILES" "LIBERTY FILES"
set -euo pipefail
top=$1 work=$2 netlist=$3 stages=$4 rtl=$5 libs=$6
root=$(pwd -P)
gatesyn=${GATESYN:-gatesyn}
eqcheck=${EQCHECK:-eqcheck}

# the checker refuses linked paths and inputs beside its job
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
mkdir -p "$work/in"

lib_args=()
lib_list=()
for lib in $libs; do
  lib_args+=(--lib "$lib")
  lib_list+=("'$lib'")
done

# scan outputs are tied low in the rtl and stitched in layout, so they are compared in neither
$gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $rtl > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }
python3 - "$netlist" "$top" "$work/in/net.v" <<'PY'
import re, sys
source, top, target = sys.argv[1:]
text = open(source).read()
head = re.search(r'\bmodule\s+' + re.escape(top) + r'\s*\(([^;]*)\);', text)
if not head:
    sys.exit(f'no module {top} in {source}')
ports = [p.strip() for p in head.group(1).split(',') if p.strip() != 'scan_out']
body_start = head.end()
body_end = text.index('endmodule', body_start)
body = text[body_start:body_end]
body, count = re.subn(r'\boutput\s+(\[[^\]]+\]\s*)?scan_out\s*;', lambda m: 'wire ' + (m.group(1) or '') + 'scan_out;', body)
if count != 1:
    sys.exit(f'scan_out is declared {count} times as an output of {top}')
text = text[:head.start()] + f'module {top}(' + ', '.join(ports) + ');' + body + text[body_end:]
open(target, 'w').write(text)
PY
cp -r "$stages" "$work/in/stages"

dont_care=""
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
  dont_care="golden_x: dont_care"
else
  dont_care="golden_x: free"
fi

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(IFS=,; echo "${lib_list[*]}")]
mode: replace
$dont_care
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${EQUIV_THREADS:-4}
budget_wall_s: 1500
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
set +e
$eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
case $status in
  0) echo "EQUIV PASS $top" ;;
  1) echo "EQUIV FAIL $top: not equivalent"; exit 1 ;;
  2) echo "EQUIV FAIL $top: no answer"; exit 1 ;;
  *) echo "EQUIV FAIL $top: exit $status"; exit 1 ;;
esac
