#!/usr/bin/env python3
# ============================================================================
# bist_netlist.py
# Memory BIST through the TAP on the routed block
# ============================================================================

import argparse
import os
import re
import sys
import time

import simulate

TABLE_MODEL = 'fakeram_256x128'
DONE_BY = 4100
MARCH_CYCLES = 2560


def package_value(path, name):
    match = re.search(r'parameter\s+int\s+%s\s*=\s*(\d+)\s*;' % name, open(path).read())
    if not match:
        raise SystemExit('%s not found in %s' % (name, path))
    return int(match.group(1))


def replace_once(text, pattern, replacement, what):
    result, count = re.subn(pattern, replacement, text)
    if count != 1:
        raise SystemExit('%s: %d matches of %s' % (what, count, pattern))
    return result


# ----------------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------------
def plant_fault(model_path, block_path, level_path, fault, folder):
    """Copies of one table model with a stuck cell, of the slice, and of the block."""
    slice_index, table, address, bit, value = fault
    os.makedirs(folder, exist_ok=True)

    # The stuck cell is rewritten after every write to its word
    model = open(model_path).read()
    model = replace_once(model, r'\bmodule\s+%s\b' % TABLE_MODEL, 'module %s_stuck' % TABLE_MODEL, model_path)
    model = replace_once(model, r'(\n(\s*)memory\[addr_in\]\s*<=\s*wd_in;)',
                         r"\1\n\2if (addr_in == 8'd%d) memory[addr_in][%d] <= 1'b%d;" % (address, bit, value),
                         model_path)
    stuck_model = os.path.join(folder, TABLE_MODEL + '_stuck.sv')
    open(stuck_model, 'w').write(model)

    block = open(block_path).read()
    block = replace_once(block, r'\bmodule\s+acl_slice\s*\(', 'module acl_slice_fault (', block_path)
    block = replace_once(block, r'\b%s(\s+\\g_table\[%d\]\.u_table/u_ram\s)' % (TABLE_MODEL, table),
                         r'%s_stuck\1' % TABLE_MODEL, block_path)
    fault_block = os.path.join(folder, 'acl_slice_fault.v')
    open(fault_block, 'w').write(block)

    level = open(level_path).read()
    level = replace_once(level, r'\bacl_slice(\s+u_slice%d\s*\()' % slice_index, r'acl_slice_fault\1', level_path)
    fault_level = os.path.join(folder, 'acl_top_fault.v')
    open(fault_level, 'w').write(level)
    return [stuck_model, fault_block, fault_level]


# ----------------------------------------------------------------------------
# Log
# ----------------------------------------------------------------------------
def check_log(text, slices, tables):
    faults = []
    ready = re.search(r'^BIST_READY (\d+) cycles', text, re.M)
    idcode = re.search(r'^BIST_IDCODE (\S+)', text, re.M)
    status = re.search(r'^BIST_STATUS done (\S) fail (\S+)', text, re.M)
    polls = [(int(cycles), done) for cycles, done in re.findall(r'^BIST_POLL (\d+) cycles done (\S)', text, re.M)]
    if 'BIST_NO_FALL' in text:
        faults.append('in_ready did not fall at the BIST_CTRL write')
    if not (ready and idcode and status and polls and re.search(r'^BIST_END', text, re.M)):
        return faults + ['the log lacks its status lines'], None, polls
    if int(ready.group(1)) >= 400:
        faults.append('in_ready did not rise within 400 cycles of reset')
    if idcode.group(1).lower() != '1ac15001':
        faults.append('IDCODE read %s' % idcode.group(1))
    if 'BIST_READY_HIGH' in text:
        faults.append('in_ready rose while BIST ran')
    if polls[0][1] != '0' and polls[0][0] < MARCH_CYCLES:
        faults.append('done read %s at %d cycles, before the march can end' % (polls[0][1], polls[0][0]))
    late = [cycles for cycles, done in polls if cycles >= DONE_BY and done != '1']
    if late:
        faults.append('done not set at %d cycles after in_ready fell' % late[0])
    if status.group(1) != '1':
        faults.append('done reads %s at the last poll' % status.group(1))
    try:
        fail = int(status.group(2), 16)
    except ValueError:
        return faults + ['fail bits unknown (%s)' % status.group(2)], None, polls
    failed = ['s%dt%d' % divmod(index, tables) for index in range(slices * tables) if fail >> index & 1]
    if failed:
        faults.append('tables failed: %s' % ' '.join(failed))
    return faults, failed, polls


def main():
    parser = argparse.ArgumentParser(description='Run the memory BIST through the TAP on a routed netlist.')
    parser.add_argument('--target', required=True, help='name on the TARGET line')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--block', required=True)
    parser.add_argument('--cells', nargs='+', required=True, help='cell models, then SRAM models')
    parser.add_argument('--package', required=True)
    parser.add_argument('--testbench', nargs='+', required=True, help='sources, the testbench top last')
    parser.add_argument('--simulator', required=True, help='command with {top}, {files} and {plusargs}')
    parser.add_argument('--out', required=True)
    parser.add_argument('--timeout', type=int, default=600)
    parser.add_argument('--fault', nargs=5, type=int, metavar=('SLICE', 'TABLE', 'ADDRESS', 'BIT', 'VALUE'),
                        help='simulate copies with one table cell stuck at VALUE')
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    started = time.time()

    slices = package_value(args.package, 'SLICES')
    tables = package_value(args.package, 'KEY_BYTES')
    models = [path for path in args.cells if os.path.basename(path) == TABLE_MODEL + '.sv']
    if len(models) != 1:
        raise SystemExit('no single %s.sv among %s' % (TABLE_MODEL, ' '.join(args.cells)))

    designs = [args.block, args.netlist]
    where = 'no fault'
    if args.fault:
        designs = [args.block] + plant_fault(models[0], args.block, args.netlist, args.fault,
                                             os.path.join(args.out, 'fault'))
        where = 'slice %d table %d address %d bit %d stuck at %d' % tuple(args.fault)
        print('planted: ' + where)

    top = os.path.splitext(os.path.basename(args.testbench[-1]))[0]
    sources = args.cells + [args.package] + designs + args.testbench
    try:
        text, seconds = simulate.run(args.simulator, top, sources, [], args.out, 'bist', args.timeout)
        faults, failed, polls = check_log(text, slices, tables)
    except RuntimeError as error:
        faults, failed, polls, seconds = [str(error)], None, [], 0

    for cycles, done in polls:
        print('poll at %5d cycles after in_ready fell: done %s' % (cycles, done))
    for fault in faults:
        print('FAULT ' + fault)
    verdict = 'FAIL' if faults else 'PASS'
    done_at = [cycles for cycles, done in polls if done == '1']
    print('TARGET %s %s acl_top: %d tables, %s, %s failed, done read at %s cycles, simulation %.0f s, %.0f s' %
          (args.target, verdict, slices * tables, where,
           'no table' if failed == [] else ' '.join(failed) if failed else 'unknown',
           done_at[0] if done_at else 'no', seconds, time.time() - started))
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
