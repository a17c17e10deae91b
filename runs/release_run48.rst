.. ------------------------------------------------------------------
.. release_run48.rst : runs 48 and 49, the layout of release 1.3
.. ------------------------------------------------------------------

==========================================
Runs 48 and 49 (release 1.3, a new layout)
==========================================

The change
==========

Release 1.3 lays both levels out again from the RTL, because three faults of
release 1.2 sit in the partition as well as the top. Each is case R17, R18 or R19
of the design review.

- With ``LANE0`` = ``LANE1`` the second pass of the lane element could start
  before the first pass's reload had issued, and one ``reload_done`` then came for
  two passes. ``pending`` never cleared, and the element played zeros with
  ``overrun`` at every later firing until ``rst_core_n``. ``part_ctrl`` now counts
  a pass as open until it has written its last word.
- The core side of a partition read the monitor reset's synchronizer output in
  several registers through cones of different delay, so that a reset asserted in
  ``CAPTURE_WAIT`` could leave ``capture_state`` idle and ``lane_finished`` at 00,
  and the loop waited for ever. One register now samples it.
- Both sides of the host bridge read the other side's reset the same way, which
  could stall the AHB. Each side now samples it in one register.

The top's constraints change in two ways (case R20). The flow bounds ``scan_en``
and ``test_mode`` by the scan rule of specification section 10 (``set_max_delay
8.5`` from the ports) in place of a setup false path, so the flow builds the
``scan_en`` network for its 10 ns and the hand-off views carry the setup arcs of
both controls. Release 1.2's ECO scripts stay in the tree (``eco/eco1``,
``mk/eco.mk``) and run at commit ``e13a12b``; their RTL change is part of ``rtl/``.

What was run
============

A clone of the repository outside the project's folder, with an empty ``build/``,
ran ``make final-part views-part THREADS=8`` at commit ``4d50693`` (the mended
partition), then ``make final-top`` at ``8ea5abb``, the top with the mended host
bridge. That top is run 48's. The clone was then brought forward for each later
step. Later commits left the partition's inputs unchanged, so its stages stayed as
built and its sign-off (``signoff run signoff/hpd_part.toml --record``) ran at
``bfe2f5f``, the last change of the testbench. The top was built again from its
grid stage at ``008b4d3`` (run 49, below), and its sign-off and the own checks ran
at ``a902fdc``. Because the clone stood outside the project's folder, sign-off's
``lock`` check had nothing to compare (N/A). CI compares it.

Run 48: drop in the first row above the partitions
==================================================

Run 48's top failed one sign-off check::

    FAIL  ir           1 of 2 items passed, 527 s
            fail drop/VDD: 1.0149 % (at most 1), 12.2 mV at clkbuf_leaf_119_gclk_top (3641.72, 1588.05)

Every row of the top band dropped less than 0.5 mV but one, the first full row
above the partitions, whose ``VDD`` rail at y = 1587.6 um read 12.2 mV at its
middle. The top band's TopMetal1 straps start at y = 1594.53 um, above the
partitions' halo, so that rail reaches TopMetal1 only at the die's ends. Run 48
placed clock leaf buffers and sequencer registers along it. Release 1.1's top
(0.515%) had the same row with fewer cells on it.

``flow/pdn_top.tcl`` now keeps the rows between the partitions' top edge and the
lowest TopMetal1 strap of either net free of cells (1585.60 to 1594.53 um). The top
was built again from its grid stage (run 49), and its drop fell to 0.06%.

Sign-off
========

