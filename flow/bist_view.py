#!/usr/bin/env python3
# ============================================================================
# bist_view.py
# Tester description of the memory BIST, as JSON
# ============================================================================

import argparse
import json
import math
import os
import re
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), '..'))
sys.path.insert(0, os.path.join(ROOT, 'tests', 'slice'))

import misr_signature  # noqa: E402

FORMAT = 'Maringa-ACL BIST description 1'
CLK_NS = 1.0
TCK_NS = 20.0
TABLE_MACRO = 'fakeram_256x128'
TABLE_INSTANCE = 'g_table[%d].u_table/u_ram'
KEY_FIELDS = ((0, 'protocol'), (1, 'destination port'), (3, 'source port'), (5, 'destination address'),
              (9, 'source address'))

# ----------------------------------------------------------------------------
# Run length
# ----------------------------------------------------------------------------
# Clock edges of each step, as the RTL makes them. The netlist simulation
# measures the three sums at the slice pins and fails on any difference.
# The start toggle crosses into clk in a two-flop synchronizer, then sets
# the request, which lowers in_ready one edge later, 3 to 4 clk periods
# after the tck edge that leaves Update-DR.
FALL_AFTER_UPDATE = (3, 4)


def start_steps(drain_cycles):
    return [(drain_cycles - 1, 'acl_bist_control', 'drain counter reaches %d, counted from the request, '
                                                    'one edge ahead of the fall of in_ready' % drain_cycles),
            (3, 'acl_bist_control', 'start edge and the three-stage start delay'),
            (1, 'acl_slice_port', 'slice port register')]


def march_steps(operations):
    return [(1, 'acl_slice', 'slice input register'),
            (1, 'acl_bist_controller', 'request'),
            (1, 'acl_bist_controller', 'launch, with the update engine idle'),
            (operations, 'acl_bist_controller', 'March C-, one table operation a cycle'),
            (1, 'acl_bist_controller', 'flush of the last read into the MISR'),
            (1, 'acl_bist_controller', 'check of the signature, done and fail set')]


DONE_STEPS = [(1, 'acl_slice_port', 'slice port register'),
              (1, 'acl_bist_control', 'done register')]

# Done reaches the status through the two-flop synchronizer and the stage
# after the fail bits' copy, so a Capture-DR reads done and the copied fail
# bits together from the fourth rising tck edge after done rises in clk.
# The wait below allows one more edge for the synchronizer to resolve a
# change that meets the first edge.
DONE_EDGE = 4
FAIL_EDGE = 4
RESOLVE_EDGES = 1


def package_value(text, name, kind='int'):
    if kind == 'int':
        match = re.search(r'parameter\s+int\s+%s\s*=\s*(\d+)\s*;' % name, text)
        return int(match.group(1)) if match else None
    match = re.search(r"parameter\s+logic\s*\[[^\]]*\]\s*%s\s*=\s*(\d+)'([bh])([0-9a-fA-F_]+)\s*;" % name, text)
    if not match:
        return None
    return int(match.group(3).replace('_', ''), 2 if match.group(2) == 'b' else 16)


def required(value, name, path):
    if value is None:
        raise SystemExit('%s not found in %s' % (name, path))
    return value


def key_field(table):
    return [name for first, name in KEY_FIELDS if table >= first][-1]


# ----------------------------------------------------------------------------
# TAP sequence
# ----------------------------------------------------------------------------
def ir_edges(ir_length):
    """Rising tck edges of an instruction scan from Run-Test/Idle back to it."""
    return 4 + ir_length + 2


def dr_edges(length):
    """Rising tck edges of a data scan from Run-Test/Idle back to it."""
    return 3 + length + 2


