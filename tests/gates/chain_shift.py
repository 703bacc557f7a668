#!/usr/bin/env python3
# ============================================================================
# chain_shift.py
# Chain-shift simulation of a routed level from its description
# ============================================================================

import argparse
import os
import re
import sys
import time

import netlist
import scan_chains
import simulate
import stil

CELL_MISMATCH = re.compile(r'CELL_MISMATCH chain (\d+) cell (\d+) slot (\d+) value (\S) expected (\S)')
CHAIN_RESULT = re.compile(r'CHAIN_RESULT (\d+) length (\d+) compared (\d+) errors (\d+) cells (\d+) wrong (\d+)')


# ----------------------------------------------------------------------------
# Netlist against the description
# ----------------------------------------------------------------------------
def scan_flops(module, cells):
    """Scan flops of a module by instance name, with their cell models."""
    found = {}
    for instance in module.instances:
        cell = cells.get(instance.cell)
        if cell is not None and cell.edge and 'SI' in cell.pins:
            found[instance.name] = cell
    return found


def place_cells(chains, top, block, blocks, cells):
    """Probe path and scan output of every described cell, and the faults found."""
    own = scan_flops(top, cells)
    inside = scan_flops(block, cells) if block else {}
    faults = []
    counts = {}
    probes = []
    for chain in chains:
        for name, _ in chain['cells']:
            head, _, rest = name.partition('/')
            if head in blocks and rest in inside:
                path, cell, owner = 'dut.%s.\\%s ' % (head, rest), inside[rest], head
            elif name in own:
                path, cell, owner = 'dut.\\%s ' % name, own[name], top.name
            else:
                faults.append('chain %d: cell %s is no scan flop of the netlist' % (chain['input'], name))
                probes.append(None)
                continue
            counts[owner] = counts.get(owner, 0) + 1
            output, inverts = scan_chains.scan_output(cell, 'SI', name)
            probes.append('%s.%s ^ 1\'b%d' % (path, output, inverts))
    for owner, expected in [(top.name, len(own))] + [(name, len(inside)) for name in sorted(blocks)]:
        if counts.get(owner, 0) != expected:
            faults.append('%s: %d of %d scan flops described' % (owner, counts.get(owner, 0), expected))
    return probes, faults


def write_table(path, source, chains):
    """Chains and cell inversions of the description as a package for the testbench."""
    lengths = [chain['length'] for chain in chains]
    firsts = [sum(lengths[:index]) for index in range(len(chains))]
    inverted = 0
    for position, (_, cell_inverted) in enumerate(cell for chain in chains for cell in chain['cells']):
        inverted |= cell_inverted << position
    total = sum(lengths)
    with open(path, 'w') as handle:
        handle.write('// Written by chain_shift.py from %s\n' % source)
        handle.write('package chain_table;\n')
        handle.write('  localparam int CHAINS = %d;\n' % len(chains))
        handle.write('  localparam int LONGEST = %d;\n' % max(lengths))
        handle.write('  localparam int CELLS = %d;\n' % total)
        for name, values in (('CHAIN_LENGTH', lengths), ('CHAIN_FIRST', firsts),
                             ('CHAIN_OUTPUT', [chain['output'] for chain in chains]),
                             ('CHAIN_PHASE', [chain['phase'] for chain in chains])):
            handle.write("  localparam int %s [CHAINS] = '{%s};\n" % (name, ', '.join(map(str, values))))
        handle.write("  localparam bit CHAIN_INVERTED [CHAINS] = '{%s};\n" %
                     ', '.join(str(chain['inverted']) for chain in chains))
        handle.write("  localparam bit [CELLS-1:0] CELL_INVERTED = %d'h%x;\n" % (total, inverted))
        handle.write('endpackage\n')


def write_probes(path, probes):
    """Module that shows the value of every described cell, as its scan input took it."""
    with open(path, 'w') as handle:
        handle.write('// Written by chain_shift.py\n')
        handle.write('module chain_cells (output logic [chain_table::CELLS-1:0] value);\n')
        for index, probe in enumerate(probes):
            handle.write('  assign value[%d] = %s;\n' % (index, probe))
        handle.write('endmodule\n')


