# ============================================================================
# scan_chains.py
# Scan chains traced through a routed netlist
# ============================================================================

import re

import netlist

PORT_BIT = re.compile(r'^(\w+)\[(\d+)\]$')


def scan_output(cell, pin, name=''):
    """Output pin of a flop or latch entered at a scan pin, and whether it inverts that pin."""
    if cell.next_state is None:
        return None
    flop = cell.edge is not None and pin == 'SI'
    latch = cell.edge is None and pin == 'D' and 'CLK' in cell.pins
    if not (flop or latch):
        return None
    quiet = {input_pin: 0 for input_pin in cell.inputs()}
    if 'SE' in cell.pins:
        quiet['SE'] = 1
    follows = cell.storage_follows(pin, quiet)
    if follows is None:
        raise SystemExit('%s: pin %s does not reach the storage of %s' % (name, pin, cell.name))
    for output in cell.outputs():
        stored = [cell.evaluate(output, dict(quiet, **{cell.state: level})) for level in (0, 1)]
        if stored in ([0, 1], [1, 0]):
            return output, (stored == [1, 0]) == follows
    raise SystemExit('%s: no output of %s shows its storage' % (name, cell.name))


class Design:
    """One level of the netlist, with the driver and loads of every net."""

    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        self.drivers = {}
        self.loads = {}
        self.aliases = {}
        for instance in module.instances:
            cell = cells.get(instance.cell)
            if cell is None:
                raise SystemExit('no model for cell %s (%s)' % (instance.cell, instance.name))
            for pin, bits in instance.pins.items():
                for position, net in enumerate(reversed(bits)):
                    if cell.pins.get(pin) == 'output':
                        self.drivers[net] = (instance, pin, position)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin, position))
        for left, right in module.assigns:
            self.aliases[left] = right
            self.loads.setdefault(right, []).append((None, left, 0))

    def repeater(self, instance):
        """Input, output and inversion of a one-input cell that passes its input on."""
        cell = self.cells[instance.cell]
        if cell.state or len(cell.inputs()) != 1 or len(cell.outputs()) != 1:
            return None
        source, output = cell.inputs()[0], cell.outputs()[0]
        levels = [cell.evaluate(output, {source: level}) for level in (0, 1)]
        if levels == [0, 1]:
            return source, output, False
        if levels == [1, 0]:
            return source, output, True
        return None

    def scan_element(self, instance, pin):
        """Output pin and inversion of a flop or latch entered at a scan pin."""
        return scan_output(self.cells[instance.cell], pin, instance.name)

    def constant(self, net, values):
        """Value of a net set by the given ports, through repeaters, or None."""
        inverted = 0
        for _ in range(100):
            net = self.aliases.get(net, net)
            if net in values:
                return values[net] ^ inverted
            if net in ("1'b0", "1'b1"):
                return int(net[-1]) ^ inverted
            driver = self.drivers.get(net)
            if driver is None:
                return None
            repeater = self.repeater(driver[0])
            if repeater is None:
                cell = self.cells[driver[0].cell]
                if not cell.inputs() and not cell.state:
                    return cell.evaluate(driver[1], {}) ^ inverted
                return None
            inverted ^= repeater[2]
            net = driver[0].pins[repeater[0]][0]
        return None


