#!/usr/bin/env python3
# ============================================================================
# compare_spef.py
# Compares a hand-off SPEF with sign-off's extraction
# ============================================================================

import argparse
import os
import re
import sys

CAP_SCALE = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "UF": 1e6}
RES_SCALE = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}
HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
          "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
SECTIONS = {"*NAME_MAP", "*POWER_NETS", "*GROUND_NETS", "*PORTS", "*PHYSICAL_PORTS"}
ESCAPE = re.compile(r"\\(.)")
SLACK = re.compile(r"^slack (\S+) setup (-?[\d.]+) (\S+) hold (-?[\d.]+) (\S+)$")
BARE = re.compile(r"^bare (\S+) net (\S+) terminals (\d+)$")

# A net's total may differ from the sum of its capacitors by rounding only.
SUM_RELATIVE = 1e-3
SUM_ABSOLUTE = 1e-6


class SpefError(Exception):
    pass


class Net:
    __slots__ = ("total", "ground", "coupling", "resistors", "resistance", "terminals")

    def __init__(self, total):
        self.total = total
        self.ground = 0.0
        self.coupling = 0.0
        self.resistors = 0
        self.resistance = 0.0
        self.terminals = 0


class Spef:
    """Nets of a SPEF file, with capacitance in pF and resistance in ohm."""

    def __init__(self, path):
        self.path = path
        self.design = None
        self.units = {}
        self.divider = "/"
        self.bus = "[]"
        self.names = {}
        self.ports = set()
        self.nets = {}
        self.line = 0
        self.cap_factor = None
        self.res_factor = None
        self.read()

    def fail(self, message):
        raise SpefError(f"{self.path}:{self.line}: {message}")

    def number(self, text):
        # Of a triplet the typical value is taken.
        parts = text.split(":")
        if len(parts) == 3:
            text = parts[1]
        try:
            return float(text)
        except ValueError:
            self.fail(f"'{text}' is not a number")

    def factor(self, key, table):
        if key not in self.units:
            self.fail(f"a value comes before {key}")
        size, unit = self.units[key]
        if unit not in table:
            self.fail(f"{key} {unit} is not a known unit")
        return size * table[unit]

    def capacitance(self, text):
        if self.cap_factor is None:
            self.cap_factor = self.factor("*C_UNIT", CAP_SCALE)
        return self.number(text) * self.cap_factor

    def resistance(self, text):
        if self.res_factor is None:
            self.res_factor = self.factor("*R_UNIT", RES_SCALE)
        return self.number(text) * self.res_factor

    def plain(self, name):
        """Name with its map index resolved, escapes removed, and '/' and [] as divider and bus marks."""
        if name.startswith("*"):
            if name not in self.names:
                self.fail(f"{name} is not in the name map")
            name = self.names[name]
        name = ESCAPE.sub(r"\1", name)
        if self.divider != "/":
            name = name.replace(self.divider, "/")
        if self.bus != "[]" and len(self.bus) == 2:
            name = name.replace(self.bus[0], "[").replace(self.bus[1], "]")
        return name

    def header(self, key, line, words):
        text = line[len(key):].strip().strip('"')
        if key == "*DESIGN":
            self.design = text
        elif key == "*DIVIDER":
            self.divider = text
        elif key == "*BUS_DELIMITER":
            self.bus = text.replace(" ", "")
        elif key in ("*C_UNIT", "*R_UNIT", "*T_UNIT", "*L_UNIT"):
            if len(words) != 3:
                self.fail(f"{key} needs a number and a unit")
            self.units[key] = (self.number(words[1]), words[2].upper())

    def read(self):
        section = None
        net = None
        name = None
        with open(self.path, errors="replace") as handle:
            for self.line, text in enumerate(handle, start=1):
                text = text.split("//", 1)[0].strip()
                if not text:
                    continue
                words = text.split()
                key = words[0]

                # Header, name map and ports
                if key in HEADER:
                    if net is not None:
                        self.fail(f"{key} inside net {name}")
                    self.header(key, text, words)
                    section = None
                elif key in SECTIONS:
                    section = key
                elif key in ("*R_NET", "*D_PNET", "*R_PNET", "*DEFINE", "*PDEFINE"):
                    self.fail(f"{key} is not read by this script")
                elif key == "*D_NET":
                    if net is not None:
                        self.fail(f"*D_NET inside net {name}")
                    if len(words) < 3:
                        self.fail("*D_NET needs a name and a total")
                    name = self.plain(words[1])
                    if name in self.nets:
                        self.fail(f"net {name} is given twice")
                    net = self.nets[name] = Net(self.capacitance(words[2]))
                    section = "*CONN"
                elif net is None:
                    if section == "*NAME_MAP" and len(words) == 2 and key.startswith("*"):
                        self.names[key] = words[1]
                    elif section in ("*PORTS", "*PHYSICAL_PORTS") and len(words) >= 2:
                        self.ports.add(self.plain(key))
                    elif section not in ("*POWER_NETS", "*GROUND_NETS"):
                        self.fail(f"line not understood: {text[:80]}")

                # Sections of a net
                elif key in ("*CONN", "*CAP", "*RES", "*INDUC"):
                    section = key
                elif key == "*END":
                    net = None
                    section = None
                elif section == "*CONN" and key in ("*P", "*I") and len(words) >= 3:
                    net.terminals += 1
                elif section == "*CONN" and key == "*N":
                    pass
                elif section == "*CAP" and len(words) == 3:
                    net.ground += self.capacitance(words[2])
                elif section == "*CAP" and len(words) == 4:
                    net.coupling += self.capacitance(words[3])
                elif section == "*RES" and len(words) == 4:
                    net.resistors += 1
                    net.resistance += self.resistance(words[3])
                elif section != "*INDUC" or len(words) != 4:
                    self.fail(f"line not understood in {section} of net {name}: {text[:80]}")
        if net is not None:
            raise SpefError(f"{self.path}: net {name} has no *END")
        if self.design is None:
            raise SpefError(f"{self.path}: no *DESIGN line")
        if not self.nets:
            raise SpefError(f"{self.path}: no nets")

    def sums(self):
        nets = self.nets.values()
        return {"total": sum(net.total for net in nets), "ground": sum(net.ground for net in nets),
                "coupling": sum(net.coupling for net in nets),
                "resistance": sum(net.resistance for net in nets)}

    def inconsistent(self):
        """Nets whose total is not the sum of their capacitors."""
        return [name for name, net in self.nets.items()
                if abs(net.total - net.ground - net.coupling) > max(SUM_ABSOLUTE, SUM_RELATIVE * net.total)]