def swapped_copy(source, target, chain):
    """Copy of a description with two cells in the middle of one chain swapped."""
    names = [name for name, _ in chain['cells']]
    middle = len(names) // 2
    first, second = names[middle - 1], names[middle]
    text = open(source).read()
    pair = re.compile(r'"%s"(\s+!?\s*)"%s"' % (re.escape(first), re.escape(second)))
    text, count = pair.subn(lambda match: '"%s"%s"%s"' % (second, match.group(1), first), text)
    if count != 1:
        raise SystemExit('cells %s and %s are not neighbours in %s' % (first, second, source))
    with open(target, 'w') as handle:
        handle.write(text)
    return first, second, middle


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description='Shift random data through the scan chains of a routed '
                                                 'netlist as its STIL description gives them.')
    parser.add_argument('--target', required=True, help='name on the TARGET line')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--block', help='routed netlist of the block that the level places')
    parser.add_argument('--description', required=True, help='STIL description of the level')
    parser.add_argument('--chains', type=int, required=True, help='chains the level must have')
    parser.add_argument('--cells', nargs='+', required=True, help='cell models, then SRAM models')
    parser.add_argument('--testbench', required=True)
    parser.add_argument('--simulator', required=True, help='command with {top}, {files} and {plusargs}')
    parser.add_argument('--out', required=True)
    parser.add_argument('--multiple', type=int, default=4, help='pattern length in longest-chain lengths')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--timeout', type=int, default=600)
    parser.add_argument('--tie-scan-in', type=int, metavar='CHAIN',
                        help='simulate a copy with the scan input of one flop of this chain tied low')
    parser.add_argument('--swap-cells', type=int, metavar='CHAIN',
                        help='read a copy of the description with two cells of this chain swapped')
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    started = time.time()
    faults = []

    # Bad description
    description = args.description
    if args.swap_cells is not None:
        chain = stil.read_chains(description)[args.swap_cells]
        description = os.path.join(args.out, 'swapped_' + os.path.basename(args.description))
        first, second, position = swapped_copy(args.description, description, chain)
        print('cells %d and %d of chain %d, counted from 0 at scan-in (%s, %s), swapped in %s' %
              (position - 1, position, args.swap_cells, first, second, description))

    # Description
    try:
        chains = stil.read_chains(description)
    except (OSError, ValueError) as error:
        print('TARGET %s FAIL description %s unreadable: %s' % (args.target, description, error))
        return 1
    if len(chains) != args.chains:
        faults.append('%d chains described, %d expected' % (len(chains), args.chains))
    cells = netlist.cells_of(args.cells)
    block = netlist.only_module(args.block) if args.block else None
    top = netlist.only_module(args.netlist, (block.name,) if block else ())
    level = top.name
    blocks = {instance.name for instance in top.instances if block and instance.cell == block.name}
    probes, placed = place_cells(chains, top, block, blocks, cells)
    faults += placed
    lengths = [chain['length'] for chain in chains]
    print('%s: %d chains described, %d cells, lengths %d..%d' %
          (level, len(chains), sum(lengths), min(lengths), max(lengths)))
    table = os.path.join(args.out, 'chain_table.sv')
    write_table(table, description, chains)
    probe_module = os.path.join(args.out, 'chain_cells.sv')
    if None not in probes:
        write_probes(probe_module, probes)

    # Bad netlist
    simulated = args.netlist
    if args.tie_scan_in is not None:
        own = [name for name, _ in chains[args.tie_scan_in]['cells'] if name.partition('/')[0] not in blocks]
        if not own:
            raise SystemExit('chain %d has no flop of %s itself' % (args.tie_scan_in, level))
        victim = own[len(own) // 2]
        simulated = os.path.join(args.out, 'tied_' + os.path.basename(args.netlist))
        netlist.edit_copy(args.netlist, simulated, {(victim, 'SI'): "1'b0"})
        print('scan input of %s, flop %d of chain %d, tied low in %s' %
              (victim, len(own) // 2 + 1, args.tie_scan_in, simulated))

    # Simulate
    text = ''
    if not faults:
        sources = args.cells + ([args.block] if args.block else []) + [simulated, table, probe_module,
                                                                      args.testbench]
        top_name = os.path.splitext(os.path.basename(args.testbench))[0]
        try:
            text, _ = simulate.run(args.simulator, top_name, sources,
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
        match = CELL_MISMATCH.match(line)
        if match:
            chain, position = int(match.group(1)), int(match.group(2))
            print('%s (%s)' % (line, chains[chain]['cells'][position][0]))
        match = CHAIN_RESULT.match(line)
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    pattern_bits = args.multiple * max(lengths)
    compared = 0
    samples = 0
    wrong = []
    bits_wrong = 0
    cells_wrong = 0
    for chain in chains:
        result = results.get(chain['input'])
        verdict = 'FAIL'
        if result is None:
            detail = 'no result'
        else:
            length, bits, errors, checked, misplaced = result
            compared += bits
            samples += checked
            bits_wrong += errors
            cells_wrong += misplaced
            detail = '%d of %d bits and %d of %d cells wrong' % (errors, bits, misplaced, checked)
            if length != chain['length'] or bits != pattern_bits or checked != chain['length']:
                detail = '%d bits compared over length %d and %d cells checked, expected %d over %d' % (
                    bits, length, checked, pattern_bits, chain['length'])
            elif errors == 0 and misplaced == 0:
                verdict = 'PASS'
        if verdict == 'FAIL':
            wrong.append(chain['input'])
        print('CHAIN %2d length %4d %-9s phase %d %s  %s' %
              (chain['input'], chain['length'], 'inverting' if chain['inverted'] else 'true', chain['phase'],
               verdict, detail))

    for fault in faults:
        print('FAULT ' + fault)
    verdict = 'FAIL' if faults or wrong else 'PASS'
    print('TARGET %s %s %s: %d of %d chains wrong%s, %d bits and %d cells wrong, lengths %d..%d, '
          '%d bits compared, %d cells checked, %.0f s' %
          (args.target, verdict, level, len(wrong), len(chains),
           ' (%s)' % ' '.join(map(str, wrong)) if wrong else '', bits_wrong, cells_wrong, min(lengths),
           max(lengths), compared, samples, time.time() - started))
    return 1 if verdict == 'FAIL' else 0


if __name__ == '__main__':
    sys.exit(main())