# ----------------------------------------------------------------------------
# Chain walk
# ----------------------------------------------------------------------------
def successors(design, net, blocks):
    """Chain elements fed by a net, through repeaters."""
    found = []
    pending = [(net, False)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        match = PORT_BIT.match(current)
        if match and match.group(1) == 'scan_out' and design.module.ports.get('scan_out') == 'output':
            found.append(('port', current, inverted))
        for instance, pin, position in design.loads.get(current, []):
            if instance is None:
                pending.append((pin, inverted))
                continue
            if instance.cell in blocks:
                if pin == 'scan_in':
                    found.append(('block', (instance, position), inverted))
                continue
            element = design.scan_element(instance, pin)
            if element:
                found.append(('element', (instance, element), inverted))
                continue
            repeater = design.repeater(instance)
            if repeater and pin == repeater[0]:
                pending.append((instance.pins[repeater[1]][0], inverted ^ repeater[2]))
    return found


def clock_root(design, net, modes):
    """Source of a clock net with the test ports set, and the inversion on the way."""
    inverted = False
    for _ in range(500):
        net = design.aliases.get(net, net)
        if net not in design.drivers:
            return net, inverted
        instance, pin, _ = design.drivers[net]
        cell = design.cells[instance.cell]
        repeater = design.repeater(instance)
        if repeater:
            net = instance.pins[repeater[0]][0]
            inverted ^= repeater[2]
            continue
        if cell.enable and not cell.edge and 'CLK' in cell.functions.get(pin, ''):
            # Clock gate: its output follows CLK while enabled
            net = instance.pins['CLK'][0]
            continue
        if cell.state:
            return instance.name, inverted
        fixed = {}
        free = []
        for name in cell.inputs():
            value = design.constant(instance.pins[name][0], modes)
            if value is None:
                free.append(name)
            else:
                fixed[name] = value
        chosen = None
        for name in free:
            others = [other for other in free if other != name]
            polarity = set()
            for background in (0, 1):
                values = dict(fixed, **{other: background for other in others})
                levels = [cell.evaluate(pin, dict(values, **{name: level})) for level in (0, 1)]
                polarity.add(tuple(levels))
            if polarity == {(0, 1)} or polarity == {(1, 0)}:
                chosen = name, polarity == {(1, 0)}
        if chosen is None:
            return instance.name, inverted
        net = instance.pins[chosen[0]][0]
        inverted ^= chosen[1]
    raise SystemExit('clock path from %s does not end' % net)


def element_record(design, instance, modes):
    cell = design.cells[instance.cell]
    root, inverted = clock_root(design, instance.pins['CLK'][0], modes)
    if cell.edge:
        edge = 'rise' if (cell.edge[0] == 'posedge') != inverted else 'fall'
        return {'kind': 'flop', 'name': instance.name, 'clock': root, 'edge': edge}
    high = netlist.evaluate(cell.enable.replace('!', '~'), {'CLK': 1}) == 1
    return {'kind': 'latch', 'name': instance.name, 'clock': root,
            'open': 'high' if high != inverted else 'low'}


def trace(design, blocks, start, modes):
    """Walk one chain from a scan input to a scan output."""
    elements = []
    net = start
    inverted = False
    while True:
        found = successors(design, net, blocks)
        if len(found) != 1:
            names = ', '.join('%s %s' % (kind, item) for kind, item, _ in found)
            raise SystemExit('chain from %s: %d successors of net %s (%s)' % (start, len(found), net, names))
        kind, item, through = found[0]
        inverted ^= through
        if kind == 'port':
            return elements, item, inverted
        if kind == 'element':
            instance, (output, element_inverts) = item
            elements.append(dict(element_record(design, instance, modes), inverted=inverted))
            inverted ^= element_inverts
            net = instance.pins[output][0]
            continue
        instance, position = item
        chain = blocks[instance.cell][position]
        root, clock_inverted = clock_root(design, instance.pins['clk'][0], modes)
        for element in chain['elements']:
            element = dict(element, name=instance.name + '/' + element['name'], block=instance.name,
                           inverted=element['inverted'] ^ inverted)
            if element['clock'] == 'clk':
                element['clock'] = root
                if clock_inverted and element['kind'] == 'flop':
                    element['edge'] = 'fall' if element['edge'] == 'rise' else 'rise'
                if clock_inverted and element['kind'] == 'latch':
                    element['open'] = 'low' if element['open'] == 'high' else 'high'
            elements.append(element)
        inverted ^= chain['inverted']
        net = list(reversed(instance.pins['scan_out']))[chain['output']]


def trace_level(module, cells, blocks, chains):
    design = Design(module, cells)
    width = module.widths.get('scan_in', (0, 0))[0] + 1
    if width != chains:
        raise SystemExit('%s: scan_in has %d bits, expected %d chains' % (module.name, width, chains))
    modes = {'test_mode': 1, 'scan_en': 1}
    results = []
    for port in range(chains):
        elements, output, inverted = trace(design, blocks, 'scan_in[%d]' % port, modes)
        results.append({'input': port, 'output': int(PORT_BIT.match(output).group(2)), 'inverted': inverted,
                        'elements': elements,
                        'length': sum(element['kind'] == 'flop' for element in elements)})
    return results


def trace_netlists(path, block_path, chains, block_chains, cells):
    """Chains of a level, with the chains of its block followed inside."""
    blocks = {}
    besides = ()
    if block_path:
        block = netlist.only_module(block_path)
        traced = trace_level(block, cells, {}, block_chains)
        blocks[block.name] = {chain['input']: chain for chain in traced}
        besides = (block.name,)
        cells[block.name] = netlist.Cell(block.name)
        cells[block.name].pins = dict(block.ports)
    module = netlist.only_module(path, besides)
    own_flops = sum(1 for instance in module.instances
                    if cells[instance.cell].edge and 'SI' in cells[instance.cell].pins)
    return module.name, trace_level(module, cells, blocks, chains), own_flops


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def phase_faults(chain):
    """A chain changes clock or edge only through a lockup latch."""
    faults = []
    previous = None
    latch = None
    for element in chain['elements']:
        if element['kind'] == 'latch':
            latch = element
            continue
        phase = (element['clock'], element['edge'])
        if previous and phase != previous and latch is None:
            faults.append('chain %d: %s on %s %s follows %s %s with no lockup latch' %
                          (chain['input'], element['name'], phase[0], phase[1], previous[0], previous[1]))
        previous = phase
        latch = None
    return faults


def assign_phases(chains, phase_roots, expected):
    """Shift phase of each chain from its clock roots, against the port order."""
    faults = []
    for chain in chains:
        faults += phase_faults(chain)
        clocks = sorted({element['clock'] for element in chain['elements'] if element['kind'] == 'flop'})
        chain['clocks'] = clocks
        found = sorted({phase for phase, pattern in enumerate(phase_roots)
                        for clock in clocks if re.fullmatch(pattern, clock)})
        chain['phase'] = found[0] if len(found) == 1 else expected[chain['input']]
        if len(clocks) != 1 or found != [expected[chain['input']]]:
            faults.append('chain %d is clocked by %s, expected shift phase %d' %
                          (chain['input'], ', '.join(clocks) or 'nothing', expected[chain['input']]))
        if chain['output'] != chain['input']:
            faults.append('chain from scan_in[%d] ends at scan_out[%d]' % (chain['input'], chain['output']))
    return faults
