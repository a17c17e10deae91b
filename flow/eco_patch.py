# ------------------------------------------------------------------
# eco_patch.py : changed registers' logic into the routed top
# ------------------------------------------------------------------

import json
import os
import random
import re
import sys

import odb

# No tool computes a functional patch here. Each register whose next
# state changed gets its whole fan-in cone from the patched netlist, cut
# at registers, ports, macros and clock gates, which keep their names in
# both. New registers come with their cones. The old cones are then swept
# where nothing reads them any more.
start_db = os.environ["STAGE_IN"]
patched_db = os.environ["STAGE_OUT"]
eco_dir = os.environ["ECO_DIR"]
prefix = os.environ.get("ECO_PREFIX", "eco1")

db = odb.dbDatabase.create()
if odb.read_db(db, start_db) is None:
    sys.exit(f"eco_patch.py: can't read {start_db}")
block = db.getChip().getBlock()

with open(os.path.join(eco_dir, "eco_flat.json")) as stream:
    netlist = json.load(stream)
top = netlist["modules"]["hpd_top"]
cells = top["cells"]

with open(os.path.join(eco_dir, "start_flat.json")) as stream:
    start_top = json.load(stream)["modules"]["hpd_top"]

with open(os.path.join(eco_dir, "changed_registers.txt")) as stream:
    changed = [line.strip() for line in stream if line.strip()]

FLOP = "sg13g2_sdfrbpq_1"
CUT_TYPES = ("hpd_part", "RM_IHPSG13", "sg13g2_slgcp", "sg13g2_lgcp")
FILLERS = ("sg13g2_fill_1", "sg13g2_fill_2", "sg13g2_fill_4", "sg13g2_fill_8")


# The database escapes the brackets of hierarchical names
def layout_name(cell_name):
    cell = cells[cell_name]
    path = cell.get("attributes", {}).get("hdlname")
    name = path.replace(" ", "/") if path else cell_name
    return name.replace("[", "\\[").replace("]", "\\]") if "/" in name else name


# The partition is a black box in synthesis, so its pin directions come
# from its abstract in the database.
def directions(cell):
    if "port_directions" in cell:
        return cell["port_directions"]
    master = db.findMaster(cell["type"])
    if master is None:
        sys.exit(f"eco_patch.py: no pin directions for {cell['type']}")
    bus = {}
    for mterm in master.getMTerms():
        bus[mterm.getName().split("[")[0]] = mterm.getIoType().lower()
    return {pin: bus[pin] for pin in cell["connections"]}


# ------------------------------------------------------------------
# Drivers in the patched netlist
# ------------------------------------------------------------------

driver = {}
for name, cell in cells.items():
    if cell["type"] == "$scopeinfo":
        continue
    for pin, direction in directions(cell).items():
        if direction == "output":
            bits = cell["connections"][pin]
            for index, bit in enumerate(bits):
                driver[bit] = (name, pin if len(bits) == 1 else f"{pin}[{index}]")
