# ============================================================================
# check_floorplan.py
# Holds a placed level to its floorplan and scan targets
# ============================================================================

import argparse
import fnmatch
import json
import os
import re
import sys

import odb
from openroad import Design, Tech

SRAM_MASTERS = ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x256")
SUPPLY_LAYER = {"acl_slice": "M6", "acl_top": "M9"}
SIGNAL_LAYER = {"acl_slice": "M6", "acl_top": "M7"}
UTILIZATION_TOLERANCE = 0.01
CHAIN_TOLERANCE = 0.05

failures = []
passes = []
_keep = []


def check(condition, text):
    (passes if condition else failures).append(text)
    print(f"{'PASS' if condition else 'FAIL'}  {text}")


def settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def load(lefs, def_file):
    tech = Tech()
    _keep.append(tech)
    for lef in lefs:
        tech.readLef(lef)
    design = Design(tech)
    _keep.append(design)
    design.readDef(def_file)
    block = design.getBlock()
    if block is None:
        sys.exit(f"FAIL cannot read {def_file}")
    return block


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def core_box(block):
    rows = block.getRows()
    boxes = [row.getBBox() for row in rows]
    return (min(b.xMin() for b in boxes), min(b.yMin() for b in boxes),
            max(b.xMax() for b in boxes), max(b.yMax() for b in boxes))


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


# ----------------------------------------------------------------------------
# Utilization at the floorplan
# ----------------------------------------------------------------------------
def check_utilization(block, config):
    x0, y0, x1, y1 = core_box(block)
    core = (x1 - x0) * (y1 - y0)
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(("FILLER", "DECAP")):
            continue
        area += master.getWidth() * master.getHeight()
    utilization = area / core
    target = float(config["SLICE_UTILIZATION"])
    check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
          f"utilization {100 * utilization:.1f}% against {100 * target:.0f}% "
          f"(cells after scan, taps and macros over the core)")


def check_scan_swap(block, config):
    unswapped = [inst.getName() for inst in block.getInsts()
                 if inst.getMaster().getName().startswith("DFFHQN")
                 and not excluded(inst.getName(), config)]
    check(not unswapped, f"every functional flop is a scan flop at the floorplan "
                         f"({len(unswapped)} left{', first ' + unswapped[0] if unswapped else ''})")


def excluded(name, config):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in config.get("SCAN_EXCLUDE", "").split())


# ----------------------------------------------------------------------------
# Slice SRAMs
# ----------------------------------------------------------------------------
def pin_edge(block, inst):
    """x of the edge that carries the SRAM pins, and the side the pins face."""
    box = inst.getBBox()
    orientation = inst.getOrient()
    if orientation in ("R0", "MX"):
        return box.xMin(), -1
    return box.xMax(), +1


