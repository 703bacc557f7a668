#!/usr/bin/env python3
# ============================================================================
# bist_netlist.py
# Memory BIST on the routed block, as its description runs it
# ============================================================================

import argparse
import json
import os
import re
import sys
import time

import simulate

FORMAT = 'Maringa-ACL BIST description 1'
EVENT = re.compile(r'^EVENT (\S+) (\S+) ([0-9.]+)$', re.M)
MARK = re.compile(r'^MARK (\S+) ([0-9.]+)$', re.M)
PINS = re.compile(r'^PINS (\S+) in_ready (\S) out_valid (\S)$', re.M)
TDO = re.compile(r'^TDO (\d+) (\S)$', re.M)


def replace_once(text, pattern, replacement, what):
    result, count = re.subn(pattern, replacement, text)
    if count != 1:
        raise SystemExit('%s: %d matches of %s' % (what, count, pattern))
    return result


# ----------------------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------------------
def expand(view):
    """Vector lines of the description's sequence, and what each read expects."""
    tap = view['tap']
    lines = []
    reads = []
    checks = []
    roles = {}
    vector = 0

    def clock(mode, data, keep=0):
        nonlocal vector
        lines.append('T %d %d %d' % (mode, data, keep))
        vector += 1
        return vector - 1

    for index, step in enumerate(view['sequence']):
        kind = step['step']
        label = step.get('label', '%s%d' % (kind, index))
        if kind in ('reset', 'release'):
            lines.append('R %d %d %d' % (step['rst_n'], step['trst_n'], step['clk_cycles']))
        elif kind == 'tap_reset':
            for _ in range(5):
                clock(1, 0)
            clock(0, 0)
        elif kind == 'idle':
            for _ in range(step['tck_cycles']):
                clock(0, 0)
        elif kind == 'ir':
            code = tap['instructions'][step['instruction']]['code']
            bits = [int(bit) for bit in reversed(code)]
            for mode in (1, 1, 0, 0):
                clock(mode, 0)
            for position, bit in enumerate(bits):
                clock(position == len(bits) - 1, bit)
            clock(1, 0)
            clock(0, 0)
        elif kind == 'dr':
            length = step['length']
            value = int(step['in'], 16)
            clock(1, 0)
            clock(0, 0)
            clock(0, 0)
            lines.append('M capture_%s' % label)
            kept = [clock(position == length - 1, value >> position & 1, 1) for position in range(length)]
            clock(1, 0)
            clock(0, 0)
            if step.get('reference'):
                lines.append('M update_%s' % label)
            for role in ('reference', 'result'):
                if step.get(role):
                    roles[role] = label
            if 'expect' in step:
                reads.append({'label': label, 'vectors': kept, 'expect': int(step['expect'], 16),
                              'mask': int(step['mask'], 16)})
        else:
            raise SystemExit('step %d: unknown step %s' % (index, kind))
        expected = step.get('expect') if kind != 'dr' else step.get('expect_after')
        if isinstance(expected, dict):
            lines.append('P %s' % label)
            checks.append((label, expected))
    lines.append('E')
    if set(roles) != {'reference', 'result'}:
        raise ValueError('the sequence lacks its reference or its result read')
    return lines, reads, checks, roles


