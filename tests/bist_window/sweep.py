#!/usr/bin/env python3
# ============================================================================
# sweep.py
# BIST start sweep across the rst_n release
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

PERIODS_NS = (1.0, 0.908)
OFFSETS_CYCLES = (-20.0, -1.0, 0.0, 5.0, 10.0, 14.0, 15.4, 15.5, 16.0, 17.0, 18.0,
                  19.0, 20.0, 21.0, 22.0, 23.0, 24.0, 26.0, 30.0)

VERDICT = re.compile(r'^CASE (PASS|FAIL) period (\S+) ns offset (\S+) cycles edges (\S+) outcome (\S+) '
                     r'expected (\S+): (.*)$', re.M)

# A case taken inside the window fails with this message, which the run on
# release 2.0's control must show
TAKEN_INSIDE = 'after the rise was taken'


def run_case(command, logs, period, offset, phase, timeout):
    """Run one case and return its row. A case without exactly one verdict, or
    one that exits non-zero or runs past the time limit, fails."""
    name = 'period_%s_offset_%s' % (period, offset)
    log = os.path.join(logs, name + '.log')
    words = shlex.split(command) + ['+period_ns=%s' % period, '+offset_cycles=%s' % offset,
                                    '+tck_phase=%s' % phase]
    row = {'period': period, 'offset': offset, 'edges': '-', 'outcome': '-', 'expected': '-', 'log': log}
    started = time.time()
    with open(log, 'w') as handle:
        handle.write('# %s\n' % ' '.join(shlex.quote(word) for word in words))
        handle.flush()
        try:
            status = subprocess.run(words, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = 'timeout after %g s' % timeout
        except OSError as error:
            status = 'cannot run: %s' % error
    row['seconds'] = time.time() - started
    with open(log, errors='replace') as handle:
        verdicts = VERDICT.findall(handle.read())

    if len(verdicts) != 1:
        row.update(verdict='FAIL', ran=False, reason='%d verdict lines, exit status %s' % (len(verdicts), status))
        return row
    verdict, _, _, edges, outcome, expected, reason = verdicts[0]
    row.update(edges=edges, outcome=outcome, expected=expected, reason=reason, ran=True, verdict=verdict)
    if verdict == 'PASS' and status != 0:
        row.update(verdict='FAIL', reason='PASS printed but exit status %s' % status)
    return row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--command', required=True, help='bench binary and its run options')
    parser.add_argument('--logs', required=True, help='folder of the case logs')
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--timeout', type=float, default=120, help='limit of one case, in seconds')
    parser.add_argument('--phase', type=float, default=0.45, help='tck edge after a clk edge, in periods')
    parser.add_argument('--periods', type=float, nargs='*', default=PERIODS_NS)
    parser.add_argument('--offsets', type=float, nargs='*', default=OFFSETS_CYCLES)
    parser.add_argument('--expect-failure', action='store_true',
                        help='pass only if every case runs and one fails with the start taken inside the window')
    arguments = parser.parse_args()

    os.makedirs(arguments.logs, exist_ok=True)
    cases = [(period, offset) for period in arguments.periods for offset in arguments.offsets]
    if not cases:
        print('FAIL no cases chosen')
        return 1

    started = time.time()
    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        rows = list(pool.map(lambda case: run_case(arguments.command, arguments.logs, case[0], case[1],
                                                   arguments.phase, arguments.timeout), cases))

    # Table
    print('%-6s %8s %8s %6s %-8s %-8s %7s  %s' % ('', 'period', 'offset', 'edges', 'expected', 'outcome',
                                                  'time', 'detail'))
    for row in rows:
        print('%-6s %8.3f %8.1f %6s %-8s %-8s %6.1fs  %s' % (row['verdict'], row['period'], row['offset'],
                                                             row['edges'], row['expected'], row['outcome'],
                                                             row['seconds'], row['reason']))
        if row['verdict'] == 'FAIL':
            print('       see %s' % row['log'])
    failed = [row for row in rows if row['verdict'] == 'FAIL']
    print('sweep of %d cases took %.1f s' % (len(rows), time.time() - started))

    if not arguments.expect_failure:
        print('%d passed, %d failed' % (len(rows) - len(failed), len(failed)))
        return 1 if failed else 0

    # Expected failure
    unran = [row for row in rows if not row['ran']]
    caught = [row for row in failed if row['ran'] and TAKEN_INSIDE in row['reason']]
    if unran:
        print('FAIL %d cases did not run to a verdict, so the sweep proves nothing' % len(unran))
        return 1
    if not caught:
        print('FAIL expected a start taken inside the window, but no case failed that way')
        return 1
    print('CAUGHT %d of %d cases fail with the start taken inside the window: %s' % (
        len(caught), len(rows), ', '.join('%.3f ns %.1f' % (row['period'], row['offset']) for row in caught)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
