# ------------------------------------------------------------------
# macros.py : SRAM and partition placement by bands
# ------------------------------------------------------------------

import itertools
import os
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["STAGE_IN"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
level = os.environ["DESIGN"]

core = block.getCoreArea()
die = block.getDieArea()
row_height = 3.78
halo = float(os.environ["MACRO_HALO"])


def um(value):
    return value / dbu


def to_dbu(value):
    return int(round(value * dbu))


def snap_row(y):
    rows = round((y - um(core.yMin())) / row_height)
    return um(core.yMin()) + rows * row_height


def find_one(master_prefix, name_part=""):
    found = [inst for inst in block.getInsts()
             if inst.getMaster().getName().startswith(master_prefix)
             and name_part in inst.getName()]
    if len(found) != 1:
        sys.exit(f"macros: expected one {master_prefix} instance matching '{name_part}', "
                 f"found {[inst.getName() for inst in found]}")
    return found[0]


def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(to_dbu(x), to_dbu(y))
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"{inst.getName():24s} {inst.getMaster().getName():34s} {orient:3s}"
          f" x {um(box.xMin()):8.2f} .. {um(box.xMax()):8.2f}"
          f"  y {um(box.yMin()):8.2f} .. {um(box.yMax()):8.2f}")


# The global router's tile is 15 Metal2 pitches. A tile that holds an
# SRAM's pin row but lies mostly over the SRAM has no free vertical
# track, so every net to that row overflows and never converges. The
# pin edge is therefore set just inside a tile that lies outside.
TILE = 15 * 0.48


def align_pins(y, inst_height, orient):
    """Lowest y at or above the given one that puts the pin row's tile outside the SRAM."""
    if orient == "MX":
        edge, low, high = inst_height, 0.40, 1.60
    else:
        edge, low, high = 0.0, TILE - 1.60, TILE - 0.40
    for step in range(int(TILE / 0.005) + 1):
        candidate = round(y + step * 0.005, 3)
        if low <= (candidate + edge) % TILE <= high:
            return candidate
    sys.exit("macros: no pin alignment found")


def height(inst):
    return um(inst.getMaster().getHeight())


def width(inst):
    return um(inst.getMaster().getWidth())


if level == "hpd_part":
    # ------------------------------------------------------------------
    # Partition: SRAMs flush with the west edge, pins facing their logic
    # ------------------------------------------------------------------

    # The waveform SRAMs' wrappers hold the registers at their pins, so
    # they belong to the playback band with the unit that reads them.
    PLAYBACK_UNITS = ("u_playback/", "u_wave0/", "u_wave1/")

    wave0 = find_one("RM_IHPSG13_1P_256x64", "u_wave0")
    wave1 = find_one("RM_IHPSG13_1P_256x64", "u_wave1")
    capture = find_one("RM_IHPSG13_2P_256x32")
    coef = find_one("RM_IHPSG13_1P_64x64")

    # Band heights in proportion to the cell area of the units that
    # fill them: playback between the waveform SRAMs, the loop units
    # between the capture and coefficient SRAMs.
    playback_area = 0.0
    loop_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or "/" not in inst.getName():
            continue
        area = um(master.getWidth()) * um(master.getHeight())
        if inst.getName().startswith(PLAYBACK_UNITS):
            playback_area += area
        else:
            loop_area += area

    io_row = 70.0
    stack_gap = 4.0
    srams = height(wave0) + height(wave1) + height(capture) + height(coef)
    free = um(core.dy()) - srams - stack_gap - 2 * io_row
    # Playback sits between two SRAM pin rows and carries their 256 data
    # bits, so its band is sized for routing as much as for cells: its
    # area counts 1.4 times. At an even share the first routing trials
    # overflowed there and in the channel beside it.
    routing_weight = 1.4
    playback_band = free * routing_weight * playback_area / (routing_weight * playback_area + loop_area)
    print(f"unit area: playback {playback_area:.0f} um2, loop {loop_area:.0f} um2")
    print(f"bands: south {io_row:.1f}, playback {playback_band:.1f}, "
          f"loop {free - playback_band:.1f}, north {io_row:.1f} um")

    west = um(core.xMin())
    y = align_pins(snap_row(um(core.yMin()) + io_row), height(wave0), "MX")
    place(wave0, west, y, "MX")
    y = align_pins(snap_row(y + height(wave0) + playback_band), height(wave1), "R0")
    place(wave1, west, y, "R0")
    y = align_pins(y + height(wave1) + stack_gap, height(capture), "MX")
    place(capture, west, y, "MX")
    y = align_pins(um(core.yMax()) - io_row - height(coef) - TILE, height(coef), "R0")
    place(coef, west, y, "R0")
    macros = [wave0, wave1, capture, coef]
    orientations = {"MX", "R0"}

else:
    # ------------------------------------------------------------------
    # Top: partitions along the south edge, template SRAMs at the north
    # ------------------------------------------------------------------

    partitions = sorted([inst for inst in block.getInsts()
                         if inst.getMaster().getName() == "hpd_part"],
                        key=lambda inst: inst.getName())
    if [inst.getName() for inst in partitions] != [f"u_part{p}" for p in range(4)]:
        sys.exit(f"macros: partitions found {[inst.getName() for inst in partitions]}")
    template0 = find_one("RM_IHPSG13_1P_256x48", "u_tpl0")
    template1 = find_one("RM_IHPSG13_1P_256x48", "u_tpl1")

    side = 25.0
    channel = 30.0
    north = 25.0
    centre_gap = 120.0

    # Both pin rows of each partition in router tiles outside it
    # and the south strip no wider than the 30 um of a channel
    south = next((round(y * 0.005, 3) for y in range(int(30.0 / 0.005), int(20.0 / 0.005), -1)
                 if 5.6 <= (y * 0.005) % TILE <= 6.8
                 and 0.4 <= (y * 0.005 + height(partitions[0])) % TILE <= 1.6), None)
    if south is None:
        sys.exit("macros: the partition's height leaves no placement with both pin rows outside it")
    for index, inst in enumerate(partitions):
        place(inst, side + index * (width(inst) + channel), south, "R0")

    centre = um(die.xMax()) / 2
    y = align_pins(um(die.yMax()) - north - height(template0) - TILE, height(template0), "R0")
    place(template0, centre - centre_gap / 2 - width(template0), y, "R0")
    place(template1, centre + centre_gap / 2, y, "R0")
    macros = partitions + [template0, template1]
    orientations = {"R0"}