port_bits = {}
for name, port in top["ports"].items():
    if port["direction"] == "input":
        for index, bit in enumerate(port["bits"]):
            port_bits[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"

# ------------------------------------------------------------------
# Logic of the released netlist that the patch can read
# ------------------------------------------------------------------

# Synthesis maps a changed module anew, so most of a changed register's
# cone exists in the layout under other names. Both netlists are
# simulated on the same random register, port and macro values, and a
# net of the patched netlist whose values equal those of a released net
# is taken from the layout instead of copied. Each bus is held at zero or
# at ones in part of the vectors, so that address decodes are seen. Only
# nets with both values in at least 2% of the vectors are matched, and
# the sign-off equivalence check proves the result.
VECTORS = 16384
MASK = (1 << VECTORS) - 1
random_bits = random.Random(20261225)


def cell_functions(path):
    functions = {}
    with open(path) as stream:
        text = stream.read()
    for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
        name = block.split(")", 1)[0].strip().strip('"')
        for pin, function in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"', block):
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
            functions[(name, pin)] = compile(expression, name, "eval")
    return functions


functions = cell_functions(os.environ["CELL_LIB_SLOW"])
group_masks = {}
leaf_values = {}


def leaf_value(key):
    if key not in leaf_values:
        group = re.sub(r"\[\d+\]$", "", key)
        if group not in group_masks:
            zero = random_bits.getrandbits(VECTORS) & random_bits.getrandbits(VECTORS)
            one = random_bits.getrandbits(VECTORS) & random_bits.getrandbits(VECTORS) \
                & random_bits.getrandbits(VECTORS) & ~zero & MASK
            group_masks[group] = (zero, one)
        zero, one = group_masks[group]
        leaf_values[key] = (random_bits.getrandbits(VECTORS) & ~zero & ~one & MASK) | one
    return leaf_values[key]


class Simulation:
    def __init__(self, module):
        self.cells = module["cells"]
        self.drivers = {}
        for name, cell in self.cells.items():
            if cell["type"] == "$scopeinfo":
                continue
            for pin, direction in directions(cell).items():
                if direction == "output":
                    bits = cell["connections"][pin]
                    for index, bit in enumerate(bits):
                        self.drivers[bit] = (name, pin if len(bits) == 1 else f"{pin}[{index}]")
        self.ports = {}
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.ports[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"
        self.values = {}

    def value(self, bit):
        if bit in ("0", "1", "x", "z"):
            return MASK if bit == "1" else 0
        if bit in self.values:
            return self.values[bit]
        if bit in self.ports:
            result = leaf_value(self.ports[bit])
        elif bit not in self.drivers:
            result = 0
        else:
            name, pin = self.drivers[bit]
            cell = self.cells[name]
            kind = cell["type"]
            if (kind, pin) in functions and kind != FLOP and not kind.startswith(CUT_TYPES):
                inputs = {input_pin: self.value(cell["connections"][input_pin][0])
                          for input_pin, direction in directions(cell).items() if direction == "input"}
                result = eval(functions[(kind, pin)], {}, inputs) & MASK
            else:
                result = leaf_value(f"{name}/{pin}")
        self.values[bit] = result
        return result


# A match by random values is proved before it is used: both nets must
# depend on the same registers, ports and macro pins, at most 20 of
# them, and agree on every combination. Random values alone once matched
# a net of the ID read mux that differs only in a read of HSTATUS.
PROOF_INPUTS = 20


def support(simulation, bit, found, seen):
    if bit in seen or bit in ("0", "1", "x", "z"):
        return
    seen.add(bit)
    if bit in simulation.ports:
        found.add(simulation.ports[bit])
        return
    if bit not in simulation.drivers:
        return
    name, pin = simulation.drivers[bit]
    cell = simulation.cells[name]
    kind = cell["type"]
    if (kind, pin) in functions and kind != FLOP and not kind.startswith(CUT_TYPES):
        for input_pin, direction in directions(cell).items():
            if direction == "input":
                support(simulation, cell["connections"][input_pin][0], found, seen)
    else:
        found.add(f"{name}/{pin}")


def exhaustive(simulation, bit, inputs):
    size = 1 << len(inputs)
    full = (1 << size) - 1
    patterns = {}
    for index, key in enumerate(inputs):
        block_bits = 1 << index
        unit = ((1 << block_bits) - 1) << block_bits
        pattern = 0
        for start in range(0, size, 2 * block_bits):
            pattern |= unit << start
        patterns[key] = pattern & full
    values = {}

    def value(bit):
        if bit in ("0", "1", "x", "z"):
            return full if bit == "1" else 0
        if bit in values:
            return values[bit]
        if bit in simulation.ports:
            result = patterns[simulation.ports[bit]]
        else:
            name, pin = simulation.drivers[bit]
            cell = simulation.cells[name]
            kind = cell["type"]
            if (kind, pin) in functions and kind != FLOP and not kind.startswith(CUT_TYPES):
                result = eval(functions[(kind, pin)], {}, {
                    input_pin: value(cell["connections"][input_pin][0])
                    for input_pin, direction in directions(cell).items() if direction == "input"}) & full
            else:
                result = patterns[f"{name}/{pin}"]
        values[bit] = result
        return result

    return value(bit)


def proved(new_bit, old_bit):
    new_inputs = set()
    old_inputs = set()
    support(patched, new_bit, new_inputs, set())
    support(released, old_bit, old_inputs, set())
    if new_inputs != old_inputs or len(new_inputs) > PROOF_INPUTS:
        return False
    inputs = sorted(new_inputs)
    return exhaustive(patched, new_bit, inputs) == exhaustive(released, old_bit, inputs)


def lively(value):
    ones = bin(value).count("1")
    return VECTORS // 50 <= ones <= VECTORS - VECTORS // 50


sys.setrecursionlimit(100000)
released = Simulation(start_top)
patched = Simulation(top)

layout_nets = {}
for name, entry in start_top["netnames"].items():
    path = entry.get("attributes", {}).get("hdlname")
    path = path.replace(" ", "/") if path else name
    if "/" in path:
        path = path.replace("[", "\\[").replace("]", "\\]")
    bit = entry["bits"][0] if len(entry["bits"]) == 1 else None
    if bit is None or bit in ("0", "1") or bit not in released.drivers:
        continue
    kind = start_top["cells"][released.drivers[bit][0]]["type"]
    if kind == FLOP or kind.startswith(CUT_TYPES) or kind.startswith(("sg13g2_tie", "sg13g2_buf_")):
        continue
    # The layout net must still be driven by the cell that drives it in the
    # released netlist. A module port's name can stand for another net of
    # the flattened layout, and reading one such net cost the ID change in
    # a trial (HSTATUS read 0 through the patched read mux).
    net = block.findNet(path)
    if net is None:
        continue
    driver_name, driver_pin = released.drivers[bit]
    driver_path = start_top["cells"][driver_name].get("attributes", {}).get("hdlname", driver_name).replace(" ", "/")
    driver_path = driver_path.replace("[", "\\[").replace("]", "\\]") if "/" in driver_path else driver_path
    if not any(iterm.isOutputSignal() and iterm.getInst().getName() == driver_path
               and iterm.getMTerm().getName() == driver_pin for iterm in net.getITerms()):
        continue
    value = released.value(bit)
    if lively(value):
        layout_nets.setdefault(value, (net, bit))
print(f"eco_patch.py: {len(layout_nets)} released nets can be read by the patch")

# ------------------------------------------------------------------
# Edit record
# ------------------------------------------------------------------

added = []
removed = []
touched = set()
reused = set()


def connect(iterm, net):
    if iterm.getNet() is not None:
        touched.add(iterm.getNet().getName())
        iterm.disconnect()
    iterm.connect(net)
    touched.add(net.getName())


created_nets = set()


def new_net(name):
    net = odb.dbNet_create(block, name)
    if net is None:
        sys.exit(f"eco_patch.py: net {name} exists already")
    created_nets.add(name)
    return net


def new_inst(master_name, name):
    master = db.findMaster(master_name)
    if master is None:
        sys.exit(f"eco_patch.py: no cell {master_name}")
    inst = odb.dbInst_create(block, master, name)
    if inst is None:
        sys.exit(f"eco_patch.py: instance {name} exists already")
    added.append(inst)
    return inst


def output_net(inst, pin):
    iterm = inst.findITerm(pin)
    if iterm is None or iterm.getNet() is None:
        sys.exit(f"eco_patch.py: {inst.getName()}/{pin} has no net")
    return iterm.getNet()


# ------------------------------------------------------------------
# Taps on released nets
# ------------------------------------------------------------------

# The patch reads a released net through a buffer beside its driver, so
# that its own wires load the released paths with one pin only. Read
# directly, the nets of idle_all and of the partitions' sts_idle lost
# 0.8 ns of setup on the released loop counter in the first trial.
taps = {}
tap_targets = {}


def driver_point(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            box = iterm.getBBox()
            return box.xCenter(), box.yCenter()
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        return box.xCenter(), box.yCenter()
    sys.exit(f"eco_patch.py: net {net.getName()} has no driver")


def reader_net(net):
    if net.getName() in created_nets:
        return net
    if net.getName() not in taps:
        number = len(taps)
        buffer = new_inst("sg13g2_buf_2", f"{prefix}_tap_{number}")
        out = new_net(f"{prefix}_tap_net_{number}")
        buffer.findITerm("X").connect(out)
        touched.add(out.getName())
        connect(buffer.findITerm("A"), net)
        tap_targets[buffer.getName()] = driver_point(net)
        taps[net.getName()] = out
    return taps[net.getName()]


# ------------------------------------------------------------------
# Cone copy
# ------------------------------------------------------------------

net_of_bit = {}
tie_nets = {}
counter = [0]


def tie_net(value):
    if value not in tie_nets:
        cell = "sg13g2_tiehi" if value == "1" else "sg13g2_tielo"
        pin = "L_HI" if value == "1" else "L_LO"
        inst = new_inst(cell, f"{prefix}_tie{value}")
        net = new_net(f"{prefix}_tie{value}_net")
        inst.findITerm(pin).connect(net)
        tie_nets[value] = net
    return tie_nets[value]


def net_for(bit):
    if bit in ("0", "1"):
        return tie_net(bit)
    if bit in net_of_bit:
        return net_of_bit[bit]
    if bit in port_bits:
        bterm = block.findBTerm(port_bits[bit])
        if bterm is None or bterm.getNet() is None:
            sys.exit(f"eco_patch.py: no port {port_bits[bit]}")
        net_of_bit[bit] = bterm.getNet()
        return net_of_bit[bit]
    if bit not in driver:
        sys.exit(f"eco_patch.py: bit {bit} has no driver in the patched netlist")

    name, pin = driver[bit]
    cell = cells[name]
    kind = cell["type"]

    # Registers and cut cells: the layout's own instance
    if kind == FLOP or kind.startswith(CUT_TYPES) or kind.startswith("sg13g2_tie"):
        if kind.startswith("sg13g2_tie"):
            net = tie_net("1" if kind == "sg13g2_tiehi" else "0")
        else:
            inst = block.findInst(layout_name(name))
            if inst is None:
                inst = new_register(name)
            net = output_net(inst, pin)
        net_of_bit[bit] = net
        return net

    # Buffers of synthesis, which the flow removes as well
    if kind.startswith("sg13g2_buf_"):
        net = net_for(cell["connections"]["A"][0])
        net_of_bit[bit] = net
        return net

    # The same logic in the layout
    value = patched.value(bit)
    if value in layout_nets and proved(bit, layout_nets[value][1]):
        net = layout_nets[value][0]
        net_of_bit[bit] = net
        reused.add(net.getName())
        return net

    counter[0] += 1
    inst = new_inst(kind, f"{prefix}_{counter[0]}")
    net = new_net(f"{prefix}_net_{counter[0]}")
    inst.findITerm(pin).connect(net)
    touched.add(net.getName())
    net_of_bit[bit] = net
    for input_pin, direction in directions(cell).items():
        if direction == "input":
            connect(inst.findITerm(input_pin), reader_net(net_for(cell["connections"][input_pin][0])))
    return net


# ------------------------------------------------------------------
# New registers
# ------------------------------------------------------------------

# A new register takes its clock, reset and scan enable from a register
# of the layout on the same nets in the patched netlist, and is stitched
# into that register's scan chain behind it.
def sibling(name):
    cell = cells[name]
    module = layout_name(name).rsplit("/", 1)[0]
    best = None
    for other_name, other in cells.items():
        if other_name == name or other["type"] != FLOP:
            continue
        if any(other["connections"][pin] != cell["connections"][pin] for pin in ("CLK", "RESET_B", "SCE")):
            continue
        inst = block.findInst(layout_name(other_name))
        if inst is None:
            continue
        scan_loads = [iterm for iterm in output_net(inst, "Q").getITerms() if iterm.getMTerm().getName() == "SCD"]
        if len(scan_loads) != 1:
            continue
        same_module = layout_name(other_name).rsplit("/", 1)[0] == module
        if best is None or (same_module and not best[0]):
            best = (same_module, inst, scan_loads[0])
            if same_module:
                break
    if best is None:
        sys.exit(f"eco_patch.py: no register of the layout shares the clock and reset of {name}")
    return best[1], best[2]


# Clock, reset and scan enable come from the nearest leaf net of the same
# signal with room under the fanout limit of 8. All four new registers
# on their neighbour's clock leaf took it to 10.
def loads(net):
    return sum(1 for iterm in net.getITerms()
               if iterm.isInputSignal() and not iterm.getInst().getMaster().getName().startswith("sg13g2_antenna"))


def spare_net(name, pin, target):
    signal = cells[name]["connections"][pin]
    best = None
    for other_name, other in cells.items():
        if other["type"] != FLOP or other["connections"][pin] != signal:
            continue
        other_inst = block.findInst(layout_name(other_name))
        if other_inst is None:
            continue
        net = other_inst.findITerm(pin).getNet()
        if net is None or loads(net) >= 8:
            continue
        x, y = other_inst.getLocation()
        distance = abs(x - target[0]) + abs(y - target[1])
        if best is None or distance < best[0]:
            best = (distance, net)
    if best is None:
        sys.exit(f"eco_patch.py: no {pin} net with room for {name}")
    return best[1]


new_registers = {}


def new_register(name):
    inst = new_inst(FLOP, layout_name(name))
    new_registers[name] = inst
    cell = cells[name]
    net = new_net(layout_name(name).replace("_reg", "", 1))
    inst.findITerm("Q").connect(net)
    touched.add(net.getName())

    neighbour, successor = sibling(name)
    for pin in ("CLK", "RESET_B", "SCE"):
        connect(inst.findITerm(pin), spare_net(name, pin, neighbour.getLocation()))
    connect(inst.findITerm("SCD"), output_net(neighbour, "Q"))
    connect(successor, net)
    print(f"eco_patch.py: {inst.getName()} clocked and stitched behind {neighbour.getName()}")

    connect(inst.findITerm("D"), reader_net(net_for(cell["connections"]["D"][0])))
    return inst


# ------------------------------------------------------------------
# Changed registers
# ------------------------------------------------------------------

old_cones = []
for name in changed:
    inst = block.findInst(layout_name(name))
    if inst is None:
        sys.exit(f"eco_patch.py: changed register {name} is not in the layout")
    data = inst.findITerm("D")
    old_cones.append(data.getNet())
    connect(data, reader_net(net_for(cells[name]["connections"]["D"][0])))

for name, cell in cells.items():
    if cell["type"] == FLOP and block.findInst(layout_name(name)) is None:
        new_register(name)

# ------------------------------------------------------------------
# Sweep of the old cones
# ------------------------------------------------------------------

# A cell is dead when no cell input or port reads any of its outputs.
# Antenna diodes read nothing and go with their net.
def readers(net):
    count = len(net.getBTerms())
    for iterm in net.getITerms():
        if iterm.isInputSignal() and not iterm.getInst().getMaster().getName().startswith("sg13g2_antenna"):
            count += 1
    return count


def sweepable(inst):
    master = inst.getMaster()
    return not (master.isBlock() or master.getName() == FLOP or master.getName().startswith(CUT_TYPES)
                or inst.isDoNotTouch())


# Nets are followed by name, since a net can be reached twice
pending = [net.getName() for net in old_cones]
while pending:
    net = block.findNet(pending.pop())
    if net is None or readers(net) > 0:
        continue
    drivers = [iterm.getInst() for iterm in net.getITerms()
               if iterm.isOutputSignal() and sweepable(iterm.getInst())]
    diodes = [iterm.getInst() for iterm in net.getITerms()
              if iterm.getInst().getMaster().getName().startswith("sg13g2_antenna")]
    for inst in drivers:
        for other in inst.getITerms():
            other_net = other.getNet()
            if other_net is not None and not other_net.isSpecial():
                touched.add(other_net.getName())
                if other.isInputSignal():
                    pending.append(other_net.getName())
    for inst in drivers + diodes:
        removed.append(inst.getName())
        odb.dbInst_destroy(inst)
    if not net.getITerms() and not net.getBTerms():
        touched.discard(net.getName())
        odb.dbNet_destroy(net)

# ------------------------------------------------------------------
# Scan enable trunk
# ------------------------------------------------------------------

# The released top spreads scan_en through 232 sg13g2_buf_1 up to 67
# deep, so the change from shift to capture reached the last flop 45.9
# ns after the scan clock edge at the slow corner, past the next edge of
# the 40 ns scan clock. A trunk of new buffers now drives every fourth
# stage of that network and the partitions' scan_en pins directly, so no
# sink is more than four of the old stages from the trunk. Above its
# first level the trunk branches in two, because one buffer driving
# eight branches across the 4.3 mm die left 3 ns of slew on them. No
# released cell moves or goes.
SCAN_STAGES = 4
FANOUT = 8


def is_buffer(inst):
    return inst.getMaster().getName().startswith(("sg13g2_buf_", "sg13g2_dlygate"))


def sinks_of(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


scan_net = block.findBTerm("scan_en").getNet()
while len(sinks_of(scan_net)) == 1 and is_buffer(sinks_of(scan_net)[0].getInst()):
    scan_net = output_net(sinks_of(scan_net)[0].getInst(), "X")

cuts = []
pending = [(scan_net, 0)]
while pending:
    net, depth = pending.pop()
    for iterm in sinks_of(net):
        inst = iterm.getInst()
        if is_buffer(inst):
            if (depth + 1) % SCAN_STAGES == 0:
                cuts.append(iterm)
            pending.append((output_net(inst, "X"), depth + 1))
        elif inst.getMaster().isBlock() and depth > 0:
            cuts.append(iterm)


def centre(group):
    boxes = [iterm.getBBox() for iterm in group]
    return (sum(box.xCenter() for box in boxes) // len(boxes), sum(box.yCenter() for box in boxes) // len(boxes))


def split(group, limit):
    if len(group) <= limit:
        return [group]
    boxes = [iterm.getBBox() for iterm in group]
    wide = max(box.xCenter() for box in boxes) - min(box.xCenter() for box in boxes)
    high = max(box.yCenter() for box in boxes) - min(box.yCenter() for box in boxes)
    ordered = sorted(group, key=lambda iterm: iterm.getBBox().xCenter() if wide >= high else iterm.getBBox().yCenter())
    half = len(ordered) // 2
    return split(ordered[:half], limit) + split(ordered[half:], limit)


trunk = []
level = 0
sinks = cuts
while True:
    level += 1
    groups = split(sinks, FANOUT if level == 1 else 2)
    drivers = []
    for group in groups:
        buffer = new_inst("sg13g2_buf_8" if level == 1 else "sg13g2_buf_16", f"{prefix}_scan_enable_{len(trunk)}")
        net = new_net(f"{prefix}_scan_enable_net_{len(trunk)}")
        buffer.findITerm("X").connect(net)
        touched.add(net.getName())
        for iterm in group:
            # A partition pin takes its diode along
            if iterm.getInst().getMaster().isBlock():
                pin_box = iterm.getBBox()
                for other in list(iterm.getNet().getITerms()):
                    box = other.getInst().getBBox()
                    if (other.getInst().getMaster().getName().startswith("sg13g2_antenna")
                            and abs(box.xMin() - pin_box.xMin()) + abs(box.yMin() - pin_box.yMin())
                            < 10 * block.getDbUnitsPerMicron()):
                        connect(other, net)
            connect(iterm, net)
        buffer.setLocation(*centre(group))
        trunk.append(buffer)
        drivers.append(buffer.findITerm("A"))
    if len(drivers) == 1:
        connect(drivers[0], scan_net)
        break
    sinks = drivers

# The trunk's buffers are placed beside the sinks they drive, not at the
# average of their pins as the patch's cells are
trunk_targets = {buffer.getName(): buffer.getLocation() for buffer in trunk}
for buffer in trunk:
    buffer.setPlacementStatus("NONE")
print(f"eco_patch.py: scan enable trunk of {len(trunk)} buffers over {len(cuts)} stages and pins "
      f"of the {scan_net.getName()} network")

# ------------------------------------------------------------------
# Placement in fill beside the logic
# ------------------------------------------------------------------

# Every cell of the released layout stays where it is. A new cell goes
# into the nearest run of filler cells that is wide enough, near the
# centre of the cells that it connects to, and those fillers are taken
# out. The gaps left over are filled again after routing.
rows = {}
for row in block.getRows():
    box = row.getBBox()
    rows[box.yMin()] = (row, [])
for inst in block.getInsts():
    if inst.getMaster().getName() in FILLERS:
        box = inst.getBBox()
        if box.yMin() in rows:
            rows[box.yMin()][1].append((box.xMin(), box.xMax(), inst))
for row_y in rows:
    rows[row_y][1].sort(key=lambda entry: entry[0])


def target_point(inst):
    points = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.isSpecial():
            continue
        for other in net.getITerms():
            other_inst = other.getInst()
            if other_inst != inst and other_inst.isPlaced():
                points.append(other_inst.getLocation())
    if not points:
        sys.exit(f"eco_patch.py: {inst.getName()} connects to no placed cell")
    return (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))


def free_runs(fillers):
    run_start = run_end = None
    members = []
    for x_min, x_max, inst in fillers:
        if run_end is not None and x_min == run_end:
            run_end = x_max
            members.append(inst)
        else:
            if run_start is not None:
                yield run_start, run_end, members
            run_start, run_end, members = x_min, x_max, [inst]
    if run_start is not None:
        yield run_start, run_end, members


placed_fill = []


def place_in_fill(inst, target_x, target_y):
    width = inst.getMaster().getWidth()
    best = None
    for row_y, (row, fillers) in rows.items():
        if best is not None and abs(row_y - target_y) >= best[0]:
            continue
        site = row.getSite().getWidth()
        origin = row.getBBox().xMin()
        for run_start, run_end, members in free_runs(fillers):
            if run_end - run_start < width:
                continue
            x = min(max(target_x, run_start), run_end - width)
            x = origin + (x - origin) // site * site
            if x < run_start:
                x += site
            if x + width > run_end:
                continue
            cost = abs(x - target_x) + abs(row_y - target_y)
            if best is None or cost < best[0]:
                best = (cost, row_y, row, x)
    if best is None:
        sys.exit(f"eco_patch.py: no free sites for {inst.getName()}")
    _, row_y, row, x = best
    fillers = rows[row_y][1]
    for entry in [entry for entry in fillers if entry[0] < x + width and entry[1] > x]:
        fillers.remove(entry)
        placed_fill.append(entry[2].getName())
        odb.dbInst_destroy(entry[2])
    inst.setOrient(row.getOrient())
    inst.setLocation(x, row_y)
    inst.setPlacementStatus("PLACED")


# Taps beside their drivers and the trunk beside its sinks first, then
# the logic at the centre of what it connects to
for inst in [inst for inst in added if inst.getName() in tap_targets]:
    place_in_fill(inst, *tap_targets[inst.getName()])
for inst in [inst for inst in added if inst.getName() in trunk_targets]:
    place_in_fill(inst, *trunk_targets[inst.getName()])
for inst in [inst for inst in added if not inst.isPlaced()]:
    place_in_fill(inst, *target_point(inst))

# Partition pins
# As at the top's routing, a new gate that a partition output drives
# from more than 100 um away gets a diode beside its input, because the
# partition's own wire to the pin is not in the abstract.
diode_master = db.findMaster("sg13g2_antennanp")
reach = 100 * block.getDbUnitsPerMicron()
diodes = 0
for inst in list(added):
    x, y = inst.getLocation()
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or not iterm.isInputSignal():
            continue
        for source in net.getITerms():
            if source.isOutputSignal() and source.getInst().getMaster().isBlock():
                box = source.getBBox()
                if abs(x - box.xMin()) + abs(y - box.yMin()) > reach:
                    diodes += 1
                    diode = new_inst("sg13g2_antennanp", f"{prefix}_partition_diode_{diodes}")
                    connect(diode.findITerm("A"), net)
                    place_in_fill(diode, x, y)

# ------------------------------------------------------------------
# Wires of changed nets
# ------------------------------------------------------------------

rerouted = []
for name in sorted(touched):
    net = block.findNet(name)
    if net is None:
        continue
    rerouted.append(name)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())

odb.write_db(db, patched_db)

# ------------------------------------------------------------------
# Record
# ------------------------------------------------------------------

with open(os.path.join(eco_dir, "eco_patch.rpt"), "w") as report:
    report.write(f"changed registers {len(changed)}\n")
    for name in changed:
        report.write(f"  {layout_name(name)}\n")
    report.write(f"new registers     {len(new_registers)}\n")
    for name in sorted(new_registers):
        report.write(f"  {layout_name(name)}\n")
    report.write(f"cells added       {len(added)}\n")
    for inst in added:
        report.write(f"  {inst.getName():40s} {inst.getMaster().getName()}\n")
    report.write(f"cells removed     {len(removed)}\n")
    for name in removed:
        report.write(f"  {name}\n")
    report.write(f"released nets read {len(reused)}\n")
    report.write(f"fillers removed   {len(placed_fill)}\n")
    report.write(f"nets rerouted     {len(rerouted)}\n")
    for name in rerouted:
        report.write(f"  {name}\n")

with open(os.path.join(eco_dir, "eco_nets.txt"), "w") as stream:
    stream.write("\n".join(rerouted) + "\n")

print(f"eco_patch.py: {len(changed)} changed and {len(new_registers)} new registers, "
      f"{len(added)} cells added, {len(removed)} removed, {len(rerouted)} nets to route")
