# ------------------------------------------------------------------
# antenna_gates.py : two gates on long wires, no early diode
# ------------------------------------------------------------------

import pya

output = globals().get("output") or "antenna_gates.gds"

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_case")


def box(cell, layer, left, bottom, right, top_edge):
    index = layout.layer(*layer)
    cell.shapes(index).insert(pya.DBox(left, bottom, right, top_edge))


def via(cell, x, y):
    box(cell, VIA1, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
    box(cell, METAL1, x - 0.2, y - 0.15, x + 0.2, y + 0.15)
    box(cell, METAL2, x - 0.2, y - 0.15, x + 0.2, y + 0.15)


# One NMOS gate of 0.5 um by 0.13 um (0.065 um2), poly contacted above
# the active area, with no source or drain contact.
def gate(cell):
    box(cell, ACTIV, 0.0, 0.0, 1.0, 0.5)
    box(cell, GATPOLY, 0.435, -0.18, 0.565, 0.8)
    box(cell, GATPOLY, 0.3, 0.8, 0.7, 1.2)
    box(cell, CONT, 0.42, 0.92, 0.58, 1.08)
    box(cell, METAL1, 0.3, 0.85, 0.7, 1.15)


# Gate without any diode, its Metal2 wire 150 um long (ratio about 460)
bare = layout.create_cell("antenna_bare")
gate(bare)
box(bare, METAL1, 0.3, 0.9, 2.2, 1.1)
via(bare, 2.0, 1.0)
box(bare, METAL2, 2.0, 0.9, 152.0, 1.1)

# Gate on a 150 um Metal1 wire whose diode only Metal2 joins. The kit's
# deck passes it, because the diode is on the net once every layer is
# connected.
late = layout.create_cell("antenna_late_diode")
gate(late)
box(late, METAL1, 0.3, 0.9, 150.5, 1.1)
via(late, 150.3, 1.0)
box(late, METAL2, 150.3, 0.9, 152.3, 1.1)
via(late, 152.1, 1.0)
box(late, METAL1, 152.1, 0.85, 153.5, 1.15)
box(late, ACTIV, 152.6, 0.5, 153.6, 1.5)
box(late, CONT, 152.92, 0.92, 153.08, 1.08)

top.insert(pya.DCellInstArray(bare.cell_index(), pya.DTrans(0.0, 0.0)))
top.insert(pya.DCellInstArray(late.cell_index(), pya.DTrans(0.0, 10.0)))

layout.write(output)
print(f"antenna_gates.py: wrote {output}")
