.. ------------------------------------------------------------------
.. release_run52.rst : runs 50 to 53, the layout of release 1.4
.. ------------------------------------------------------------------

==========================================
Runs 50 to 53 (release 1.4, a new layout)
==========================================

The change
==========

Release 1.4 lays both levels out again, because its RTL change sits in the
partition (case R21 of the design review). A strobe accepted to play in the three
``clk_core`` cycles before a rebuild's first pass began played 256 zeros with
``overrun`` left at 0. The sequencer had sampled every partition idle before the
strobe entered the element's start pipe, so the pass started, and the rebuild
turned the playback into zeros when ``rebuilding[e]`` rose. ``playback.sv`` now
raises ``overrun`` whenever a rebuild reaches an element whose accepted strobe is
still in its start pipe (``late_zero``). ``ID`` reads 0x4850_4404.

The ``hazards`` run of the bench strobes element 0 of every partition once per
rebuild, one cycle later each time, from 4 cycles before the ``CMD.REBUILD``
write's address phase to 4 cycles after its completion (32 rebuilds). Each
playback must be the whole waveform, or zeros with ``overrun`` set.

+-----------------------------+--------------------------------------------------+
| RTL                         | ``hpd_tb +test=hazards``                         |
+=============================+==================================================+
| before the mend (a1efe77^)  | BENCH FAIL, 12 errors: offsets 7, 8 and 9 play   |
|                             | zeros with ``overrun`` 0 in all four partitions  |
+-----------------------------+--------------------------------------------------+
| after the mend (a1efe77)    | BENCH PASS: 11 offsets play the waveform, 21     |
|                             | play zeros with ``overrun`` set                  |
+-----------------------------+--------------------------------------------------+

What was run
============

A clone of the repository in the project's parent folder, with an empty
``build/``, ran ``make signoff SIGNOFF_FLAGS=--record THREADS=8``. ``make signoff``
now signs off the partition while the top is laid out, and runs the own checks
three at a time. Two earlier starts were stopped within minutes, the first
(``c1ed05b``) because ``make -j`` found no rule for the partition's GDS, which
``0f9bdd5`` adds, and the second to take in the testbench change. Two attempts
then stopped in the partition's stages and were started again from an empty build
at the commit of their fix (runs 50 and 51). Run 52, at
``ae34ce3``, built both levels and signed off the partition (SIGNOFF PASS), but
the top's sign-off failed on three antenna nets. The top's antenna repair stage was
added at ``5c9b758``, the clone was moved to it, and ``make signoff-top`` rebuilt
the top from that stage (run 53). The partition's stages and stamps stayed as run
52 built them. The own checks ran in the same clone with ``make own-result-NAME``,
the partition's beside the top's stages. Because of the move, runs 52 and 53 are
not one ``make signoff`` at one commit.

Runs 50 and 51: the router's congestion guards
==============================================

Run 50 (``b2a3cda``) stopped twice in the partition's route stage::

    [INFO RSZ-0032] Inserted 51 hold buffers.
    [ERROR GRT-0116] Global routing finished with congestion.
    Error: route.tcl, 54 GRT-0116

The first global route had no overflow, and only the incremental route after
``repair_timing`` failed. ``route.tcl`` leaves overflow to the detailed router in
the first global route and now in both incremental ones too. A probe from the
same ``cts.odb`` with that change finished with no congestion report, at +0.043 ns
setup and +0.050 ns hold at global route. The hold repair then inserted 34 buffers
in place of 51, since the incremental router's search changes with the flag.

Run 51 (``6f41d5d``) stopped in the partition's ECO stage::

    [ERROR DRT-0352] Input route guides are congested.
    Error: eco.tcl, 551 DRT-0352

Round 1 had routed clean, and the detailed route after ``repair_antennas`` failed.
The antenna repair's own incremental global route did not allow overflow, so it
marked the guides as congested. It now allows it, as the round's route does
(``ae34ce3``). OpenROAD wrote the incremental congestion reports of the ECO rounds
to files named by control characters in the working folder, not to the file
given; they held one overflow of 1 beside the partition's ``cfg_*`` pins.

Run 52: the partition's ECO and the top's antennas
==================================================

The partition's ECO took three rounds. Round 1 came out at -0.790 ns setup: its
fanout repair had put a ``sg13g2_buf_1`` (``fanout18285``) on 0.325 pF, with 2.04
ns of slew, in the path from ``g_element[2].count_reg[1]`` to ``wave_out_reg[34]``.
Round 2 mended it, and its result was kept.

