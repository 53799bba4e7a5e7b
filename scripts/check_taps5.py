#!/usr/bin/env python3
"""Five-tap check: iqc_top built with TAPS = 5 against the model's five-tap run.

At the chosen TAPS = 3 a history snapshot fits one RAM word, and the code of
iqc_history that writes a snapshot's second word is not elaborated, so no run of
the top's bench can show a fault in it. This check builds the top's bench
(tb/iqc_tb.sv) in Verilator on the RTL of designs/iqc_top.json with a copy of
iqc_pkg whose TAPS is 5, and plays tests/cases_taps5/history, which the model
writes at five taps. That run must pass. Each one-line fault of
scripts/taps5/faults.tsv is then put into a copy of its file, and the same run
must fail on it. The case files are also written again from the model into the
output folder and must equal the committed ones.

Models outside the RTL: the history RAM's own model, the kit's capture RAM model
with its write corrected to replace the word (the kit's ORs it into the old one),
and a behavioural clock gate (scripts/reset_x/icg_model.v).

The last line is TAPS5 PASS or TAPS5 FAIL; a step that cannot run fails.
"""

import argparse
import concurrent.futures
import filecmp
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), '..'))
FAULTS = os.path.join('scripts', 'taps5', 'faults.tsv')
CASES = os.path.join('tests', 'cases_taps5')
RUN = 'history'
PERIOD_NS = '0.909'
RUN_TIMEOUT_S = 300


class CannotRun(Exception):
    pass


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        raise CannotRun('%s holds "%s" %d times, not once' % (where, old, count))
    return text.replace(old, new)


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, 'w') as handle:
        handle.write(text)


def read(path):
    with open(path) as handle:
        return handle.read()


def prepare_models(out):
    """The five-tap package and the corrected capture RAM model."""
    package = os.path.join(out, 'src', 'iqc_pkg.sv')
    write(package, replace_once(read(os.path.join(ROOT, 'rtl', 'iqc_pkg.sv')),
                                'localparam int TAPS = 3;', 'localparam int TAPS = 5;',
                                'rtl/iqc_pkg.sv'))
    flow_home = os.environ.get('FLOW_HOME', '/opt/orfs/flow')
    kit_ram = os.path.join(flow_home, 'platforms', 'asap7', 'verilog', 'fakeram_256x128.v')
    if not os.path.isfile(kit_ram):
        raise CannotRun('no capture RAM model at %s' % kit_ram)
    capture = os.path.join(out, 'src', 'fakeram_256x128.v')
    write(capture, replace_once(read(kit_ram), 'mem[addr_in] <= (wd_in) | (mem[addr_in]);',
                                'mem[addr_in] <= wd_in;', kit_ram))
    return package, capture


def read_faults(path):
    faults = []
    for number, line in enumerate(read(os.path.join(ROOT, path)).splitlines(), 1):
        if not line.strip() or line.startswith('#'):
            continue
        fields = line.split('\t')
        if len(fields) != 5 or not fields[1].isdigit():
            raise CannotRun('%s line %d is not file, line, text, replacement, note' % (path, number))
        faults.append(fields)
    if not faults:
        raise CannotRun('%s lists no fault' % path)
    return faults


def apply_fault(out, fault):
    path, line, old, new, _ = fault
    lines = read(os.path.join(ROOT, path)).split('\n')
    index = int(line) - 1
    if index >= len(lines):
        raise CannotRun('%s has no line %s' % (path, line))
    lines[index] = replace_once(lines[index], old, new, '%s line %s' % (path, line))
    copy = os.path.join(out, 'src', os.path.basename(path))
    write(copy, '\n'.join(lines))
    return path, copy


def build(out, package, capture, jobs, swap=None):
    """Verilator build of the bench; swap = (RTL file, its replacement)."""
    with open(os.path.join(ROOT, 'designs', 'iqc_top.json')) as handle:
        design = json.load(handle)
    files = []
    for path in design['files']:
        if path == 'rtl/iqc_pkg.sv':
            path = package
        elif swap is not None and path == swap[0]:
            path = swap[1]
        files.append(path)
    if swap is not None and swap[1] not in files:
        raise CannotRun('%s is not among the design files' % swap[0])
    files += ['rtl/macro/fakeram7_64x256.sv', capture, 'scripts/reset_x/icg_model.v']
    files += design['bench']['files']
    objects = os.path.join(out, 'obj')
    shutil.rmtree(objects, ignore_errors=True)
    os.makedirs(out, exist_ok=True)
    command = ['verilator', '--binary', '--timing', '-Wno-fatal', '-Wno-lint', '-Wno-style',
               '--top-module', design['bench']['top'], '--timescale', '1ns/1ps',
               '-Mdir', objects, '-j', str(jobs)] + files
    log = os.path.join(out, 'build.log')
    with open(log, 'w') as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    binary = os.path.join(objects, 'V' + design['bench']['top'])
    if result.returncode != 0 or not os.path.isfile(binary):
        raise CannotRun('Verilator build failed, see %s' % log)
    return binary


