# ------------------------------------------------------------------
# check_floorplan.py : placed partition against floorplan and scan plan
# ------------------------------------------------------------------
#
# Run under OpenROAD's Python:
#   openroad -python -exit scripts/check_floorplan.py DATABASE [--settings FILE]

import argparse
import fnmatch
import os
import re
import sys

import odb
from openroad import Design, Tech

# ------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------

UTILIZATION_PCT = 52.0
# The placed database precedes the clock tree, timing repair and hold
# buffers, which add 15 to 20% to the cell area (about 4 to 6 points
# here), so the band reaches further below the target than above it.
UTILIZATION_BELOW = 8.0
UTILIZATION_ABOVE = 3.0

# Macros from south to north, with the orientation that turns their
# pins towards their logic. All sit flush with the core's west edge.
MACROS = [
    ("u_wave0", "MX"),
    ("u_wave1", "R0"),
    ("u_capture", "MX"),
    ("u_coef", "R0"),
]
WEST_FLUSH_UM = 1.0

SOUTH_PORTS = ["wave_out*", "mon_data*", "clk_mon", "rst_mon_n"]
CENTRED_PORT = "clk_core"
CENTRE_TOLERANCE_UM = 10.0

SCAN_FLOP = "sg13g2_sdfrbpq_1"
STORAGE_CELL = re.compile(r"^sg13g2_(s?df\w+|dl[hl]\w+)$")
CHAIN_DOMAINS = {"scan_in[0]": "clk_core", "scan_in[1]": "clk_mon"}
CHAIN_OUTPUTS = {"scan_in[0]": "scan_out[0]", "scan_in[1]": "scan_out[1]"}
FIRST_STAGE = re.compile(r"(^|[./])meta(_reg)?(\[\d+\])?$")

TOP_SIGNAL_LAYER = "Metal5"
SUPPLY_PIN_LAYER = "TopMetal1"

# Names the flow may give each setting
SETTING_NAMES = {
    "halo": ["MACRO_HALO", "MACRO_PLACE_HALO"],
    "top_layer": ["MAX_ROUTING_LAYER", "TOP_ROUTING_LAYER"],
}

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

results = []


def report(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name:12s} {detail}")


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def brief(names, count=4):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

def read_settings(path):
    """Assignments of a make, shell or Tcl file: NAME = value, set NAME value."""
    found = {}
    assignment = re.compile(r"^\s*(?:export\s+)?([A-Za-z_]\w*)\s*(?:\?=|:=|\+=|=)\s*(.*?)\s*$")
    tcl = re.compile(r"^\s*set\s+(?:::env\()?([A-Za-z_]\w*)\)?\s+(.*?)\s*$")
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0]
            match = assignment.match(line) or tcl.match(line)
            if match:
                found[match.group(1)] = match.group(2).strip("\"'{}")
    return found


def setting(settings, key):
    for name in SETTING_NAMES[key]:
        if name in settings:
            return name, settings[name]
        if name in os.environ:
            return name, os.environ[name]
    return None, None


# ------------------------------------------------------------------
# Database helpers
# ------------------------------------------------------------------

def um(value):
    return value / dbu


def path_parts(name):
    return re.split(r"[./]", name.replace("\\", ""))


def is_filler(master):
    name = master.getName()
    return master.isFiller() or "fill" in name or "decap" in name or master.getType() == "CORE_WELLTAP"


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def grown(box, margin):
    return odb.Rect(box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)


row_origins = None


def on_row(inst):
    global row_origins
    if row_origins is None:
        row_origins = {}
        for row in block.getRows():
            origin = row.getOrigin()
            row_origins[origin[1]] = (origin[0], row.getSite().getWidth())
    x, y = inst.getLocation()
    if y not in row_origins:
        return False
    row_x, site = row_origins[y]
    return (x - row_x) % site == 0


def driver_of(net):
    """The output pin or input port that drives a net."""
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() in ("INPUT", "INOUT"):
            return bterm
    return None


