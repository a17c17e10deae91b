.. ------------------------------------------------------------------
.. antenna_partition_edge.rst : antenna ratios across the partition edge
.. ------------------------------------------------------------------

=================================================
Antennas across the partition edge, runs 35 to 41
=================================================

The partition's abstract carries no antenna values, so neither the top's router
nor sign-off's antenna check on the routed top sees a partition's own wire to
its pin. The kit's antenna deck was therefore run once on the top GDS of run 35
in its stricter form, which does not count a driver that only a higher metal
joins as protection (the deck with its diode term replaced as ``signoff help
closing`` gives it, ``klayout -b -r strict.drc``, 4 threads, 813 s).

Findings
========

The deck flagged 64 gate areas on rule Ant.b, the same ones at Metal4, Metal5,
TopMetal1 and TopMetal2, at 53 gate locations of the top::

    Ant.b_Metal4   64 items, worst cumulative ratio 444.7 at (4094.46, 1590.07)
                   m1 0.7  m2 3.6  m3 7.5  m4 432.9   (limit 200)

Every location lies within 100 um of a partition output pin: about 12 port
buffers in the south strip of each partition (x from 720 to 844 um in
``u_part0``, and the same offsets in the others) and one register above each
partition's north edge. The Metal4 comes from inside the partition, from the
wire between its output register and its pin. ``flow/antennas_top.tcl`` put a
diode at every partition input and beside every gate that a partition output
drives from more than 100 um away, on the view that a gate near the pin hangs
on too little wire.

Fix
===

Every partition signal pin, inputs and outputs, gets an sg13g2_antennanp beside
it, and the far gates keep theirs. The top of run 36 placed 1,927 diodes at the
partition pins.

Result
======

The same deck on the top GDS of run 37 (3 threads, 854 s) flagged one gate, in
two polygons, at (831.02, 760.37) inside ``u_part0``::

    Ant.b_Metal2   2 items, worst cumulative ratio 202.9   m1 3.9  m2 199.0

No gate near a partition pin is flagged any more. The one left is a partition
gate on Metal2 alone, at a ratio within the 220 that the kit's note lets stand,
and the partition's own antenna check passes it.

Run 41
======

On the top GDS of run 41, the release run (4 threads, 995 s), the deck flagged
one location again, now near a partition input pin::

    Ant.b_Metal4   2 items, worst cumulative ratio 248.1 at (902.1, 1578.84)
                   m1 3.9  m2 1.3  m3 21.7  m4 221.2   (limit 200)

The two gate areas are the input of ``u_part0/hold18111`` (x 901.5 to 905.8 um),
a hold buffer that the partition's repairs put behind its input pin
``tpl_base[8]``. The top net of that pin carries 213 um of Metal4 and 567 um of
Metal5 from ``u_template/tpl_base_reg[8]``, about 560 um away; 213 um of a
0.2 um wide wire over the buffer's gate gives about the Metal4 ratio read. The
deck counts neither the driver nor the pin's diode ``partition_diode_313`` at
Metal4, which points to both joining the Metal4 only through Metal5; the routes
were not drawn out to confirm it. The partition's abstract carries no gate
area at its pins, so the router's antenna repair at the top cannot see this
gate; giving the abstract's input pins their gate area, so that the top's
repair sees it, is the fix to try next. The ratio is over the 220 that the
kit's note lets stand, and the item stands open in ``signoff/pending``
(``antenna_strict``). Sign-off's antenna check and the kit's standard deck pass
the same GDS.

Trial, run 43
=============

A trial outside make, on a copy of run 41's build, gave every input pin of the
partition's abstract ``ANTENNAGATEAREA`` on Metal4: the summed gate area of the
pin's loads inside the routed partition (290 pins; ``tpl_base[8]`` 0.1092 um2),
and rebuilt the top from its floorplan with ``make final-top``. The router's
antenna repair then put a TopMetal1 jumper into the ``tpl_base[8]`` net (Metal4
from 213 to 197 um), 92 jumpers in all against 91 in run 41. The strict deck on
the trial's top GDS (8 threads, 773 s; runs/excerpts/antenna_strict_run43.txt) flagged no gate at all, against 248.1 in
run 41. A partial sign-off of the trial (slack, antenna, electrical,
parasitics) passed with setup +0.125 ns and hold +0.097 ns, and its antenna
check now judged the partition inputs, which it had noted as unchecked for want
of ``ANTENNAGATEAREA``.

The trial's script is scripts/abstract_gate_area.py. The trial is not part of
release 1.0. To land it, the flow must write the
annotated abstract from the routed partition (the abstract of ``flow/abstract.tcl``
comes from the placed database, before the hold buffers that carry these gates
exist), and the top must then pass the whole sign-off again.
