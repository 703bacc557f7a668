#!/usr/bin/env python3
# ============================================================================
# scan_chains.py
# Chain balance and lockup latches in the routed netlists
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

BALANCE_PCT = 5.0
SLICES = 4
CLOCK_MUX = re.compile(r"^u_clock_mux_(top|slice(\d))/u_gate$")
# Buffers, inverters, delay cells and clock inverters: the routed slice
# carries a scan hop through a CKINVDCx20 that repair put on the chain.
THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^(DHL|DLL)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|[^\s]")


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Cell pins
# ----------------------------------------------------------------------------
def read_directions(lefs):
    outputs = defaultdict(set)
    for path in lefs:
        macro = pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1].upper() == "OUTPUT":
                outputs[macro].add(pin)
    if not outputs:
        raise NetlistError("no output pins found in the LEF files")
    return outputs


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------
def strip_name(token):
    return token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.instances = []
        self.assigns = []


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
        tokens = TOKEN.findall(text)
        position = 0
        module = None
        statement = []
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if token == "endmodule":
                module = None
                statement = []
                continue
            if token != ";":
                statement.append(token)
                continue
            if statement:
                module = parse_statement(statement, module, modules)
            statement = []
    return modules


def parse_range(words, at):
    if at < len(words) and words[at] == "[":
        close = words.index("]", at)
        msb, lsb = int(words[at + 1]), int(words[at + 3])
        return (msb, lsb), close + 1
    return None, at


def parse_statement(words, module, modules):
    head = words[0]
    if head == "module":
        module = Module(strip_name(words[1]))
        modules[module.name] = module
        return module
    if module is None:
        raise NetlistError(f"statement outside a module: {' '.join(words[:6])}")
    if head in ("input", "output", "inout", "wire"):
        bits, at = parse_range(words, 1)
        for word in words[at:]:
            if word == ",":
                continue
            name = strip_name(word)
            if bits:
                module.ranges[name] = bits
            if head != "wire":
                module.ports.append(name)
        return module
    if head == "assign":
        equals = words.index("=")
        module.assigns.append((words[1:equals], words[equals + 1:]))
        return module
    master, name = strip_name(words[0]), strip_name(words[1])
    if words[2] != "(":
        raise NetlistError(f"cannot read the statement of {master} {name}")
    pins = {}
    at = 3
    while at < len(words) - 1:
        if words[at] == ",":
            at += 1
            continue
        if words[at] != "." or words[at + 2] != "(":
            raise NetlistError(f"cannot read the connections of {name}")
        pin = strip_name(words[at + 1])
        depth = 1
        end = at + 3
        while depth:
            depth += {"(": 1, ")": -1}.get(words[end], 0)
            end += 1
        pins[pin] = words[at + 3:end - 1]
        at = end
    module.instances.append((master, name, pins))
    return module


def expand(words, module):
    """Bits of a connection, most significant first, or None for a constant."""
    bits = []
    at = 0
    while at < len(words):
        word = words[at]
        if word in ("{", "}", ","):
            at += 1
            continue
        if "'" in word:
            width = int(word.split("'")[0])
            bits.extend([None] * width)
            at += 1
            continue
        name = strip_name(word)
        at += 1
        if at < len(words) and words[at] == "[":
            close = words.index("]", at)
            inside = words[at + 1:close]
            at = close + 1
            if len(inside) == 1:
                bits.append(f"{name}[{inside[0]}]")
            else:
                msb, lsb = int(inside[0]), int(inside[2])
                step = -1 if msb >= lsb else 1
                bits.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
        elif name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            bits.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
        else:
            bits.append(name)
    return bits


# ----------------------------------------------------------------------------
# Flat connectivity
# ----------------------------------------------------------------------------
class Flat:
    def __init__(self, modules, top, outputs):
        self.parent = {}
        self.masters = {}
        self.pins = defaultdict(dict)
        self.outputs = outputs
        self.walk(modules, modules[top], "")
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        for inst, pins in self.pins.items():
            master = self.masters[inst]
            for pin, net in pins.items():
                if net is None:
                    continue
                root = self.find(net)
                if pin in outputs.get(master, ()):
                    self.drivers[root].append((inst, pin))
                else:
                    self.loads[root].append((inst, pin))

    def find(self, net):
        self.parent.setdefault(net, net)
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)

    def walk(self, modules, module, prefix):
        for left, right in module.assigns:
            for a, b in zip(expand(left, module), expand(right, module)):
                if a and b:
                    self.join(prefix + a, prefix + b)
        for master, name, pins in module.instances:
            if master in modules:
                child = modules[master]
                for pin, words in pins.items():
                    inner = expand([pin], child)
                    outer = expand(words, module)
                    if len(inner) != len(outer):
                        raise NetlistError(f"{prefix}{name}.{pin} has {len(outer)} bits, "
                                           f"the port {len(inner)}")
                    for a, b in zip(inner, outer):
                        if b is not None:
                            self.join(f"{prefix}{name}/{a}", prefix + b)
                self.walk(modules, child, f"{prefix}{name}/")
                continue
            inst = prefix + name
            self.masters[inst] = master
            for pin, words in pins.items():
                bits = expand(words, module)
                self.pins[inst][pin] = prefix + bits[0] if bits and bits[0] else None

    def net(self, inst, pin):
        net = self.pins[inst].get(pin)
        return self.find(net) if net else None

    def tree(self, net):
        """The net and those it reaches through buffers and inverters."""
        nets = [net]
        for current in nets:
            for inst, pin in self.loads[current]:
                if THROUGH.match(self.masters[inst]) and pin == "A":
                    output = self.net(inst, "Y")
                    if output and output not in nets:
                        nets.append(output)
        return nets


