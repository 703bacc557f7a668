#!/usr/bin/env python3
# ============================================================================
# scan_view.py
# STIL description of a routed level's scan chains
# ============================================================================

import argparse
import hashlib
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'gates'))

import netlist  # noqa: E402
import scan_chains  # noqa: E402

# ----------------------------------------------------------------------------
# Tester frame
# ----------------------------------------------------------------------------
# One vector is one shift of every chain. The shift clock of phase p rises
# at FIRST_RISE + p * PERIOD / phases, and each drive and strobe lies inside
# the port window that the shift constraints give that phase.
PERIOD = 10.0
FIRST_RISE = 0.5
DRIVE_AFTER_RISE = 1.25
STROBE_BEFORE_RISE = 0.5
TEST_MODE_EDGE = 5.0

# scan_en and rst_n change 0.5 ns after the last rise of the vector, which
# lies inside the control window of every phase.
CONTROL_EDGE = 8.5


def quoted(name):
    return '"%s"' % name


def ns(value):
    return "'%gns'" % value


def port_bits(module):
    """Port bits of a netlist module in declaration order, with their directions."""
    bits = []
    for name, direction in module.ports.items():
        if name in module.widths:
            high, low = module.widths[name]
            step = 1 if high >= low else -1
            bits += [('%s[%d]' % (name, index), direction) for index in range(low, high + step, step)]
        else:
            bits.append((name, direction))
    return bits


# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------
def traced_chains(args):
    cells = netlist.cells_of(args.cells)
    level, chains, own_flops = scan_chains.trace_netlists(args.netlist, args.block, args.chains,
                                                          args.block_chains, cells)
    expected = [port // args.block_chains if port < args.blocks * args.block_chains else 0
                for port in range(args.chains)]
    faults = scan_chains.assign_phases(chains, args.phase_roots, expected)
    stitched = sum(1 for chain in chains for element in chain['elements']
                   if element['kind'] == 'flop' and 'block' not in element)
    if stitched != own_flops:
        faults.append('%d of %d scan flops of %s are on no chain' % (own_flops - stitched, own_flops, level))
    for fault in faults:
        print('FAULT ' + fault)
    if faults:
        raise SystemExit('%s: %d faults in the traced chains, no description written' % (level, len(faults)))
    return level, chains


# ----------------------------------------------------------------------------
# Blocks
# ----------------------------------------------------------------------------
def signals_block(bits):
    lines = ['Signals {']
    for name, direction in bits:
        kind = 'In' if direction == 'input' else 'Out'
        if name.startswith('scan_in['):
            lines.append('  %-18s In { ScanIn; }' % quoted(name))
        elif name.startswith('scan_out['):
            lines.append('  %-18s Out { ScanOut; }' % quoted(name))
        else:
            lines.append('  %-18s %s;' % (quoted(name), kind))
    return lines + ['}']


def groups_block(groups):
    lines = ['SignalGroups {']
    for name, members in groups.items():
        lines.append("  %s = '%s';" % (quoted(name), ' + '.join(quoted(member) for member in members)))
    return lines + ['}']


def clock_events(clock_period):
    events = ["'0ns' D;"]
    for index in range(round(PERIOD / clock_period)):
        rise = FIRST_RISE + index * clock_period
        events += ['%s U;' % ns(rise), '%s D;' % ns(rise + clock_period / 2)]
    return ' '.join(events)