# ------------------------------------------------------------------
# Legality
# ------------------------------------------------------------------

grid = block.getTech().getManufacturingGrid()
faults = []
for inst in macros:
    box = inst.getBBox()
    if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
            and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
        faults.append(f"{inst.getName()} lies outside the core")
    if box.xMin() % grid or box.yMin() % grid:
        faults.append(f"{inst.getName()} is off the manufacturing grid")
    if inst.getOrient() not in orientations:
        faults.append(f"{inst.getName()} has orientation {inst.getOrient()}")
for first, second in itertools.combinations(macros, 2):
    a = first.getBBox()
    b = second.getBBox()
    if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
        faults.append(f"{first.getName()} overlaps {second.getName()}")
unplaced = [inst.getName() for inst in block.getInsts()
            if inst.getMaster().isBlock() and inst not in macros]
if unplaced:
    faults.append(f"macros left unplaced: {unplaced}")
if faults:
    sys.exit("macros: " + "; ".join(faults))

# Rows under the macros and their halos are removed, so no cell can
# be placed there.
design.evalTclString(f"cut_rows -halo_width_x {halo} -halo_width_y {halo}")

if level == "hpd_part":
    # ------------------------------------------------------------------
    # Partition: keep each band's logic where its signals can reach it
    # ------------------------------------------------------------------

    # No vertical layer crosses an SRAM, so a cell placed on the wrong
    # side of one must route through the east channel. Playback stays
    # below wave1, which leaves the channel beside wave1 and the capture
    # SRAM to the traffic between the bands, and the I/O rows hold cells
    # only beside the channel, above and below which their ports lie.
    playback_top = wave1.getBBox().yMin() - to_dbu(halo)
    region = odb.dbRegion_create(block, "playback_band")
    odb.dbBox_create(region, core.xMin(), core.yMin(), core.xMax(), playback_top)
    group = odb.dbGroup_create(region, "playback")
    members = 0
    for inst in block.getInsts():
        if inst.getName().startswith(PLAYBACK_UNITS) and not inst.getMaster().isBlock():
            group.addInst(inst)
            members += 1
    print(f"region playback_band: y {um(core.yMin()):.2f} .. {um(playback_top):.2f}, {members} cells")

    # The channel beside u_wave1 and u_capture is the only way between
    # the bands. Run 14 filled it with rebuild's cells and overflowed
    # there, so global placement keeps it clear for the crossing nets.
    channel_west = max(wave1.getBBox().xMax(), capture.getBBox().xMax()) + to_dbu(halo)
    channel_south = wave1.getBBox().yMin() - to_dbu(halo)
    channel_north = capture.getBBox().yMax() + to_dbu(halo)
    channel = odb.dbBlockage_create(block, channel_west, channel_south, core.xMax(), channel_north)
    channel.setSoft()
    print(f"channel kept clear: x {um(channel_west):.2f} .. {um(core.xMax()):.2f}, "
          f"y {um(channel_south):.2f} .. {um(channel_north):.2f}")

    io_west_end = max(coef.getBBox().xMax(), wave0.getBBox().xMax()) + to_dbu(halo)
    odb.dbBlockage_create(block, core.xMin(), coef.getBBox().yMax(), io_west_end, core.yMax())
    odb.dbBlockage_create(block, core.xMin(), core.yMin(), io_west_end, wave0.getBBox().yMin())
    print(f"I/O rows blocked west of x {um(io_west_end):.2f}")

if level == "hpd_top":
    # Regional clock gates in the gap between the template SRAMs, one
    # row below the clk_core port, each with its enable flop beside it
    gates = [find_one("sg13g2_slgcp_1", f"u_region_gates/{name}/")
             for name in ["u_rg_part0", "u_rg_part1", "u_rg_top", "u_rg_part2", "u_rg_part3"]]
    enables = [find_one("sg13g2_sdfrbpq_1", f"u_region_gates/enable_reg\\[{index}\\]")
               for index in [0, 1, 4, 2, 3]]
    site = 0.48
    gate_y = snap_row(um(die.yMax()) - north - 2 * row_height)
    row = next(row for row in block.getRows()
               if row.getBBox().yMin() == to_dbu(gate_y)
               and row.getBBox().xMin() <= to_dbu(centre) <= row.getBBox().xMax())
    pitch = max(width(gates[0]), width(enables[0])) + 2.0
    for index, (gate, enable) in enumerate(zip(gates, enables)):
        offset = centre + (index - 2) * pitch - width(enable) / 2 - um(core.xMin())
        x = um(core.xMin()) + round(offset / site) * site
        place(gate, x, gate_y, row.getOrient())
        place(enable, x, gate_y - row_height, "MX" if row.getOrient() == "R0" else "R0")

design.writeDb(os.environ["STAGE_OUT"])
