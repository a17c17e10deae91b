.. ------------------------------------------------------------------
.. eco1.rst : functional ECO 1 on the released top
.. ------------------------------------------------------------------

======================================
ECO 1 on release 1.1 (runs 46 and 47)
======================================

The change
==========

ECO 1 fixes case R13 of the design review in the top's sequencer. After a wake
from idle, the sequencer arms the loop only once every partition gate has been
open for 15 cycles, so that a monitor reset release or ``clk_mon`` restart that
came behind a closed gate is taken by the first loop (specification, section 2.8;
interface specification, section 4.6). The ID register reads revision 0x02. Both
are RTL changes in ``eco/eco1/rtl.patch``, with the testbench change in
``eco/eco1/tb.patch``. The same ECO gives the scan enable a trunk of new buffers,
because the review of release 1.1 found that ``scan_en`` reached its last flop
45.9 ns after the scan clock edge, past the next edge of the 40 ns scan clock.

The partition is untouched, and its database, views and sign-off are those of
release 1.1. The top's released routed database (``make final-top``) is the
start, and no synthesis-to-route run of the top was made.

The ECO stage
=============

``make final-eco1`` runs these steps on the released top, each with a content
stamp like the flow's stages.

+-------+-----------------------------+----------------------------------------------------+
| Step  | Script                      | Work                                               |
+=======+=============================+====================================================+
| synth | ``flow/synth.tcl``          | the patched RTL with the released top's settings   |
+-------+-----------------------------+----------------------------------------------------+
| diff  | ``flow/eco_diff.tcl``       | next-state comparison of the released and patched  |
|       |                             | netlists by induction in Yosys; 8 registers        |
|       |                             | changed (``hrdata_reg[1:0]``, ``state_q_reg[1:0]``,|
|       |                             | ``seq_arm_reg[3:0]``) and 4 are new                |
|       |                             | (``wake_count_q_reg[3:0]``)                        |
+-------+-----------------------------+----------------------------------------------------+
| patch | ``flow/eco_patch.py``       | copies the changed registers' cones into the       |
|       |                             | routed database, reads proved-equal released nets  |
|       |                             | through taps, sweeps the dead logic, stitches the  |
|       |                             | new registers into scan chain 8, builds the scan   |
|       |                             | enable trunk and places every new cell in the fill |
|       |                             | beside its logic                                   |
+-------+-----------------------------+----------------------------------------------------+
| route | ``flow/eco_route.tcl``      | global route for guides, detailed route of the     |
|       |                             | nets without wires, antenna diodes, then repair    |
|       |                             | rounds with released cells kept in place           |
+-------+-----------------------------+----------------------------------------------------+
| final | ``flow/final.tcl``,         | database, DEF, netlist, SPEF and GDS, as for the   |
|       | ``flow/gds.py``             | released top                                       |
+-------+-----------------------------+----------------------------------------------------+

Trials on run 45's top (run 46)
===============================

The stage was developed on run 45's routed top. Each trial below changed the
stage for the reason given.

+-------+-----------------------------------------+------------------------------------------------+
| Trial | Result                                  | Cause and fix                                  |
+=======+=========================================+================================================+
| 1     | repair_antennas crashed in its diode    | The released cells were held in a list that    |
|       | placement (dbInst::getBBox).            | also held fill, which the route deletes. Fill  |
|       |                                         | is no longer held, and the stage places a      |
|       |                                         | diode beside each gate of a net that breaks    |
|       |                                         | the rule.                                      |
+-------+-----------------------------------------+------------------------------------------------+
| 2     | 142 cells copied, setup -5.256 ns, 7.05 | Whole cones were copied, and one weak gate     |
|       | ns of slew at seq_arm_reg[3:0].         | drove the four seq_arm registers across the    |
|       |                                         | die. repair_design could not buffer it with    |
|       |                                         | the released cells untouchable (RSZ-3006), so  |
|       |                                         | repairs now run with them free and undo any    |
|       |                                         | resize that would move one.                    |
+-------+-----------------------------------------+------------------------------------------------+
| 3     | 66 cells, setup -0.816 ns at            | Released nets with the same values were read   |
|       | loops_q_reg[7].                         | in place of copies, and the new loads slowed   |
|       |                                         | idle_all and sts_idle. Each released net is    |
|       |                                         | now read through a tap beside its driver.      |
+-------+-----------------------------------------+------------------------------------------------+
| 4     | Scan enable trunk at 2.99 ns of slew.   | One buffer drove eight branches across the     |
|       | Setup +0.026 ns in round 1, -0.115 ns   | die. The trunk now branches in two above its   |
|       | in round 2.                             | first level, and the best round is kept.       |
+-------+-----------------------------------------+------------------------------------------------+
| 5     | Route: setup +0.052 ns, hold +0.099 ns. | A released net had been matched on random      |
|       | Sign-off FAIL: equiv and rtl found      | values alone and differs in an HSTATUS read. A |
|       | hrdata_reg[1:0] different, gatesim      | match is now proved on every input combination |
|       | reset_core read HSTATUS as 0, frozen    | (20 inputs at most). The diodes left the       |
|       | named four diodes that it does not      | except list.                                   |
|       | count.                                  |                                                |
+-------+-----------------------------------------+------------------------------------------------+

