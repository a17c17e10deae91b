# ------------------------------------------------------------------
# floorplan.py : die, core, rows and tracks
# ------------------------------------------------------------------

import math
import os

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["STAGE_IN"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
level = os.environ["DESIGN"]

site_width = 0.48
row_height = 3.78


def snap(value, pitch):
    return math.ceil(value / pitch - 1e-9) * pitch


def master_area(master):
    return master.getWidth() * master.getHeight() / dbu / dbu


# ------------------------------------------------------------------
# Area of the synthesized netlist
# ------------------------------------------------------------------

cell_area = 0.0
macro_area = 0.0
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        macro_area += master_area(inst.getMaster())
    else:
        cell_area += master_area(inst.getMaster())

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

if level == "hpd_part":
    # The outline is frozen at RTL freeze and locked with the limits
    # (1,040.64 um by 1,557.36 um). A netlist that no longer reaches 52%
    # utilization on its core, with 18% allowed for the clock tree, repair
    # and hold buffers, stops here rather than moving the outline.
    die_width = 1040.64
    die_height = 1557.36
    margin_x = 10 * site_width
    margin_y = row_height
    core_width = die_width - 2 * margin_x
    core_height = die_height - 2 * margin_y
    utilization = 0.52
    growth = 1.18
    needed = (macro_area + growth * cell_area) / utilization
    print(f"cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
          f"{growth} growth at {utilization:.0%}: core {needed:.0f} um2 "
          f"of {core_width * core_height:.0f} um2")
    if needed > core_width * core_height:
        raise SystemExit(
            f"floorplan.py: the synthesized netlist needs a core of {needed:.0f} um2 "
            f"at {utilization:.0%}, more than the frozen outline's "
            f"{core_width * core_height:.0f} um2")
else:
    # Four partitions in a row up to 30 um above the south edge with 30 um
    # channels, the top band of 260 um above them. The south strip holds
    # the buffers of the 608 south ports in about seven rows; at 15 um
    # (run 15) they spilled sideways and the strip overflowed.
    partition = None
    for inst in block.getInsts():
        if inst.getMaster().getName() == "hpd_part":
            partition = inst.getMaster()
    part_width = partition.getWidth() / dbu
    part_height = partition.getHeight() / dbu
    side = 25.0
    south = 30.0
    band = 260.0
    north = 25.0
    margin_x = 4 * site_width
    margin_y = row_height
    die_width = snap(4 * part_width + 3 * 30.0 + 2 * side, site_width)
    die_height = snap(south + part_height + band + north, row_height)
    core_width = die_width - 2 * margin_x
    core_height = die_height - 2 * margin_y

core_x = margin_x
core_y = margin_y
print(f"die {die_width:.2f} x {die_height:.2f} um, "
      f"core at ({core_x:.2f}, {core_y:.2f}) {core_width:.2f} x {core_height:.2f} um")

design.evalTclString(
    f"initialize_floorplan -site CoreSite"
    f" -die_area {{0 0 {die_width:.3f} {die_height:.3f}}}"
    f" -core_area {{{core_x:.3f} {core_y:.3f} {core_x + core_width:.3f} {core_y + core_height:.3f}}}")

# ------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------

# The signal layers take the cells' own grid (0.48 um sites, 0.42 um
# pin rows) on both axes; the top metals keep the kit's pitches.
for layer in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]:
    design.evalTclString(
        f"make_tracks {layer} -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42")
design.evalTclString("make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28")
design.evalTclString("make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0")

design.writeDb(os.environ["STAGE_OUT"])
