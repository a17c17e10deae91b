# ------------------------------------------------------------------
# abstract_antenna.py : gate area on an abstract's input pins
# ------------------------------------------------------------------

import os
import re
import sys

import odb

# OpenROAD writes abstracts without antenna values. Each input pin gets
# the summed gate area of its loads in the routed database, hold buffers
# included, so that the antenna repair of the level above sees the gates
# behind the pin. The area is stated on the layer of the pin's port.
routed_db = os.environ["STAGE_IN"]
placed_lef = os.environ["LEF_IN"]
routed_lef = os.environ["LEF_OUT"]

db = odb.dbDatabase.create()
if odb.read_db(db, routed_db) is None:
    sys.exit(f"abstract_antenna.py: can't read {routed_db}")
block = db.getChip().getBlock()

# Gate area behind each pin
gate_area = {}
for bterm in block.getBTerms():
    net = bterm.getNet()
    if net is None:
        continue
    area = 0.0
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        model = iterm.getMTerm().getDefaultAntennaModel()
        if model:
            area += sum(value for value, _ in model.getGateArea())
    gate_area[bterm.getName()] = area

# Annotated copy of the abstract
with open(placed_lef) as stream:
    text = stream.read()

annotated = 0
unknown = []
without_gate = []


def annotate(match):
    global annotated
    name, head, ports = match.group(1), match.group(2), match.group(3)
    if "DIRECTION INPUT" not in head:
        return match.group(0)
    if name not in gate_area:
        unknown.append(name)
        return match.group(0)
    if gate_area[name] <= 0.0:
        without_gate.append(name)
        return match.group(0)
    layer = re.search(r"LAYER (\S+) ;", ports).group(1)
    annotated += 1
    return f"  PIN {name}\n{head}    ANTENNAGATEAREA {gate_area[name]:.4f} LAYER {layer} ;\n{ports}"


text = re.sub(r"  PIN (\S+)\n(.*?)(    PORT.*?  END \1\n)", annotate, text, flags=re.S)

# A pin that the database lacks means that the abstract was written from
# another netlist. An input that reaches no gate, an unread bus bit for
# example, keeps no area and is listed.
if unknown:
    sys.exit(f"abstract_antenna.py: not in {routed_db}: {' '.join(unknown[:10])}")
if annotated == 0:
    sys.exit("abstract_antenna.py: no input pin reaches a gate")

# Every input pin of the abstract must have been read
inputs = text.count("DIRECTION INPUT")
if annotated + len(without_gate) != inputs:
    sys.exit(f"abstract_antenna.py: {inputs} input pins in {placed_lef}, {annotated + len(without_gate)} read")

with open(routed_lef, "w") as stream:
    stream.write(text)
print(f"abstract_antenna.py: wrote {routed_lef}, {annotated} inputs annotated")
if without_gate:
    print(f"abstract_antenna.py: inputs without a gate: {' '.join(without_gate)}")