On trial 5 the own checks read ``scan_en`` at 19.586 ns at the slow corner
against the limit of 20 ns (``u_part2/u_update/part_cd_reg[65]/SCE``), and flat
hold at the fast corner in func at +0.004 ns. Scan chain 8 held 1,406 flops, 4
more than in release 1.1.

Clean run (run 47)
==================

Run 47 was made in a clone of the repository in the project's parent folder,
whose ``build/`` was empty when it was made. It first ran ``make final-top
views-part THREADS=8`` at commit ``1b48ba5``, which rebuilt release 1.1: the
partition's and the top's ``final.def`` were byte-identical to run 45's. The
clone was then brought to commit ``e13a12b`` and ran ``make signoff
SIGNOFF_FLAGS=--record THREADS=8``, in which the content stamps left every
release 1.1 stage as built and made the ECO stages, all three sign-off runs and
the own checks of both tops. It ended ``make signoff: failed`` on one own check,
``scan_controls_top``, the listed miss of release 1.1's layout. The ECO route
took 989 s while the partition's sign-off ran beside it.

The ECO stage reported the patch below (``build/hpd_top_eco1/eco_patch.rpt``).

+------------------------------+--------+
| Patch figure                 | Run 47 |
+==============================+========+
| changed registers            | 8      |
+------------------------------+--------+
| new registers                | 4      |
+------------------------------+--------+
| logic cells copied           | 58     |
+------------------------------+--------+
| taps on released nets        | 53     |
+------------------------------+--------+
| scan enable trunk buffers    | 15     |
+------------------------------+--------+
| released nets read           | 28     |
+------------------------------+--------+
| cells removed                | 26     |
+------------------------------+--------+
| nets to route                | 250    |
+------------------------------+--------+

The route stage's rounds read as below on its own extraction.

::

    eco round 0: setup -6.336 ns, hold 0.093 ns, 7 slew or capacitance misses
    eco round 1: setup 0.047 ns, hold 0.099 ns, 0 slew or capacitance misses
    eco round 2: setup 0.133 ns, hold 0.100 ns, 0 slew or capacitance misses
    eco: round 2 kept

Sign-off of the three configurations
====================================

The sign-off runs of run 47 are compared below with release 1.1's top
(runs/excerpts/signoff_hpd_part_run47.txt, signoff_hpd_top_run47.txt,
signoff_hpd_top_eco1_run47.txt).

+--------------------------+-------------------+-------------------+-------------------+
| Figure                   | hpd_part          | hpd_top (1.1)     | hpd_top_eco1      |
|                          |                   |                   | (1.2)             |
+==========================+===================+===================+===================+
| Verdict                  | SIGNOFF PASS, 29  | SIGNOFF PASS, 30  | SIGNOFF PASS, 31  |
|                          | passed            | passed            | passed            |
+--------------------------+-------------------+-------------------+-------------------+
| Setup, slow corner       | +0.164 ns         | +0.125 ns         | +0.133 ns         |
+--------------------------+-------------------+-------------------+-------------------+
| Hold, fast corner        | +0.045 ns         | +0.097 ns         | +0.099 ns         |
+--------------------------+-------------------+-------------------+-------------------+
| Power at the workload    | 16.37 mW          | 83.26 mW          | 83.33 mW          |
+--------------------------+-------------------+-------------------+-------------------+
| Static IR drop           | 0.065%            | 0.515%            | 0.516%            |
+--------------------------+-------------------+-------------------+-------------------+
| Standard-cell area       | 489,728 um2       | 168,520 um2       | 170,183 um2       |
+--------------------------+-------------------+-------------------+-------------------+
| Mutants                  | 28/30, 18/20      | 26/30, 15/20      | 26/30, 15/20      |
+--------------------------+-------------------+-------------------+-------------------+
| Frozen figures           |                   |                   | 134 added, 22     |
|                          |                   |                   | removed, 1        |
|                          |                   |                   | resized, 0 moved, |
|                          |                   |                   | 428 nets rerouted |
+--------------------------+-------------------+-------------------+-------------------+

