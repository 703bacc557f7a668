# ============================================================================
# floorplan_top.py
# Outline, slices, spine SRAMs, sections and ports of the top
# ============================================================================

import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan_common as common


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
TOP = os.environ["DESIGN_NAME"]
OUT = os.environ["FLOORPLAN_OUT"]
config = common.settings(["SLICE_CHANNEL", "SPINE_WIDTH", "SRAM_HALO", "CORE_MARGIN_UM", "MAX_ASPECT",
                          "MAX_DIE_AREA_UM2", "PORT_REGION_DEPTH", "INGRESS_REGION_LENGTH",
                          "OUTPUT_REGION_LENGTH", "RULE_MANAGER_DEPTH", "PLACE_DENSITY",
                          "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "SCAN_EXCLUDE"])
CHANNEL = float(config["SLICE_CHANNEL"])
SPINE = float(config["SPINE_WIDTH"])
HALO = float(config["SRAM_HALO"])
MARGIN = float(config["CORE_MARGIN_UM"])
MAX_ASPECT = float(config["MAX_ASPECT"])
MAX_DIE_AREA = float(config["MAX_DIE_AREA_UM2"])
PORT_REGION_DEPTH = float(config["PORT_REGION_DEPTH"])
INGRESS_REGION_LENGTH = float(config["INGRESS_REGION_LENGTH"])
OUTPUT_REGION_LENGTH = float(config["OUTPUT_REGION_LENGTH"])
RULE_MANAGER_DEPTH = float(config["RULE_MANAGER_DEPTH"])
DENSITY = float(config["PLACE_DENSITY"])
ROW_HALO_X = float(config["MACRO_ROWS_HALO_X"])
ROW_HALO_Y = float(config["MACRO_ROWS_HALO_Y"])
SCAN_EXCLUDE = config["SCAN_EXCLUDE"].split()
SLICE_MASTER = "acl_slice"
DESCRIPTOR_MASTER = "fakeram7_256x256"
ACTION_MASTER = "fakeram_256x64"

# Slice k goes to the quadrant below, turned so that its port window, on
# the east edge of the slice at R0, faces the spine, and its logic band,
# along the slice's south edge at R0, faces the channel.
QUADRANTS = {0: ("west", "north", "R0"), 1: ("west", "south", "MX"),
             2: ("east", "north", "MY"), 3: ("east", "south", "R180")}


# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
design, block = common.load_netlist(TOP)
slices = sorted(common.macros_of(block, SLICE_MASTER), key=common.index_in_name)
descriptor = common.macros_of(block, DESCRIPTOR_MASTER)
action = common.macros_of(block, ACTION_MASTER)
if len(slices) != 4 or len(descriptor) != 1 or len(action) != 1:
    sys.exit(f"expected 4 slices and one SRAM of each kind, found {len(slices)}, "
             f"{len(descriptor)} and {len(action)}")


def size(inst):
    master = inst.getMaster()
    return common.um(block, master.getWidth()), common.um(block, master.getHeight())


slice_width, slice_height = size(slices[0])
descriptor_width, descriptor_height = size(descriptor[0])
action_width, action_height = size(action[0])


# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Two slice columns with the spine between them, and two slice rows with
# the channel between them. Spine and channel are whole sites and rows, so
# that the rows in them line up with the core's.
spine = common.snap(SPINE, common.SITE_WIDTH)
channel = common.snap(CHANNEL, common.ROW_HEIGHT)
core_width = 2 * slice_width + spine
core_height = 2 * slice_height + channel
die_width = round(core_width + 2 * MARGIN, 4)
die_height = round(core_height + 2 * MARGIN, 4)
aspect = max(die_width, die_height) / min(die_width, die_height)
if aspect > MAX_ASPECT:
    sys.exit(f"outline {die_width:.1f} x {die_height:.1f} um is {aspect:.2f}:1, over {MAX_ASPECT}:1")
if die_width * die_height > MAX_DIE_AREA:
    sys.exit(f"outline {die_width:.3f} x {die_height:.3f} um is {die_width * die_height:.1f} um2, "
             f"over {MAX_DIE_AREA:.0f} um2")
spine_x0 = MARGIN + slice_width
spine_x1 = spine_x0 + spine
channel_y0 = MARGIN + slice_height
channel_y1 = channel_y0 + channel
core_top = MARGIN + core_height
core_right = MARGIN + core_width


# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
placements = []
for index, inst in enumerate(slices):
    side, row, orientation = QUADRANTS[index]
    x = MARGIN if side == "west" else spine_x1
    y = channel_y1 if row == "north" else MARGIN
    placements.append(common.Macro(inst, x, y, orientation, slice_width, slice_height))


# The window on the slice's east edge at R0, counted from its south edge,
# comes from the slice's floorplan settings.
def slice_windows():
    slice_config = os.path.join(os.path.dirname(os.environ["FLOORPLAN_CONFIG"]), "..", "acl_slice", "config.mk")
    os.environ["FLOORPLAN_CONFIG"], top_config = slice_config, os.environ["FLOORPLAN_CONFIG"]
    low, high = (float(v) for v in common.settings(["SLICE_PORT_WINDOW_UM"])["SLICE_PORT_WINDOW_UM"].split())
    os.environ["FLOORPLAN_CONFIG"] = top_config
    north = (channel_y1 + low, channel_y1 + high)
    south = (channel_y0 - high, channel_y0 - low)
    return north, south


north_window, south_window = slice_windows()


# ----------------------------------------------------------------------------
# Spine SRAMs
# ----------------------------------------------------------------------------
# The descriptor store serves only the rule manager and stands at the north
# end of the spine against its west side, pins to the east, so that rows of
# at least 14 um stay beside it. The action table takes its address from
# the merge of the four slice results and feeds the result buffer, whose
# output register sits at the channel's east end, so it stands against the
# east side just south of the south port windows, pins to the west. A
# centred table would leave two row pieces too narrow to use.
descriptor_x = spine_x0 + HALO
descriptor_y = core_top - descriptor_height
placements.append(common.Macro(descriptor[0], descriptor_x, descriptor_y, "MY",
                               descriptor_width, descriptor_height))
action_x = spine_x1 - HALO - action_width
action_y = common.snap(south_window[0] - HALO - action_height - 2 * HALO, common.ROW_HEIGHT)
placements.append(common.Macro(action[0], action_x, action_y, "R0", action_width, action_height))
beside = spine_x1 - ROW_HALO_X - (descriptor_x + descriptor_width + ROW_HALO_X)
if beside < 14.0:
    sys.exit(f"rows beside the descriptor store are {beside:.2f} um, under the 14 um that get taps")


# ----------------------------------------------------------------------------
# Sections
# ----------------------------------------------------------------------------
# The spine is cut from north to south into the sections below, and the
# channel's two ends hold the edge registers. Each module's cells, with
# the unnamed logic that feeds its registers, are counted against the row
# area of its section at the placement density.
SECTIONS = [
    ("descriptor", "descriptor store and rule manager", ("u_rule_manager",)),
    ("north", "ingress decode, configuration queue, translator and slot scheduler",
     ("u_ingress", "u_config_queue", "u_translator", "u_slot_scheduler")),
    ("ports", "slice port regions, merge, clock muxes and the rest",
     ("u_slice_port", "u_result_merge", "u_clock_mux", "")),
    ("south", "action table and result buffer", ("u_result_buffer", "u_action")),
    ("test", "TAP, BIST control, shift clock divider and resets",
     ("u_tap", "u_bist_control", "u_shift_divider", "u_reset", "u_trst", "u_version")),
    ("channel_west", "ingress edge registers", ()),
    ("channel_east", "output register", ()),
]
INGRESS_EDGE = re.compile(r"^u_ingress\\?/(beat|beat_offered|beat_ready|beat_slot|beat_credit|expected_beat|"
                          r"credits_used|queue_used|ready|slot_now|slot_credit_now|u_port_reset_sync)\b")
OUTPUT_EDGE = re.compile(r"^u_result_buffer\\?/(out_kind|out_status|out_tag|out_hit|out_index|out_action|"
                         r"output_valid|u_port_reset_sync)\b")
# The rule manager takes the rows beside the descriptor store and
# RULE_MANAGER_DEPTH of the full spine below it.
descriptor_bottom = common.snap(descriptor_y - HALO - RULE_MANAGER_DEPTH, 2 * common.ROW_HEIGHT)
action_bottom = action_y - HALO
test_top = common.snap(action_bottom - 12.0, 2 * common.ROW_HEIGHT)
bounds = {
    "descriptor": (spine_x0, descriptor_bottom, spine_x1, core_top),
    "north": (spine_x0, north_window[1], spine_x1, descriptor_bottom),
    "ports": (spine_x0, south_window[0], spine_x1, north_window[1]),
    "south": (spine_x0, test_top, spine_x1, south_window[0]),
    "test": (spine_x0, MARGIN, spine_x1, test_top),
    "channel_west": (MARGIN, channel_y0, MARGIN + INGRESS_REGION_LENGTH, channel_y1),
    "channel_east": (core_right - OUTPUT_REGION_LENGTH, channel_y0, core_right, channel_y1),
}


def row_area(box):
    """Rows in a box: the spine between the slices' row halos, or the
    channel between them, less the spine SRAMs and their halos."""
    x0, y0, x1, y1 = box
    if y0 >= channel_y0 and y1 <= channel_y1:
        y0, y1 = y0 + ROW_HALO_Y, y1 - ROW_HALO_Y
    else:
        x0, x1 = max(x0, spine_x0 + ROW_HALO_X), min(x1, spine_x1 - ROW_HALO_X)
    area = max(0.0, x1 - x0) * max(0.0, y1 - y0)
    for macro in placements[4:]:
        mx0, my0 = macro.x - HALO, macro.y - HALO
        mx1, my1 = macro.x + macro.width + HALO, macro.y + macro.height + HALO
        area -= max(0.0, min(x1, mx1) - max(x0, mx0)) * max(0.0, min(y1, my1) - max(y0, my0))
    # The port regions in front of the windows lie in the ports section, and
    # the descriptor store leaves the piece on its west side too narrow.
    return area


def plain(name):
    return name.replace("\\", "")


def section_of(name):
    name = plain(name)
    if INGRESS_EDGE.match(name):
        return "channel_west"
    if OUTPUT_EDGE.match(name):
        return "channel_east"
    best, length = None, -1
    for section, _, prefixes in SECTIONS:
        for prefix in prefixes:
            if prefix and name.startswith(prefix) and len(prefix) > length:
                best, length = section, len(prefix)
    return best


# Named cells take their module's section. Unnamed logic takes the section
# of the cells it drives, most of them by area, so that a register's input
# cone goes with the register.
scan = common.area_after_scan(block, SCAN_EXCLUDE)
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
area_of = {inst.getName(): common.um(block, inst.getMaster().getWidth()) *
           common.um(block, inst.getMaster().getHeight()) for inst in cells}
label = {inst.getName(): section_of(inst.getName()) if plain(inst.getName()).startswith("u_") else None
         for inst in cells}
loads = {}
for inst in cells:
    found = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or not iterm.isOutputSignal():
            continue
        found += [load.getInst().getName() for load in net.getITerms()
                  if load.isInputSignal() and load.getInst().getName() != inst.getName()]
    loads[inst.getName()] = found
for _ in range(40):
    changed = False
    for name, targets in loads.items():
        if label[name] is not None:
            continue
        votes = {}
        for target in targets:
            section = label.get(target)
            if section is not None:
                votes[section] = votes.get(section, 0) + 1
        if votes:
            label[name] = max(sorted(votes), key=votes.get)
            changed = True
    if not changed:
        break
need = {section: 0.0 for section, _, _ in SECTIONS}
for name, section in label.items():
    need[section or "ports"] += area_of[name]
# Scan flops are wider than the functional flops that the netlist holds.
scale = scan["cells"] / sum(area_of.values())
report = []
short = []
for section, text, _ in SECTIONS:
    rows = row_area(bounds[section])
    cells_area = need[section] * scale
    room = rows * DENSITY
    report.append({"section": section, "holds": text, "box_um": [round(v, 3) for v in bounds[section]],
                   "row_area_um2": round(rows, 1), "cell_area_um2": round(cells_area, 1),
                   "room_at_density_um2": round(room, 1),
                   "fill_pct": round(100 * cells_area / rows, 1) if rows else None})
    if cells_area > room:
        short.append(section)


# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# Keys, clock and reset enter on the west edge and results leave on the
# east edge, both within the channel's height. Test pins lie on the south
# edge within the spine.
ports = [term.getName() for term in block.getBTerms()]
west = [name for name in ports if name.startswith("in_") or name in ("clk", "rst_n")]
east = [name for name in ports if name.startswith("out_")]
south = [name for name in ports if name not in west and name not in east]
channel_span = f"{channel_y0:.3f}-{channel_y1:.3f}"
regions = {
    "left": (f"left:{channel_span}", west),
    "right": (f"right:{channel_span}", east),
    "bottom": (f"bottom:{spine_x0:.3f}-{spine_x1:.3f}", south),
}


# ----------------------------------------------------------------------------
# Port registers and edge registers
# ----------------------------------------------------------------------------
# The registers of each slice's port unit are held in a region of the spine
# in front of that slice's pins, as deep as PORT_REGION_DEPTH, because the
# placer otherwise pulls them towards the merge. The region is drawn once
# the slices are placed. The ingress's edge registers and credit count,
# whose inputs come from the west pins, and the output register with its
# out_ready select, are held at the channel's two ends.
PORT_REGIONS = """
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set depth [expr {{round({depth} * $dbu)}}]
foreach index {{0 1 2 3}} {{
  set slice [$block findInst u_slice$index]
  set x0 {{}}
  foreach iterm [$slice getITerms] {{
    if {{[$iterm getSigType] in {{POWER GROUND}}}} {{
      continue
    }}
    set box [$iterm getBBox]
    if {{$x0 eq {{}}}} {{
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }}
    set x0 [expr {{min($x0, [$box xMin])}}]
    set y0 [expr {{min($y0, [$box yMin])}}]
    set x1 [expr {{max($x1, [$box xMax])}}]
    set y1 [expr {{max($y1, [$box yMax])}}]
  }}
  if {{$index in {{{west}}}}} {{
    set x0 $x1
    set x1 [expr {{$x1 + $depth}}]
  }} else {{
    set x1 $x0
    set x0 [expr {{$x0 - $depth}}]
  }}
  set region [odb::dbRegion_create $block port_window$index]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region port_registers$index]
  set count 0
  foreach inst [$block getInsts] {{
    set name [string map [list [format %c 92] {{}}] [$inst getName]]
    if {{[string match "u_slice_port$index/*" $name] && [[$inst getMaster] isSequential]}} {{
      $group addInst $inst
      incr count
    }}
  }}
  puts "port region $index: $count registers in [expr {{$x0 / $dbu}}] [expr {{$y0 / $dbu}}] [expr {{$x1 / $dbu}}] [expr {{$y1 / $dbu}}]"
}}

proc edge_region {{block name box pattern}} {{
  set dbu [$block getDbUnitsPerMicron]
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {{round($x0 * $dbu)}}] [expr {{round($y0 * $dbu)}}] \\
    [expr {{round($x1 * $dbu)}}] [expr {{round($y1 * $dbu)}}]
  set group [odb::dbGroup_create $region ${{name}}_registers]
  set count 0
  foreach inst [$block getInsts] {{
    set plain [string map [list [format %c 92] {{}}] [$inst getName]]
    if {{[regexp $pattern $plain] && [[$inst getMaster] isSequential]}} {{
      $group addInst $inst
      incr count
    }}
  }}
  if {{$count == 0}} {{
    error "edge region $name holds no register"
  }}
  puts "edge region $name: $count registers in $box"
}}
edge_region $block ingress_edge {{{west_box}}} {{{west_pattern}}}
edge_region $block output_edge {{{east_box}}} {{{east_pattern}}}
"""


# Release 2.0's pin plan fixes every signal pin, so the regions above only
# keep the placer's other pins, if any, in their places.
PLANNED_PINS = ("set ::env(PIN_PLAN) %s\n"
                "source %s\n" % (os.path.join(os.environ["PROJECT"], "flow", "pin_plan", TOP + ".txt"),
                                 os.path.join(os.environ["PROJECT"], "flow", "place_planned_pins.tcl")))

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def tcl_pattern(pattern):
    """The same expression for Tcl, on names without escapes, where a word's
    end is \\M."""
    return pattern.replace("\\\\?", "").replace("\\b", "\\M")


os.makedirs(OUT, exist_ok=True)
common.write_outline(OUT, die_width, die_height, MARGIN)
with open(os.path.join(OUT, "macros.tcl"), "w") as tcl:
    common.write_macros(tcl, placements, HALO)
    tcl.write(PORT_REGIONS.format(
        depth=PORT_REGION_DEPTH,
        west=" ".join(str(i) for i in range(4) if QUADRANTS[i][0] == "west"),
        west_box=" ".join(f"{v:.3f}" for v in bounds["channel_west"]),
        east_box=" ".join(f"{v:.3f}" for v in bounds["channel_east"]),
        west_pattern=tcl_pattern(INGRESS_EDGE.pattern),
        east_pattern=tcl_pattern(OUTPUT_EDGE.pattern)))
with open(os.path.join(OUT, "pins.tcl"), "w") as tcl:
    for region, names in regions.values():
        tcl.write(f"set_io_pin_constraint -region {region} -pin_names {{{' '.join(names)}}}\n")
    tcl.write(PLANNED_PINS)

summary = {
    "design": TOP,
    "die_um": [die_width, die_height],
    "die_area_um2": round(die_width * die_height, 1),
    "core_um": [MARGIN, MARGIN, core_right, core_top],
    "aspect": aspect,
    "spine_box_um": [spine_x0, MARGIN, spine_x1, core_top],
    "spine_width_um": spine,
    "slice_channel_um": channel,
    "channel_box_um": [MARGIN, channel_y0, core_right, channel_y1],
    "port_windows_um": {"north": north_window, "south": south_window},
    "macros": [m.as_dict() for m in placements],
    "port_regions": {edge: region for edge, (region, _) in regions.items()},
    "sections": report,
    "placement_density": DENSITY,
}
with open(os.path.join(OUT, "floorplan.json"), "w") as handle:
    json.dump(summary, handle, indent=2)
with open(os.path.join(OUT, "sections.txt"), "w") as handle:
    handle.write(f"{'section':14} {'rows um2':>10} {'room um2':>10} {'cells um2':>10} {'fill':>7}  holds\n")
    for entry in report:
        mark = "SHORT" if entry["section"] in short else ""
        handle.write(f"{entry['section']:14} {entry['row_area_um2']:10.1f} {entry['room_at_density_um2']:10.1f} "
                     f"{entry['cell_area_um2']:10.1f} {entry['fill_pct'] or 0:6.1f}%  {entry['holds']} {mark}\n")
print(open(os.path.join(OUT, "sections.txt")).read())
print(f"top die {die_width:.3f} x {die_height:.3f} um, {die_width * die_height:.1f} um2 ({aspect:.2f}:1), "
      f"spine {spine:.3f} um, channel {channel:.3f} um")
if short:
    sys.exit(f"spine sections short of rows at a density of {DENSITY}: {' '.join(short)}")
