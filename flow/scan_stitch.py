# ------------------------------------------------------------------
# scan_stitch.py : scan chains by clock domain and location
# ------------------------------------------------------------------

import os
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["STAGE_IN"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# chain index for each clock port, as the ports scan_in[k]/scan_out[k]
if os.environ["DESIGN"] == "hpd_part":
    chain_of_clock = {"clk_core": 0, "clk_mon": 1}
else:
    chain_of_clock = {"clk_core": 8, "hclk": 9}

strip_height = 40.0 * dbu


def driver(net):
    """Instance terminal or port that drives a net."""
    if net is None:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def input_pin(inst, names):
    for name in names:
        iterm = inst.findITerm(name)
        if iterm is not None:
            return iterm
    return None


def clock_source(flop):
    """Clock port behind a flop and whether the flop sees its falling edge."""
    inverted = False
    source = driver(flop.findITerm("CLK").getNet())
    for _ in range(64):
        if source is None:
            return None, inverted
        if isinstance(source, odb.dbBTerm):
            return source.getName(), inverted
        inst = source.getInst()
        master = inst.getMaster().getName()
        if "inv" in master:
            inverted = not inverted
        upstream = input_pin(inst, ["CLK", "A"])
        if upstream is None:
            return None, inverted
        source = driver(upstream.getNet())
    return None, inverted


def through_buffers(net):
    source = driver(net)
    while isinstance(source, odb.dbITerm) and "buf" in source.getInst().getMaster().getName():
        source = driver(source.getInst().findITerm("A").getNet())
    return source


# ------------------------------------------------------------------
# Scan flops, their domains and synchronizer first stages
# ------------------------------------------------------------------

flops = [inst for inst in block.getInsts() if inst.findITerm("SCE") is not None
         and inst.getMaster().getName().startswith("sg13g2_sdf")]
domain = {}
falling = {}
for flop in flops:
    domain[flop.getName()], falling[flop.getName()] = clock_source(flop)

unknown = [name for name, clock in domain.items() if clock not in chain_of_clock]
if unknown:
    sys.exit(f"scan: {len(unknown)} flops with no known clock port, e.g. {unknown[:5]}")

# A first stage samples a flop of another domain, or a constant (the
# release of a reset synchronizer). A chain never ends on one.
first_stage = set()
for flop in flops:
    source = through_buffers(flop.findITerm("D").getNet())
    if isinstance(source, odb.dbITerm):
        other = source.getInst()
        name = other.getMaster().getName()
        if name.startswith("sg13g2_tie"):
            first_stage.add(flop.getName())
        elif other.getName() in domain and domain[other.getName()] != domain[flop.getName()]:
            first_stage.add(flop.getName())

# ------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------


def serpentine(members, start_north):
    strips = {}
    for inst in members:
        x, y = inst.getLocation()
        strips.setdefault(int(y // strip_height), []).append(inst)
    ordered = []
    keys = sorted(strips, reverse=start_north)
    for index, key in enumerate(keys):
        row = sorted(strips[key], key=lambda inst: inst.getLocation()[0])
        ordered.extend(row if index % 2 == 0 else row[::-1])
    return ordered


def port(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"scan: no port {name}")
    return bterm


def has_reset(flop):
    reset = flop.findITerm("RESET_B")
    if reset is None or reset.getNet() is None:
        return False
    source = through_buffers(reset.getNet())
    return not (isinstance(source, odb.dbITerm)
                and source.getInst().getMaster().getName().startswith("sg13g2_tie"))


reset_ports = {"rst_core_n", "rst_mon_n", "hresetn", "test_mode", "scan_en"}


def known_after_reset(flop, limit=300):
    """True when every flop in the sequential fan-in cone of the flop is
    reset and the cone reaches no macro and no input port other than the
    resets and test controls. A cone over the limit counts as unknown."""
    seen = set()
    nets = [flop.findITerm("D").getNet()]
    if not has_reset(flop):
        return False
    while nets:
        net = nets.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        if len(seen) > limit:
            return False
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT" and bterm.getName() not in reset_ports:
                return False
        source = driver(net)
        if not isinstance(source, odb.dbITerm):
            continue
        inst = source.getInst()
        if inst.getMaster().isBlock():
            return False
        if inst.findITerm("CLK") is not None:
            if not has_reset(inst):
                return False
            nets.append(inst.findITerm("D").getNet())
            continue
        for iterm in inst.getITerms():
            if iterm.isInputSignal():
                nets.append(iterm.getNet())
    return True


die_height = block.getDieArea().yMax()
chains = {}
for clock, index in sorted(chain_of_clock.items(), key=lambda item: item[1]):
    members = [flop for flop in flops if domain[flop.getName()] == clock]
    if not members:
        continue
    scan_in = port(f"scan_in[{index}]")
    start_north = scan_in.getBBox().yMin() > die_height / 2
    # Falling-edge flops shift first, so that each one hands its bit to
    # a rising-edge flop half a cycle later and never races ahead.
    ordered = (serpentine([f for f in members if falling[f.getName()]], start_north)
               + serpentine([f for f in members if not falling[f.getName()]], start_north))

    # The last flop must not be a first stage and must not drive a port
    # already, since its Q becomes scan_out. Its value after reset must
    # also be known, so its whole sequential input cone must be reset
    # flops (run 24 ended chain 0 on a register that loads SRAM read data
    # through another register, and scan_out[0] was unknown after reset).
    for position in range(len(ordered) - 1, -1, -1):
        candidate = ordered[position]
        q_net = candidate.findITerm("Q").getNet()
        if (candidate.getName() not in first_stage and (q_net is None or q_net.getBTermCount() == 0)
                and known_after_reset(candidate)):
            ordered.append(ordered.pop(position))
            break
    else:
        sys.exit(f"scan: chain {index} has no flop that can end it")
    chains[index] = ordered

# ------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------

for index, ordered in chains.items():
    scan_in = port(f"scan_in[{index}]")
    if scan_in.getNet() is None:
        scan_in.connect(odb.dbNet_create(block, f"scan_in[{index}]"))
    previous_net = scan_in.getNet()
    for flop in ordered:
        scan_data = flop.findITerm("SCD")
        scan_data.disconnect()
        scan_data.connect(previous_net)
        q_pin = flop.findITerm("Q")
        if q_pin.getNet() is None:
            q_pin.connect(odb.dbNet_create(block, f"scan_q_{flop.getName()}"))
        previous_net = q_pin.getNet()

    scan_out = port(f"scan_out[{index}]")
    old = scan_out.getNet()
    scan_out.disconnect()
    if old is not None and old.getBTermCount() == 0 and old.getITermCount() == 1:
        tie = old.get1stITerm().getInst()
        if tie.getMaster().getName().startswith("sg13g2_tie"):
            odb.dbInst_destroy(tie)
        odb.dbNet_destroy(old)
    # The port is renamed onto the chain's last net, which keeps the
    # netlist free of an assign between two names.
    scan_out.connect(previous_net)

# Tie cells left without a load once every SCD has moved to its chain
for inst in list(block.getInsts()):
    if inst.getMaster().getName().startswith("sg13g2_tie"):
        net = None
        for iterm in inst.getITerms():
            if iterm.isOutputSignal():
                net = iterm.getNet()
        if net is None or (net.getITermCount() == 1 and net.getBTermCount() == 0):
            odb.dbInst_destroy(inst)
            if net is not None:
                odb.dbNet_destroy(net)

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

with open(os.environ["CHAIN_REPORT"], "w") as report:
    report.write(f"{'chain':>5}  {'clock':10} {'flops':>6}  {'falling':>7}  first / last\n")
    for clock, index in sorted(chain_of_clock.items(), key=lambda item: item[1]):
        ordered = chains.get(index, [])
        count_falling = sum(1 for f in ordered if falling[f.getName()])
        ends = f"{ordered[0].getName()} / {ordered[-1].getName()}" if ordered else "-"
        report.write(f"{index:>5}  {clock:10} {len(ordered):>6}  {count_falling:>7}  {ends}\n")
    report.write(f"synchronizer first stages: {len(first_stage)}\n")
    for name in sorted(first_stage):
        report.write(f"  {name}\n")
print(open(os.environ["CHAIN_REPORT"]).read())

design.writeDb(os.environ["STAGE_OUT"])