def single_input(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return inputs[0] if len(inputs) == 1 else None


def trace_back(net, through):
    """Follow a net back through single-input cells that through() accepts."""
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        source = driver_of(net)
        if source is None or isinstance(source, odb.dbBTerm):
            return source
        inst = source.getInst()
        entry = through(inst)
        if entry is None:
            return source
        net = entry.getNet()
    return None


def buffer_input(inst):
    name = inst.getMaster().getName()
    if re.match(r"^sg13g2_(buf|inv|dlygate)", name):
        return single_input(inst)
    return None


def clock_input(inst):
    name = inst.getMaster().getName()
    if re.match(r"^sg13g2_(s?lgcp)", name):
        return inst.findITerm("CLK")
    return buffer_input(inst)


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

def check_utilization():
    core = block.getCoreArea()
    core_area = um(core.dx()) * um(core.dy())
    cells = 0.0
    macros = 0.0
    unplaced = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_filler(master):
            continue
        area = um(master.getWidth()) * um(master.getHeight())
        if master.isBlock():
            macros += area
        else:
            cells += area
        if not inst.isPlaced():
            unplaced.append(inst.getName())
    if unplaced:
        report("placed", False, f"{len(unplaced)} instances are not placed: {brief(unplaced)}")
    else:
        report("placed", True, "every instance is placed")
    utilization = 100.0 * (cells + macros) / core_area
    low = UTILIZATION_PCT - UTILIZATION_BELOW
    high = UTILIZATION_PCT + UTILIZATION_ABOVE
    report("utilization", low <= utilization <= high,
           f"{utilization:.1f}% (cells {cells:.0f} + macros {macros:.0f} um2 over core {core_area:.0f} um2),"
           f" target {UTILIZATION_PCT:.0f}% within {low:.0f} to {high:.0f}%")


def find_macros():
    found = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        parts = path_parts(inst.getName())
        for wrapper, _ in MACROS:
            if wrapper in parts:
                found.setdefault(wrapper, []).append(inst)
    return found


def check_macros(halo_um):
    found = find_macros()
    core = block.getCoreArea()
    placed = []
    for wrapper, orient in MACROS:
        insts = found.get(wrapper, [])
        if len(insts) != 1:
            report("macro", False, f"{wrapper}: expected one macro, found {len(insts)}")
            continue
        inst = insts[0]
        placed.append(inst)
        report("orientation", inst.getOrient() == orient,
               f"{inst.getName()} is {inst.getOrient()}, planned {orient}")
        west = um(inst.getBBox().xMin() - core.xMin())
        report("west edge", abs(west) <= WEST_FLUSH_UM,
               f"{inst.getName()} lies {west:.2f} um from the core's west edge")
    others = [inst.getName() for inst in block.getInsts()
              if inst.getMaster().isBlock() and inst not in placed]
    if others:
        report("macro", False, f"macros outside the plan: {brief(others)}")
    if len(placed) == len(MACROS):
        order = sorted(placed, key=lambda inst: inst.getBBox().yMin())
        names = [path_parts(inst.getName())[-2] for inst in order]
        report("stack", names == [wrapper for wrapper, _ in MACROS],
               f"south to north: {', '.join(names)}")

    # keep-outs
    if halo_um is None:
        return
    margin = int(round(halo_um * dbu))
    zones = [(inst.getName(), grown(inst.getBBox(), margin)) for inst in block.getInsts()
             if inst.getMaster().isBlock()]
    crossing_rows = []
    for row in block.getRows():
        for name, zone in zones:
            if overlaps(row.getBBox(), zone):
                crossing_rows.append(f"{row.getName()} ({name})")
    report("keep-out", not crossing_rows,
           f"{len(crossing_rows)} rows reach into a {halo_um:g} um macro halo"
           + (f": {brief(crossing_rows)}" if crossing_rows else ""))

    # Global placement leaves cells off the rows, so cells are held to
    # the halos only once they are legalized; the rows stand in before.
    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and not is_filler(inst.getMaster()) and inst.isPlaced()]
    if not all(on_row(inst) for inst in cells):
        print("NOTE  keep-out     cells not legalized yet, so only the rows are held to the halos")
        return
    intruders = []
    for inst in cells:
        box = inst.getBBox()
        for name, zone in zones:
            if overlaps(box, zone):
                intruders.append(f"{inst.getName()} ({name})")
                break
    report("keep-out", not intruders,
           f"{len(intruders)} cells inside a macro halo" + (f": {brief(intruders)}" if intruders else ""))


def pin_side(bterm):
    die = block.getDieArea()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.yMin() <= die.yMin():
                return "south", box
            if box.yMax() >= die.yMax():
                return "north", box
            if box.xMin() <= die.xMin():
                return "west", box
            if box.xMax() >= die.xMax():
                return "east", box
    return None, None