+--------+--------------+-------------+------------+-------------------------+
| Round  | Setup (ns)   | Hold (ns)   | Electrical | Edits                   |
+========+==============+=============+============+=========================+
| before | -0.542       | +0.007      |            |                         |
+--------+--------------+-------------+------------+-------------------------+
| 0      | +0.108       | -0.134      |            | 12 cells                |
+--------+--------------+-------------+------------+-------------------------+
| 1      | -0.790       | +0.030      | 1          | 85 cells, 58 diodes     |
+--------+--------------+-------------+------------+-------------------------+
| 2      | +0.137       | +0.053      | 0          | 15 cells, 2 diodes      |
+--------+--------------+-------------+------------+-------------------------+

The top's sign-off failed one check::

    FAIL  antenna      0 of 1 items passed, 37 s
            fail nets: 3 nets break an antenna rule: u_sequencer/active_lane0_q[1] on Metal3
            at u_sequencer/place4908/A (ratio 232.75, at most 200.00), u_sequencer/pass_elem_q[0]
            on Metal3 at u_sequencer/place4890/A (ratio 269.22, at most 200.00),
            u_sequencer/net3916 on Metal3 at u_sequencer/place3915/A (ratio 258.47, at most 200.00)

The top's ECO round 1 had found three nets over the rule and added 9 diodes, and
its reroute left the same three nets with a long Metal3 run ahead of the diodes.
The ECO has one diode-only repair a round. The new top stage
``flow/antenna_repair_top.tcl`` repeats ``repair_antennas``, with layer hops
allowed, and a detailed route while nets remain, three rounds at most. On run 52's
``eco.odb`` one round added 6 diodes and left no violation and no routing DRC.

Sign-off
========

The figures of both levels are given below against release 1.3 (runs 48 and 49).

+----------------------------+------------------------+------------------------+------------------------+------------------------+
| Figure                     | hpd_part, run 48       | hpd_part, run 52       | hpd_top, run 49        | hpd_top, run 53        |
+============================+========================+========================+========================+========================+
| Verdict                    | SIGNOFF PASS, 28       | SIGNOFF PASS, 29       | SIGNOFF PASS, 29       | SIGNOFF PASS, 30       |
|                            | passed                 | passed                 | passed                 | passed                 |
+----------------------------+------------------------+------------------------+------------------------+------------------------+
| Lock                       | N/A                    | compared, pass         | N/A                    | compared, pass         |
+----------------------------+------------------------+------------------------+------------------------+------------------------+
| Setup, slow corner         | +0.093 ns              | +0.138 ns              | +0.107 ns              | +0.186 ns              |
+----------------------------+------------------------+------------------------+------------------------+------------------------+
| Hold, worst corner         | +0.021 ns              | +0.052 ns              | +0.102 ns              | +0.092 ns              |
+----------------------------+------------------------+------------------------+------------------------+------------------------+
| Power at the workload      | 16.09 mW               | 16.65 mW               | 82.92 mW               | 84.39 mW               |
+----------------------------+------------------------+------------------------+------------------------+------------------------+
| Static IR drop             | 0.07%                  | 0.076%                 | 0.06%                  | 0.060%                 |
+----------------------------+------------------------+------------------------+------------------------+------------------------+
| Standard-cell area         | 490,436 um2            | 492,403 um2            | 169,291 um2            | 167,112 um2            |
+----------------------------+------------------------+------------------------+------------------------+------------------------+
| Synthesized cells          | 25,956                 | 25,953                 | 4,079                  | 4,079                  |
+----------------------------+------------------------+------------------------+------------------------+------------------------+
| Mutants caught             | 28 of 30, 18 of 20     | 28 of 30, 18 of 20     | 26 of 30, 15 of 20     | 26 of 30, 15 of 20     |
+----------------------------+------------------------+------------------------+------------------------+------------------------+
| Coverage, lines / branches | 99.28% / 98.74%        | 99.28% / 98.74%        | 99.35% / 98.94%        | 99.35% / 98.94%        |
+----------------------------+------------------------+------------------------+------------------------+------------------------+
| Loop latency (L = 1)       | 869 cycles             | 869 cycles             | 869 cycles             | 869 cycles             |
+----------------------------+------------------------+------------------------+------------------------+------------------------+
| DRC time                   | 1,190 s                | 1,131 s                | 1,478 s                | 1,391 s                |
+----------------------------+------------------------+------------------------+------------------------+------------------------+

