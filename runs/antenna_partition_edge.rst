.. ------------------------------------------------------------------
.. antenna_partition_edge.rst : antenna ratios across the partition edge
.. ------------------------------------------------------------------

==================================================
Antennas across the partition edge, runs 35 to 45
==================================================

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

The trial's script was scripts/abstract_gate_area.py. It was not part of
release 1.0, because ``flow/abstract.tcl`` writes the abstract from the placed
database, before the hold buffers that carry these gates exist.

In the flow, runs 44 and 45
===========================

From commit ``6c9864d`` on, the placed abstract is written as
``hpd_part_place.lef``, and ``flow/abstract_antenna.py`` (the trial's script
as a make step) writes ``hpd_part.lef`` from it and the routed partition. The
top's floorplan and sign-off read that file, so the top starts its floorplan
once the partition is routed. CI's early sign-off of the top, which runs before
any routing, reads the placed abstract. The hand-off abstracts of both levels
get the same values. The step's log for run 44::

    abstract_antenna.py: wrote build/hpd_part/hpd_part.lef, 290 inputs annotated

The file was identical to the trial's. Run 44 rebuilt the top on run 41's
partition (``make final-top THREADS=6``). Its router put in 92 jumpers and 7
diodes, as in the trial, and the strict deck on its GDS flagged nothing
(runs/excerpts/antenna_strict_run44.txt). The full sign-off of the top passed
(runs/excerpts/signoff_hpd_top_run44.txt)::

    PASS  antenna      1 of 1 items passed, 27 s
    SIGNOFF PASS hpd_top: 31 passed; not applicable: frozen, rebuilt, faults

Run 41's antenna check had noted "not checked, for want of ANTENNAGATEAREA in
the LEF: the inputs of hpd_part", and run 44's check has no such note. The
figures before and after are given below.

+----------------------------------+-------------------+-------------------+
| Figure                           | Run 41            | Run 44            |
+==================================+===================+===================+
| strict deck, worst ratio         | 248.1             | no item           |
+----------------------------------+-------------------+-------------------+
| router jumpers, diodes           | 91, 7             | 92, 7             |
+----------------------------------+-------------------+-------------------+
| top setup, slow (sign-off)       | +0.066 ns         | +0.125 ns         |
+----------------------------------+-------------------+-------------------+
| top hold, fast (sign-off)        | +0.099 ns         | +0.097 ns         |
+----------------------------------+-------------------+-------------------+
| sign-off antenna check           | partition inputs  | partition inputs  |
|                                  | not judged        | judged, clean     |
+----------------------------------+-------------------+-------------------+

Run 45, the clean ``make signoff`` of commit ``6c9864d`` from a fresh clone
(runs/release_run45.rst), built a top whose DEF is identical to run 44's. The
strict deck on its GDS flagged nothing on any of its 31 rule categories (4
threads, 966 s; runs/excerpts/antenna_strict_run45.txt), and sign-off passed
at both levels. The item ``antenna_strict`` was taken out of
``signoff/pending``.

The strict deck is not part of ``make signoff``. It was run by hand on the GDS
of runs 35, 37, 41, 43, 44 and 45, and the run 41 finding shows that it flags a
gate over the limit.
