#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

BANKS = 4
BANK_CHAINS = 4
TOP_CHAINS = 8
# inputs in the order of the testbench's stream: bank chains first, then the top's
INPUTS = [f'scan_bank_in[{index}]' for index in range(BANK_CHAINS)] + [f'scan_top_in[{index}]' for index in range(TOP_CHAINS)]
OUTPUTS = [f'scan_bank{bank}_out[{index}]' for bank in range(BANKS) for index in range(BANK_CHAINS)] + \
    [f'scan_top_out[{index}]' for index in range(TOP_CHAINS)]
TRAILER = 40


class ChainError(Exception):
    pass


def expected_input(output):
    bank = re.match(r'scan_bank\d_out\[(\d+)\]$', output)
    if bank:
        return f'scan_bank_in[{bank.group(1)}]'
    return output.replace('scan_top_out', 'scan_top_in')


# from an output port back to an input port: scan flops through SCD, buffers and inverters between them
def trace(design, output):
    net = output
    length = 0
    inversions = 0
    seen = set()
    while True:
        source, flips = design.source(net)
        inversions += flips
        if source is None:
            raise ChainError(f'undriven net after {length} flops')
        cell, pin = source
        if cell == 'port':
            return pin, length, inversions
        if cell == 'constant':
            raise ChainError(f'tied to {pin} after {length} flops')
        master, connections = design.cells[cell]
        if not netlist.SCAN_FLOP.match(master) or pin != 'Q':
            raise ChainError(f'passes {cell} ({master}.{pin}) after {length} flops')
        if cell in seen:
            raise ChainError(f'loops back to {cell}')
        seen.add(cell)
        length += 1
        net = connections.get('SCD')
        if net is None:
            raise ChainError(f'{cell} has no SCD connection')


def level_of(cell):
    match = re.match(r'(u_bank\d)/', cell)
    return match.group(1) if match else 'fdb_top'


def bank_reset_edit(design, text, bank):
    instance = f'u_bank{bank}'
    if instance not in design.cells:
        raise netlist.NetlistError(f'no instance {instance}')

    # the cone of the bank's reset back to registers and ports
    registers = set()
    ports = set()
    stack = [design.cells[instance][1]['rst_n']]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source = design.driver(net)
        if source is None:
            raise netlist.NetlistError(f'{instance}.rst_n: undriven net {net}')
        cell, pin = source
        if cell == 'port':
            ports.add(pin)
            continue
        if cell == 'constant':
            continue
        master, connections = design.cells[cell]
        if netlist.FLOP.match(master):
            registers.add(cell)
            continue
        stack.extend(bit for name, bit in connections.items() if name.split('[')[0] not in design.outputs[master])
    if len(registers) != 1 or 'test_mode' not in ports:
        raise netlist.NetlistError(f'{instance}.rst_n: expected one register and test_mode in its cone, '
                                   f'found {sorted(registers)} and {sorted(ports)}')
    register = registers.pop()

    # the register's output takes the multiplexer's place, as with its select held in function mode
    register_block = netlist.instance_block(text, register)
    q_text = re.search(r'\.Q\s*\(\s*(.*?)\s*\)\s*[,)]', text[register_block[0]:register_block[1]], re.S)
    if q_text is None:
        raise netlist.NetlistError(f'{register} has no Q connection in the netlist text')
    start, end = netlist.instance_block(text, instance)
    block = text[start:end]
    edited, count = re.subn(r'\.rst_n\s*\(\s*.*?\s*\)(\s*[,)])', lambda match: f'.rst_n({q_text.group(1)} )' + match.group(1), block,
                            count=1, flags=re.S)
    if count != 1:
        raise netlist.NetlistError(f'{instance} has no rst_n connection in the netlist text')
    return text[:start] + edited + text[end:], register