def check_pins():
    die = block.getDieArea()
    wrong = []
    missing = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side, box = pin_side(bterm)
        if side is None:
            missing.append(name)
            continue
        planned = "south" if matches(name, SOUTH_PORTS) else "north"
        if side != planned:
            wrong.append(f"{name} on {side}")
        if name == CENTRED_PORT:
            offset = um((box.xMin() + box.xMax()) / 2 - (die.xMin() + die.xMax()) / 2)
            report("clock pin", side == "north" and abs(offset) <= CENTRE_TOLERANCE_UM,
                   f"{name} on the {side} edge, {offset:+.2f} um from the centre")
    report("pins", not missing, f"{len(missing)} signal ports without a pin on the die edge"
           + (f": {brief(missing)}" if missing else ""))
    report("pin sides", not wrong,
           f"{len(wrong)} ports off their planned edge" + (f": {brief(wrong)}" if wrong else "")
           + f" (south: {', '.join(SOUTH_PORTS)}; north: the rest)")


def check_scan():
    flops = []
    others = []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if STORAGE_CELL.match(name):
            if name == SCAN_FLOP:
                flops.append(inst)
            else:
                others.append(f"{inst.getName()} ({name})")
    report("scan flops", bool(flops) and not others,
           f"{len(flops)} {SCAN_FLOP}, {len(others)} other storage cells"
           + (f": {brief(others)}" if others else ""))
    if not flops:
        return

    # Where each flop's scan input comes from
    sources = {}
    tied = []
    for flop in flops:
        net = flop.findITerm("SCD").getNet()
        source = trace_back(net, buffer_input) if net is not None else None
        if source is None or (isinstance(source, odb.dbITerm)
                              and source.getInst().getMaster().getName().startswith("sg13g2_tie")):
            tied.append(flop)
        else:
            sources[flop.getName()] = source
    if len(tied) == len(flops):
        report("chains", True, f"not stitched yet: all {len(flops)} scan inputs are tied")
        return
    report("chains", not tied, f"{len(flops) - len(tied)} flops stitched, {len(tied)} left tied"
           + (f": {brief([flop.getName() for flop in tied])}" if tied else ""))

    # Successor of each flop, and chain heads at the scan_in ports
    by_name = {flop.getName(): flop for flop in flops}
    successor = {}
    heads = {}
    forks = []
    for name, source in sources.items():
        if isinstance(source, odb.dbBTerm):
            heads.setdefault(source.getName(), []).append(name)
            continue
        previous = source.getInst().getName()
        if previous not in by_name or source.getMTerm().getName() != "Q":
            forks.append(f"{name} from {previous}/{source.getMTerm().getName()}")
            continue
        if previous in successor:
            forks.append(f"{previous} feeds {successor[previous]} and {name}")
        successor[previous] = name
    report("chain links", not forks, f"{len(forks)} scan inputs not fed by one flop's Q"
           + (f": {brief(forks)}" if forks else ""))

    clock_cache = {}

    def domain(flop):
        net = flop.findITerm("CLK").getNet()
        if net is None:
            return None
        if net.getId() not in clock_cache:
            source = trace_back(net, clock_input)
            clock_cache[net.getId()] = source.getName() if isinstance(source, odb.dbBTerm) else None
        return clock_cache[net.getId()]

    chained = set()
    for port, planned in CHAIN_DOMAINS.items():
        starts = heads.get(port, [])
        if len(starts) != 1:
            report("chain", False, f"{port} feeds {len(starts)} flops, expected one")
            continue
        chain = [starts[0]]
        while chain[-1] in successor and successor[chain[-1]] not in chain:
            chain.append(successor[chain[-1]])
        chained.update(chain)
        domains = {}
        for name in chain:
            domains.setdefault(domain(by_name[name]), []).append(name)
        foreign = [name for clock, names in domains.items() if clock != planned for name in names]
        report("chain domain", not foreign,
               f"{port}: {len(chain)} flops, {len(foreign)} not on {planned}"
               + (f": {brief(foreign)}" if foreign else ""))
        last = chain[-1]
        report("chain end", not FIRST_STAGE.search(last),
               f"{port} ends on {last}")
        out = block.findBTerm(CHAIN_OUTPUTS[port])
        source = trace_back(out.getNet(), buffer_input) if out and out.getNet() else None
        ends = source.getInst().getName() if isinstance(source, odb.dbITerm) else None
        report("chain output", ends == last, f"{CHAIN_OUTPUTS[port]} is driven by {ends}")
    stray = [name for name in by_name if name not in chained]
    report("chain cover", not stray, f"{len(stray)} flops on no chain" + (f": {brief(stray)}" if stray else ""))