The partition's survivors are those of release 1.3: 6 and 13 of the whole draw,
94 and 100 of the control draw. The excerpts are
runs/excerpts/signoff_hpd_part_run52.txt and signoff_hpd_top_run53.txt.
``signoff run --release`` was not run on this build.

Own checks
==========

The project's own checks ran on the sign-off netlists and parasitics of runs 52
and 53 (runs/excerpts/own_checks_run53.txt). Three fail.

+--------------------+------------------------------------------------------------+--------+
| Check              | Figures                                                    | Result |
+====================+============================================================+========+
| scan shift         | partition 2 chains, 3,598 flops; top 10 chains, 15,892     | pass   |
|                    | flops                                                      |        |
+--------------------+------------------------------------------------------------+--------+
| four-state reset   | no unknown control output at either level                  | pass   |
+--------------------+------------------------------------------------------------+--------+
| clock report       | clk_core insertion up to 3.449 ns, skew 0.198 ns in the    | pass   |
|                    | partition, 0.240 ns at the top, 0.316 ns top to partition, |        |
|                    | regional gates 0.125 ns from the port, clk_mon up to 2.055 |        |
|                    | ns and 0.306 ns                                            |        |
+--------------------+------------------------------------------------------------+--------+
| flat timing        | setup +0.146 ns (slow); hold -0.003 ns (fast, func) at     | fail   |
|                    | ``wave_out[125]``, +0.062 ns (fast, shift)                 |        |
+--------------------+------------------------------------------------------------+--------+
| scan controls      | scan_en 16.298 ns slow, 12.366 ns fast; test_mode 13.171   | pass   |
|                    | ns slow, 11.486 ns fast, against 20 ns                     |        |
+--------------------+------------------------------------------------------------+--------+
| gated share,       | 98.9% of clk_core flops gated; partition utilization       | pass   |
| floorplan          | 51.66%; channels 30.00 um                                  |        |
+--------------------+------------------------------------------------------------+--------+
| idle power         | receive interval 98.12% of full load at the slow corner    | fail   |
|                    | (66.06 mW against 67.33 mW), 98.27% typical                |        |
+--------------------+------------------------------------------------------------+--------+
| strict antenna     | 8 items at 240.6 (one partition input gate at 878.10,      | fail   |
| deck               | 1514.37 um)                                                |        |
+--------------------+------------------------------------------------------------+--------+
| reset sweeps       | partition: 400 trials (4 cases, 75 ps steps), none failed, | pass   |
|                    | with the bench mended; top: 800 trials (3 cases, 50 ps     |        |
|                    | steps), none failed                                        |        |
+--------------------+------------------------------------------------------------+--------+

Flat hold at the fast corner in func reads -0.003 ns at ``wave_out[125]`` of
``u_part0``. The port budget is measured from the register whose clock arrival is
nearest the mean, and with both netlists flat that register lies in ``u_part2``
(1.290 ns). Sign-off's port check of the top, which times the partition by its
view, read the same outputs at +0.092 ns, and the hand-off check's netlist column
+0.102 ns. No ECO was made for it.

The partition's first reset sweep failed all 400 trials: every loop hung with
``sts_ready[0]`` low. The same netlist passed with delays from STA without
parasitics, and the synthesized netlist passed, so the bench was read again. It
drove the partition's inputs 1.0 ns after the ``clk_core`` pin, 0.6 ns before the
mean register clock (1.63 ns at the slow corner) and outside the north input
budget of 0.1 to 2.0 ns after it, so inputs whose paths run 0.3 to 0.9 ns landed
on their registers' clock edges. The new layout's hold buffers spread those paths
across that window. At 2.6 ns (``cf779ba``) 16 trials at 1875 ps steps passed, and
the full sweep passed all 400 trials in 27 minutes at 10 threads. A first rerun
shared its work folder with the simulations of a stopped probe, lost three of its
logs to them, and was discarded.

The strict antenna deck flags one gate inside ``u_part0``, 58 um below its north
edge, at 240.6 in eight layer items (release 1.3: 225.6 in ``u_part3``). It is a
partition input, whose diode at the top the rows kept free for IR drop hold away
from the pin, as in release 1.3. That was not changed.

Hand-off
========

``make handoff`` wrote the 22 views of both levels, and ``make handoff-check``
passed (runs/excerpts/handoff_check_run53.txt). With the top's view derated by 5%,
clock-to-output of ``wave_out`` came within 0.067 ns of the netlist at the slow
corner and 0.015 ns at the fast corner.