The figures of both levels are given below against release 1.2 (run 47, whose
partition is release 1.1's).

+----------------------------+------------------------+------------------------+------------------------+------------------------+
| Figure                     | hpd_part, run 47       | hpd_part, run 48       | hpd_top, run 47 (ECO)  | hpd_top, run 49        |
+============================+========================+========================+========================+========================+
| Verdict                    | SIGNOFF PASS, 29       | SIGNOFF PASS, 28       | SIGNOFF PASS, 31       | SIGNOFF PASS, 29       |
|                            | passed                 | passed                 | passed                 | passed                 |
+----------------------------+------------------------+------------------------+------------------------+------------------------+
| Setup, slow corner         | +0.164 ns              | +0.093 ns              | +0.133 ns              | +0.107 ns              |
+----------------------------+------------------------+------------------------+------------------------+------------------------+
| Hold, worst corner         | +0.045 ns              | +0.021 ns              | +0.099 ns              | +0.102 ns              |
+----------------------------+------------------------+------------------------+------------------------+------------------------+
| Power at the workload      | 16.37 mW               | 16.09 mW               | 83.33 mW               | 82.92 mW               |
+----------------------------+------------------------+------------------------+------------------------+------------------------+
| Static IR drop             | 0.065%                 | 0.07%                  | 0.516%                 | 0.06%                  |
+----------------------------+------------------------+------------------------+------------------------+------------------------+
| Standard-cell area         | 489,728 um2            | 490,436 um2            | 170,183 um2            | 169,291 um2            |
+----------------------------+------------------------+------------------------+------------------------+------------------------+
| Synthesized cells          | 25,882                 | 25,956                 | 4,070                  | 4,079                  |
+----------------------------+------------------------+------------------------+------------------------+------------------------+
| Mutants caught             | 28 of 30, 18 of 20     | 28 of 30, 18 of 20     | 26 of 30, 15 of 20     | 26 of 30, 15 of 20     |
+----------------------------+------------------------+------------------------+------------------------+------------------------+
| Coverage, lines / branches | 99.28% / 98.74%        | 99.28% / 98.74%        | 99.34% / 98.92%        | 99.35% / 98.94%        |
+----------------------------+------------------------+------------------------+------------------------+------------------------+
| Loop latency (L = 1)       | 869 cycles             | 869 cycles             | 869 cycles             | 869 cycles             |
+----------------------------+------------------------+------------------------+------------------------+------------------------+
| DRC time                   | 887 s                  | 1,190 s                | 1,312 s                | 1,478 s                |
+----------------------------+------------------------+------------------------+------------------------+------------------------+

The partition's hold margin fell from 0.045 to 0.021 ns. The partition mutant
draw left two control survivors in a first run of the new RTL (100 and 101).
Mutant 101 (``passes_writing`` of element 6 never counting up) is caught by a
further equal-lane loop of the ``hazards`` run. Mutant 100 (``fetch_busy`` of
element 2 held) changes an output only when a reload starts during a non-zero
playback of its element, which the partition's own sequencing never does. A twin
simulation in ``tests/survivors`` with rebuild passes as the partition runs them
matched every output over three seeds; this is random simulation, not a proof.

Tests of the faults
===================

Each test failed on the RTL before the mend and passes after it.

+-------+----------------------------------------+----------------------------------------+----------------------------------------+
| Case  | Test                                   | Before (e19a616)                       | After                                  |
+=======+========================================+========================================+========================================+
| R17   | ``hpd_tb +test=hazards``, equal-lane   | fails at loop 6 (second strobe at      | passes (4d50693, and sign-off's bench  |
|       | loops with a second strobe swept       | +728 cycles): element 4 plays zeros    | and gatesim of runs 48 and 49)         |
|       | across the lane 0 update               |                                        |                                        |
+-------+----------------------------------------+----------------------------------------+----------------------------------------+
| R18   | ``scripts/reset_race.py``, partition,  | synthesized netlist, 300 trials at     | synthesized netlist of 4d50693, 200    |
|       | ``rst_mon_n`` swept over one           | 75 ps: hangs at 6300 and 6375 ps in    | trials at 150 ps: pass. Run 48's       |
|       | ``clk_core`` period                    | CAPTURE_WAIT                           | routed netlist, 400 trials: pass       |
+-------+----------------------------------------+----------------------------------------+----------------------------------------+
| R19   | ``scripts/reset_race.py``, top,        | synthesized netlists: hangs at -1600   | synthesized netlists of e3136ca: pass. |
|       | ``rst_core_n`` and ``hresetn`` swept   | ps (part_open, template_open) and      | Run 49's routed netlists, 800 trials:  |
|       |                                        |                                        | pass                                   |
|       | over the receiving clock's period      | -1700 ps (core_ack)                    |                                        |
+-------+----------------------------------------+----------------------------------------+----------------------------------------+
| R20   | ``make ci-handoff`` and                | a view written under the false path    | both controls have setup and hold      |
|       | ``handoff_check.py``                   | is rejected (6 faults)                 | arcs in every corner                   |
+-------+----------------------------------------+----------------------------------------+----------------------------------------+

On the synthesized partition netlist of e19a616, a probe of the D inputs after the
assertion read ``capture_state[0]`` at 1.074 ns, ``capture_missed`` at 1.202 ns,
``lane_skip`` at 1.220 ns and ``lane_finished`` at 1.229 ns, the split that the
sweep hit. At the top the split registers were inferred from the symptom, not
probed.

The ``reset_min +group=bridge`` run of the bench expected ERROR for every
transfer in flight at ``rst_core_n``. With the mended bridge, a read that the core
side had acknowledged 45 and 62 ns before the assertion completed with OKAY and
its data. Interface specification section 6.6 now states that outcome, and the
run checks its data.

Own checks
==========

The project's own checks ran on run 49's sign-off netlists and parasitics, with
the partition's of run 48 (runs/excerpts/own_checks_run49.txt). All pass but two.

+--------------------+------------------------------------------------------------+--------+
| Check              | Figures                                                    | Result |
+====================+============================================================+========+
| scan shift         | partition 2 chains, 3,598 flops; top 10 chains, 15,892     | pass   |
|                    | flops                                                      |        |
+--------------------+------------------------------------------------------------+--------+
| four-state reset   | no unknown control output at either level                  | pass   |
+--------------------+------------------------------------------------------------+--------+
| clock report       | clk_core insertion up to 3.456 ns, skew 0.278 ns in the    | pass   |
|                    | partition, 0.308 ns at the top, 0.467 ns top to partition, |        |
|                    | regional gates 0.123 ns from the port, clk_mon up to 2.224 |        |
|                    | ns and 0.249 ns                                            |        |
+--------------------+------------------------------------------------------------+--------+
| flat timing        | setup +0.120 ns (slow), hold +0.021 ns (fast, func and     | pass   |
|                    | shift)                                                     |        |
+--------------------+------------------------------------------------------------+--------+
| scan controls      | scan_en 17.027 ns slow, 12.556 ns fast; test_mode 12.907   | pass   |
|                    | ns slow, 11.224 ns fast, against 20 ns                     |        |
+--------------------+------------------------------------------------------------+--------+
| gated share,       | 98.9% of clk_core flops gated; partition utilization       | pass   |
| floorplan          | 51.54%; channels 30.00 um                                  |        |
+--------------------+------------------------------------------------------------+--------+
| idle power         | receive interval 98.18% of full load at the slow corner    | fail   |
|                    | (64.99 mW against 66.19 mW), 98.32% typical                |        |
+--------------------+------------------------------------------------------------+--------+
| strict antenna     | one net at 225.6 (u_part3/cfg_gain_q[7]), 8 items          | fail   |
| deck               |                                                            |        |
+--------------------+------------------------------------------------------------+--------+
| reset sweeps       | partition: 400 trials (4 cases, 75 ps steps), none failed; | pass   |
|                    | top: 800 trials (3 cases, 50 ps steps), none failed        |        |
+--------------------+------------------------------------------------------------+--------+

The idle figure is the first measured over the receive interval of a scan. The
bench's receive window runs from edge 31,308 to 33,007 of the idle run, after the
fourth scan firing, and holds the end of its capture, the demodulation and both
passes of its loop with every regional gate open. Clock power is 27.84 mW of the
64.99 mW, and registers 30.41 mW. The workload window, which gives full load, is
itself a scan at the 15 us interval with about 15% playback, so the two windows
differ mostly in the playback. Releases 1.1 and 1.2 measured 4.9% over a window
with ``RUN`` cleared, which is the stopped block.

The antenna net is a partition input whose diode the rows kept free for IR drop
placed 13 um above the partition's edge (``partition_diode_1463`` at 4046.4,
1598.94 um), and run 45's top had no item. Letting these diodes, which draw no
current, into the free rows would restore their place beside the pins. That was
not run.

The first run of the reset sweeps on the routed netlists (``reset_race.py``)
annotated the SDF with 1,742 errors in the partition, and with 3,583 in the top
before that run was stopped, on wires from the ports and into SRAM pins, whose
names Icarus does not find. The script now adds those from ports to the arcs of the cell at the other
end and leaves out those into SRAM pins, which carry no delays in this
simulation. Icarus then read the partition's SDF cleanly, but had read under
half of the top's 67 MB after 35 minutes, so the top's run adds every wire
delay to the arc of its load pin, or of its driver where that pin starts no arc
(``--fold-wires``). Both sweeps then passed: the partition in 55 minutes and the
top in 27, at 3 threads each.

Hand-off
========

``make handoff`` wrote the 22 views of both levels, and ``make handoff-check``
passed (runs/excerpts/handoff_check_run49.txt). Its new check found setup and
hold arcs of ``scan_en`` and ``test_mode`` to ``clk_core`` in every corner's view of
the top. With the view derated by 5%, clock-to-output of ``wave_out`` came within
0.067 ns of the netlist at the slow corner.
