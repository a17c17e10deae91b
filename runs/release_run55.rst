.. ------------------------------------------------------------------
.. release_run55.rst : runs 54 and 55, the layout of release 1.5
.. ------------------------------------------------------------------

===========================================
Runs 54 and 55 (release 1.5, top laid out)
===========================================

The faults
==========

Release 1.4 (runs 52 and 53) failed two of the project's own checks at the top.

Flat hold at the fast corner in func read -0.003 ns at ``wave_out[125]``. The port
budgets count from the clock's mean arrival over the block's registers. Flat, the
register nearest that mean was ``u_part2/u_update/difference_q_reg[4]`` at 1.290
ns. The top's flow and sign-off time the partitions by their views, so the top's
constraints name the top register nearest the mean of the top's own,
``u_template/data_q_reg[49]`` at 1.232 ns. The top's hold repair, with its margin
of 0.10 ns, left 0.094 ns at the port on the views, while the flat path arrived
0.040 ns earlier than the view's arc and was checked against a reference 0.059 ns
later. Four other ports, in three partitions, read under 0.03 ns flat in a
``sta`` session with the flat check's netlists, parasitics and constraints, one
path a port (not part of the repository).

+----------------------+-----------------------+---------------------------+
| Port                 | Sign-off, top (views) | Flat, reference u_part2   |
+======================+=======================+===========================+
| ``wave_out[125]``    | +0.095 ns             | -0.003 ns                 |
+----------------------+-----------------------+---------------------------+
| ``wave_out[509]``    |                       | +0.005 ns                 |
+----------------------+-----------------------+---------------------------+
| ``wave_out[492]``    |                       | +0.013 ns                 |
+----------------------+-----------------------+---------------------------+

The strict antenna deck read 240.6 at ``hold18308`` inside ``u_part0``, a hold
buffer on the partition input ``cfg_gain_q[0]`` (878.10, 1514.37 um). Inside the
partition the pin's net runs 41 um down on Metal4 and about 115 um on Metal2 and
Metal3 to the buffer. At the top the pin's diode, ``partition_diode_37``, was
placed on the pin and legalized 26 um north, beyond the two rows that the grid
script keeps free of cells above the partitions. The router joined its Metal4
stub to the pin's Metal4 wire 1.44 um away only through Metal5, and the driver
in the sequencer through Metal5 too. The strict deck counts a diode or a driver
only from the layer whose connectivity reaches it, so from Metal4 on the gate saw
the partition's wires and the top's Metal4 with nothing to discharge them.

Fixes
=====

Both fixes lie in the top's flow. The partition is not changed.

- ``flow/views.tcl`` writes each corner's mean register latency and register count
  of the partition (``clock_arrival_<corner>.txt``), after the view, so that the
  views stay as they were. ``constraints/hpd_top_flow.sdc`` adds each partition's
  registers at the arrival on its ``clk_core`` pin to the top's, takes the offset
  of that mean from the reference register at each corner, and moves the
  ``clk_core`` port budgets by the largest offset in the direction that tightens
  them (``bfced05``). It does so only when the top's wires carry parasitics
  (``b25b172``, after run 54), and the top's ECO reads the constraints again after
  its first extraction.
- ``flow/antennas_top.tcl`` fixes the diode of every north pin of the four
  partitions on free sites straight above the pin, in the two rows below the
  lowest strap, and replaces the blockage over those rows by blockages over the
  sites the diodes leave free (``48248ca``). On run 53's clock tree database all
  1,216 north pins found sites there.

Run 54: budgets moved on bare cells
===================================

Run 54 (``48248ca``) was stopped in the top's route stage. The route stage reads
its constraints before any parasitics, and the offset read much larger than on
placement estimates, so the hold repair put in 539 buffers where run 53 put in 6::

    clk_core budgets at slow: mean over all registers +0.311 ns from the reference
    clk_core budgets at fast: mean over all registers +0.143 ns from the reference
    [INFO RSZ-0046] Found 506 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 539 hold buffers.

The clock tree stage had read +0.055 ns (slow) and +0.005 ns (fast) on placement
estimates after the top's balancing. The partitions' latencies are extracted, so
the top's arrivals are compared with them only once the clock's port net carries
parasitics (``b25b172``).