def check_slice_srams(block, config):
    tables = [inst for inst in macros(block) if inst.getMaster().getName() == "fakeram_256x128"]
    check(len(tables) == 13, f"13 table SRAMs placed ({len(tables)} found)")
    if not tables:
        return
    x0, y0, x1, y1 = core_box(block)
    height = tables[0].getMaster().getHeight()
    channel = float(config["SRAM_CHANNEL"]) * block.getDbUnitsPerMicron()
    halo = float(config["SRAM_HALO"]) * block.getDbUnitsPerMicron()
    gap = float(config["SRAM_ROW_GAP"]) * block.getDbUnitsPerMicron()

    rows = {}
    for inst in tables:
        rows.setdefault(inst.getBBox().yMin(), []).append(inst)
    levels = sorted(rows)
    far_row = rows[levels[-1]]
    near_row = rows[levels[0]] if len(levels) > 1 else []
    top = block.getDieArea().yMax() - float(config["CORE_MARGIN_UM"]) * block.getDbUnitsPerMicron()
    check(len(rows) == 2 and len(far_row) == 7 and len(near_row) == 6
          and abs(levels[-1] + height - top) < block.getDbUnitsPerMicron()
          and abs(levels[-1] - levels[0] - height - gap) < block.getDbUnitsPerMicron() / 10,
          "SRAMs in two rows along the far edge, seven outside and six inside "
          f"({sorted(len(r) for r in rows.values())})")

    for inst in tables:
        status = inst.getPlacementStatus()
        check(status in ("FIRM", "LOCKED", "COVER"),
              f"{inst.getName()} is fixed in place ({status})")
        check(inst.getOrient() in ("R0", "MY"),
              f"{inst.getName()} is upright, pins on a side edge ({inst.getOrient()})")
        inst_halo = inst.getHalo()
        check(inst_halo is not None and min(inst_halo.xMin(), inst_halo.yMin(),
                                            inst_halo.xMax(), inst_halo.yMax()) >= halo - 1,
              f"{inst.getName()} has a halo of at least {config['SRAM_HALO']} um")

        # The pin channel must be free of other SRAMs and hold a soft blockage.
        edge, side = pin_edge(block, inst)
        box = inst.getBBox()
        lo, hi = sorted((edge, edge + side * channel))
        crowded = [other.getName() for other in tables if other is not inst
                   and other.getBBox().xMin() < hi and other.getBBox().xMax() > lo
                   and other.getBBox().yMin() < box.yMax() and other.getBBox().yMax() > box.yMin()]
        check(not crowded and x0 <= lo and hi <= x1,
              f"{inst.getName()} faces a pin channel of {config['SRAM_CHANNEL']} um"
              f"{' (blocked by ' + ', '.join(crowded) + ')' if crowded else ''}")
        near = block.getDbUnitsPerMicron()
        strips = [b for b in block.getBlockages() if b.isSoft()
                  and b.getBBox().yMin() <= box.yMin() + near and b.getBBox().yMax() >= box.yMax() - near
                  and min(abs(b.getBBox().xMin() - edge), abs(b.getBBox().xMax() - edge)) <= near]
        check(bool(strips), f"{inst.getName()} keeps a hold-buffer strip along its pins")

    channels_far = sorted(pin_edge(block, inst)[0] for inst in far_row)
    channels_near = sorted(pin_edge(block, inst)[0] for inst in near_row)
    check(all(edge in channels_far for edge in channels_near),
          "pin channels of the inner row line up with those of the outer row")


# ----------------------------------------------------------------------------
# Top outline, slices, spine and channel
# ----------------------------------------------------------------------------
# The slices stand in two columns either side of a vertical spine and in
# two rows either side of a channel, each turned so that its port window
# faces the spine (the spine is not a channel: the channel is the gap
# between the north and south slices of a column).
TOP_QUADRANTS = {0: ("west", "north", "R0"), 1: ("west", "south", "MX"),
                 2: ("east", "north", "MY"), 3: ("east", "south", "R180")}
SPINE_MIN_UM = 52.0
CHANNEL_UM = (8.0, 10.0)


def spine_and_channel(block):
    """x of the spine's edges and y of the channel's, from the slices."""
    boxes = [m.getBBox() for m in macros(block) if m.getMaster().getName() == "acl_slice"]
    die = block.getDieArea()
    middle_x, middle_y = (die.xMin() + die.xMax()) / 2, (die.yMin() + die.yMax()) / 2
    west = [b.xMax() for b in boxes if b.xMax() <= middle_x]
    east = [b.xMin() for b in boxes if b.xMin() >= middle_x]
    south = [b.yMax() for b in boxes if b.yMax() <= middle_y]
    north = [b.yMin() for b in boxes if b.yMin() >= middle_y]
    if not (west and east and south and north):
        return None
    return max(west), min(east), max(south), min(north)


