#!/usr/bin/env python3
# usage: bank_budget_lib.py BANK_NETLIST SIGNOFF_CONFIG OUTPUT
# an input budget B of the bank becomes a setup time of PERIOD - B at its pin, and an output
# budget B a clock to output delay of PERIOD - B, so the top is left exactly its share
import fnmatch
import os
import re
import sys
import tomllib

CAPACITANCE_PF = 0.005


def load_config(path):
    config = tomllib.load(open(path, 'rb'))
    merged = {'timing': {'clock': [], 'port': []}}
    for include in [config.get('include')] if isinstance(config.get('include'), str) else config.get('include', []):
        part = tomllib.load(open(include, 'rb'))
        merged['timing']['clock'] += part.get('timing', {}).get('clock', [])
        merged['timing']['port'] += part.get('timing', {}).get('port', [])
    merged['timing']['clock'] += config.get('timing', {}).get('clock', [])
    merged['timing']['port'] += config.get('timing', {}).get('port', [])
    return merged


def function_period(config):
    for clock in config['timing']['clock']:
        if 'func' in clock.get('modes', ['func']):
            return float(clock['period_ns'])
    sys.exit('no clock of mode func in the configuration')


def budget(config, port, key, period):
    for entry in config['timing']['port']:
        names = entry['name'] if isinstance(entry['name'], list) else [entry['name']]
        if names == ['*'] or 'func' not in entry.get('modes', ['func']):
            continue
        if any(fnmatch.fnmatchcase(port, name) for name in names):
            if f'{key}_ns' in entry:
                return float(entry[f'{key}_ns'][1])
            if f'{key}_pct' in entry:
                return period * float(entry[f'{key}_pct'][1]) / 100.0
    return None


def ports(netlist, top):
    text = open(netlist).read()
    start = re.search(r'\bmodule\s+' + re.escape(top) + r'\s*\(', text)
    if not start:
        sys.exit(f'no module {top} in {netlist}')
    body = text[start.end():text.index('endmodule', start.end())]
    found = []
    for direction, high, low, name in re.findall(r'^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;', body, re.M):
        width = int(high) - int(low) + 1 if high else 1
        found.append((direction, name, width))
    return found


def main():
    netlist, signoff, output = sys.argv[1:]
    config = load_config(signoff)
    period = function_period(config)
    lines = [
        'library (fdb_bank_budget) {',
        '  delay_model : table_lookup ;',
        '  time_unit : "1ns" ;',
        '  voltage_unit : "1V" ;',
        '  current_unit : "1mA" ;',
        '  capacitive_load_unit (1, pf) ;',
        '  pulling_resistance_unit : "1kohm" ;',
        '  leakage_power_unit : "1nW" ;',
        '  nom_process : 1 ;',
        '  nom_voltage : 1.08 ;',
        '  nom_temperature : 125 ;',
        '  operating_conditions (budget) { process : 1 ; voltage : 1.08 ; temperature : 125 ; }',
        '  default_operating_conditions : budget ;',
    ]
    found = ports(netlist, 'fdb_bank')
    for width in sorted({width for _, _, width in found if width > 1}):
        lines.append(f'  type (bus{width}) {{ base_type : array ; data_type : bit ; bit_width : {width} ; '
                     f'bit_from : {width - 1} ; bit_to : 0 ; downto : true ; }}')
    lines.append('  cell (fdb_bank) {')
    lines.append('    area : 0 ;')
    lines.append('    dont_use : true ;')
    lines.append('    dont_touch : true ;')
    for direction, name, width in found:
        if name == 'clk':
            lines.append(f'    pin (clk) {{ direction : input ; clock : true ; capacitance : {CAPACITANCE_PF} ; }}')
            continue
        key = 'input' if direction == 'input' else 'output'
        share = budget(config, name, key, period)
        if share is None:
            sys.exit(f'port {name} of fdb_bank has no {key} budget in {signoff}')
        inner = period - share
        if direction == 'input':
            arc = ('      timing () { related_pin : "clk" ; timing_type : setup_rising ; '
                   f'rise_constraint (scalar) {{ values ("{inner:.3f}") ; }} '
                   f'fall_constraint (scalar) {{ values ("{inner:.3f}") ; }} }}')
            head = f'direction : input ; capacitance : {CAPACITANCE_PF} ;'
        else:
            arc = ('      timing () { related_pin : "clk" ; timing_type : rising_edge ; '
                   f'cell_rise (scalar) {{ values ("{inner:.3f}") ; }} cell_fall (scalar) {{ values ("{inner:.3f}") ; }} '
                   'rise_transition (scalar) { values ("0.100") ; } fall_transition (scalar) { values ("0.100") ; } }')
            head = 'direction : output ;'
        if width > 1:
            lines.append(f'    bus ({name}) {{ bus_type : bus{width} ; {head}')
        else:
            lines.append(f'    pin ({name}) {{ {head}')
        lines.append(arc)
        lines.append('    }')
    lines.append('  }')
    lines.append('}')
    os.makedirs(os.path.dirname(output) or '.', exist_ok=True)
    with open(output, 'w') as out:
        out.write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