def unwired(net):
    """A net with fewer than two terminals and no resistor has nothing to route."""
    return net.terminals < 2 and net.resistors == 0


def read_slack(path):
    """Worst setup and hold (ps, endpoint) and the bare drivers of one timing session."""
    if not os.path.isfile(path):
        raise SpefError(f"{path}: timing log missing")
    slack = None
    status = None
    bare = []
    with open(path, errors="replace") as handle:
        for line in handle:
            line = line.strip()
            match = SLACK.match(line)
            if match:
                slack = {"setup": (float(match.group(2)), match.group(3)),
                         "hold": (float(match.group(4)), match.group(5))}
            match = BARE.match(line)
            if match:
                bare.append((match.group(1), match.group(2), int(match.group(3))))
            if re.match(r"^\[?(ERROR|Error)", line):
                raise SpefError(f"{path}: {line}")
            match = re.match(r"^session exit (\d+)$", line)
            if match:
                status = int(match.group(1))
    if slack is None:
        raise SpefError(f"{path}: no slack line")
    if status is None:
        raise SpefError(f"{path}: the session's exit status is not recorded")
    if status != 0:
        raise SpefError(f"{path}: the session ended with status {status}")
    return slack, bare


def quantile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--handoff", required=True, help="hand-off SPEF")
    parser.add_argument("--signoff", required=True, help="sign-off's SPEF of the same corner")
    parser.add_argument("--handoff-timing", help="timing log of the level on the hand-off SPEF")
    parser.add_argument("--signoff-timing", help="timing log of the level on sign-off's SPEF")
    parser.add_argument("--ratio", nargs=2, type=float, required=True, metavar=("LOW", "HIGH"),
                        help="bounds of the hand-off total capacitance over sign-off's")
    parser.add_argument("--largest", type=int, default=10, help="per-net differences listed")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if os.path.exists(arguments.out):
        os.remove(arguments.out)
    label = f"{arguments.level} {arguments.corner}"
    lines = [f"{label} SPEF comparison", "=" * (len(label) + 16), "",
             f"Hand-off SPEF: {arguments.handoff}", f"Sign-off SPEF: {arguments.signoff}"]
    results = []
    failures = []

    try:
        sides = {"hand-off": Spef(arguments.handoff), "sign-off": Spef(arguments.signoff)}
    except (OSError, SpefError) as error:
        print(f"FAIL {error}")
        results.append(f"SPEF {label} read FAIL: {error}")
        sides = None
    if sides:
        handoff, signoff = sides["hand-off"], sides["sign-off"]
        for side, spef in sides.items():
            if spef.design != arguments.level:
                failures.append(f"the {side} file is of design {spef.design}")
        sums = {side: spef.sums() for side, spef in sides.items()}

        # Totals
        lines += ["", "1. Totals", "",
                  f"  {'':<24} {'hand-off':>12} {'sign-off':>12} {'ratio':>8}"]
        lines.append(f"  {'nets':<24} {len(handoff.nets):>12} {len(signoff.nets):>12}")
        lines.append(f"  {'ports':<24} {len(handoff.ports):>12} {len(signoff.ports):>12}")
        for key, title, scale in (("total", "capacitance (pF)", 1.0), ("ground", "  grounded (pF)", 1.0),
                                  ("coupling", "  coupling (pF)", 1.0), ("resistance", "resistance (kohm)", 1e-3)):
            first, second = sums["hand-off"][key] * scale, sums["sign-off"][key] * scale
            ratio = f"{first / second:8.4f}" if second else f"{'-':>8}"
            lines.append(f"  {title:<24} {first:>12.3f} {second:>12.3f} {ratio}")
        lines.append("  Coupling capacitors are counted in both nets that they join, as in each net's total.")

        # Net totals against their capacitors
        for side, spef in sides.items():
            wrong = spef.inconsistent()
            if wrong:
                failures.append(f"{len(wrong)} nets of the {side} file have a total that is not the sum of "
                                f"their capacitors, first {wrong[0]}")

        # Nets in one file only
        lines += ["", "2. Nets in one file only", ""]
        lost = []
        unwired_count = 0
        for side, spef, other in (("hand-off", handoff, signoff), ("sign-off", signoff, handoff)):
            only = sorted(set(spef.nets) - set(other.nets))
            lines.append(f"  Only in the {side} file: {len(only)}")
            for number, name in enumerate(only):
                net = spef.nets[name]
                kind = "unwired" if unwired(net) else "LOST"
                if kind == "LOST":
                    lost.append(f"{name} (only in the {side} file)")
                else:
                    unwired_count += 1
                if number < arguments.largest * 5:
                    lines.append(f"    {kind:<8} {name}: terminals {net.terminals}, resistors {net.resistors}, "
                                 f"{net.total * 1e3:.4f} fF")
            if len(only) > arguments.largest * 5:
                lines.append(f"    and {len(only) - arguments.largest * 5} more")

        # A net in both files must join the same number of pins and ports.
        common = [name for name in handoff.nets if name in signoff.nets]
        unlike = [name for name in common if handoff.nets[name].terminals != signoff.nets[name].terminals]
        lines.append(f"  Nets in both files with unlike terminal counts: {len(unlike)}")
        for name in unlike[:arguments.largest * 5]:
            lines.append(f"    UNLIKE   {name}: terminals {handoff.nets[name].terminals} hand-off, "
                         f"{signoff.nets[name].terminals} sign-off")

        shown = ", ".join(lost[:5]) + (" and more" if len(lost) > 5 else "")
        results.append(f"SPEF {label} nets {'FAIL' if lost or unlike else 'PASS'}: {len(handoff.nets)} hand-off, "
                       f"{len(signoff.nets)} sign-off, {len(lost)} lost{': ' + shown if lost else ''}, "
                       f"{unwired_count} unwired in one file only, {len(unlike)} with unlike terminal counts")

        # Capacitance
        low, high = arguments.ratio
        total_first, total_second = sums["hand-off"]["total"], sums["sign-off"]["total"]
        ratio = total_first / total_second if total_second else float("inf")
        within = low <= ratio <= high
        results.append(f"SPEF {label} capacitance {'PASS' if within else 'FAIL'}: {total_first:.3f} pF hand-off, "
                       f"{total_second:.3f} pF sign-off, ratio {ratio:.4f}, allowed {low:g} to {high:g}")

        # Per-net differences
        lines += ["", f"3. Largest per-net differences, of {len(common)} nets in both", "",
                  f"  {'net':<48} {'hand-off fF':>12} {'sign-off fF':>12} {'diff fF':>9} {'ratio':>7}"]
        ranked = sorted(common, key=lambda name: -abs(handoff.nets[name].total - signoff.nets[name].total))
        for name in ranked[:arguments.largest]:
            first, second = handoff.nets[name].total * 1e3, signoff.nets[name].total * 1e3
            ratio_text = f"{first / second:7.3f}" if second else f"{'-':>7}"
            lines.append(f"  {name[:48]:<48} {first:>12.4f} {second:>12.4f} {first - second:>+9.4f} {ratio_text}")
        ratios = [handoff.nets[name].total / signoff.nets[name].total for name in common
                  if signoff.nets[name].total > 0]
        if ratios:
            lines.append("  Per-net ratio, hand-off over sign-off: " + ", ".join(
                f"{int(share * 100)}% {quantile(ratios, share):.3f}" for share in (0.01, 0.05, 0.5, 0.95, 0.99)))

    # Slack with each file
    if arguments.handoff_timing or arguments.signoff_timing:
        lines += ["", "4. Worst functional slack (ps)", "",
                  f"  {'check':<6} {'hand-off':>10} {'sign-off':>10} {'diff':>8}  endpoints"]
        try:
            timing = {"hand-off": read_slack(arguments.handoff_timing or ""),
                      "sign-off": read_slack(arguments.signoff_timing or "")}
        except SpefError as error:
            timing = None
            results.append(f"SPEF {label} timing FAIL: {error}")
        if timing:
            parts = []
            for check in ("setup", "hold"):
                first, first_end = timing["hand-off"][0][check]
                second, second_end = timing["sign-off"][0][check]
                ends = first_end if first_end == second_end else f"{first_end} / {second_end}"
                lines.append(f"  {check:<6} {first:>10.1f} {second:>10.1f} {first - second:>+8.1f}  {ends}")
                parts.append(f"{check} {first:.1f} hand-off, {second:.1f} sign-off, difference {first - second:+.1f}")
            lines.append("  The difference is reported, not judged.")

            # Drivers left without parasitics
            lines += ["", "5. Drivers without parasitics in the timing sessions", ""]
            bare_lost = []
            for side, (_, bare) in timing.items():
                wired = [f"{pin} ({net}, {count} terminals)" for pin, net, count in bare if count >= 2]
                lines.append(f"  {side}: {len(bare)} drivers, {len(bare) - len(wired)} on nets of one terminal")
                lines += [f"    LOST {entry}" for entry in wired]
                bare_lost += [f"{entry} with the {side} file" for entry in wired]
            results.append(f"SPEF {label} slack: {'; '.join(parts)} ps")
            results.append(f"SPEF {label} annotation {'FAIL' if bare_lost else 'PASS'}: "
                           + (f"no parasitics on {', '.join(bare_lost[:5])}" if bare_lost else
                              "every driver of two or more terminals has parasitics with each file"))
    else:
        lines += ["", "4. Worst functional slack", "", "  Not timed in this run."]

    results += [f"SPEF {label} file FAIL: {failure}" for failure in failures]
    verdict = "FAIL" if any(" FAIL" in result for result in results) else "PASS"
    lines += ["", "Results", ""] + results + ["", f"Result: {verdict}"]

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for result in results:
        print(result)
    print(f"{arguments.out}: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