def check_top_floorplan(block, config, plan):
    """plan is the floorplan script's summary; the target scripts, which
    read only the channels, pass None, and the section checks then stand
    out as failed."""
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = die.xMax() - die.xMin(), die.yMax() - die.yMin()
    aspect = max(width, height) / min(width, height)
    check(aspect <= float(config["MAX_ASPECT"]),
          f"outline {width / dbu:.1f} x {height / dbu:.1f} um is {aspect:.2f}:1, "
          f"at most {config['MAX_ASPECT']}:1")
    area = width * height / dbu / dbu
    check(area <= float(config["MAX_DIE_AREA_UM2"]),
          f"die area {area:.1f} um2, at most {float(config['MAX_DIE_AREA_UM2']):.0f} um2")

    slices = sorted((m for m in macros(block) if m.getMaster().getName() == "acl_slice"),
                    key=lambda m: int(re.findall(r"\d+", m.getName())[0]))
    check(len(slices) == 4, f"four slices placed ({len(slices)})")
    found = spine_and_channel(block)
    check(found is not None, "the slices leave a spine between two columns and a channel between two rows")
    if len(slices) != 4 or found is None:
        return
    spine_x0, spine_x1, channel_y0, channel_y1 = found
    for index, inst in enumerate(slices):
        side, row, orientation = TOP_QUADRANTS[index]
        box = inst.getBBox()
        at_side = (box.xMax() <= spine_x0) if side == "west" else (box.xMin() >= spine_x1)
        at_row = (box.yMin() >= channel_y1) if row == "north" else (box.yMax() <= channel_y0)
        check(at_side and at_row and inst.getOrient() == orientation,
              f"{inst.getName()} is the {row}-{side} slice, {orientation}, ports toward the spine "
              f"({inst.getOrient()})")
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
              f"{inst.getName()} is fixed in place ({inst.getPlacementStatus()})")
    spine = (spine_x1 - spine_x0) / dbu
    check(spine >= SPINE_MIN_UM, f"the spine is {spine:.2f} um wide, at least {SPINE_MIN_UM:.0f} um, "
                                 f"and runs the die's full height")
    boxes = [inst.getBBox() for inst in slices]
    for north, south in ((0, 1), (2, 3)):
        gap = (boxes[north].yMin() - boxes[south].yMax()) / dbu
        check(CHANNEL_UM[0] <= gap <= CHANNEL_UM[1],
              f"channel between {slices[north].getName()} and {slices[south].getName()} is {gap:.2f} um, "
              f"{CHANNEL_UM[0]:.0f} to {CHANNEL_UM[1]:.0f} um")

    sram = {m.getMaster().getName(): m for m in macros(block) if m.getMaster().getName() in SRAM_MASTERS}
    for master in ("fakeram7_256x256", "fakeram_256x64"):
        inst = sram.get(master)
        box = inst.getBBox() if inst else None
        check(inst is not None and box.xMin() >= spine_x0 and box.xMax() <= spine_x1
              and inst.getOrient() in ("R0", "MY"), f"{master} stands upright in the spine")
    descriptor, table = sram.get("fakeram7_256x256"), sram.get("fakeram_256x64")
    if descriptor is not None:
        box = descriptor.getBBox()
        check(box.yMin() > channel_y1 and (die.yMax() - box.yMax()) / dbu <= 5.0,
              "the descriptor store stands at the spine's north end")
    if table is not None:
        box = table.getBBox()
        near_side = min(box.xMin() - spine_x0, spine_x1 - box.xMax()) / dbu
        south_window = plan["port_windows_um"]["south"][0] * dbu if plan else channel_y0
        check(near_side <= 2.0 and box.yMax() <= south_window,
              f"the action table stands against one side of the spine ({near_side:.2f} um off it), "
              f"south of the south port windows")

    # The floorplan script's section report: each spine section's cells
    # against its rows at the placement density.
    sections = plan.get("sections") if plan else None
    check(bool(sections), "the floorplan holds the spine's section report")
    for entry in sections or []:
        check(entry["cell_area_um2"] <= entry["room_at_density_um2"],
              f"section {entry['section']} holds {entry['cell_area_um2']:.0f} um2 of cells in "
              f"{entry['room_at_density_um2']:.0f} um2 of rows at the placement density")