def prepare(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    models = netlist.model_files()
    outputs = netlist.cell_outputs(models)
    top_path = arguments.top
    note = ''
    if arguments.case:
        for words in netlist.read_case(arguments.case):
            if words[0] != 'bank_reset_function' or len(words) != 2:
                raise netlist.NetlistError(f'{arguments.case}: unknown edit {" ".join(words)}')
            modules = netlist.read([arguments.top, arguments.bank])
            bank_outputs = dict(outputs)
            bank_outputs['fdb_bank'] = {port for port, direction in modules['fdb_bank'].directions.items() if direction == 'output'}
            del modules['fdb_bank']
            design = netlist.Design(modules, 'fdb_top', bank_outputs)
            text, register = bank_reset_edit(design, open(top_path).read(), int(words[1]))
            top_path = os.path.join(arguments.out, 'fdb_top.case.v')
            open(top_path, 'w').write(text)
            note = f'case {arguments.case}: u_bank{words[1]}.rst_n taken from {register}'

    design = netlist.Design(netlist.read([top_path, arguments.bank]), 'fdb_top', outputs)
    chains = []
    on_chain = set()
    for output in OUTPUTS:
        chain = {'output': output, 'expected_input': expected_input(output)}
        try:
            chain['input'], chain['length'], chain['inversions'] = trace(design, output)
        except ChainError as error:
            chain['error'] = str(error)
        chains.append(chain)
    for chain in chains:
        if 'length' in chain:
            net = chain['output']
            for _ in range(chain['length']):
                cell = design.source(net)[0][0]
                on_chain.add(cell)
                net = design.cells[cell][1]['SCD']
    registers = {}
    for cell, (master, _) in design.cells.items():
        if netlist.FLOP.match(master):
            counts = registers.setdefault(level_of(cell), [0, 0])
            counts[0] += 1
            counts[1] += cell in on_chain
    cycles = max([chain.get('length', 0) for chain in chains]) + TRAILER
    json.dump({'chains': chains, 'registers': registers, 'cycles': cycles, 'top': top_path, 'bank': arguments.bank, 'note': note},
              open(os.path.join(arguments.out, 'chains.json'), 'w'), indent=1)
    with open(os.path.join(arguments.out, 'files.f'), 'w') as files:
        files.write('-nospecify\n')
        for model in models:
            files.write(f'-v {model}\n')
        files.write(f'{top_path}\n{arguments.bank}\n{arguments.testbench}\n+cycles={cycles}\n')


def stream(index, cycle):
    if cycle == index:
        return '1'
    if cycle < 16:
        return '0'
    return '1' if (cycle - 16 + index) % 4 >= 2 else '0'


def judge(arguments):
    state = json.load(open(os.path.join(arguments.out, 'chains.json')))
    if state['note']:
        print(state['note'])
    samples = {}
    finished = False
    for line in open(arguments.log, errors='replace'):
        words = line.split()
        if words == ['SHIFT', 'END']:
            finished = True
        elif words[:1] == ['SHIFT']:
            if len(words) != 9:
                raise ValueError(f'unparsed line in {arguments.log}: {line.strip()}')
            # bits as printed, most significant first, turned so that position i holds bit i
            inputs = words[2][::-1] + words[3][::-1]
            outputs = ''.join(word[::-1] for word in words[4:9])
            samples[int(words[1])] = (inputs, outputs)
    cycles = state['cycles']
    if not finished or sorted(samples) != list(range(cycles)):
        print(f'SCAN SHIFT FAIL: the simulation did not finish its {cycles} cycles ({arguments.log})')
        return 1

    failures = 0
    print(f'{"chain":22} {"input":18} {"flops":>6} {"inv":>4} {"seen":>6}  result')
    for index, chain in enumerate(state['chains']):
        output = chain['output']
        if 'error' in chain:
            print(f'{output:22} {"-":18} {"-":>6} {"-":>4} {"-":>6}  FAIL  {chain["error"]}')
            failures += 1
            continue
        problems = []
        if chain['input'] != chain['expected_input']:
            problems.append(f'starts at {chain["input"]}')
        source = INPUTS.index(chain['input'])
        length = chain['length']
        observed = []
        for cycle in range(cycles):
            observed.append(samples[cycle][1][index])
        seen = next((cycle for cycle in range(cycles) if observed[cycle] == ('0' if chain['inversions'] % 2 else '1')), None)
        delay = '-' if seen is None else str(seen - source + 1)
        for cycle in range(cycles):
            if cycle < length - 1:
                expected = 'x'
            else:
                bit = samples[cycle - length + 1][0][source]
                expected = bit if chain['inversions'] % 2 == 0 else '10'[int(bit)]
            if observed[cycle] != expected:
                problems.append(f'cycle {cycle}: {observed[cycle]} where {expected} is due')
                break
        result = 'pass' if not problems else 'FAIL  ' + '; '.join(problems)
        failures += bool(problems)
        print(f'{output:22} {chain["input"]:18} {length:6} {chain["inversions"]:4} {delay:>6}  {result}')

    print()
    for level, (total, chained) in sorted(state['registers'].items()):
        missing = total - chained
        print(f'{level:8} {total:6} registers, {chained} on the chains' + (f', {missing} on none: FAIL' if missing else ''))
        failures += missing > 0
    verdict = 'PASS' if failures == 0 else 'FAIL'
    print(f'SCAN SHIFT {verdict}: {len(state["chains"])} chains over {cycles} cycles of 40 ns')
    return 0 if failures == 0 else 1


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest='step', required=True)
    first = sub.add_parser('prepare')
    first.add_argument('--top', required=True)
    first.add_argument('--bank', required=True)
    first.add_argument('--testbench', required=True)
    first.add_argument('--out', required=True)
    first.add_argument('--case')
    second = sub.add_parser('judge')
    second.add_argument('--out', required=True)
    second.add_argument('--log', required=True)
    arguments = parser.parse_args()
    if arguments.step == 'prepare':
        try:
            prepare(arguments)
        except (netlist.NetlistError, OSError) as error:
            print(f'SCAN SHIFT FAIL: {error}')
            return 1
        return 0
    try:
        return judge(arguments)
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f'SCAN SHIFT FAIL: {error}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