def description(package_path, bist_package_path, control_path):
    package = open(package_path).read()
    bist_package = open(bist_package_path).read()
    control = open(control_path).read()
    slices = required(package_value(package, 'SLICES'), 'SLICES', package_path)
    tables = required(package_value(package, 'KEY_BYTES'), 'KEY_BYTES', package_path)
    ir_length = required(package_value(package, 'IR_WIDTH'), 'IR_WIDTH', package_path)
    codes = {name: required(package_value(package, 'IR_' + name, 'logic'), 'IR_' + name, package_path)
             for name in ('IDCODE', 'BIST_CTRL', 'BIST_STATUS', 'BYPASS')}
    # The IDCODE is the version, part number and manufacturer fields, with 1
    # in bit 0.
    version = required(package_value(package, 'IDCODE_VERSION', 'logic'), 'IDCODE_VERSION', package_path)
    part = required(package_value(package, 'IDCODE_PART', 'logic'), 'IDCODE_PART', package_path)
    maker = required(package_value(package, 'IDCODE_MAKER', 'logic'), 'IDCODE_MAKER', package_path)
    idcode = (version << 28) | (part << 12) | (maker << 1) | 1
    polynomial = required(package_value(bist_package, 'MISR_POLYNOMIAL', 'logic'), 'MISR_POLYNOMIAL',
                          bist_package_path)
    signature = required(package_value(bist_package, 'BIST_SIGNATURE', 'logic'), 'BIST_SIGNATURE',
                         bist_package_path)
    match = re.search(r'localparam\s+int\s+DRAIN_CYCLES\s*=\s*(\d+)\s*;', control)
    drain_cycles = int(required(match and match.group(1), 'DRAIN_CYCLES', control_path))

    # The committed signature must be the one the march model gives
    modelled, operations = misr_signature.run_march()
    if modelled != signature or misr_signature.feedback_mask(misr_signature.TAPS) != polynomial:
        raise SystemExit('%s does not hold the signature and polynomial of %s' %
                         (bist_package_path, misr_signature.__file__))
    status_length = 1 + slices * tables

    # Run length and wait
    start = start_steps(drain_cycles)
    march = march_steps(operations)
    to_start = sum(step[0] for step in start)
    to_done = sum(step[0] for step in march)
    to_top = sum(step[0] for step in DONE_STEPS)
    done_after_update = FALL_AFTER_UPDATE[1] + to_start + to_done + to_top
    read_edge = math.ceil(done_after_update * CLK_NS / TCK_NS) + FAIL_EDGE + RESOLVE_EDGES
    before_wait = ir_edges(ir_length) + dr_edges(status_length)
    idle = read_edge - before_wait - 3
    if idle < 0:
        raise SystemExit('the status scans alone outlast the run')

    sequence = [
        {'step': 'reset', 'rst_n': 0, 'trst_n': 0, 'clk_cycles': 40},
        {'step': 'release', 'rst_n': 1, 'trst_n': 1, 'clk_cycles': 400, 'expect': {'in_ready': 1}},
        {'step': 'tap_reset'},
        {'step': 'ir', 'instruction': 'IDCODE'},
        {'step': 'dr', 'label': 'idcode', 'length': 32, 'in': '0x0', 'expect': '0x%08x' % idcode,
         'mask': '0x%08x' % ((1 << 32) - 1)},
        {'step': 'ir', 'instruction': 'BIST_CTRL'},
        {'step': 'dr', 'label': 'start', 'length': 1, 'in': '0x1', 'reference': True},
        {'step': 'ir', 'instruction': 'BIST_STATUS', 'expect': {'in_ready': 0}},
        {'step': 'dr', 'label': 'running', 'length': status_length, 'in': '0x0', 'expect': '0x0',
         'mask': '0x%x' % ((1 << status_length) - 1)},
        {'step': 'idle', 'tck_cycles': idle},
        {'step': 'dr', 'label': 'result', 'length': status_length, 'in': '0x0', 'expect': '0x1',
         'mask': '0x%x' % ((1 << status_length) - 1), 'result': True, 'expect_after': {'in_ready': 0}},
    ]

    fail_bits = []
    for slice_index in range(slices):
        for table in range(tables):
            fail_bits.append({'bit': 1 + tables * slice_index + table, 'slice': slice_index, 'table': table,
                              'key_byte': table, 'field': key_field(table),
                              'instance': 'u_slice%d/%s' % (slice_index, TABLE_INSTANCE % table),
                              'macro': TABLE_MACRO})

    elements = []
    for direction, steps in misr_signature.MARCH_C_MINUS:
        elements.append('%s (%s)' % (direction, ', '.join('%s%d' % step for step in steps)))

    return {
        'format': FORMAT,
        'design': 'acl_top',
        'clocks': {'clk_ns': CLK_NS, 'tck_ns': TCK_NS},
        'levels': {'test_mode': 0, 'scan_en': 0, 'scan_clk': 0, 'scan_in': 0, 'in_valid': 0, 'in_data': 0,
                   'out_ready': 1},
        'tap': {
            'ir_length': ir_length,
            'ir_capture': '0001',
            'order': 'least significant bit first',
            'instructions': {name: {'code': format(code, '0%db' % ir_length),
                                    'length': {'IDCODE': 32, 'BIST_STATUS': status_length}.get(name, 1)}
                             for name, code in codes.items()},
            'idcode': '0x%08x' % idcode,
        },
        'status': {'length': status_length, 'done_bit': 0, 'fail_bits': fail_bits},
        'march': {'name': 'March C-', 'words': misr_signature.DEPTH, 'elements': elements,
                  'operations': operations},
        'misr': {'width': misr_signature.WIDTH,
                 'polynomial': ' + '.join('1' if tap == 0 else 'x' if tap == 1 else 'x^%d' % tap
                                          for tap in misr_signature.TAPS),
                 'feedback': '0x%032x' % polynomial, 'start': '0x0',
                 'input': 'every read word, in the order the march issues it'},
        'signatures': [{'macro': TABLE_MACRO, 'tables': slices * tables, 'signature': '0x%032x' % signature}],
        'timing': {
            'in_ready_fall_after_update_clk': list(FALL_AFTER_UPDATE),
            'slice_start_after_fall_clk': to_start,
            'slice_done_after_start_clk': to_done,
            'done_after_slice_done_clk': to_top,
            'done_after_fall_clk': to_start + to_done + to_top,
            'done_read_from_tck_edge': DONE_EDGE,
            'fail_read_from_tck_edge': FAIL_EDGE,
            'result_capture_tck_edge': read_edge,
            'steps': [{'clk': cycles, 'unit': unit, 'what': what}
                      for cycles, unit, what in start + march + DONE_STEPS],
        },
        'sequence': sequence,
    }


def main():
    parser = argparse.ArgumentParser(description='Write the BIST description of the block as JSON.')
    parser.add_argument('--package', required=True, help='acl_pkg.sv')
    parser.add_argument('--bist-package', required=True, help='acl_bist_pkg.sv')
    parser.add_argument('--control', required=True, help='acl_bist_control.sv')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    view = description(args.package, args.bist_package, args.control)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, 'w') as handle:
        json.dump(view, handle, indent=2)
        handle.write('\n')
    timing = view['timing']
    print('%s: %d fail bits, done %d clk after in_ready falls, result read at tck edge %d after the start, '
          'written to %s' % (view['design'], len(view['status']['fail_bits']), timing['done_after_fall_clk'],
                             timing['result_capture_tck_edge'], args.out))
    return 0


if __name__ == '__main__':
    sys.exit(main())