def wire_layers(wire):
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layers.add(decoder.getLayer().getName())
        elif opcode == odb.dbWireDecoder.VIA:
            layers.add(decoder.getVia().getTopLayer().getName())
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            layers.add(decoder.getTechVia().getTopLayer().getName())
    return layers


def check_layers(top_layer_setting):
    tech = block.getTech()
    top = tech.findLayer(TOP_SIGNAL_LAYER)
    limit = top.getRoutingLevel()

    if top_layer_setting is not None:
        name, value = top_layer_setting
        report("top layer", value == TOP_SIGNAL_LAYER, f"{name} = {value}, planned {TOP_SIGNAL_LAYER}")
    level = block.getMaxRoutingLayer()
    if level > 0:
        layer = tech.findRoutingLayer(level)
        report("top layer", layer.getName() == TOP_SIGNAL_LAYER,
               f"the database's top routing layer is {layer.getName()}")

    high_pins = []
    supply_pins = []
    for bterm in block.getBTerms():
        supply = bterm.getSigType() in ("POWER", "GROUND")
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if supply and layer.getName() != SUPPLY_PIN_LAYER:
                    supply_pins.append(f"{bterm.getName()} on {layer.getName()}")
                if not supply and layer.getRoutingLevel() > limit:
                    high_pins.append(f"{bterm.getName()} on {layer.getName()}")
    report("pin layers", not high_pins, f"{len(high_pins)} signal pins above {TOP_SIGNAL_LAYER}"
           + (f": {brief(high_pins)}" if high_pins else ""))
    report("supply pins", not supply_pins, f"{len(supply_pins)} supply pins off {SUPPLY_PIN_LAYER}"
           + (f": {brief(supply_pins)}" if supply_pins else ""))

    high_wires = []
    routed = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        layers = set()
        wire = net.getWire()
        if wire is not None:
            routed += 1
            layers |= wire_layers(wire)
        for guide in net.getGuides():
            layers.add(guide.getLayer().getName())
        over = [name for name in layers if tech.findLayer(name).getRoutingLevel() > limit]
        if over:
            high_wires.append(f"{net.getName()} on {', '.join(sorted(over))}")
    report("wire layers", not high_wires,
           f"{len(high_wires)} signal nets above {TOP_SIGNAL_LAYER} ({routed} nets routed)"
           + (f": {brief(high_wires)}" if high_wires else ""))


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

parser = argparse.ArgumentParser(prog="check_floorplan.py")
parser.add_argument("database", help="placed partition database (.odb)")
parser.add_argument("--settings", help="flow settings (make, shell or Tcl assignments); "
                    "without it, the environment gives them")
args = parser.parse_args()

if not os.path.isfile(args.database):
    print(f"FAIL  database     {args.database} does not exist")
    sys.exit(1)
settings = {}
if args.settings:
    if not os.path.isfile(args.settings):
        print(f"FAIL  settings     {args.settings} does not exist")
        sys.exit(1)
    settings = read_settings(args.settings)

tech_handle = Tech()
design = Design(tech_handle)
design.readDb(args.database)
block = design.getBlock()
if block is None:
    print(f"FAIL  database     {args.database} holds no design")
    sys.exit(1)
dbu = block.getDbUnitsPerMicron()
print(f"{block.getName()} in {args.database}")

halo_name, halo_value = setting(settings, "halo")
halo_um = None
if halo_value is None:
    report("halo", False, f"no macro halo among the settings ({', '.join(SETTING_NAMES['halo'])})")
else:
    try:
        halo_um = float(halo_value.split()[0])
        report("halo", halo_um > 0, f"{halo_name} = {halo_value} um")
    except ValueError:
        report("halo", False, f"{halo_name} = {halo_value} is no length")
top_layer = setting(settings, "top_layer")
if top_layer[0] is None:
    report("top layer", False, f"no top routing layer among the settings ({', '.join(SETTING_NAMES['top_layer'])})")
    top_layer = None

check_utilization()
check_macros(halo_um)
check_pins()
check_scan()
check_layers(top_layer)

failed = results.count(False)
print(f"floorplan: {results.count(True)} passed, {failed} failed")
sys.exit(1 if failed else 0)