def waveform_table(name, clock, phases, test_mode_edge):
    clock_period = PERIOD / phases
    lines = ['  WaveformTable %s {' % quoted(name),
             '    Period %s;' % ns(PERIOD),
             '    Waveforms {',
             "      %s { 0 { '0ns' D; } P { %s } }" % (quoted(clock), clock_events(clock_period)),
             '      "test_mode" { 01 { %s D/U; } }' % ns(test_mode_edge),
             '      "scan_en" { 01 { %s D/U; } }' % ns(CONTROL_EDGE),
             '      "rst_n" { 01 { %s D/U; } }' % ns(CONTROL_EDGE),
             "      \"held_inputs\" { 01 { '0ns' D/U; } }"]
    for phase in range(phases):
        rise = FIRST_RISE + phase * clock_period
        lines.append('      "scan_inputs_phase%d" { 01 { %s D/U; } }' % (phase, ns(rise + DRIVE_AFTER_RISE)))
        lines.append('      "scan_outputs_phase%d" { LHX { %s L/H/X; } }' %
                     (phase, ns(rise - STROBE_BEFORE_RISE)))
    return lines + ["      \"other_outputs\" { X { '0ns' X; } }", '    }', '  }']


def chain_block(chain, clock, phase_clock):
    cells = [element for element in chain['elements'] if element['kind'] == 'flop']
    latches = []
    for position, element in enumerate(chain['elements']):
        if element['kind'] == 'latch':
            before = sum(1 for other in chain['elements'][:position] if other['kind'] == 'flop')
            latches.append('lockup latch %s after cell %d, open %s on %s' %
                           (element['name'], before, element['open'], element['clock']))
    lines = ['  ScanChain "chain%d" {' % chain['input'],
             '    ScanLength %d;' % len(cells),
             '    ScanIn "scan_in[%d]";' % chain['input'],
             '    ScanOut "scan_out[%d]";' % chain['output'],
             '    ScanMasterClock %s;' % quoted(clock),
             '    ScanInversion %d;' % int(chain['inverted']),
             '    Ann {* shift clock %s, %s *}' % (phase_clock, '; '.join(latches) or 'no lockup latch'),
             '    ScanCells']
    previous = False
    for element in cells:
        lines.append('      %s %s' % ('!' if element['inverted'] != previous else ' ', quoted(element['name'])))
        previous = element['inverted']
    if previous != chain['inverted']:
        lines.append('      !')
    lines[-1] += ';'
    return lines + ['  }']


def setup_and_procedures(groups, clock, phases, divider):
    inputs = ['scan_inputs_phase%d' % phase for phase in range(phases)]
    outputs = ['scan_outputs_phase%d' % phase for phase in range(phases)]
    fixed = '"held_inputs" = \\r%d 0; "other_outputs" = \\r%d X;' % (len(groups['held_inputs']),
                                                                      len(groups['other_outputs']))
    zeros = ' '.join('%s = \\r%d 0;' % (quoted(name), len(groups[name])) for name in inputs)
    masked = ' '.join('%s = \\r%d X;' % (quoted(name), len(groups[name])) for name in outputs)
    shift_data = ' '.join('%s = #;' % quoted(name) for name in inputs + outputs)
    clock = quoted(clock)

    # Test setup
    lines = ['MacroDefs {', '  "test_setup" {', '    W "setup";']
    if divider:
        # The divider clears on scan_clk edges with test_mode low, and
        # test_mode then rises with both clocks stopped.
        lines += ['    V { "test_mode" = 0; "scan_en" = 1; "rst_n" = 1; %s %s %s %s = P; }' %
                  (fixed, zeros, masked, clock),
                  '    V { "test_mode" = 1; %s = 0; }' % clock]
    else:
        lines.append('    V { "test_mode" = 1; "scan_en" = 1; "rst_n" = 1; %s %s %s %s = 0; }' %
                     (fixed, zeros, masked, clock))
    lines += ['  }', '}', '']

    # Shift and capture
    lines += ['Procedures {',
              '  "load_unload" {',
              '    W "shift";',
              '    C { "test_mode" = 1; "scan_en" = 1; "rst_n" = 1; %s %s }' % (fixed, masked),
              '    Shift { V { %s %s = P; } }' % (shift_data, clock),
              '    V { "scan_en" = 0; %s %s = P; }' % (masked, clock),
              '  }',
              '  "capture" {',
              '    W "shift";',
              '    V { "scan_en" = 1; %s %s = P; }' % (masked, clock),
              '  }',
              '}']
    return lines


