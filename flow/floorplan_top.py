# ============================================================================
# floorplan_top.py
# Outline, slices, spine SRAMs and ports of the top
# ============================================================================

import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan_common as common


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
TOP = os.environ["DESIGN_NAME"]
OUT = os.environ["FLOORPLAN_OUT"]
config = common.settings(["SLICE_CHANNEL", "SPINE_CLEARANCE", "END_GAP", "DESCRIPTOR_END",
                          "SRAM_HALO", "CORE_MARGIN_UM", "MAX_ASPECT", "TEST_STRIP",
                          "PORT_REGION_DEPTH"])
CHANNEL = float(config["SLICE_CHANNEL"])
CLEARANCE = float(config["SPINE_CLEARANCE"])
END_GAP = float(config["END_GAP"])
DESCRIPTOR_END = config["DESCRIPTOR_END"]
HALO = float(config["SRAM_HALO"])
MARGIN = float(config["CORE_MARGIN_UM"])
MAX_ASPECT = float(config["MAX_ASPECT"])
TEST_STRIP = float(config["TEST_STRIP"])
PORT_REGION_DEPTH = float(config["PORT_REGION_DEPTH"])
SLICE_MASTER = "acl_slice"
DESCRIPTOR_MASTER = "fakeram7_256x256"
ACTION_MASTER = "fakeram_256x64"

# Slice k goes to the quadrant below. The south row is mirrored about the
# x axis, so every slice's port edge faces the spine.
QUADRANTS = {0: ("west", "north", "R0"), 1: ("west", "south", "MX"),
             2: ("east", "north", "R0"), 3: ("east", "south", "MX")}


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
# The spine is as tall as the descriptor store and its clearance above and
# below, and as wide as the two slices of a row and their channel. A strip
# of rows along the south edge holds the buffers of the test pins, whose
# wires cross the south slices to the spine.
spine_height = common.snap(descriptor_height + 2 * CLEARANCE, 2 * common.ROW_HEIGHT)
strip_height = common.snap(TEST_STRIP, 2 * common.ROW_HEIGHT)
core_width = common.snap(2 * slice_width + CHANNEL, common.SITE_WIDTH * 2)
core_height = common.snap(2 * slice_height + spine_height + strip_height, 2 * common.ROW_HEIGHT)
die_width = core_width + 2 * MARGIN
die_height = core_height + 2 * MARGIN
aspect = max(die_width, die_height) / min(die_width, die_height)
if aspect > MAX_ASPECT:
    sys.exit(f"outline {die_width:.1f} x {die_height:.1f} um is {aspect:.2f}:1, over {MAX_ASPECT}:1")
spine_bottom = MARGIN + strip_height + slice_height
spine_top = spine_bottom + spine_height


# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
placements = []
for index, inst in enumerate(slices):
    side, row, orientation = QUADRANTS[index]
    x = MARGIN if side == "west" else MARGIN + slice_width + CHANNEL
    y = spine_top if row == "north" else MARGIN + strip_height
    placements.append(common.Macro(inst, x, y, orientation, slice_width, slice_height))


# ----------------------------------------------------------------------------
# Spine SRAMs
# ----------------------------------------------------------------------------
# The action table takes its address from the merge of the four slice
# results, so it sits at the spine centre. The descriptor store serves only
# the rule manager and stands at one end of the spine, clear of the port
# windows, with room beside the edge for the port registers. Its pins face
# the spine centre.
centre_x = MARGIN + core_width / 2
centre_y = (spine_bottom + spine_top) / 2
placements.append(common.Macro(action[0], centre_x - action_width / 2,
                               centre_y - action_height / 2, "R0", action_width, action_height))
if DESCRIPTOR_END == "east":
    descriptor_x, descriptor_orientation = MARGIN + core_width - END_GAP - descriptor_width, "R0"
else:
    descriptor_x, descriptor_orientation = MARGIN + END_GAP, "MY"
placements.append(common.Macro(descriptor[0], descriptor_x, centre_y - descriptor_height / 2,
                               descriptor_orientation, descriptor_width, descriptor_height))


# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
ports = [term.getName() for term in block.getBTerms()]
west = [name for name in ports if name.startswith("in_") or name in ("clk", "rst_n")]
east = [name for name in ports if name.startswith("out_")]
south = [name for name in ports if name not in west and name not in east]
spine_span = f"{spine_bottom + CLEARANCE / 2:.3f}-{spine_top - CLEARANCE / 2:.3f}"
regions = {
    "left": (f"left:{spine_span}", west),
    "right": (f"right:{spine_span}", east),
    "bottom": (f"bottom:{die_width / 3:.3f}-{2 * die_width / 3:.3f}", south),
}


# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# The registers of each slice's port unit are held in a region of the spine
# in front of that slice's pins, as wide as the pins' span, because the
# placer otherwise pulls the top copies of the east slices towards the
# merge at the spine centre. The region is drawn once the slices are placed.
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
  if {{$index in {{{north}}}}} {{
    set y1 $y0
    set y0 [expr {{$y0 - $depth}}]
  }} else {{
    set y0 $y1
    set y1 [expr {{$y1 + $depth}}]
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
"""


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
os.makedirs(OUT, exist_ok=True)
common.write_outline(OUT, die_width, die_height, MARGIN)
with open(os.path.join(OUT, "macros.tcl"), "w") as tcl:
    common.write_macros(tcl, placements, HALO)
    tcl.write(PORT_REGIONS.format(depth=PORT_REGION_DEPTH,
                                  north=" ".join(str(i) for i in range(4) if QUADRANTS[i][1] == "north")))
with open(os.path.join(OUT, "pins.tcl"), "w") as tcl:
    for region, names in regions.values():
        tcl.write(f"set_io_pin_constraint -region {region} -pin_names {{{' '.join(names)}}}\n")

summary = {
    "design": TOP,
    "die_um": [die_width, die_height],
    "core_um": [MARGIN, MARGIN, MARGIN + core_width, MARGIN + core_height],
    "aspect": aspect,
    "spine_um": [spine_bottom, spine_top],
    "slice_channel_um": CHANNEL,
    "macros": [m.as_dict() for m in placements],
    "port_regions": {edge: region for edge, (region, _) in regions.items()},
}
with open(os.path.join(OUT, "floorplan.json"), "w") as handle:
    json.dump(summary, handle, indent=2)
print(f"top die {die_width:.2f} x {die_height:.2f} um ({aspect:.2f}:1), spine {spine_height:.1f} um")