The ECO's goals passed (5 of 5): cells added 134 against 200, removed 22 against
30, nets rerouted 428 against 450. ``equiv`` proved the ECO netlist against the
patched RTL resynthesized, and ``rtl`` against the patched RTL. ``signoff run
signoff/hpd_top_eco1.toml --release`` on the same build gave SIGNOFF PASS, 32
passed, with the lock and the record compared
(runs/excerpts/signoff_hpd_top_eco1_run47_release.txt).

Own checks
==========

Every own check of run 47 passed on the partition and on the ECO top, and one
failed on release 1.1's top (runs/excerpts/own_checks_run47.txt). The ECO top's
figures are compared below with those of release 1.1's top from the same run.

+----------------------------------+---------------------------+---------------------------+
| Check                            | hpd_top (1.1)             | hpd_top_eco1 (1.2)        |
+==================================+===========================+===========================+
| scan shift                       | 10 chains, 15,887 flops   | 10 chains, 15,891 flops   |
+----------------------------------+---------------------------+---------------------------+
| four-state reset                 | pass                      | pass                      |
+----------------------------------+---------------------------+---------------------------+
| clk_core insertion, top and      | 3.437, 3.579 ns           | 3.453, 3.585 ns           |
| partition registers              |                           |                           |
+----------------------------------+---------------------------+---------------------------+
| clk_core skew, top and top to    | 0.336, 0.478 ns           | 0.346, 0.479 ns           |
| partition                        |                           |                           |
+----------------------------------+---------------------------+---------------------------+
| flat setup, slow                 | +0.125 ns                 | +0.145 ns                 |
+----------------------------------+---------------------------+---------------------------+
| flat hold, fast, func and shift  | +0.005, +0.052 ns         | +0.005, +0.052 ns         |
+----------------------------------+---------------------------+---------------------------+
| idle power, slow and typical     | 4.87%, 4.74%              | 4.91%, 4.78%              |
+----------------------------------+---------------------------+---------------------------+
| gated clk_core flops             | 98.9%                     | 98.9%                     |
+----------------------------------+---------------------------+---------------------------+
| widest plain channel             | 30.00 um                  | 30.00 um                  |
+----------------------------------+---------------------------+---------------------------+
| strict antenna deck              | 0 items, 706 s            | 0 items, 690 s            |
+----------------------------------+---------------------------+---------------------------+
| scan_en arrival, slow and fast   | 45.934, 24.349 ns (fail)  | 19.617, 13.506 ns         |
+----------------------------------+---------------------------+---------------------------+

The flat hold figure at the fast corner in func stays +0.005 ns on ``wave_out``
(runs/flat_against_hierarchical.rst). ``make handoff`` then wrote 33 views, the
ECO top's 11 among them, and ``make handoff-check`` passed on both tops
(runs/excerpts/handoff_check_run47.txt).

What failed or went unchecked
=============================

- ``scan_controls_top`` fails on release 1.1's top, whose layout stays as built;
  it stands in ``signoff/pending``, and ``make signoff`` ends failed on it.
- The ECO's ``scan_en`` margin at the slow corner is 0.38 ns.
- The partition was not built again for the ECO; its sign-off in run 47 is
  release 1.1's.
- Run 47 did not start from an empty ``build/`` at the commit it signed off: the
  release 1.1 stages were built first, from the same clone at ``1b48ba5``, and the
  content stamps kept them. They are identical to run 45's.
- The testbench cannot clear RUN inside the arm wait (case R15), so the cancel
  branch is not exercised, and a shortened wait is caught only by one point of
  the ``clk_mon0`` sweep.
- The released nets that the patch reads (28) are proved equal to their copies by
  exhaustive evaluation of at most 20 inputs each, inside the patch step, which
  is the project's own code. Sign-off's ``equiv`` proves the final netlist.