# ----------------------------------------------------------------------------
# Description
# ----------------------------------------------------------------------------
def description(args, level, chains, module):
    divider = args.phases > 1
    clock = 'scan_clk' if divider else 'clk'
    bits = port_bits(module)
    controls = {clock, 'test_mode', 'scan_en', 'rst_n'}
    missing = controls - {name for name, _ in bits}
    if missing:
        raise SystemExit('%s has no port %s' % (level, ', '.join(sorted(missing))))

    groups = {}
    for phase in range(args.phases):
        ports = [chain['input'] for chain in chains if chain['phase'] == phase]
        groups['scan_inputs_phase%d' % phase] = ['scan_in[%d]' % port for port in ports]
        groups['scan_outputs_phase%d' % phase] = ['scan_out[%d]' % port for port in ports]
    groups['held_inputs'] = [name for name, direction in bits if direction == 'input'
                             and name not in controls and not name.startswith('scan_in[')]
    groups['other_outputs'] = [name for name, direction in bits if direction == 'output'
                               and not name.startswith('scan_out[')]
    empty = [name for name, members in groups.items() if not members]
    if empty:
        raise SystemExit('%s: no signals in %s' % (level, ', '.join(empty)))

    digest = hashlib.sha256(open(args.netlist, 'rb').read()).hexdigest()
    cells = sum(chain['length'] for chain in chains)
    latches = sum(element['kind'] == 'latch' for chain in chains for element in chain['elements'])
    lines = ['STIL 1.0;', '',
             'Header {',
             '  Title "%s scan chains, test setup and shift procedures";' % level,
             '  Source "%s.v";' % level,
             '  Ann {* netlist SHA-256 %s *}' % digest,
             '  Ann {* %d chains, %d scan cells, %d lockup latches *}' % (len(chains), cells, latches),
             '  Ann {* Inputs set in a vector act at the shift clock rises of the next vector, *}',
             '  Ann {* and each strobe reads the value launched by the rises of the vector before. *}',
             '}', '']
    lines += signals_block(bits) + [''] + groups_block(groups) + ['']
    lines += ['Timing {']
    lines += waveform_table('setup', clock, args.phases, TEST_MODE_EDGE)
    lines += waveform_table('shift', clock, args.phases, 0.0)
    lines += ['}', '', 'ScanStructures {']
    for chain in chains:
        phase_clock = 'shift_clk%d' % chain['phase'] if divider else clock
        lines += chain_block(chain, clock, phase_clock)
    lines += ['}', '']
    lines += setup_and_procedures(groups, clock, args.phases, divider)
    return '\n'.join(lines) + '\n', cells, latches


def main():
    parser = argparse.ArgumentParser(description='Write the STIL scan description of a routed level.')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--block', help='routed netlist of the block that the level places')
    parser.add_argument('--chains', type=int, required=True)
    parser.add_argument('--block-chains', type=int, default=0)
    parser.add_argument('--blocks', type=int, default=0, help='block instances, whose chains come first')
    parser.add_argument('--phases', type=int, default=1, help='shift phases made from the scan clock')
    parser.add_argument('--phase-roots', nargs='+', required=True,
                        help='clock source of each shift phase, as a pattern, in phase order')
    parser.add_argument('--cells', nargs='+', required=True, help='cell models, then SRAM models')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    if len(args.phase_roots) != args.phases:
        raise SystemExit('%d phase roots for %d phases' % (len(args.phase_roots), args.phases))

    level, chains = traced_chains(args)
    besides = (netlist.only_module(args.block).name,) if args.block else ()
    module = netlist.only_module(args.netlist, besides)
    text, cells, latches = description(args, level, chains, module)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, 'w') as handle:
        handle.write(text)
    lengths = [chain['length'] for chain in chains]
    print('%s: %d chains, lengths %d..%d, %d scan cells, %d lockup latches, written to %s' %
          (level, len(chains), min(lengths), max(lengths), cells, latches, args.out))
    return 0


if __name__ == '__main__':
    sys.exit(main())
