.. ------------------------------------------------------------------
.. release_run45.rst : the clean run of release 1.1
.. ------------------------------------------------------------------

==================================
Release run 45 (release 1.1)
==================================

What was run
============

A fresh clone of commit ``6c9864d``, with an empty ``build/``, ran ``make signoff
SIGNOFF_FLAGS=--record THREADS=8``: both levels from synthesis to GDS, the
partition's timing views, the annotated partition abstract, ``signoff run
--record`` at each level and the project's own checks. It ended ``make signoff:
passed``. The stages took 45 minutes for the partition and 20 for the top, by the sums of their step times. The
clone stood outside the project's folder, so sign-off's ``lock`` check had no
lock to compare with there (N/A). CI compares it on every landing.

Commit ``6c9864d`` differs from release 1.0 in one respect that reaches the
design: the top is built on a partition abstract whose input pins carry the gate
area behind them (runs/antenna_partition_edge.rst). The partition's stages and
sign-off figures are those of run 41. The top was routed anew, and its
database is identical to that of run 44, the same change built on run 41's
partition.

Sign-off (runs/excerpts/signoff_hpd_part_run45.txt, signoff_hpd_top_run45.txt)
===============================================================================

The figures of both sign-off runs are given below.

+----------------------------+------------------------+------------------------+
| Figure                     | hpd_part               | hpd_top                |
+============================+========================+========================+
| Verdict                    | SIGNOFF PASS, 28       | SIGNOFF PASS, 29       |
|                            | passed                 | passed                 |
+----------------------------+------------------------+------------------------+
| Setup, slow corner         | +0.164 ns              | +0.125 ns              |
+----------------------------+------------------------+------------------------+
| Hold, worst corner (fast)  | +0.045 ns              | +0.097 ns              |
+----------------------------+------------------------+------------------------+
| Power at the workload      | 16.37 mW               | 83.26 mW               |
+----------------------------+------------------------+------------------------+
| Static IR drop             | 0.065%                 | 0.515%                 |
+----------------------------+------------------------+------------------------+
| Standard-cell area         | 489,728 um2            | 168,520 um2            |
+----------------------------+------------------------+------------------------+
| Mutants caught             | 28 of 30, 18 of 20     | 26 of 30, 15 of 20     |
+----------------------------+------------------------+------------------------+
| Coverage, lines / branches | 99.28% / 98.74%        | 99.47% / 99.09%        |
+----------------------------+------------------------+------------------------+
| DRC time                   | 887 s                  | 1,312 s                |
+----------------------------+------------------------+------------------------+

The top's antenna check no longer notes the partition inputs as unchecked for
want of ``ANTENNAGATEAREA``.

Own checks (runs/excerpts/own_checks_run45.txt)
===============================================

All nine pass: scan shift at both levels (2 chains and 3,598 flops; 10 chains
and 15,887 flops), the four-state reset check at both levels, the clock report
(partition skew 0.251 ns, top skew 0.336 ns, top to partition up to 0.478 ns,
insertion up to 3.579 ns from the port, regional gates up to 0.104 ns, clk_mon
up to 2.311 ns and 0.205 ns), flat timing (setup +0.125 ns at the slow corner,
hold +0.005 ns at the fast corner in func and +0.052 ns in shift), idle power
(4.87% at the slow corner, 4.74% at the typical), the gated share (98.9%) and
the floorplan figures (utilization 51.50%, channels 30.00 um). The flat hold
figure lies on the waveform bus, whose output budget the flat run references to
a later mean clock arrival than sign-off does
(runs/flat_against_hierarchical.rst).

Beyond the own checks
=====================

The kit's antenna deck in its strict form, run once on the top's GDS, flagged
nothing (runs/excerpts/antenna_strict_run45.txt), where run 41 read 248.1 at
one partition input gate.

Hand-off views and clock report
===============================

In the same clone, ``make handoff handoff-check THREADS=6`` wrote the 22 views
of both levels into ``build/handoff`` and read the top's Liberty back against
its netlist: ``handoff_check: PASS``, with the derated view within 0.061 ns of
the netlist on clock-to-output and output slack at the slow corner
(runs/excerpts/handoff_check_run45.txt). The abstracts of both levels carry the
gate area behind their inputs (290 pins of ``hpd_part``, 207 of ``hpd_top``;
``htrans[0]`` reaches no gate). ``make clock-report RUN=45`` wrote
``doc/clock_report.rst``.

Release runs
============

``signoff run --release`` ran at each level on run 45's build from a clone of
commit ``9fb10e7`` (the records of run 45; its design, constraints and flow are
those of ``6c9864d``) made in the project's parent folder, so that the lock was
compared, with ``build/`` linked to run 45's. The partition's run ended before
the top's began. The release bars compare the figures with runs/signoff.csv and
accept no open sign-off item (runs/excerpts/signoff_hpd_part_run45_release.txt
and signoff_hpd_top_run45_release.txt)::

    SIGNOFF PASS hpd_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hpd_top: 31 passed; not applicable: frozen, rebuilt, faults

