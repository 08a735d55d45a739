#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys

LEVELS = ('fdb_bank', 'fdb_top')
BANKS = ('u_bank0', 'u_bank1', 'u_bank2', 'u_bank3')
SESSIONS = (('func', 'slow'), ('shift', 'slow'), ('func', 'fast'), ('shift', 'fast'))
CORNER_NAMES = {'slow': 'slow_1p08V_125C', 'fast': 'fast_1p32V_m40C'}
TREE_STAGES = re.compile(r'_(cts|clock_tree|route|finish)$')
ROUTED_STAGES = re.compile(r'_(route|finish)$')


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
        for path in (session_file(arguments.out, mode, corner), session_file(arguments.out, mode, corner) + '.bank.sdc'):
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
               'inputs': {}, 'outputs': {}, 'notes': []}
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
    failures = negative + problems
    if failures:
        print('FLAT TIMING FAIL: ' + '; '.join(failures))
        return 1
    print('FLAT TIMING PASS: no negative slack across both levels')
    return 0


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
