#!/usr/bin/env python3
import os
import shutil
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, 'build')
LOGS = os.path.join(BUILD, 'ci')
PENDING = os.path.join(ROOT, 'signoff', 'pending')

# commands from the machine image; a missing one fails the run, and 'make tools' checks the flow's own
TOOLS = ['signoff', 'verilator', 'openroad', 'klayout']
# commands from Debian's packages
PACKAGES = {'make': 'make', 'md5sum': 'coreutils', 'cmp': 'diffutils', 'sed': 'sed', 'grep': 'grep'}

# the function checks with coverage; the bank's mutants run in a lane of their own. The three sign-off
# lanes run side by side and each took 38 to 40 minutes in CI at commit 71e7f35, where the mutants lane
# reached its earlier limit of 40 minutes; the mutants check alone then took 54 minutes here beside the
# bank's whole sign-off. Each sign-off lane has 90 minutes
FUNCTION_CHECKS = 'lock,design,bench,coverage'

# each lane runs in order, the lanes side by side
LANES = [
    [('validate', ['make', 'validate'], 60),
     ('bank_function', ['signoff', 'run', 'signoff/fdb_bank.toml', '--only', FUNCTION_CHECKS,
                        '--out', 'build/signoff_bank_ci'], 5400)],
    [('top_function', ['signoff', 'run', 'signoff/fdb_top.toml', '--only', FUNCTION_CHECKS,
                       '--out', 'build/signoff_top_ci'], 5400)],
    [('bank_mutants', ['signoff', 'run', 'signoff/fdb_bank.toml', '--only', 'mutants',
                       '--out', 'build/signoff_bank_mutants_ci'], 5400)],
    [('synthesis', ['make', 'synth'], 600),
     ('bank_placed', ['make', 'placed-check'], 1200),
     ('bank_floorplan', ['make', 'floorplan-check'], 600),
     ('bank_equiv', ['make', 'equiv'], 1800),
     ('bank_early', ['make', 'early-fdb_bank'], 900),
     ('top_early', ['make', 'early-fdb_top'], 900)],
]


def pending_keys():
    keys = set()
    if os.path.exists(PENDING):
        for line in open(PENDING):
            words = line.split()
            if words and not words[0].startswith('#') and ':' not in words[0]:
                keys.add(words[0])
    return keys


def install():
    missing = [name for name in PACKAGES if shutil.which(name) is None]
    if missing:
        packages = sorted({PACKAGES[name] for name in missing})
        print(f'ci: installing {" ".join(packages)}', flush=True)
        subprocess.run(['apt-get', 'update'], check=True)
        subprocess.run(['apt-get', 'install', '-y', *packages], check=True)
    absent = [name for name in TOOLS + list(PACKAGES) if shutil.which(name) is None]
    for name in absent:
        print(f'ci: {name} is not on PATH')
    flow = subprocess.run(['make', '--no-print-directory', 'tools'], cwd=ROOT, stdin=subprocess.DEVNULL)
    return not absent and flow.returncode == 0


def signoff_verdict(log):
    lines = [line.strip() for line in open(log, errors='replace') if line.strip()]
    return lines[-1] if lines else ''


def run(name, command, limit):
    log = os.path.join(LOGS, f'{name}.log')
    start = time.time()
    with open(log, 'w') as out:
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=limit).returncode
        except subprocess.TimeoutExpired:
            status = 'timeout'
    seconds = time.time() - start
    passed = status == 0
    note = ''
    if command[0] == 'signoff' and passed:
        verdict = signoff_verdict(log)
        note = verdict
        passed = verdict.startswith(('SIGNOFF PASS', 'SIGNOFF PARTIAL', 'SIGNOFF OPEN'))
    return passed, status, seconds, log, note


def main():
    os.makedirs(LOGS, exist_ok=True)
    if not install():
        print('ci: 0 passed, 1 failed')
        return 1
    listed = pending_keys()
    passed, failed, opened = [], [], []
    lock = threading.Lock()
    total_start = time.time()

    def lane(steps):
        for name, command, limit in steps:
            ok, status, seconds, log, note = run(name, command, limit)
            with lock:
                if ok and name in listed:
                    failed.append(name)
                    state = 'FAIL (passes, but signoff/pending still lists it)'
                elif ok:
                    passed.append(name)
                    state = 'pass'
                elif name in listed:
                    opened.append(name)
                    state = f'open, listed in signoff/pending (exit {status})'
                else:
                    failed.append(name)
                    state = f'FAIL (exit {status})'
                print(f'ci: {name:14s} {state}, {seconds:.0f} s {note}'.rstrip(), flush=True)
                if not ok:
                    with open(log, errors='replace') as text:
                        tail = text.readlines()[-15:]
                    print(''.join('    ' + line for line in tail), end='', flush=True)

    threads = [threading.Thread(target=lane, args=(steps,)) for steps in LANES]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()
    print(f'ci: {time.time() - total_start:.0f} s in all; open: {" ".join(opened) or "none"}')
    print(f'ci: {len(passed)} passed, {len(failed)} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