# ----------------------------------------------------------------------------
# Clock phase of a register
# ----------------------------------------------------------------------------
def phase_of(flat, inst, pin, cache):
    net = flat.net(inst, pin)
    seen = []
    while net is not None:
        if net in cache:
            phase = cache[net]
            break
        seen.append(net)
        drivers = flat.drivers[net]
        if len(drivers) != 1:
            phase = None
            break
        driver, _ = drivers[0]
        match = CLOCK_MUX.match(driver)
        if match:
            phase = 0 if match.group(1) == "top" else int(match.group(2))
            break
        master = flat.masters[driver]
        if THROUGH.match(master):
            net = flat.net(driver, "A")
        elif master.startswith("ICG"):
            net = flat.net(driver, "CLK")
        else:
            phase = None
            break
    else:
        phase = None
    for net in seen:
        cache[net] = phase
    return phase


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
def trace(flat, chain):
    start = flat.find(f"scan_in[{chain}]")
    end = flat.find(f"scan_out[{chain}]")
    net = start
    elements = []
    seen = set()
    while True:
        tree = flat.tree(net)
        steps = [(inst, pin) for current in tree for inst, pin in flat.loads[current]
                 if (SCAN_FLOP.match(flat.masters[inst]) and pin == "SI")
                 or (LATCH.match(flat.masters[inst]) and pin == "D")]
        if not steps:
            if end not in tree:
                raise NetlistError(f"chain {chain} stops after {len(elements)} cells, "
                                   f"at {elements[-1][0] if elements else 'its input'}")
            return elements
        if len(steps) > 1:
            raise NetlistError(f"chain {chain} branches after {len(elements)} cells "
                               f"into {steps[0][0]} and {steps[1][0]}")
        inst, pin = steps[0]
        if inst in seen:
            raise NetlistError(f"chain {chain} loops at {inst}")
        seen.add(inst)
        master = flat.masters[inst]
        kind = "latch" if LATCH.match(master) else "flop"
        elements.append((inst, kind, master))
        output = "QN" if "QN" in flat.pins[inst] else "Q"
        net = flat.net(inst, output)
        if net is None:
            raise NetlistError(f"chain {chain} ends at the open output of {inst}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, help="routed slice netlist")
    parser.add_argument("--top", required=True, help="routed top netlist")
    parser.add_argument("--lefs", nargs="+", required=True, help="LEF files of the cells")
    parser.add_argument("--chains", type=int, required=True, help="scan ports of the top")
    parser.add_argument("--join-chains", nargs=2, type=int, metavar=("FIRST", "SECOND"),
                        help="runs the first chain on into the second, to see the checks fail")
    arguments = parser.parse_args()
    first, second = arguments.join_chains or (None, None)

    try:
        outputs = read_directions(arguments.lefs)
        modules = read_netlists([arguments.slice, arguments.top])
        if "acl_top" not in modules or "acl_slice" not in modules:
            raise NetlistError(f"modules found: {' '.join(sorted(modules)) or 'none'}")
        flat = Flat(modules, "acl_top", outputs)
        registers = [inst for inst, master in flat.masters.items() if SCAN_FLOP.match(master)]

        lengths = []
        crossings = 0
        bad_crossings = []
        on_chains = set()
        cache = {}
        for chain in range(arguments.chains):
            if chain == second:
                continue
            elements = trace(flat, chain)
            if chain == first:
                elements += trace(flat, second)
            flops = [inst for inst, kind, _ in elements if kind == "flop"]
            on_chains.update(flops)
            lengths.append(len(flops))
            previous = None
            latches = []
            for inst, kind, master in elements:
                phase = phase_of(flat, inst, "CLK", cache)
                if phase is None:
                    raise NetlistError(f"no clock phase found for {inst}")
                if kind == "latch":
                    latches.append((inst, phase, master))
                    continue
                if previous is not None and phase != previous:
                    crossings += 1
                    # The latch must hold the launching phase's data.
                    if not any(latch_phase == previous for _, latch_phase, _ in latches):
                        bad_crossings.append(f"chain {chain} into {inst}, phase {previous} to {phase}")
                previous = phase
                latches = []
            phases = sorted({phase_of(flat, inst, 'CLK', cache) for inst in flops})
            print(f"FIGURE scan_chain_{chain} {len(flops)} flops, phase {' '.join(map(str, phases))}")
    except NetlistError as error:
        print(f"TARGET ERROR {error}")
        return 1
    except (OSError, ValueError, IndexError) as error:
        print(f"TARGET ERROR cannot read the netlists: {error}")
        return 1

    failed = False
    unchained = len(registers) - len(on_chains)
    passed = unchained == 0
    failed |= not passed
    print(f"TARGET scan_flops_on_chains {len(on_chains)} of {len(registers)} (limit all) "
          f"{'PASS' if passed else 'FAIL'}")

    mean = sum(lengths) / len(lengths)
    worst = max(abs(length - mean) for length in lengths) / mean * 100
    passed = worst <= BALANCE_PCT
    failed |= not passed
    print(f"TARGET scan_chain_balance {worst:.1f}% from a mean of {mean:.1f}, "
          f"{min(lengths)} to {max(lengths)} flops (limit {BALANCE_PCT:.0f}) {'PASS' if passed else 'FAIL'}")

    passed = not bad_crossings
    failed |= not passed
    print(f"TARGET scan_lockup_latches {crossings} phase crossings, {len(bad_crossings)} without a "
          f"latch (limit 0) {'PASS' if passed else 'FAIL'}")
    for text in bad_crossings[:10]:
        print(f"  {text}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
