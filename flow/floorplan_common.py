# ============================================================================
# floorplan_common.py
# Netlist queries and writers common to both floorplans
# ============================================================================

import fnmatch
import os
import re
from dataclasses import dataclass

from openroad import Design, Tech

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
TAP_AREA = 0.108 * 0.270
TAP_DISTANCE = 25.0
FLOP = re.compile(r"^DFFHQNx(\d)_(ASAP7_75t_\w+)$")


@dataclass
class Macro:
    inst: object
    x: float
    y: float
    orientation: str
    width: float
    height: float

    def as_dict(self):
        return {
            "name": self.inst.getName(),
            "master": self.inst.getMaster().getName(),
            "x": round(self.x, 4),
            "y": round(self.y, 4),
            "orientation": self.orientation,
            "width": self.width,
            "height": self.height,
        }


_keep = []


def settings(names):
    """Values of plain 'export NAME = value' lines of the level's config.mk."""
    values = {}
    with open(os.environ["FLOORPLAN_CONFIG"]) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    missing = [name for name in names if name not in values]
    if missing:
        raise SystemExit(f"config.mk lacks {' '.join(missing)}")
    return values


def load_netlist(top):
    # The database lives as long as its Tech object, so keep one.
    tech = Tech()
    _keep.append(tech)
    for lef in os.environ["FLOORPLAN_LEFS"].split():
        tech.readLef(lef)
    design = Design(tech)
    design.readVerilog(os.environ["FLOORPLAN_NETLIST"])
    design.link(top)
    return design, design.getBlock()


def um(block, dbu):
    return dbu / block.getDbUnitsPerMicron()


def snap(value, step):
    return round(-(-value // step) * step, 4)


def index_in_name(inst):
    digits = re.findall(r"\d+", inst.getName())
    return int(digits[0]) if digits else 0


def macros_of(block, master_name):
    return [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]


def scan_excluded(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def area_after_scan(block, excluded):
    """Standard-cell area of the netlist with every scan flop swapped in."""
    db = block.getDataBase()
    cells = 0.0
    added = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        width = um(block, master.getWidth())
        height = um(block, master.getHeight())
        cells += width * height
        match = FLOP.match(master.getName())
        if match and not scan_excluded(inst.getName(), excluded):
            scan = db.findMaster(f"SDFHx{match.group(1)}_{match.group(2)}")
            added += (um(block, scan.getWidth()) - width) * height
    return {"cells": cells + added, "scan_added": added}


def tap_estimate(core_width, core_height, bands):
    """Area of taps and end caps. Each band is a height and its row pieces."""
    rows = core_height / ROW_HEIGHT
    pieces = sum(height / ROW_HEIGHT * count for height, count in bands)
    # Taps alternate between rows, so each row has one every two distances.
    return (rows * core_width / (2 * TAP_DISTANCE) + 2 * pieces) * TAP_AREA


def write_outline(folder, die_width, die_height, margin):
    with open(os.path.join(folder, "floorplan.mk"), "w") as mk:
        mk.write("# Written by the floorplan script\n")
        mk.write(f"export DIE_AREA  = 0 0 {die_width:.3f} {die_height:.3f}\n")
        mk.write(f"export CORE_AREA = {margin:.3f} {margin:.3f} "
                 f"{die_width - margin:.3f} {die_height - margin:.3f}\n")


def write_macros(tcl, placements, halo):
    for macro in placements:
        tcl.write(f"place_macro -macro_name {{{macro.inst.getName()}}} -location {{{macro.x:.3f} {macro.y:.3f}}} "
                  f"-orientation {macro.orientation}\n")
    tcl.write(f"set halo [expr {{round({halo} * [[ord::get_db_block] getDbUnitsPerMicron])}}]\n")
    tcl.write("foreach inst [[ord::get_db_block] getInsts] {\n")
    tcl.write("  if {[[$inst getMaster] isBlock]} {\n")
    tcl.write("    odb::dbBox_create $inst $halo $halo $halo $halo\n")
    tcl.write("    $inst setPlacementStatus FIRM\n")
    tcl.write("  }\n")
    tcl.write("}\n")
