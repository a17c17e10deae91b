.. ------------------------------------------------------------------
.. eco_modes.rst : ECO timing left in a mix of two modes
.. ------------------------------------------------------------------

=====================================
ECO timing in a mix of modes, run 36
=====================================

The top's ECO stage of run 35 met none of its exit conditions and kept its
fourth round with setup +0.011 ns on its own analysis, while the final stage
read the same database at -0.665 ns. The partition's ECO of run 36 kept its
second round at +0.131 ns, and its final stage read -0.809 ns::

    eco round 2: setup 0.131 ns, hold 0.051 ns, 0 electrical      (eco.log)
    worst slack max -0.809                                          (final.log)

Cause
=====

Each repair pass of ``flow/eco.tcl`` repaired hold in scan shift by reading
``constraints/<level>_shift.sdc`` and then read the flow's constraints again.
``read_sdc`` adds to the constraints in force. Clocks, uncertainty and port
delays of the same ports were set again, but the shift mode's case analysis on
``scan_en`` and ``test_mode`` stayed, so every path through a scan or reset
bypass multiplexer was hidden for the rest of the stage. A fresh session on the
partition's ``eco_round2.odb`` and its parasitics read -0.809 ns, and the same
session after reading the shift and then the flow constraints read +0.131 ns,
the ECO's own figure.

The missed path runs from the reset synchronizer through the reset fanout
buffers to the enable of a clock gate (``u_reset_core/synced_reg`` to
``u_playback/u_cg_group1/u_cell/GATE``), since the gates are held open during
reset. Sign-off read it at -0.260 ns (run 36, partition, ``slack`` failed).

At the top, the new shift input delays of the reset ports (10 ns, added for the
unconstrained endpoint of the flat check) stayed in force too, under the
functional 7.5 ns maximum delay from those ports. The top's ECO of run 36 read
-12.325 ns at ``u_part0/rst_core_n`` in its first round and stopped with signal
11 inside ``repair_timing``.

Fix
===

After the shift hold pass, the case analysis of ``scan_en`` and ``test_mode``
and every input delay of the reset ports are removed before the flow's
constraints are read again. On the partition's run 36 database this gave
-0.782 ns against -0.809 ns in a fresh session; the 0.027 ns left on the reset
recovery paths was not traced. The final stage's own figure (``final.log``) is
therefore the one recorded for each level, not the ECO's.

Before and after
================

The figures of both analyses are listed below.

+-------------------------+------------------+------------------+
| Database                | ECO's own figure | Final stage      |
+=========================+==================+==================+
| hpd_top, run 35         | +0.011 ns        | -0.665 ns        |
+-------------------------+------------------+------------------+
| hpd_part, run 36        | +0.131 ns        | -0.809 ns        |
+-------------------------+------------------+------------------+
| hpd_part, run 37        | -0.097 ns        | -0.097 ns        |
+-------------------------+------------------+------------------+
| hpd_top, run 37         | -0.737 ns        | -0.782 ns        |
+-------------------------+------------------+------------------+

Both run 37 figures include the flow's own paths from the free ``scan_en`` and
``test_mode`` ports, which sign-off does not time; sign-off read -0.097 ns at the
partition and -0.534 ns at the top. The top's 0.045 ns between its ECO and its
final stage was not traced.