# ----------------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------------
def plant_fault(model_path, block_path, level_path, bit, fault, folder):
    """Copies of one table model with a stuck cell, of the slice, and of the block."""
    _, _, address, cell, value = fault
    os.makedirs(folder, exist_ok=True)
    macro = bit['macro']
    block_instance, _, macro_instance = bit['instance'].partition('/')

    # The stuck cell is rewritten after every write to its word
    model = open(model_path).read()
    model = replace_once(model, r'\bmodule\s+%s\b' % macro, 'module %s_stuck' % macro, model_path)
    model = replace_once(model, r'(\n(\s*)memory\[addr_in\]\s*<=\s*wd_in;)',
                         r"\1\n\2if (addr_in == 8'd%d) memory[addr_in][%d] <= 1'b%d;" % (address, cell, value),
                         model_path)
    stuck_model = os.path.join(folder, macro + '_stuck.sv')
    open(stuck_model, 'w').write(model)

    block = open(block_path).read()
    block = replace_once(block, r'\bmodule\s+acl_slice\s*\(', 'module acl_slice_fault (', block_path)
    block = replace_once(block, r'\b%s(\s+\\%s\s)' % (macro, re.escape(macro_instance)), r'%s_stuck\1' % macro,
                         block_path)
    fault_block = os.path.join(folder, 'acl_slice_fault.v')
    open(fault_block, 'w').write(block)

    level = open(level_path).read()
    level = replace_once(level, r'\bacl_slice(\s+%s\s*\()' % re.escape(block_instance), r'acl_slice_fault\1',
                         level_path)
    fault_level = os.path.join(folder, 'acl_top_fault.v')
    open(fault_level, 'w').write(level)
    return [stuck_model, fault_block, fault_level]


# ----------------------------------------------------------------------------
# Log
# ----------------------------------------------------------------------------
def check_log(text, view, reads, checks, roles):
    """Faults, failed tables and measured lengths of one run against the description."""
    faults = []
    timing = view['timing']
    clk_ns, tck_ns = view['clocks']['clk_ns'], view['clocks']['tck_ns']
    if not re.search(r'^BIST_END', text, re.M):
        return ['the log lacks its last line'], None, {}
    marks = {label: float(when) for label, when in MARK.findall(text)}
    events = {}
    for name, kind, when in EVENT.findall(text):
        events.setdefault((name, kind), []).append(float(when))
    tdo = {int(vector): bit for vector, bit in TDO.findall(text)}

    # Reads and pins
    failed = None
    for read in reads:
        bits = [tdo.get(vector, 'x') for vector in read['vectors']]
        if any(bit not in '01' for bit in bits):
            faults.append('%s read %s' % (read['label'], ''.join(reversed(bits))))
            continue
        word = sum(int(bit) << position for position, bit in enumerate(bits))
        if read['label'] == roles['result']:
            failed = ['s%dt%d' % (entry['slice'], entry['table']) for entry in view['status']['fail_bits']
                      if word >> entry['bit'] & 1]
        if (word ^ read['expect']) & read['mask']:
            detail = 'tables failed: %s' % ' '.join(failed) if read['label'] == roles['result'] and failed else \
                'read 0x%x' % word
            faults.append('%s: %s, expected 0x%x' % (read['label'], detail, read['expect']))
    pins = {label: {'in_ready': ready, 'out_valid': valid} for label, ready, valid in PINS.findall(text)}
    for label, expected in checks:
        for pin, value in expected.items():
            if pins.get(label, {}).get(pin) != str(value):
                faults.append('%s reads %s after step %s, expected %s' %
                              (pin, pins.get(label, {}).get(pin, 'nothing'), label, value))

    # Lengths
    update = marks.get('update_' + roles['reference'])
    capture = marks.get('capture_' + roles['result'])
    ready = events.get(('in_ready', '0'), [])
    falls = [when for when in ready if update is not None and when > update]
    measured = {}
    if update is None or not falls:
        return faults + ['no fall of in_ready after the start'], failed, measured
    fall = falls[0]
    rises = [when for when in events.get(('in_ready', '1'), []) if when > fall]
    if rises:
        faults.append('in_ready rose at %.1f ns while BIST ran' % rises[0])
    measured['fall'] = (fall - update) / clk_ns
    low, high = timing['in_ready_fall_after_update_clk']
    if not low < measured['fall'] <= high:
        faults.append('in_ready fell %.1f clk after the start, expected %d to %d' % (measured['fall'], low, high))
    slices = len({entry['slice'] for entry in view['status']['fail_bits']})
    for index in range(slices):
        starts = events.get(('slice%d' % index, 'start'), [])
        dones = events.get(('slice%d' % index, 'done'), [])
        if len(starts) != 1 or len(dones) != 1:
            faults.append('slice %d: %d starts and %d dones' % (index, len(starts), len(dones)))
            continue
        start, done = (starts[0] - fall) / clk_ns, (dones[0] - starts[0]) / clk_ns
        measured.setdefault('start', set()).add(start)
        measured.setdefault('march', set()).add(done)
        if start != timing['slice_start_after_fall_clk'] or done != timing['slice_done_after_start_clk']:
            faults.append('slice %d: start %g clk after the fall and done %g after the start, described as %d '
                          'and %d' % (index, start, done, timing['slice_start_after_fall_clk'],
                                      timing['slice_done_after_start_clk']))
        # The fail bits settle by the given rising tck edge after done, which
        # lies at most that many tck periods after it, whatever the phase.
        top_done = dones[0] + timing['done_after_slice_done_clk'] * clk_ns
        if capture is not None and capture - top_done < timing['fail_read_from_tck_edge'] * tck_ns:
            faults.append('the result is captured %.1f ns after done, before its fail bits settle' %
                          (capture - top_done))
    if capture is not None:
        measured['read'] = (capture - fall) / clk_ns
    return faults, failed, measured


