#!/usr/bin/env python3
# ============================================================================
# four_state.py
# Control outputs of the routed block known after reset
# ============================================================================

import argparse
import os
import re
import sys
import time

import netlist
import scan_chains
import simulate

OUTPUTS = ('in_ready', 'out_valid', 'tdo')


# ----------------------------------------------------------------------------
# Reset removal
# ----------------------------------------------------------------------------
def reset_nets(design, root, inactive):
    """Nets fed by the reset root through repeaters, with their value at rest."""
    instance = next((item for item in design.module.instances if item.name == root), None)
    if instance is None:
        raise SystemExit('reset root %s not found' % root)
    output = design.cells[instance.cell].outputs()[0]
    values = {}
    pending = [(instance.pins[output][0], inactive)]
    while pending:
        net, value = pending.pop()
        if net in values:
            continue
        values[net] = value
        for load, pin, _ in design.loads.get(net, []):
            if load is None:
                pending.append((pin, value))
                continue
            repeater = design.repeater(load)
            if repeater and pin == repeater[0]:
                pending.append((load.pins[repeater[1]][0], value ^ repeater[2]))
    return values


def free_flop(design, name, root, inactive):
    """Pin edits that take the reset out of the data cone of one flop."""
    flops = [item for item in design.module.instances
             if item.name == name or item.name.split('$')[0] == name]
    if len(flops) != 1:
        raise SystemExit('%d instances named %s' % (len(flops), name))
    flop = flops[0]
    resting = reset_nets(design, root, inactive)
    edits = {}
    seen = set()
    pending = [flop.pins['D'][0]]
    while pending:
        net = pending.pop()
        net = design.aliases.get(net, net)
        if net in seen:
            continue
        seen.add(net)
        driver = design.drivers.get(net)
        if driver is None:
            continue
        cell = design.cells[driver[0].cell]
        if cell.state or not cell.functions:
            continue
        instance = driver[0]
        for pin in design.cells[instance.cell].inputs():
            source = design.aliases.get(instance.pins[pin][0], instance.pins[pin][0])
            if source in resting:
                edits[(instance.name, pin)] = "1'b%d" % resting[source]
            else:
                pending.append(source)
    if not edits:
        raise SystemExit('no reset net in the data cone of %s' % flop.name)
    return flop.name, edits


# ----------------------------------------------------------------------------
# Log
# ----------------------------------------------------------------------------
def package_idcode(package):
    """IDCODE from the package's field constants."""
    text = open(package).read()
    fields = []
    for name in ('IDCODE_VERSION', 'IDCODE_PART', 'IDCODE_MAKER'):
        match = re.search(r"parameter\s+logic\s+\[(\d+):0\]\s+%s\s*=\s*\d+'h([0-9A-Fa-f_]+)" % name, text)
        if not match:
            raise SystemExit('no %s in %s' % (name, package))
        fields.append((int(match.group(1)) + 1, int(match.group(2).replace('_', ''), 16)))
    value = 0
    for width, field in fields:
        value = (value << width) | field
    return '%08x' % ((value << 1) | 1)


def check_log(text, expected_idcode):
    faults = []
    start = re.search(r'^FOUR_STATE_START (\d+) of', text, re.M)
    ready = re.search(r'^FOUR_STATE_READY (\d+) cycles', text, re.M)
    result = re.search(r'^FOUR_STATE_CHECKS results (\d+), result unknown (\d+)', text, re.M)
    idcode = re.search(r'^FOUR_STATE_IDCODE (\S+)', text, re.M)
    counts = {}
    for phase in ('during', 'after'):
        match = re.search(r'^FOUR_STATE_CHECKS %s reset in_ready (\d+) out_valid (\d+) tdo (\d+)' % phase, text, re.M)
        if match:
            counts[phase] = dict(zip(OUTPUTS, map(int, match.groups())))
    if not (start and ready and result and idcode and len(counts) == 2 and 'FOUR_STATE_END' in text):
        return ['the log lacks its check lines'], counts
    if int(start.group(1)) == 0:
        faults.append('no control output was unknown before reset, so the run did not start from X')
    if int(ready.group(1)) >= 400:
        faults.append('in_ready did not rise within 400 cycles of reset')
    for phase in ('during', 'after'):
        unknown = ['%s %d' % (name, count) for name, count in counts[phase].items() if count]
        if unknown:
            faults.append('unknown samples %s reset: %s' % (phase, ', '.join(unknown)))
    if int(result.group(1)) == 0:
        faults.append('no result came out, so the result fields went unchecked')
    if int(result.group(2)):
        faults.append('%s samples of unknown result fields' % result.group(2))
    if idcode.group(1).lower() != expected_idcode:
        faults.append('IDCODE read %s, expected %s' % (idcode.group(1), expected_idcode))
    return faults, counts


def main():
    parser = argparse.ArgumentParser(description='Simulate the routed block from an unknown start through reset.')
    parser.add_argument('--target', required=True, help='name on the TARGET line')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--block', required=True)
    parser.add_argument('--cells', nargs='+', required=True, help='cell models, then SRAM models')
    parser.add_argument('--package', required=True)
    parser.add_argument('--testbench', nargs='+', required=True, help='sources, the testbench top last')
    parser.add_argument('--simulator', required=True, help='command with {top}, {files} and {plusargs}')
    parser.add_argument('--out', required=True)
    parser.add_argument('--timeout', type=int, default=600)
    parser.add_argument('--free-flop', metavar='INSTANCE',
                        help='simulate a copy with the reset taken out of this flop')
    parser.add_argument('--reset-root', default='u_reset_stretch/u_bypass/u_gate',
                        help='cell that drives the core reset')
    parser.add_argument('--reset-inactive', type=int, default=1, help='value at the reset root when at rest')
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    started = time.time()

    simulated = args.netlist
    if args.free_flop:
        cells = netlist.cells_of(args.cells)
        block = netlist.only_module(args.block)
        cells[block.name] = netlist.Cell(block.name)
        cells[block.name].pins = dict(block.ports)
        design = scan_chains.Design(netlist.only_module(args.netlist, (block.name,)), cells)
        flop, edits = free_flop(design, args.free_flop, args.reset_root, args.reset_inactive)
        simulated = os.path.join(args.out, 'free_' + os.path.basename(args.netlist))
        netlist.edit_copy(args.netlist, simulated, edits)
        print('reset taken out of %s in %s: %s' % (flop, simulated, ', '.join(
            '%s/%s = %s' % (instance, pin, value) for (instance, pin), value in sorted(edits.items()))))

    top = os.path.splitext(os.path.basename(args.testbench[-1]))[0]
    sources = args.cells + [args.package, args.block, simulated] + args.testbench
    try:
        text, seconds = simulate.run(args.simulator, top, sources, [], args.out, 'four_state', args.timeout)
        faults, counts = check_log(text, package_idcode(args.package))
        for line in text.splitlines():
            if line.startswith('UNKNOWN') or line.startswith('FOUR_STATE'):
                print(line)
    except RuntimeError as error:
        faults, counts, seconds = [str(error)], {}, 0

    for fault in faults:
        print('FAULT ' + fault)
    verdict = 'FAIL' if faults else 'PASS'
    after = counts.get('after', {})
    print('TARGET %s %s acl_top: unknown samples after reset %s, simulation %.0f s, %.0f s' %
          (args.target, verdict, ' '.join('%s %d' % item for item in after.items()) or 'not counted',
           seconds, time.time() - started))
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
