#!/usr/bin/env python3
# ============================================================================
# scan_exit.py
# Return from scan on the routed block, with its chains and the slices'
# ============================================================================
# The sign-off bench's scan-exit run (+test=scanexit) on the routed top with
# the routed slice netlist in each slice instance. In the netlist the shift
# loads random chain data into every chained register, the clearing's
# counters and slot states among them, which the RTL bench cannot show. The
# run is made once for each bench seed, which chooses the rules and the
# chain data, and passes only if both rounds of every run print their
# summary with no read-back word and no lookup differing from the bench's
# reference model, and every run ends with BENCH PASS.

import argparse
import json
import os
import re
import sys
import time

import simulate

ROUNDS = ('shift in the clearing on clk', 'shift in the clearing on shift_clk0')
NOTE = re.compile(r'^BENCH NOTE scan exit, (.+?): (\d+) of (\d+) read-back words and (\d+) of (\d+) lookups '
                  r'differ from the reference model', re.M)


def check_log(text, exit_reset):
    """Faults and one summary per round from the bench log."""
    faults = []
    rounds = {}
    for match in NOTE.finditer(text):
        rounds[match.group(1)] = tuple(int(value) for value in match.groups()[1:])
    suffix = '' if exit_reset else ', no rst_n after it'
    for name in ROUNDS:
        key = name + suffix
        if key not in rounds:
            faults.append('the log lacks the summary of round "%s"' % key)
            continue
        wrong_reads, reads, wrong_lookups, lookups = rounds[key]
        if reads < 1024 or lookups == 0:
            faults.append('round "%s" checked %d read-back words and %d lookups, too few' % (key, reads, lookups))
        if wrong_reads or wrong_lookups:
            faults.append('round "%s": %d of %d read-back words and %d of %d lookups differ' %
                          (key, wrong_reads, reads, wrong_lookups, lookups))
    errors = re.findall(r'^BENCH ERROR .*$', text, re.M)
    for line in errors[:5]:
        faults.append(line)
    if len(errors) > 5:
        faults.append('%d further bench errors' % (len(errors) - 5))
    ended = [line for line in text.splitlines() if line.startswith('BENCH PASS') or line.startswith('BENCH FAIL')]
    if not ended:
        faults.append('the bench printed no verdict')
    elif ended[-1] != 'BENCH PASS':
        faults.append('the bench ended with %s' % ended[-1])
    return faults, rounds, len(errors)


def main():
    parser = argparse.ArgumentParser(description='Run the bench\'s return from scan on the routed netlists.')
    parser.add_argument('--target', required=True, help='name on the TARGET line')
    parser.add_argument('--netlist', required=True, help='routed top')
    parser.add_argument('--block', required=True, help='routed slice')
    parser.add_argument('--cells', nargs='+', required=True, help='cell models, then SRAM models')
    parser.add_argument('--package', required=True)
    parser.add_argument('--testbench', nargs='+', required=True, help='sources, the testbench top last')
    parser.add_argument('--simulator', required=True, help='command with {top}, {files} and {plusargs}')
    parser.add_argument('--out', required=True)
    parser.add_argument('--timeout', type=int, default=600)
    parser.add_argument('--seeds', type=int, nargs='+', default=[1, 2, 3],
                        help='bench seeds, which choose the rules and the chain data; one run each')
    parser.add_argument('--description', default=os.path.join(os.path.dirname(__file__), '..', '..', 'designs', 'acl_top.json'),
                        help='design description, whose first clock gives the period')
    parser.add_argument('--no-exit-reset', action='store_true',
                        help='leave test mode without the rst_n pulse (a bad input: the run must fail)')
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    started = time.time()
    period = json.load(open(args.description))['clocks'][0]['period_ns']

    top = os.path.splitext(os.path.basename(args.testbench[-1]))[0]
    sources = args.cells + [args.package, args.block, args.netlist] + args.testbench
    faults = []
    errors = 0
    wrong = 0
    checked = 0
    rounds_seen = 0
    seconds = 0.0
    for seed in args.seeds:
        plusargs = ['+test=scanexit', '+period_ns=%s' % period, '+seed=%d' % seed]
        if args.no_exit_reset:
            plusargs.append('+exit_reset=0')
        try:
            text, run_seconds = simulate.run(args.simulator, top, sources, plusargs, args.out,
                                             'scan_exit_seed%d' % seed, args.timeout)
        except RuntimeError as error:
            faults.append('seed %d: %s' % (seed, error))
            errors = None
            continue
        seconds += run_seconds
        run_faults, rounds, run_errors = check_log(text, not args.no_exit_reset)
        for line in text.splitlines():
            if line.startswith('BENCH NOTE scan exit'):
                print('seed %d: %s' % (seed, line))
        faults += ['seed %d: %s' % (seed, fault) for fault in run_faults]
        if errors is not None:
            errors += run_errors
        wrong += sum(value[0] + value[2] for value in rounds.values())
        checked += sum(value[1] + value[3] for value in rounds.values())
        rounds_seen += len(rounds)

    for fault in faults:
        print('FAULT ' + fault)
    verdict = 'FAIL' if faults else 'PASS'
    print('TARGET %s %s acl_top: %s bench errors, %d of %d read-back words and lookups differ over %d of %d '
          'rounds, bench seeds %s, simulation %.0f s, %.0f s' %
          (args.target, verdict, 'no run for' if errors is None else errors, wrong, checked, rounds_seen,
           len(ROUNDS) * len(args.seeds), ' '.join(str(seed) for seed in args.seeds), seconds,
           time.time() - started))
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