def check_top_ports(block, config):
    die = block.getDieArea()
    misplaced = []
    layers = set()
    found = spine_and_channel(block)
    if found is None:
        check(False, "ports: no spine or channel found")
        return
    spine_x0, spine_x1, channel_y0, channel_y1 = found
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        name = term.getName()
        if name.startswith("in_") or name in ("clk", "rst_n"):
            wanted = "west"
        elif name.startswith("out_"):
            wanted = "east"
        else:
            wanted = "south"
        for pin in term.getBPins():
            for box in pin.getBoxes():
                layers.add(box.getTechLayer().getName())
                centre_x = (box.xMin() + box.xMax()) / 2
                centre_y = (box.yMin() + box.yMax()) / 2
                in_channel = channel_y0 <= centre_y <= channel_y1
                in_spine = spine_x0 <= centre_x <= spine_x1
                placed = {"west": box.xMin() == die.xMin() and in_channel,
                          "east": box.xMax() == die.xMax() and in_channel,
                          "south": box.yMin() == die.yMin() and in_spine}[wanted]
                if not placed:
                    misplaced.append(name)
    check(not misplaced, "keys, clock and reset on the west edge within the channel, results on the east "
                         "edge within the channel, test pins on the south edge within the spine "
                         f"({len(misplaced)} elsewhere{', first ' + misplaced[0] if misplaced else ''})")
    check_layers(block, config, layers, "acl_top")


# ----------------------------------------------------------------------------
# Port registers beside the slice windows
# ----------------------------------------------------------------------------
PORT_REGISTERS = {
    "broadcast": ("key_valid", "key_data", "key_slot", "key_commit", "upd_valid", "upd_op",
                  "upd_bit", "upd_lo", "upd_hi", "slice_bist_start"),
    "result": ("result_hit", "result_index", "done", "test_done", "test_fail"),
    "reset": ("reset_pipe_n",),
}
PORT_REGISTER_REACH = 60.0

# Synthesis names each register after its signal and bit and escapes the
# separators, as in u_slice_port0\/key_data\[45\]$_DFFE_PP_.
PORT_REGISTER_NAME = re.compile(r"u_slice_port(\d)\\?/(\w+?)(?:\\?\[\d+\\?\])?\$")


def port_registers(block):
    """Registers of each slice's port unit, by slice and group."""
    groups = {name: group for group, names in PORT_REGISTERS.items() for name in names}
    found = {}
    for inst in block.getInsts():
        match = PORT_REGISTER_NAME.match(inst.getName())
        if match and match.group(2) in groups:
            key = (int(match.group(1)), groups[match.group(2)])
            found.setdefault(key, []).append((match.group(2), inst))
    return found


def port_window(block, index):
    """Box around the signal pins of one slice, in top coordinates."""
    inst = block.findInst(f"u_slice{index}")
    boxes = [iterm.getBBox() for iterm in inst.getITerms()
             if iterm.getSigType() not in ("POWER", "GROUND")] if inst else []
    if not boxes:
        return None
    return (min(b.xMin() for b in boxes), min(b.yMin() for b in boxes),
            max(b.xMax() for b in boxes), max(b.yMax() for b in boxes))


def window_distance(block, inst, window):
    box = inst.getBBox()
    x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    x0, y0, x1, y1 = window
    return um(block, max(x0 - x, 0, x - x1) + max(y0 - y, 0, y - y1))


def check_port_registers(block):
    found = port_registers(block)
    for index in range(4):
        window = port_window(block, index)
        names = {name for group in PORT_REGISTERS for name, _ in found.get((index, group), [])}
        missing = [name for group in PORT_REGISTERS.values() for name in group if name not in names]
        check(window is not None and not missing,
              f"u_slice_port{index} holds every port register and u_slice{index} has a port window"
              f"{' (missing ' + ' '.join(missing) + ')' if missing else ''}")
        if window is None:
            continue
        for group in PORT_REGISTERS:
            registers = found.get((index, group), [])
            if not registers:
                continue
            distances = sorted((window_distance(block, inst, window), inst.getName()) for _, inst in registers)
            beyond = sum(distance > PORT_REGISTER_REACH for distance, _ in distances)
            distance, name = distances[-1]
            check(not beyond,
                  f"{group} registers of u_slice_port{index} within {PORT_REGISTER_REACH:.0f} um "
                  f"of the u_slice{index} port window ({beyond} of {len(registers)} beyond, "
                  f"farthest {name} at {distance:.1f} um)")