def main():
    parser = argparse.ArgumentParser(description='Run the memory BIST of a routed netlist as its description '
                                                 'gives it.')
    parser.add_argument('--target', required=True, help='name on the TARGET line')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--block', required=True)
    parser.add_argument('--description', required=True, help='BIST description, JSON')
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

    try:
        view = json.load(open(args.description))
        if view.get('format') != FORMAT:
            raise ValueError('format %s, expected %s' % (view.get('format'), FORMAT))
        lines, reads, checks, roles = expand(view)
    except (OSError, ValueError, KeyError) as error:
        print('TARGET %s FAIL description %s unreadable: %s' % (args.target, args.description, error))
        return 1
    vectors = os.path.join(args.out, 'bist_vectors.txt')
    with open(vectors, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    tables = len(view['status']['fail_bits'])

    designs = [args.block, args.netlist]
    where = 'no fault'
    if args.fault:
        slice_index, table = args.fault[:2]
        bits = [entry for entry in view['status']['fail_bits']
                if entry['slice'] == slice_index and entry['table'] == table]
        if len(bits) != 1:
            raise SystemExit('the description has no fail bit for slice %d table %d' % (slice_index, table))
        models = [path for path in args.cells if os.path.basename(path) == bits[0]['macro'] + '.sv']
        if len(models) != 1:
            raise SystemExit('no single %s.sv among %s' % (bits[0]['macro'], ' '.join(args.cells)))
        designs = [args.block] + plant_fault(models[0], args.block, args.netlist, bits[0], args.fault,
                                             os.path.join(args.out, 'fault'))
        where = 'slice %d table %d address %d bit %d stuck at %d' % tuple(args.fault)
        print('planted: %s, in %s' % (where, bits[0]['instance']))

    top = os.path.splitext(os.path.basename(args.testbench[-1]))[0]
    sources = args.cells + [args.package] + designs + args.testbench
    try:
        text, seconds = simulate.run(args.simulator, top, sources, ['+vectors=%s' % os.path.abspath(vectors)],
                                     args.out, 'bist', args.timeout)
        faults, failed, measured = check_log(text, view, reads, checks, roles)
    except RuntimeError as error:
        faults, failed, measured, seconds = [str(error)], None, {}, 0

    for fault in faults:
        print('FAULT ' + fault)
    verdict = 'FAIL' if faults else 'PASS'
    lengths = 'start %s and march %s clk, result read %s clk after in_ready fell' % (
        '/'.join('%g' % value for value in sorted(measured.get('start', []))) or 'no',
        '/'.join('%g' % value for value in sorted(measured.get('march', []))) or 'no',
        '%g' % measured['read'] if 'read' in measured else 'no')
    print('TARGET %s %s acl_top: %d tables, %s, %s failed, %s, simulation %.0f s, %.0f s' %
          (args.target, verdict, tables, where,
           'no table' if failed == [] else ' '.join(failed) if failed else 'unknown', lengths, seconds,
           time.time() - started))
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
