.. ------------------------------------------------------------------
.. top_mutants.rst : surviving mutants of the top bench
.. ------------------------------------------------------------------

=====================================
Top mutants, runs 35 and 37
=====================================

Sign-off's mutant check of run 35 caught 25 of the 30 mutants of draw "all" at
the top, against a bar of 26 (85%). Each survivor was studied in the RTL and
answered with a test at the ports where one exists. The RTL and the draw were
not changed.

Survivors
=========

The survivors of run 35 and their outcome are listed below.

+----+----------------------------------------------+-----------------------------------------------+
| No | Change                                       | Outcome                                       |
+====+==============================================+===============================================+
| 15 | ``u_region_gates.enable_q[0]`` stuck at 1    | Caught by ``+test=reset_mon``. With the gate  |
|    | (a regional gate forced on)                  | of partition 0 held open, an rst_mon0_n       |
|    |                                              | release while every gate is closed is taken   |
|    |                                              | at once, and partition 0 captures in a loop   |
|    |                                              | that it must skip.                            |
+----+----------------------------------------------+-----------------------------------------------+
| 6  | ``~start_zero`` stuck at 1 in                | No test at the ports. It delays ``sts_ready`` |
|    | ``u_part2.u_part_ctrl.playing``              | and a pass start by at most 4 cycles, inside  |
|    |                                              | the 16-cycle margin of the loop and behind    |
|    |                                              | the asynchronous clk_mon done crossing.       |
+----+----------------------------------------------+-----------------------------------------------+
| 16 | ``~write`` stuck at 1 at the waveform SRAM's | No test at the ports. The buffer takes read   |
|    | read enable                                  | data only in the cycle after a read, never    |
|    |                                              | after a write.                                |
+----+----------------------------------------------+-----------------------------------------------+
| 20 | ``u_demod.acc_i_high`` never reset           | No test at the ports. Every lane clears the   |
|    |                                              | accumulator in its SETUP state before the     |
|    |                                              | first beat, and no last beat comes before it  |
|    |                                              | after a reset.                                |
+----+----------------------------------------------+-----------------------------------------------+
| 25 | ``acc_q_low[15]`` cleared when no beat comes | No test at the ports. Within a lane the beats |
|    |                                              | never stop, and outside a lane the bit is     |
|    |                                              | cleared before it is used.                    |
+----+----------------------------------------------+-----------------------------------------------+

The reasons for 16, 20 and 25 were checked by twin simulations of the original
and the changed unit, kept in ``tests/survivors`` (``python3 -m pytest
tests/survivors``): three seeds of 150,000 cycles each, outputs compared every
cycle, with no difference. A control change that does reach the outputs differed
in every seed. These are random simulations, not proofs.

Specification
=============

The test of mutant 15 rests on a behaviour that the interface specification
left open and now states (section 4.6). The core side of partition p takes the
release of ``rst_mon<p>_n``, and an abort acknowledge, only while its regional
gate is open, so the first loop armed by a CTRL write that sets RUN and ADAPT
together skips partition p and sets ``capture_missed``. This is listed as case
R13 in the design review.

Release 1.2
===========

Release 1.2 (ECO 1) removes that skip: the sequencer arms only once every
partition gate has been open for 15 cycles, so a gate held open no longer changes
the first loop. With the R13 tests changed to expect the capture, mutant 15
survived a first mutant run of the ECO's bench (25 of 30, under the bar of 26). The
ECO bench therefore keeps partitions 1 to 3 playing across a wake, so that only
partition 0's gate closes, and checks that the wait still counts from that wake
(strobes during the wait, ``+test=reset_mon``). With the gate forced on, the
arm comes early and the held strobes start a capture, which the test rejects. The
mutant run of the ECO's bench then caught 26 of 30 of draw "all" and 15 of 20 of
the control draw, with 6, 16, 20 and 25 surviving as above.

Result
======

``signoff run signoff/hpd_top.toml --only mutants`` on the new bench caught 26
of 30 of draw "all" (21 caught, 5 hung) and 15 of 20 of the control draw. The
CI run on commit d627b9c passed the mutant check at both levels. The row of
``signoff/pending`` was removed.