def move_port_register(block, index):
    """Puts the first broadcast register of one slice at the die's south-east
    corner, far from every port window (the die centre lies within reach of
    the windows, which face the spine at the channel)."""
    registers = sorted(inst.getName() for _, inst in port_registers(block).get((index, "broadcast"), []))
    if not registers:
        return None
    inst = block.findInst(registers[0])
    die = block.getDieArea()
    box = inst.getBBox()
    inst.setLocation(int(die.xMax() - box.getDX()), int(die.yMin()))
    return inst.getName()


# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
SPARE_NAME = re.compile(r"^(spare_\d+_\d+)_(\w+)$")
SPARE_KINDS = {"tielo", "tiehi", "inv0", "inv1", "buf", "nand2", "nor2", "aoi21", "oai21", "ao22", "dff0", "dff1"}
SPARE_SHARE = (0.8, 1.5)
SPARE_SPACING_TOLERANCE = 1.2


def spare_groups(block):
    groups = {}
    for inst in block.getInsts():
        match = SPARE_NAME.match(inst.getName())
        if match:
            groups.setdefault(match.group(1), {})[match.group(2)] = inst
    return groups


def group_box(members):
    boxes = [inst.getBBox() for inst in members.values()]
    return (min(b.xMin() for b in boxes), min(b.yMin() for b in boxes),
            max(b.xMax() for b in boxes), max(b.yMax() for b in boxes))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_spares(block, config):
    groups = spare_groups(block)
    pitch = float(config["SPARE_PITCH"])
    halo = int(float(config["SPARE_HALO"]) * block.getDbUnitsPerMicron())

    incomplete = [prefix for prefix, members in groups.items() if set(members) != SPARE_KINDS]
    check(groups and not incomplete,
          f"{len(groups)} spare groups, each with the full mix of {len(SPARE_KINDS)} cells"
          f"{' (incomplete ' + ' '.join(sorted(incomplete)[:3]) + ')' if incomplete else ''}")

    cells = sum(len(members) for members in groups.values())
    instances = sum(1 for inst in block.getInsts()
                    if not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_WELLTAP")
    share = 100.0 * cells / instances if instances else 0.0
    check(SPARE_SHARE[0] <= share <= SPARE_SHARE[1],
          f"spare cells {cells} are {share:.2f}% of {instances} placed instances "
          f"(within {SPARE_SHARE[0]}% to {SPARE_SHARE[1]}%)")

    centres = {prefix: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
               for prefix, box in ((prefix, group_box(members)) for prefix, members in groups.items())}
    farthest = (0.0, "")
    for prefix, (x, y) in centres.items():
        nearest = min((((x - ox) ** 2 + (y - oy) ** 2) ** 0.5 for other, (ox, oy) in centres.items()
                       if other != prefix), default=float("inf"))
        farthest = max(farthest, (um(block, nearest), prefix))
    check(farthest[0] <= SPARE_SPACING_TOLERANCE * pitch,
          f"every spare group has a neighbour within {SPARE_SPACING_TOLERANCE * pitch:.0f} um "
          f"(grid pitch {pitch:.0f} um; farthest {farthest[1]} at {farthest[0]:.1f} um)")

    keepouts = []
    for inst in macros(block):
        box = inst.getBBox()
        keepouts.append((inst.getName(), (box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)))
    for region in block.getRegions():
        for box in region.getBoundaries():
            keepouts.append((region.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        keepouts.append(("a blockage", (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    inside = [(prefix, name) for prefix, members in groups.items()
              for name, box in keepouts if overlap(group_box(members), box)]
    check(not inside, f"no spare group lies in a macro halo of {config['SPARE_HALO']} um, a region or a blockage"
                      f"{' (' + ', '.join(f'{p} in {n}' for p, n in inside[:3]) + ')' if inside else ''}")


def move_spare_group(block):
    """Puts the first spare group against the first macro's edge, inside its halo."""
    groups = spare_groups(block)
    if not groups or not macros(block):
        return None
    prefix = sorted(groups)[0]
    target = sorted(macros(block), key=lambda inst: inst.getName())[0].getBBox()
    x = target.xMax()
    for name in sorted(groups[prefix]):
        inst = groups[prefix][name]
        inst.setLocation(x, target.yMin())
        x += inst.getMaster().getWidth()
    return prefix


# ----------------------------------------------------------------------------
# Ports and layers
# ----------------------------------------------------------------------------
def check_slice_ports(block, config, plan):
    """Every port in the window of the east edge that faces the spine."""
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    window = plan.get("port_window_um") if plan else None
    check(window is not None, "the floorplan gives the slice's port window")
    low, high = (window[0] * dbu, window[1] * dbu) if window else (0, 0)
    stray = []
    layers = set()
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for box in pin.getBoxes():
                layers.add(box.getTechLayer().getName())
                centre = (box.yMin() + box.yMax()) / 2
                if box.xMax() != die.xMax() or centre < die.yMin() + low or centre > die.yMin() + high:
                    stray.append(term.getName())
    check(not stray, f"every port in the east edge's window, {window[0] if window else 0:.1f} to "
                     f"{window[1] if window else 0:.1f} um from the south edge "
                     f"({len(stray)} outside{', first ' + stray[0] if stray else ''})")
    check_layers(block, config, layers, "acl_slice")


def check_layers(block, config, pin_layers, level):
    tech = block.getTech()
    top_signal = SIGNAL_LAYER[level]
    check(config.get("MAX_ROUTING_LAYER") == top_signal,
          f"the flow routes signals up to {top_signal} ({config.get('MAX_ROUTING_LAYER')})")
    limit = tech.findLayer(top_signal).getRoutingLevel()
    high = [layer for layer in pin_layers if tech.findLayer(layer).getRoutingLevel() > limit]
    check(not high, f"no signal pin above {top_signal} ({' '.join(sorted(high)) or 'none'})")
    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for term in net.getBTerms():
                for pin in term.getBPins():
                    for box in pin.getBoxes():
                        supply_layers.add(box.getTechLayer().getName())
    wanted = SUPPLY_LAYER[level]
    check(supply_layers == {wanted},
          f"supply pins on {wanted} ({' '.join(sorted(supply_layers)) or 'none'})")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
def single_input(master):
    """Buffers and inverters of every kind: one signal input, one output."""
    directions = [mterm.getIoType() for mterm in master.getMTerms()
                  if mterm.getSigType() not in ("POWER", "GROUND")]
    return not master.isBlock() and sorted(directions) == ["INPUT", "OUTPUT"]


def buffer_tree(net):
    """Nets reached from this one through buffers and inverters."""
    nets = [net]
    for current in nets:
        for iterm in current.getITerms():
            if iterm.isInputSignal() and single_input(iterm.getInst().getMaster()):
                for output in iterm.getInst().getITerms():
                    if output.isOutputSignal() and output.getNet() is not None \
                            and output.getNet() not in nets:
                        nets.append(output.getNet())
        if len(nets) > 5000:
            break
    return nets


def next_scan_input(net):
    loads = [iterm for tree_net in buffer_tree(net) for iterm in tree_net.getITerms()
             if iterm.getMTerm().getName() == "SI"
             and iterm.getInst().getMaster().getName().startswith("SDFH")]
    return loads[0] if len(loads) == 1 else None


def drives_port(net, port):
    return any(term.getName() == port for tree_net in buffer_tree(net) for term in tree_net.getBTerms())


def trace_chains(block, count, first):
    scan_flops = {inst.getName() for inst in block.getInsts()
                  if inst.getMaster().getName().startswith("SDFH")}
    lengths = []
    seen = set()
    ends = []
    for chain in range(first, first + count):
        term = block.findBTerm(f"scan_in[{chain}]")
        net = term.getNet() if term else None
        length = 0
        last = None
        while net is not None:
            load = next_scan_input(net)
            if load is None:
                break
            inst = load.getInst()
            if inst.getName() in seen:
                break
            seen.add(inst.getName())
            length += 1
            last = inst
            net = inst.findITerm("QN").getNet()
        check(net is not None and drives_port(net, f"scan_out[{chain}]"),
              f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}] ({length} flops)")
        lengths.append(length)
        ends.append(last.getName() if last else "")
    return lengths, seen, scan_flops, ends


def check_chains(block, config, count, first):
    lengths, seen, scan_flops, ends = trace_chains(block, count, first)
    check(seen == scan_flops, f"every scan flop is on exactly one chain "
                              f"({len(seen)} of {len(scan_flops)})")
    mean = sum(lengths) / len(lengths) if lengths else 0
    spread = max(abs(length - mean) / mean for length in lengths) if mean else 1
    check(spread <= CHAIN_TOLERANCE,
          f"chains within 5% of their mean of {mean:.1f} (worst {100 * spread:.1f}%)")
    pattern = config.get("SCAN_NO_CHAIN_END", "")
    bad = [end for end in ends if pattern and fnmatch.fnmatchcase(end, pattern)]
    check(not bad, f"no chain ends on a synchronizer's first stage ({len(bad)})")
    print(f"chain lengths: {' '.join(str(length) for length in lengths)}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True, help="folder of the floorplan script's output")
    parser.add_argument("--def", dest="placed", required=True, help="DEF after global placement")
    parser.add_argument("--floorplan-def", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--chain-count", type=int, required=True)
    parser.add_argument("--chain-first", type=int, default=0, help="scan port of the first chain")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--move-macro", nargs=2, metavar=("INDEX", "DY"),
                        help="moves one macro up by DY um before the checks, to see them fail")
    parser.add_argument("--move-register", type=int, metavar="SLICE",
                        help="moves one broadcast register of a slice to the die's south-east corner, "
                             "to see the check fail")
    parser.add_argument("--move-port", nargs=2, metavar=("NAME", "DY"),
                        help="moves one port's pins north by DY um before the checks, to see the pin "
                             "checks fail")
    parser.add_argument("--move-spare", action="store_true",
                        help="moves the first spare group into a macro's halo, to see the check fail")
    arguments = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv
                                  else sys.argv[1:])

    config = settings(arguments.config)
    plan_file = os.path.join(arguments.floorplan, "floorplan.json")
    plan = json.load(open(plan_file)) if os.path.exists(plan_file) else None
    if plan is None:
        print(f"FAIL missing {plan_file}")
        return 1
    for path in (arguments.placed, arguments.floorplan_def):
        if not os.path.exists(path):
            print(f"FAIL missing {path}")
            return 1

    floorplan = load(arguments.lefs, arguments.floorplan_def)
    if arguments.level == "acl_slice":
        check_utilization(floorplan, config)
    check_scan_swap(floorplan, config)

    placed = load(arguments.lefs, arguments.placed)
    if arguments.move_macro:
        index, shift = int(arguments.move_macro[0]), float(arguments.move_macro[1])
        inst = sorted(macros(placed), key=lambda m: m.getName())[index]
        x, y = inst.getLocation()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x, y + int(shift * placed.getDbUnitsPerMicron()))
        inst.setPlacementStatus("FIRM")
        print(f"moved {inst.getName()} up by {shift} um")
    if arguments.move_register is not None:
        moved = move_port_register(placed, arguments.move_register)
        print(f"moved {moved} to the die's south-east corner")

    if arguments.move_port:
        term = placed.findBTerm(arguments.move_port[0])
        if term is None:
            print(f"FAIL no port {arguments.move_port[0]}")
            return 1
        shift = int(float(arguments.move_port[1]) * placed.getDbUnitsPerMicron())
        for pin in term.getBPins():
            for box in pin.getBoxes():
                odb.dbBox_create(pin, box.getTechLayer(), box.xMin(), box.yMin() + shift,
                                 box.xMax(), box.yMax() + shift)
                odb.dbBox_destroy(box)
        print(f"moved port {term.getName()} north by {arguments.move_port[1]} um")

    if arguments.move_spare:
        print(f"moved spare group {move_spare_group(placed)} into a macro halo")

    if arguments.level == "acl_slice":
        check_slice_srams(placed, config)
        check_slice_ports(placed, config, plan)
    else:
        check_top_floorplan(placed, config, plan)
        check_top_ports(placed, config)
        check_port_registers(placed)
    check_chains(placed, config, arguments.chain_count, arguments.chain_first)
    check_spares(placed, config)

    print(f"{len(passes)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    status = main()
    sys.stdout.flush()
    os._exit(status)
