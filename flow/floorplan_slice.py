# ============================================================================
# floorplan_slice.py
# Outline, table SRAMs, keep-outs and ports of the slice
# ============================================================================

import json
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan_common as common


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
TOP = os.environ["DESIGN_NAME"]
OUT = os.environ["FLOORPLAN_OUT"]
config = common.settings(["SLICE_UTILIZATION", "SRAM_CHANNEL", "SRAM_HOLD_STRIP", "SRAM_HALO", "CORE_MARGIN_UM",
                          "LOGIC_BAND_MIN", "SRAM_ROW_GAP", "SCAN_EXCLUDE", "SLICE_PORT_WINDOW_UM"])
UTILIZATION = float(config["SLICE_UTILIZATION"])
CHANNEL = float(config["SRAM_CHANNEL"])
HOLD_STRIP = float(config["SRAM_HOLD_STRIP"])
HALO = float(config["SRAM_HALO"])
MARGIN = float(config["CORE_MARGIN_UM"])
MIN_BAND = float(config["LOGIC_BAND_MIN"])
ROW_GAP = float(config["SRAM_ROW_GAP"])
SCAN_EXCLUDE = config["SCAN_EXCLUDE"].split()
WINDOW = config["SLICE_PORT_WINDOW_UM"]
MAX_DIE_AREA = float(config.get("SLICE_MAX_DIE_AREA_UM2", 0))
TABLE_MASTER = "fakeram_256x128"
ROWS = (6, 7)


# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
design, block = common.load_netlist(TOP)
tables = common.macros_of(block, TABLE_MASTER)
if len(tables) != sum(ROWS):
    sys.exit(f"expected {sum(ROWS)} instances of {TABLE_MASTER}, found {len(tables)}")
tables.sort(key=common.index_in_name)

sram = tables[0].getMaster()
sram_width = common.um(block, sram.getWidth())
sram_height = common.um(block, sram.getHeight())


# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# A column is one SRAM and half of a pin channel. Pairs face each
# other across the channel, so the row of seven ends in a lone SRAM with a
# channel of its own.
pair_width = 2 * sram_width + CHANNEL
columns = ROWS[1]
macro_span = (columns // 2) * pair_width + (columns % 2) * (sram_width + CHANNEL)
core_width = common.snap(macro_span, common.SITE_WIDTH * 2)

# Rows are cut into one piece for each pin channel beside the SRAMs, and
# the lone column of the inner row leaves one more piece there.
area = common.area_after_scan(block, SCAN_EXCLUDE)
macro_area = sram_width * sram_height * len(tables)
channels = columns // 2 + columns % 2
core_height = 2 * sram_height + ROW_GAP + MIN_BAND
for _ in range(4):
    band = core_height - 2 * sram_height - ROW_GAP
    taps = common.tap_estimate(core_width, core_height,
                               [(sram_height, channels), (sram_height, channels + 1), (band, 1)])
    core_area = (area["cells"] + taps + macro_area) / UTILIZATION
    core_height = common.snap(core_area / core_width, 2 * common.ROW_HEIGHT)

# A held outline replaces the derived height, as long as the logic fits
# it at the utilization's tolerance.
held_height = config.get("SLICE_DIE_HEIGHT_UM")
if held_height:
    core_height = float(held_height) - 2 * MARGIN
    held_utilization = (area["cells"] + taps + macro_area) / (core_width * core_height)
    print(f"floorplan: outline held at {float(held_height):.3f} um high, utilization {100 * held_utilization:.2f}%")
    if abs(held_utilization - UTILIZATION) > 0.01:
        sys.exit(f"held outline gives {100 * held_utilization:.2f}% against {100 * UTILIZATION:.0f}%")
band = core_height - 2 * sram_height - ROW_GAP
if band < MIN_BAND:
    sys.exit(f"logic band of {band:.1f} um is under {MIN_BAND} um: widen the channels")

die_width = core_width + 2 * MARGIN
die_height = core_height + 2 * MARGIN
if MAX_DIE_AREA and die_width * die_height > MAX_DIE_AREA:
    sys.exit(f"slice die {die_width:.3f} x {die_height:.3f} um is {die_width * die_height:.1f} um2, "
             f"over {MAX_DIE_AREA:.0f} um2")


# ----------------------------------------------------------------------------
# Table SRAMs
# ----------------------------------------------------------------------------
# The row of six stands next to the logic band, the row of seven against
# the far edge, and the channels of both rows line up. The rows stand
# ROW_GAP apart, because the clock pin at the top of an inner SRAM and the
# first read pin at the bottom of the outer one cannot both be reached on
# M4 where the macros abut.
placements = []
queue = list(tables)
for row, count in enumerate(ROWS):
    y = MARGIN + core_height - (2 - row) * sram_height - (1 - row) * ROW_GAP
    for column in range(count):
        pair, side = divmod(column, 2)
        x = MARGIN + pair * pair_width
        if side == 0:
            orientation = "MY"
        else:
            x += sram_width + CHANNEL
            orientation = "R0"
        placements.append(common.Macro(queue.pop(0), x, y, orientation, sram_width, sram_height))

# A soft blockage along each pin edge keeps the placer's logic out, so the
# hold buffers of the SRAM inputs can still go next to the pins later.
strips = []
for macro in placements:
    if macro.orientation == "R0":
        x0 = macro.x - HOLD_STRIP
    else:
        x0 = macro.x + sram_width
    strips.append((x0, macro.y, x0 + HOLD_STRIP, macro.y + sram_height))


# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# Every port lies in a window of the east edge at the band's end, so that
# the window faces a vertical spine at the top, and the band's logic
# reaches it along the band. The window is counted from the south edge,
# which faces the channel between the slices of a column at the top.
window = [float(value) for value in WINDOW.split()]
if len(window) != 2 or not MARGIN <= window[0] < window[1] <= MARGIN + band:
    sys.exit(f"port window {WINDOW} does not lie beside the band, {MARGIN:.2f} to {MARGIN + band:.2f} um")
ports = [term.getName() for term in block.getBTerms()]
port_region = f"right:{window[0]:.3f}-{window[1]:.3f}"


# Release 2.0's pin plan fixes every signal pin, so the regions above only
# keep the placer's other pins, if any, in their places.
PLANNED_PINS = ("set ::env(PIN_PLAN) %s\n"
                "source %s\n" % (os.path.join(os.environ["PROJECT"], "flow", "pin_plan", TOP + ".txt"),
                                 os.path.join(os.environ["PROJECT"], "flow", "place_planned_pins.tcl")))

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
os.makedirs(OUT, exist_ok=True)
common.write_outline(OUT, die_width, die_height, MARGIN)
with open(os.path.join(OUT, "macros.tcl"), "w") as tcl:
    common.write_macros(tcl, placements, HALO)
    for x0, y0, x1, y1 in strips:
        tcl.write(f"create_blockage -region {{{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}}} -soft\n")
with open(os.path.join(OUT, "pins.tcl"), "w") as tcl:
    tcl.write(f"set_io_pin_constraint -region {port_region} -pin_names {{{' '.join(ports)}}}\n")
    tcl.write(PLANNED_PINS)

summary = {
    "design": TOP,
    "die_um": [die_width, die_height],
    "core_um": [MARGIN, MARGIN, MARGIN + core_width, MARGIN + core_height],
    "utilization_target": UTILIZATION,
    "cell_area_um2": area["cells"],
    "scan_added_um2": area["scan_added"],
    "tap_area_um2": taps,
    "macro_area_um2": macro_area,
    "logic_band_um": band,
    "port_region": port_region,
    "port_edge": "right",
    "port_window_um": window,
    "macros": [m.as_dict() for m in placements],
    "hold_strips": strips,
}
with open(os.path.join(OUT, "floorplan.json"), "w") as handle:
    json.dump(summary, handle, indent=2)
print(f"slice core {core_width:.2f} x {core_height:.2f} um, band {band:.1f} um, "
      f"cells {area['cells']:.0f} um2, macros {macro_area:.0f} um2")
