#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist


def reset_removed(text, register):
    names = set(re.findall(r'\\(' + re.escape(register) + r'(?:\$\S*)?)\s+\(', text))
    names |= set(re.findall(r'(?<=\s)(' + re.escape(register) + r')\s*\(', text))
    if len(names) != 1:
        raise netlist.NetlistError(f'{len(names)} registers named {register} in the netlist')
    name = names.pop()
    start, end = netlist.instance_block(text, name)
    block, count = re.subn(r'\.RESET_B\s*\(\s*.*?\s*\)(\s*[,)])', lambda match: ".RESET_B(1'b1)" + match.group(1), text[start:end],
                           count=1, flags=re.S)
    if count != 1:
        raise netlist.NetlistError(f'{name} has no RESET_B')
    return text[:start] + block + text[end:], name


def prepare(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    sources = []
    note = ''
    if arguments.rtl:
        sources = list(arguments.rtl)
        if arguments.case:
            copy = os.path.join(arguments.out, 'case')
            shutil.rmtree(copy, ignore_errors=True)
            for source in sources:
                os.makedirs(os.path.join(copy, os.path.dirname(source)), exist_ok=True)
                shutil.copy(source, os.path.join(copy, source))
            patch = subprocess.run(['patch', '-p1', '-s', '-d', copy, '-i', os.path.abspath(arguments.case)],
                                   capture_output=True, text=True)
            if patch.returncode != 0:
                raise netlist.NetlistError(f'{arguments.case} does not apply: {patch.stdout.strip()} {patch.stderr.strip()}')
            sources = [os.path.join(copy, source) for source in sources]
            note = f'case {arguments.case} applied to a copy of the RTL'
    else:
        sources = [arguments.top, arguments.bank]
        if arguments.case:
            edits = netlist.read_case(arguments.case)
            text = open(arguments.top).read()
            for words in edits:
                if words[0] != 'reset_removed' or len(words) != 2:
                    raise netlist.NetlistError(f'{arguments.case}: unknown edit {" ".join(words)}')
                text, name = reset_removed(text, words[1])
                note += f'case {arguments.case}: {name} has RESET_B tied high\n'
            sources[0] = os.path.join(arguments.out, 'fdb_top.case.v')
            open(sources[0], 'w').write(text)
    with open(os.path.join(arguments.out, 'files.f'), 'w') as files:
        if not arguments.rtl:
            files.write('-nospecify\n')
        for model in netlist.model_files():
            files.write(f'-v {model}\n')
        for source in sources:
            files.write(f'{source}\n')
        files.write(f'{arguments.testbench}\n')
    open(os.path.join(arguments.out, 'note.txt'), 'w').write(note)


def judge(arguments):
    note = open(os.path.join(arguments.out, 'note.txt')).read().strip()
    if note:
        print(note)
    verdicts = []
    for line in open(arguments.log, errors='replace'):
        if line.startswith('RESET X'):
            print(line.rstrip())
            if line.startswith(('RESET X PASS', 'RESET X FAIL')):
                verdicts.append(line.split()[2].rstrip(':'))
    if verdicts == ['PASS']:
        return 0
    if not verdicts:
        print(f'RESET X FAIL: the simulation gave no verdict ({arguments.log})')
    return 1


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest='step', required=True)
    first = sub.add_parser('prepare')
    first.add_argument('--rtl', nargs='*')
    first.add_argument('--top')
    first.add_argument('--bank')
    first.add_argument('--testbench', required=True)
    first.add_argument('--out', required=True)
    first.add_argument('--case')
    second = sub.add_parser('judge')
    second.add_argument('--out', required=True)
    second.add_argument('--log', required=True)
    arguments = parser.parse_args()
    try:
        if arguments.step == 'prepare':
            if not arguments.rtl and not (arguments.top and arguments.bank):
                raise netlist.NetlistError('give the RTL, or the top and bank netlists')
            prepare(arguments)
            return 0
        return judge(arguments)
    except (netlist.NetlistError, OSError) as error:
        print(f'RESET X FAIL: {error}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
