"""Gate area on the partition abstract's input pins (trial of run 43).

    openroad -python -exit scripts/abstract_gate_area.py ROUTED.odb IN.lef OUT.lef

Each INPUT pin of the partition's abstract LEF gets ANTENNAGATEAREA on
Metal4, the summed gate area of the pin's loads in the routed partition, so
that the top's antenna repair sees the gates behind the partition's pins. Run
43 applied it by hand to a copy of run 41's build; make does not call it yet,
since flow/abstract.tcl writes the abstract from the placed partition, before
the hold buffers behind the pins exist. It stops when a file can't be read or
no pin gets an area.
"""

import re
import sys

import odb


def main(args):
    if len(args) != 3:
        sys.exit("usage: abstract_gate_area.py ROUTED.odb IN.lef OUT.lef")
    db = odb.dbDatabase.create()
    if odb.read_db(db, args[0]) is None:
        sys.exit(f"abstract_gate_area: can't read {args[0]}")
    block = db.getChip().getBlock()
    gate = {}
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None:
            continue
        area = 0.0
        for iterm in net.getITerms():
            if iterm.isInputSignal():
                model = iterm.getMTerm().getDefaultAntennaModel()
                if model:
                    area += sum(value for value, _ in model.getGateArea())
        gate[bterm.getName()] = area

    with open(args[1]) as stream:
        text = stream.read()
    count = 0

    def annotate(match):
        nonlocal count
        name, body = match.group(1), match.group(2)
        if "DIRECTION INPUT" in body and gate.get(name, 0.0) > 0.0:
            count += 1
            return f"  PIN {name}\n{body}    ANTENNAGATEAREA {gate[name]:.4f} LAYER Metal4 ;\n"
        return match.group(0)

    text = re.sub(r"  PIN (\S+)\n(.*?)(?=    PORT)", annotate, text, flags=re.S)
    if count == 0:
        sys.exit("abstract_gate_area: no input pin got a gate area")
    with open(args[2], "w") as stream:
        stream.write(text)
    print(f"abstract_gate_area: {count} input pins annotated in {args[2]}")


main(sys.argv[1:])
