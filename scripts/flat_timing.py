#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys

LEVELS = ('fdb_bank', 'fdb_top')
BANKS = ('u_bank0', 'u_bank1', 'u_bank2', 'u_bank3')
PORTS = tuple(f'u_port{port}' for port in range(8))
SESSIONS = (('func', 'slow'), ('shift', 'slow'), ('func', 'fast'), ('shift', 'fast'))
CORNER_NAMES = {'slow': 'slow_1p08V_125C', 'fast': 'fast_1p32V_m40C'}
TREE_STAGES = re.compile(r'_(cts|clock_tree|route|finish)$')
ROUTED_STAGES = re.compile(r'_(route|finish)$')

# reset assertion groups and their sizes: the A_MEN, A_WEN and A_REN pins of three SRAMs a bank, and
# a port's tx_valid, tx_data, tx_last, tx_error, egress_valid and egress_mask registers
RESET_SESSION = ('func', 'slow')
RESET_BANK = (3, 9)
RESET_PORT = (20, 20)


class FlatError(Exception):
    pass


def session_file(folder, mode, corner):
    return os.path.join(folder, f'{corner}_{mode}.tsv')


def tcl_list(items):
    return '{' + ' '.join(items) + '}'


def prepare(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    levels = {}
    for level, stage, final, netlist, spef in ((
            'fdb_bank', arguments.bank_stage, arguments.bank_final, arguments.bank_netlist, arguments.bank_spef), (
            'fdb_top', arguments.top_stage, arguments.top_final, arguments.top_netlist, arguments.top_spef)):
        if not os.path.exists(netlist):
            raise FlatError(f'{level}: no netlist {netlist}')
        if spef and not os.path.exists(spef):
            raise FlatError(f'{level}: no parasitics {spef}')
        levels[level] = {'stage': stage, 'final': final, 'netlist': netlist, 'spef': spef,
                         'tree': bool(TREE_STAGES.search(stage)), 'routed': bool(ROUTED_STAGES.search(stage)),
                         'def': arguments.bank_def if level == 'fdb_bank' else arguments.top_def}
    tree = all(level['tree'] for level in levels.values())
    libraries = {corner: [os.environ[f'LIB_{name}'], os.environ[f'SRAM_LIB_{name}']]
                 for corner, name in (('slow', 'SLOW'), ('fast', 'FAST'))}
    with open(os.path.join(arguments.out, 'inputs.tcl'), 'w') as inputs:
        inputs.write(f'set libraries {{slow {tcl_list(libraries["slow"])} fast {tcl_list(libraries["fast"])}}}\n')
        inputs.write(f'set bank_netlist {levels["fdb_bank"]["netlist"]}\n')
        inputs.write(f'set top_netlist {levels["fdb_top"]["netlist"]}\n')
        inputs.write(f'set bank_sdc {arguments.bank_sdc}\n')
        inputs.write(f'set top_sdc {{func {arguments.top_sdc} shift {arguments.top_shift_sdc}}}\n')
        inputs.write(f'set clock_tree {int(tree)}\n')
        inputs.write(f'set top_spef "{levels["fdb_top"]["spef"]}"\n')
        inputs.write(f'set bank_spef "{levels["fdb_bank"]["spef"]}"\n')
        inputs.write(f'set banks {tcl_list(BANKS)}\n')
    json.dump({'levels': levels, 'tree': tree, 'signoff': {'fdb_bank': arguments.bank_signoff, 'fdb_top': arguments.top_signoff}},
              open(os.path.join(arguments.out, 'inputs.json'), 'w'), indent=1)
    for mode, corner in SESSIONS:
        base = session_file(arguments.out, mode, corner)
        for path in (base, base + '.bank.sdc', base + '.reset.rpt'):
            if os.path.exists(path):
                os.remove(path)


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def read_session(folder, mode, corner):
    path = session_file(folder, mode, corner)
    if not os.path.exists(path):
        raise FlatError(f'the {corner} {mode} session wrote no results ({path})')
    session = {'paths': {'setup': [], 'hold': []}, 'registers': {}, 'levels': {}, 'port_registers': {},
               'inputs': {}, 'outputs': {}, 'notes': [],
               'reset': {'start': None, 'groups': {}, 'registers': {}, 'paths': {}, 'held': {},
                         'closing': {}, 'sources': {}}}
    ended = False
    for line in open(path):
        words = line.rstrip('\n').split('\t')
        kind = words[0]
        if kind == 'end':
            ended = True
        elif kind == 'period':
            session['period'] = float(words[1])
        elif kind == 'note':
            session['notes'].append(words[1])
        elif kind == 'path':
            slack = number(words[3])
            if slack is None:
                raise FlatError(f'{path}: path without a slack: {line.strip()}')
            session['paths'][words[1]].append((slack, words[2]))
        elif kind == 'register':
            early, late = number(words[3]), number(words[4])
            if early is None or late is None:
                raise FlatError(f'{path}: register {words[2]} has no clock arrival')
            session['registers'][words[2]] = (early + late) / 2
            session['levels'][words[2]] = words[1]
        elif kind == 'port_register':
            key = words[1] if len(words) < 4 else f'{words[1]}/{words[3]}'
            session['port_registers'].setdefault(key, set()).add(words[2])
        elif kind.startswith('reset_'):
            read_reset(session['reset'], kind, words, path, line)
        elif kind in ('pin_input', 'pin_output'):
            table = session['inputs'] if kind == 'pin_input' else session['outputs']
            table[(words[1], words[2])] = (number(words[3]), number(words[4]))
        else:
            raise FlatError(f'{path}: unparsed line: {line.strip()}')
    if not ended:
        raise FlatError(f'the {corner} {mode} session ended early ({path})')
    sdc = path + '.bank.sdc'
    if not os.path.exists(sdc):
        raise FlatError(f'the {corner} {mode} session wrote no bank constraints ({sdc})')
    session['budgets'] = read_budgets(sdc)
    return session


def read_reset(reset, kind, words, path, line):
    try:
        if kind == 'reset_start':
            reset['start'], reset['start_pin'] = words[1], words[2]
        elif kind == 'reset_group':
            reset['groups'][words[2]] = (words[1], int(words[3]), int(words[4]))
        elif kind == 'reset_register':
            reset['registers'][words[1]] = words[2]
        elif kind == 'reset_path':
            slack = number(words[3])
            if slack is None and words[3] != 'none':
                raise ValueError
            reset['paths'].setdefault(words[1], []).append((words[2], slack))
        elif kind == 'reset_held':
            reset['held'].setdefault(words[1], []).append((words[2], words[3], words[4]))
        elif kind == 'reset_closing':
            if len(words) != 9:
                raise ValueError
            reset['closing'][words[1]] = tuple(int(word) for word in words[2:])
        elif kind == 'reset_source':
            if words[3] not in ('inside', 'outside'):
                raise ValueError
            reset['sources'].setdefault(words[1], []).append((words[2], words[3]))
        else:
            raise ValueError
    except (IndexError, ValueError):
        raise FlatError(f'{path}: unparsed line: {line.strip()}') from None


# port delays and uncertainty from the bank's constraints as written back by the timer
def read_budgets(path):
    budgets = {'input': {}, 'output': {}, 'uncertainty': {}}
    for line in open(path):
        match = re.match(r'set_(input|output)_delay\s+(\S+)\s.*-(min|max)\b.*\[get_ports \{(.+?)\}\]', line)
        if match:
            budgets[match.group(1)].setdefault(match.group(4), {})[match.group(3)] = float(match.group(2))
            continue
        match = re.match(r'set_clock_uncertainty\s+-(setup|hold)\s+(\S+)', line)
        if match:
            budgets['uncertainty'][match.group(1)] = float(match.group(2))
    if not budgets['input'] or not budgets['output'] or len(budgets['uncertainty']) != 2:
        raise FlatError(f'{path}: no port delays or uncertainty found')
    return budgets


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as file:
        for block in iter(lambda: file.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def signoff_figures(report, definition):
    if not report or not os.path.exists(report):
        return None, 'no sign-off run'
    data = json.load(open(report))
    note = ''
    recorded = {path: digest for path, digest in data.get('inputs', {}).items() if path.endswith('.def')}
    if definition and os.path.exists(definition):
        if sha256(definition) not in recorded.values():
            note = f'sign-off ran on another layout ({", ".join(recorded) or "none recorded"})'
    else:
        note = f'sign-off ran on {", ".join(recorded) or "an unrecorded layout"}'
    return data.get('figures', {}), note


def load(folder):
    state = json.load(open(os.path.join(folder, 'inputs.json')))
    sessions = {}
    for mode, corner in SESSIONS:
        sessions[(mode, corner)] = read_session(folder, mode, corner)
    return state, sessions


def describe_inputs(state):
    lines = []
    problems = []
    for level in LEVELS:
        info = state['levels'][level]
        text = f'{level}: stage {info["stage"]}'
        if info['stage'] != info['final']:
            text += f' (the final stage {info["final"]} is not built yet)'
        text += f', netlist {info["netlist"]}'
        if info['spef']:
            text += f', parasitics {info["spef"]}'
        else:
            text += ', no parasitics (not routed)'
            problems.append(f'{level} has no extracted parasitics at {info["stage"]}')
        if not info['tree']:
            text += ', no clock tree'
            problems.append(f'{level} has no clock tree at {info["stage"]}, so every clock is ideal')
        lines.append(text)
    return lines, problems


def judge(arguments):
    try:
        state, sessions = load(arguments.out)
    except (FlatError, OSError, ValueError, json.JSONDecodeError) as error:
        print(f'FLAT TIMING FAIL: {error}')
        return 1
    lines, problems = describe_inputs(state)
    for line in lines:
        print(line)
    for note in sorted({note for session in sessions.values() for note in session['notes']}):
        print(note)

    reports = {level: signoff_figures(state['signoff'][level], state['levels'][level]['def']) for level in LEVELS}
    for level in LEVELS:
        if reports[level][1]:
            print(f'{level}: {reports[level][1]}')
    print()
    print(f'{"mode":6} {"corner":7} {"check":6} {"flat":>8}  {"fdb_bank":>9} {"fdb_top":>9}  worst endpoint')
    negative = []
    for (mode, corner), session in sessions.items():
        for side in ('setup', 'hold'):
            if side == 'setup' and corner != 'slow':
                continue
            paths = sorted(session['paths'][side])
            if not paths:
                problems.append(f'no {side} path was timed in {mode} at the {corner} corner')
                continue
            slack, endpoint = paths[0]
            own = []
            for level in LEVELS:
                figures = reports[level][0]
                value = None if figures is None else figures.get(f'{side}_slack_{mode}_{CORNER_NAMES[corner]}_ns')
                own.append('-' if value is None else f'{value:+.3f}')
            print(f'{mode:6} {corner:7} {side:6} {slack:+8.3f}  {own[0]:>9} {own[1]:>9}  {endpoint}')
            if slack < 0:
                negative.append(f'{side} {slack:+.3f} ns in {mode} at {corner}')
    print()
    reset_lines, reset_failures = judge_reset(arguments.out, sessions[RESET_SESSION])
    for line in reset_lines:
        print(line)
    print()
    failures = negative + reset_failures + problems
    if failures:
        print('FLAT TIMING FAIL: ' + '; '.join(failures))
        return 1
    print('FLAT TIMING PASS: no negative slack across both levels')
    return 0


# the resets held at 0 by case analysis, and their ordinary setup paths to the same pins
def judge_reset(folder, session):
    reset = session['reset']
    mode, corner = RESET_SESSION
    if reset['start'] is None:
        return [], [f'the {corner} {mode} session has no reset assertion results']
    lines = [f'reset assertion in {mode} at {corner}: case analysis 0 on each bank\'s rst_n and on {reset["start_pin"]}, '
             f'paths in {session_file(folder, mode, corner)}.reset.rpt']
    failures = []
    groups = {'bank': [], 'port': []}
    for group, (kind, cells, pins) in reset['groups'].items():
        if kind not in groups:
            failures.append(f'unexpected reset assertion group {group}')
            continue
        groups[kind].append(group)
    for kind, names in (('bank', BANKS), ('port', PORTS)):
        unexpected = sorted(set(groups[kind]) - set(names))
        if unexpected:
            failures.append(f'unexpected reset assertion groups: {", ".join(unexpected)}')

    lines.append(f'{"bank":8} {"macros":>6} {"enables":>7} {"held 0":>6} {"timed":>5} {"slack":>8}  worst endpoint')
    for bank in BANKS:
        if bank not in reset['groups']:
            failures.append(f'no reset assertion result for {bank}')
            continue
        _, macros, pins = reset['groups'][bank]
        if (macros, pins) != RESET_BANK:
            failures.append(f'{bank} has {macros} SRAMs and {pins} enables, not {RESET_BANK[0]} and {RESET_BANK[1]}')
        held = reset['held'].get(bank, [])
        loose = [f'{pin} {value}' for pin, _, value in held if value != '0']
        fixed = [f'{pin} {value}' for pin, value, _ in held if value in ('0', '1')]
        if len(held) != pins:
            failures.append(f'{bank}: {len(held)} of {pins} enables evaluated with rst_n at 0')
        if loose:
            failures.append(f'{bank}: {len(loose)} of {pins} enables not held at 0 by rst_n ({shortened(loose)})')
        if fixed:
            failures.append(f'{bank}: {len(fixed)} enables constant without the case analysis ({shortened(fixed)})')
        register = reset['registers'].get(bank, 'none')
        if register == 'none':
            failures.append(f'{bank}: no bank_reset_q register found')
        timed, row = reset_timing(bank, register, pins, reset['paths'].get(bank, []), failures)
        lines.append(f'{bank:8} {macros:6} {pins:7} {len(held) - len(loose):6} {timed:5} {row}')

    lines.append(f'{"port":8} {"registers":>9} {"D pins":>6} {"paths":>5} {"sources":>7} {"outside":>7} '
                 f'{"own":>3} {"constant":>8} {"timed":>5} {"slack":>8}  worst endpoint')
    for port in PORTS:
        if port not in reset['groups']:
            failures.append(f'no reset assertion result for {port}')
            continue
        _, registers, pins = reset['groups'][port]
        if (registers, pins) != RESET_PORT:
            failures.append(f'{port} has {registers} transmit output registers and {pins} D pins, '
                            f'not {RESET_PORT[0]} and {RESET_PORT[1]}')
        if port not in reset['closing']:
            failures.append(f'{port}: no startpoints evaluated with the reset at 0')
            continue
        endpoints, paths, limited, outside_free, own, assignments, constant = reset['closing'][port]
        sources = reset['sources'].get(port, [])
        outside = [name for name, place in sources if place == 'outside']
        if endpoints != pins:
            failures.append(f'{port}: {endpoints} of {pins} D pins evaluated with the reset at 0')
        if not assignments:
            failures.append(f'{port}: {own} outputs of its own registers in the fan-in are too many to enumerate, '
                            f'so the D pins with the reset at 0 were not decided')
        elif constant != assignments:
            failures.append(f'{port}: D pins not constant under {assignments - constant} of {assignments} assignments '
                            f'of its own registers with the reset at 0 (startpoints outside: {shortened(outside) or "none"})')
        if not paths:
            failures.append(f'{port}: no path to the D pins with the reset at 0')
        if limited:
            failures.append(f'{port}: the paths with the reset at 0 reached the search limit at an endpoint')
        if not outside_free:
            failures.append(f'{port}: no startpoint outside the transmit output registers even without the case analysis')
        timed, row = reset_timing(port, reset['start'], pins, reset['paths'].get(port, []), failures)
        lines.append(f'{port:8} {registers:9} {endpoints:6} {paths:5} {len(sources):7} {len(outside):7} '
                     f'{own:3} {f"{constant}/{assignments}":>8} {timed:5} {row}')
    return lines, failures


def shortened(names):
    return ', '.join(names[:3] + (['...'] if len(names) > 3 else []))


# ordinary setup slack from the group's reset register to each of its pins
def reset_timing(group, register, pins, paths, failures):
    found = [(slack, pin) for pin, slack in paths if slack is not None]
    if len(paths) != pins:
        failures.append(f'{group}: {len(paths)} of {pins} pins timed from {register}')
    if len(found) != len(paths):
        failures.append(f'{group}: no ordinary path from {register} to {len(paths) - len(found)} of {pins} pins')
    if not found:
        return 0, f'{"none":>8}  -'
    slack, pin = min(found)
    if slack < 0:
        failures.append(f'{group}: reset setup {slack:+.3f} ns at {pin}')
    return len(found), f'{slack:+8.3f}  {pin}'


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest='step', required=True)
    first = sub.add_parser('prepare')
    for level in ('bank', 'top'):
        first.add_argument(f'--{level}-stage', required=True)
        first.add_argument(f'--{level}-final', required=True)
        first.add_argument(f'--{level}-netlist', required=True)
        first.add_argument(f'--{level}-spef', default='')
        first.add_argument(f'--{level}-def', default='')
        first.add_argument(f'--{level}-signoff', default='')
    first.add_argument('--bank-sdc', required=True)
    first.add_argument('--top-sdc', required=True)
    first.add_argument('--top-shift-sdc', required=True)
    first.add_argument('--out', required=True)
    second = sub.add_parser('judge')
    second.add_argument('--out', required=True)
    arguments = parser.parse_args()
    if arguments.step == 'prepare':
        try:
            prepare(arguments)
        except (FlatError, KeyError, OSError) as error:
            print(f'FLAT TIMING FAIL: {error}')
            return 1
        return 0
    return judge(arguments)


if __name__ == '__main__':
    sys.exit(main())
