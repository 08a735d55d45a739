#!/bin/sh
# usage: check_model.sh [-s CONSTANT=VALUE]... [-r RUMUR_OPTION]... [-e MESSAGE]... NAME SOURCE
# Without -e the model must complete with no error. With -e it must stop on
# an error and report every MESSAGE given. Such runs use one thread, so that
# the search is breadth first and the trace is the same on every run.
set -eu

build=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-300}

settings=""
options=""
expected=""
newline='
'
while getopts "s:r:e:" flag; do
  case $flag in
    s) settings="$settings$OPTARG$newline" ;;
    r) options="$options $OPTARG" ;;
    e) expected="$expected$OPTARG$newline" ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
[ -z "$expected" ] || threads=1
if [ $# -ne 2 ]; then
  echo "usage: $0 [-s CONSTANT=VALUE]... [-r RUMUR_OPTION]... [-e MESSAGE]... NAME SOURCE" >&2
  exit 2
fi
name=$1
source=$2
mkdir -p "$build"
model="$build/$name.m"
log="$build/$name.log"
cp "$source" "$model"

# constants are set on their own line, as "  NAME : VALUE;"
printf '%s' "$settings" | while IFS='=' read -r constant value; do
  [ -n "$constant" ] || continue
  if [ "$(grep -c "^  $constant : .*;\$" "$model")" -ne 1 ]; then
    echo "$name: constant $constant not found once in $source" >&2
    exit 1
  fi
  sed -i "s/^  $constant : .*;\$/  $constant : $value;/" "$model"
done

# shellcheck disable=SC2086
rumur --quiet --threads "$threads" $options --output "$build/$name.c" "$model"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

start=$(date +%s)
status=0
timeout "$limit" "$build/$name" > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log" | tail -n 1)

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, no result within $limit s" >&2
  exit 1
fi

if [ -z "$expected" ]; then
  if [ "$status" -ne 0 ] || ! grep -q "No error found" "$log"; then
    echo "$name: FAIL, error found (see $log)" >&2
    exit 1
  fi
  echo "$name: pass, $states states, $seconds s"
  exit 0
fi

if [ "$status" -eq 0 ] || ! grep -q "error(s) found" "$log"; then
  echo "$name: FAIL, expected error not found (see $log)" >&2
  exit 1
fi
printf '%s' "$expected" | while IFS= read -r message; do
  if ! grep -qF -- "$message" "$log"; then
    echo "$name: FAIL, stopped without reporting \"$message\" (see $log)" >&2
    exit 1
  fi
done
echo "$name: expected error found, $states states, $seconds s"
