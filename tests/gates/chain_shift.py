#!/usr/bin/env python3
# ============================================================================
# chain_shift.py
# Chain-shift simulation of a routed level
# ============================================================================

import argparse
import os
import re
import sys
import time

import netlist
import scan_chains
import simulate


def main():
    parser = argparse.ArgumentParser(description='Shift random data through every scan chain of a routed netlist.')
    parser.add_argument('--target', required=True, help='name on the TARGET line')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--block', help='routed netlist of the block that the level places')
    parser.add_argument('--chains', type=int, required=True)
    parser.add_argument('--block-chains', type=int, default=0)
    parser.add_argument('--blocks', type=int, default=0, help='block instances, whose chains come first')
    parser.add_argument('--phase-roots', nargs='+', required=True,
                        help='clock source of each shift phase, as a pattern, in phase order')
    parser.add_argument('--cells', nargs='+', required=True, help='cell models, then SRAM models')
    parser.add_argument('--testbench', required=True)
    parser.add_argument('--simulator', required=True, help='command with {top}, {files} and {plusargs}')
    parser.add_argument('--out', required=True)
    parser.add_argument('--multiple', type=int, default=4, help='pattern length in longest-chain lengths')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--timeout', type=int, default=600)
    parser.add_argument('--tie-scan-in', type=int, metavar='CHAIN',
                        help='simulate a copy with the scan input of one flop of this chain tied low')
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    started = time.time()

    # Trace
    cells = netlist.cells_of(args.cells)
    level, chains, own_flops = scan_chains.trace_netlists(args.netlist, args.block, args.chains,
                                                          args.block_chains, cells)
    expected = [port // args.block_chains if port < args.blocks * args.block_chains else 0
                for port in range(args.chains)]
    faults = scan_chains.assign_phases(chains, args.phase_roots, expected)
    lengths = [chain['length'] for chain in chains]
    latches = sum(element['kind'] == 'latch' for chain in chains for element in chain['elements'])
    stitched = sum(1 for chain in chains for element in chain['elements']
                   if element['kind'] == 'flop' and 'block' not in element)
    print('%s: %d chains, %d flops on chains, %d of %d own scan flops, %d lockup latches' %
          (level, len(chains), sum(lengths), stitched, own_flops, latches))
    if stitched != own_flops:
        faults.append('%d of %d scan flops of %s are on no chain' % (own_flops - stitched, own_flops, level))
    table = os.path.join(args.out, 'chain_table.sv')
    scan_chains.write_table(table, args.netlist, chains)

    # Bad input
    simulated = args.netlist
    if args.tie_scan_in is not None:
        own = [element['name'] for element in chains[args.tie_scan_in]['elements']
               if element['kind'] == 'flop' and 'block' not in element]
        if not own:
            raise SystemExit('chain %d has no flop of %s itself' % (args.tie_scan_in, level))
        victim = own[len(own) // 2]
        simulated = os.path.join(args.out, 'tied_' + os.path.basename(args.netlist))
        netlist.edit_copy(args.netlist, simulated, {(victim, 'SI'): "1'b0"})
        print('scan input of %s, flop %d of chain %d, tied low in %s' %
              (victim, len(own) // 2 + 1, args.tie_scan_in, simulated))

    # Simulate
    sources = args.cells + ([args.block] if args.block else []) + [simulated, table, args.testbench]
    top = os.path.splitext(os.path.basename(args.testbench))[0]
    text = ''
    try:
        text, seconds = simulate.run(args.simulator, top, sources,
                                     ['+multiple=%d' % args.multiple, '+seed=%d' % args.seed],
                                     args.out, 'chain_shift', args.timeout)
    except RuntimeError as error:
        faults.append(str(error))
    if text and 'CHAIN_SHIFT_END' not in text:
        faults.append('the simulation ended before its last line')

    # Results
    results = {}
    for line in text.splitlines():
        if line.startswith('MISMATCH'):
            print(line)
        match = re.match(r'CHAIN_RESULT (\d+) length (\d+) compared (\d+) errors (\d+)', line)
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    pattern_bits = args.multiple * max(lengths)
    compared = 0
    wrong = []
    for chain in chains:
        result = results.get(chain['input'])
        verdict = 'FAIL'
        if result is None:
            detail = 'no result'
        else:
            length, bits, errors = result
            compared += bits
            detail = '%d of %d bits wrong' % (errors, bits)
            if length != chain['length'] or bits != pattern_bits:
                detail = '%d bits compared over length %d, expected %d over %d' % (
                    bits, length, pattern_bits, chain['length'])
            elif errors == 0:
                verdict = 'PASS'
        if verdict == 'FAIL':
            wrong.append(chain['input'])
        print('CHAIN %2d length %4d %-9s phase %d %s  %s' %
              (chain['input'], chain['length'], 'inverting' if chain['inverted'] else 'true', chain['phase'],
               verdict, detail))

    for fault in faults:
        print('FAULT ' + fault)
    verdict = 'FAIL' if faults or wrong else 'PASS'
    print('TARGET %s %s %s: %d of %d chains wrong%s, lengths %d..%d, %d lockup latches, %d bits compared, %.0f s' %
          (args.target, verdict, level, len(wrong), len(chains),
           ' (%s)' % ' '.join(map(str, wrong)) if wrong else '', min(lengths), max(lengths), latches, compared,
           time.time() - started))
    return 1 if verdict == 'FAIL' else 0


if __name__ == '__main__':
    sys.exit(main())