Run 55
======

A clone of ``e5f758b`` in the project's parent folder ran ``make signoff
SIGNOFF_FLAGS=--record THREADS=8``. Its ``build/`` began with the partition's
stages of run 52 and the top's synthesis and early stages of run 54, whose
inputs up to synthesis are the same. The ECO script had changed for the top
alone, so the partition's ECO, final stage and views ran again. They gave the
same database and netlist as run 52, byte for byte, and the same sign-off
figures. The top's constraints had changed, so the top was built again from its
floorplan.

+------------------------------+----------------------+----------------------+
| Top stage                    | Run 53               | Run 55               |
+==============================+======================+======================+
| Route, hold buffers          | 6                    | 5                    |
+------------------------------+----------------------+----------------------+
| ECO, before (setup / hold)   | +0.240 / -0.075 ns   | +0.105 / -0.074 ns   |
+------------------------------+----------------------+----------------------+
| ECO, hold buffers, round 1   | 38 and 32 (shift)    | 81 and 32 (shift)    |
+------------------------------+----------------------+----------------------+
| ECO, kept (round 1)          | +0.186 / +0.091 ns   | +0.213 / +0.101 ns   |
+------------------------------+----------------------+----------------------+
| Antenna stage                | 1 round, 6 diodes    | 0 nets after 1 round |
+------------------------------+----------------------+----------------------+

The hold figures of run 55's ECO are against the moved budgets. After its first
extraction the top read the offset at +0.037 ns (slow) and +0.061 ns (fast).

Sign-off
========

The figures of both levels are given below against release 1.4.

+----------------------------+------------------------+------------------------+------------------------+------------------------+
| Figure                     | hpd_part, run 52       | hpd_part, run 55       | hpd_top, run 53        | hpd_top, run 55        |
+============================+========================+========================+========================+========================+
| Verdict                    | SIGNOFF PASS, 29       | SIGNOFF PASS, 29       | SIGNOFF PASS, 30       | SIGNOFF PASS, 30       |
|                            | passed                 | passed                 | passed                 | passed                 |
+----------------------------+------------------------+------------------------+------------------------+------------------------+
| Setup, slow corner         | +0.138 ns              | +0.138 ns              | +0.186 ns              | +0.213 ns              |
+----------------------------+------------------------+------------------------+------------------------+------------------------+
| Hold, worst corner         | +0.052 ns              | +0.052 ns              | +0.092 ns              | +0.101 ns              |
+----------------------------+------------------------+------------------------+------------------------+------------------------+
| Power at the workload      | 16.65 mW               | 16.65 mW               | 84.39 mW               | 84.41 mW               |
+----------------------------+------------------------+------------------------+------------------------+------------------------+
| Standard-cell area         | 492,403 um2            | 492,403 um2            | 167,112 um2            | 167,790 um2            |
+----------------------------+------------------------+------------------------+------------------------+------------------------+
| Mutants caught             | 28 of 30, 18 of 20     | 28 of 30, 18 of 20     | 26 of 30, 15 of 20     | 26 of 30, 15 of 20     |
+----------------------------+------------------------+------------------------+------------------------+------------------------+
| DRC time                   | 1,131 s                | 1,100 s                | 1,391 s                | 1,481 s                |
+----------------------------+------------------------+------------------------+------------------------+------------------------+

The survivors are those of release 1.4. The excerpts are
runs/excerpts/signoff_hpd_part_run55.txt and signoff_hpd_top_run55.txt.

Own checks
==========

The project's own checks ran on the sign-off netlists and parasitics of run 55,
three at a time after both sign-offs (runs/excerpts/own_checks_run55.txt). One
fails, and ``make signoff`` ended "failed" on it.

