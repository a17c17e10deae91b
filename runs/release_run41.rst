.. ------------------------------------------------------------------
.. release_run41.rst : the clean run of release 1.0
.. ------------------------------------------------------------------

==================================
Release run 41 (release 1.0)
==================================

What was run
============

A fresh clone of commit ``71c5e7c``, with an empty ``build/``, ran ``make signoff
SIGNOFF_FLAGS=--record THREADS=8``: both levels from synthesis to GDS, the
partition's timing views, ``signoff run --record`` at each level and the
project's own checks. The first sign-off of the partition failed one item,
because the row ``hpd_part:slack:setup/...`` of ``signoff/pending`` no longer had
anything under it (``nothing fails under the pending row ...: remove the row``).
The rows were taken out (commit ``ca2a001``, which changes only
``signoff/pending`` and the run table), the clone was moved to that commit, and
``make signoff`` was started again: every stage was up to date by its content
stamps, so it ran the two sign-off runs and the own checks on the same build.
That second ``make signoff`` ended ``make signoff: passed`` after 76 minutes.
The clone stood outside the project's folder, so sign-off's ``lock`` check had
no lock to compare with there (N/A); CI compares it on every landing.

Run 42, a clone of ``68b15d3`` with the same implementation exception on
``scan_en`` and ``test_mode`` in the partition as at the top, was stopped at
routing once run 41's partition ECO had repaired those paths itself; the
exception was reverted (``c7baae1``).

Sign-off (runs/excerpts/signoff_hpd_part_run41.txt, signoff_hpd_top_run41.txt)
===============================================================================

+----------------------------+------------------------+------------------------+
| Figure                     | hpd_part               | hpd_top                |
+============================+========================+========================+
| Verdict                    | SIGNOFF PASS, 28       | SIGNOFF PASS, 29       |
|                            | passed                 | passed                 |
+----------------------------+------------------------+------------------------+
| Setup, slow corner         | +0.164 ns              | +0.066 ns              |
+----------------------------+------------------------+------------------------+
| Hold, worst corner (fast)  | +0.045 ns              | +0.099 ns              |
+----------------------------+------------------------+------------------------+
| Power at the workload      | 16.37 mW               | 83.28 mW               |
+----------------------------+------------------------+------------------------+
| Static IR drop             | 0.065%                 | 0.519%                 |
+----------------------------+------------------------+------------------------+
| Standard-cell area         | 489,730 um2            | 168,554 um2            |
+----------------------------+------------------------+------------------------+
| Mutants caught             | 28 of 30, 18 of 20     | 26 of 30, 15 of 20     |
+----------------------------+------------------------+------------------------+
| Coverage, lines / branches | 99.28% / 98.74%        | 99.47% / 99.09%        |
+----------------------------+------------------------+------------------------+
| DRC time                   | 906 s                  | 1,379 s                |
+----------------------------+------------------------+------------------------+

Own checks (runs/excerpts/own_checks_run41.txt)
===============================================

All nine pass: scan shift at both levels (2 chains and 3,598 flops; 10 chains
and 15,887 flops), the four-state reset check at both levels, the clock report
(partition skew 0.251 ns, top skew 0.340 ns, top to partition up to 0.491 ns,
insertion up to 3.584 ns from the port, regional gates 0.108 ns, clk_mon up to
2.311 ns and 0.204 ns), flat timing (setup +0.066 ns at the slow corner, hold
+0.008 ns at the fast corner in func and +0.052 ns in shift), idle power (4.88%
at the slow corner, 4.75% at the typical), the gated share (98.9%) and the
floorplan figures (utilization 51.50%, channels 30.00 um).

Beyond the own checks
=====================

The kit's antenna deck in its strict form, run once on the top's GDS
(runs/excerpts/antenna_strict_run41.txt), reads a cumulative ratio of 248.1
against the limit of 200 (220 tolerated) at the input of ``u_part0/hold18111``,
behind the partition pin ``tpl_base[8]``, whose top net carries 213 um of Metal4;
run 37 read 202.9 at its worst. The item stands open in ``signoff/pending``
(``antenna_strict``); runs/antenna_partition_edge.rst holds what was seen.

Hand-off views and clock report
===============================

In the same clone, ``make handoff handoff-check THREADS=8`` wrote the 22 views
of both levels into ``build/handoff`` (GDS, LEF, Liberty at three corners one
session each, netlist, SPEF per corner, SDC for ``func`` and ``shift``) and read
the top's Liberty back against its netlist: ``handoff_check: PASS``, with the
derated view within 0.062 ns of the netlist on clock-to-output and output slack
at the slow corner (runs/excerpts/handoff_check_run41.txt). ``make clock-report
RUN=41`` wrote ``doc/clock_report.rst``.

Release runs
============

``signoff run --release`` ran at each level on run 41's build from a clone of
commit ``ead8994`` (the records of run 41; its design, constraints and flow are
those of ``71c5e7c``) made in the project's parent folder, so that the lock was
compared, with ``build/`` linked to run 41's. The release bars compare the
figures with runs/signoff.csv and accept no open sign-off item
(runs/excerpts/signoff_hpd_part_run41_release.txt and
signoff_hpd_top_run41_release.txt)::

    SIGNOFF PASS hpd_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hpd_top: 31 passed; not applicable: frozen, rebuilt, faults

A first top release run, started beside the partition's, stopped on ``lvs``
(``nothing shows that this macro is clean``) while the partition's run had
emptied its report folder; it was run again after the partition's had ended.