def simulate(out, binary):
    """Returns 'pass', 'fail' or 'undecided' and the first telling line."""
    log = os.path.join(out, 'run.log')
    command = [binary, '+test=' + RUN, '+cases_dir=' + CASES, '+period_ns=' + PERIOD_NS]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True,
                                timeout=RUN_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return 'undecided', 'no end within %d s' % RUN_TIMEOUT_S
    text = result.stdout + result.stderr
    write(log, text)
    lines = [line for line in text.splitlines() if line.strip()]
    bench = [line for line in lines if line.startswith(('BENCH ', 'MISMATCH'))]
    failed = [line for line in lines
              if line.startswith(('BENCH FAIL', 'MISMATCH', '%Error')) or 'Assertion failed' in line]
    if failed:
        return 'fail', failed[0]
    if bench and bench[-1] == 'BENCH PASS' and result.returncode == 0:
        return 'pass', bench[-1]
    return 'undecided', 'no BENCH PASS or BENCH FAIL, exit %d, see %s' % (result.returncode, log)


def check_cases(out):
    """The model writes the five-tap run again; it must equal the committed files."""
    fresh = os.path.join(out, 'cases')
    shutil.rmtree(fresh, ignore_errors=True)
    env = dict(os.environ, IQC_TAPS='5')
    log = os.path.join(out, 'gen_cases.log')
    with open(log, 'w') as handle:
        result = subprocess.run([sys.executable, 'model/gen_cases.py', '--out', fresh, RUN],
                                cwd=ROOT, env=env, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise CannotRun('the generator failed, see %s' % log)
    committed = os.path.join(ROOT, CASES, RUN)
    names = sorted(os.listdir(os.path.join(fresh, RUN)))
    if names != sorted(os.listdir(committed)):
        return 'the files of %s differ from those the model writes' % committed
    for name in names:
        if not filecmp.cmp(os.path.join(fresh, RUN, name), os.path.join(committed, name), shallow=False):
            return '%s/%s differs from the model\'s' % (committed, name)
    return None


def run_fault(out, number, fault, package, capture, jobs):
    folder = os.path.join(out, 'fault_%d' % number)
    os.makedirs(folder, exist_ok=True)
    try:
        swap = apply_fault(folder, fault)
        binary = build(folder, package, capture, jobs, swap)
        verdict, line = simulate(folder, binary)
    except CannotRun as error:
        verdict, line = 'undecided', str(error)
    return verdict, line


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('out', nargs='?', default='build/taps5', help='output folder')
    parser.add_argument('--jobs', type=int, default=int(os.environ.get('NUM_CORES', '8')))
    parser.add_argument('--faults', default=FAULTS, help='fault list (default: %(default)s)')
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    failed = 0

    def report(ok, text):
        nonlocal failed
        failed += 0 if ok else 1
        print('%s  %s' % ('PASS' if ok else 'FAIL', text), flush=True)

    try:
        package, capture = prepare_models(out)
        faults = read_faults(args.faults)
        problem = check_cases(out)
        report(problem is None, problem or 'tests/cases_taps5/%s equals the model\'s five-tap run' % RUN)
        binary = build(os.path.join(out, 'rtl'), package, capture, args.jobs)
    except CannotRun as error:
        report(False, 'cannot run: %s' % error)
        print('TAPS5 FAIL')
        return 1

    verdict, line = simulate(os.path.join(out, 'rtl'), binary)
    report(verdict == 'pass', 'RTL at TAPS = 5, run %s: %s' % (RUN, line))

    # faults two at a time, each build on half the jobs
    workers = 2 if args.jobs >= 4 else 1
    jobs = max(1, args.jobs // workers)
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        results = [pool.submit(run_fault, out, number, fault, package, capture, jobs)
                   for number, fault in enumerate(faults, 1)]
        for number, (fault, result) in enumerate(zip(faults, results), 1):
            verdict, line = result.result()
            where = '%s line %s' % (fault[0], fault[1])
            if verdict == 'fail':
                report(True, 'fault %d (%s, %s) caught: %s' % (number, where, fault[4], line))
            elif verdict == 'pass':
                report(False, 'fault %d (%s, %s) not caught: the run passes' % (number, where, fault[4]))
            else:
                report(False, 'fault %d (%s, %s) undecided: %s' % (number, where, fault[4], line))

    print('TAPS5 %s' % ('FAIL' if failed else 'PASS'))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