+--------------------+------------------------------------------------------------+--------+
| Check              | Figures                                                    | Result |
+====================+============================================================+========+
| scan shift         | partition 2 chains, 3,598 flops; top 10 chains, 15,892     | pass   |
|                    | flops                                                      |        |
+--------------------+------------------------------------------------------------+--------+
| four-state reset   | no unknown control output at either level                  | pass   |
+--------------------+------------------------------------------------------------+--------+
| clock report       | clk_core insertion up to 3.429 ns, skew 0.198 ns in the    | pass   |
|                    | partition, 0.281 ns at the top, 0.349 ns top to partition, |        |
|                    | regional gates 0.110 ns from the port, clk_mon up to 2.055 |        |
|                    | ns and 0.306 ns                                            |        |
+--------------------+------------------------------------------------------------+--------+
| flat timing        | setup +0.146 ns (slow); hold +0.062 ns (fast, func and     | pass   |
|                    | shift)                                                     |        |
+--------------------+------------------------------------------------------------+--------+
| scan controls      | scan_en 16.325 ns slow, 12.347 ns fast; test_mode 12.607   | pass   |
|                    | ns slow, 11.120 ns fast, against 20 ns                     |        |
+--------------------+------------------------------------------------------------+--------+
| gated share,       | 98.9% of clk_core flops gated; partition utilization       | pass   |
| floorplan          | 51.66%; channels 30.00 um                                  |        |
+--------------------+------------------------------------------------------------+--------+
| idle power         | receive interval 98.12% of full load at the slow corner    | fail   |
|                    | (66.08 mW against 67.35 mW), 98.27% typical                |        |
+--------------------+------------------------------------------------------------+--------+
| strict antenna     | no item over 220; 12 items at 200.4 inside the partition,  | pass   |
| deck               | as in release 1.4                                          |        |
+--------------------+------------------------------------------------------------+--------+
| reset sweeps       | partition: 400 trials (4 cases, 75 ps steps), none failed; | pass   |
|                    | top: 800 trials (3 cases, 50 ps steps), none failed        |        |
+--------------------+------------------------------------------------------------+--------+

Flat hold at the fast corner in func reads +0.062 ns over the design and +0.099
ns at the worst ``wave_out`` port (``wave_out[198]``), counted from
``u_part1/u_update/power_reg[10]``, the register nearest the mean over all of
them. The same one-off ``sta`` session as above, on run 55's netlists and
parasitics, read every one of the 512 ports, the lowest four at +0.099 to +0.104
ns.

The strict antenna deck flags no item at the top. Its worst items are the 12 at
200.4 inside the partition, within the 220 that the specification accepts, which
release 1.4 read too. In the flow's route stage all 1,216 north pin diodes found
sites above their pins, and the top's antenna stage left no net over the rule
after its first round. Which layer joins each diode was not read out; the strict
deck's result is the check.

Hand-off
========

``make handoff`` wrote the 22 views of both levels, and ``make handoff-check``
passed (runs/excerpts/handoff_check_run55.txt). With the top's view derated by
5%, clock-to-output of ``wave_out`` came within 0.062 ns of the netlist at the
slow corner and 0.013 ns at the fast corner. The hand-off constraints name a
top register as the reference (``u_fire_in/part_fire_reg[26]``, chosen before
parasitics), and ``wave_out`` hold against it reads +0.168 ns at the fast corner
on the netlist.

``signoff run --release`` passed at both levels
(runs/excerpts/signoff_hpd_part_run55_release.txt, signoff_hpd_top_run55_release.txt).

Not checked
===========

- The partition's fast and typical views read up to 0.02 ns more clock-to-output
  when the clock arrivals are measured before the view is written, as they are
  for the slow view. Which reading is right was not settled, and the views are
  written as before.
- The offset is taken from the mean latency of the partitions' registers at
  their own pins, not from the register nearest the flat mean, and is applied
  alike to every ``clk_core`` port. Run 55's ECO read it at +0.041 ns (slow) and
  +0.060 ns (fast). Flat, on run 55's sign-off netlists, the reference registers
  (``u_part3/u_part_ctrl/coef_newer_reg[2]`` slow, ``u_part1/u_update/power_reg[10]``
  fast) lie 0.080 and 0.064 ns after sign-off's (``u_sequencer/cfg_timeout_reg[9]``),
  read in the same one-off ``sta`` session. The estimate is short by 0.04 ns at
  the slow corner, where flat hold has 0.19 ns to spare, and the cause was not
  found.
