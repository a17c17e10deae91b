.. ------------------------------------------------------------------
.. flat_against_hierarchical.rst : flat and hierarchical timing compared
.. ------------------------------------------------------------------

==========================================
Flat against hierarchical timing, run 35
==========================================

In run 35 the top's sign-off read hold met (+0.004 ns at the fast corner) while
the project's flat timing (``scripts/flat_timing.tcl``, both netlists with their
sign-off parasitics) failed hold on seven endpoints. The two analyses were
compared path by path on the worst of them.

Library revision
================

The worst flat path lies entirely at the top::

    Startpoint: u_fire_in/part_fire_reg[15]
    Endpoint:   u_sequencer/state_q_reg[1]  (SCD, scan path)

    flat, fast:        arrival 1.704   required 1.749   slack -0.045
    sign-off, fast:    arrival 1.7335  required 1.7294  slack +0.004

The launch clock came 0.021 ns earlier and the capture clock 0.014 ns later in
the flat run, and the ECO's driver buffer was 0.007 ns faster (0.063 against
0.0704 ns). Every cell differed by a few percent. The flat run, and the whole
flow with it, read the kit's cell Liberty (``libs.ref``, revision 0.1.4), while
sign-off times with the flow platform's copy (revision 0.1.3). The two differ in
6,984 lines.

Fix: the flow (``CELL_LIB_SLOW`` in the Makefile, synthesis included, with the
file now in the synthesis stamp), ``scripts/sta_design.tcl`` and
``scripts/power_idle.py`` read the platform's cell Liberty. The SRAM views stay
the kit's, which differ from the platform's only in how one capacitance is
written.

Partition views
===============

Into the partitions the flat run read up to 0.095 ns less hold than sign-off::

    u_part2/tpl_harm_i[7]       sign-off +0.086    flat, at the register -0.009

``write_timing_model`` leaves every derate out of a view: a view written with
the 5% OCV derates in force and one written with all derates at 1.0 were
identical. The top derated the partition's delay arcs by 10% for a stated reason
("abstracts written from the placed database") that no longer held, since the
views are written from the routed database one corner a session. The views'
setup and hold checks carry no derate at all, so hold at a partition input reads
about 5% of the partition's own clock and data paths better than flat.

Fix: the partition's delay arcs take the same 5% as every cell at the top
(``constraints/hpd_top_common.sdc`` and ``hpd_top_shift.sdc`` say why), and the
top's ECO repairs hold with a margin of 0.10 ns against the partition's 0.05 ns
(``flow/eco.tcl``), above the 0.095 ns found here.

Shift mode
==========

``u_host_bridge/core_in_reset_reg/D`` was unconstrained in flat shift timing.
With ``test_mode`` at 1 the reset synchronizers are bypassed and ``rst_core_n``
reaches that register's data input, and the shift constraints gave the reset
ports no input delay. They now take the tester's 10 ns budget like every other
input (``constraints/hpd_top_shift.sdc``).

Result
======

The figures of both analyses after the fixes are given below for run 37.

+-------------------------------+-----------------+-----------------+-----------------+
| Figure                        | Flat, run 35    | Flat, run 37    | Sign-off top,   |
|                               |                 |                 | run 37          |
+===============================+=================+=================+=================+
| hold, func, fast              | -0.045 ns       | +0.042 ns       | +0.101 ns       |
+-------------------------------+-----------------+-----------------+-----------------+
| hold, shift, fast             | -0.045 ns       | +0.051 ns       | met             |
+-------------------------------+-----------------+-----------------+-----------------+
| unconstrained endpoints,      | 1               | 0               | 0               |
| shift                         |                 |                 |                 |
+-------------------------------+-----------------+-----------------+-----------------+
| setup, func, slow             | +0.011 ns       | -0.534 ns       | -0.534 ns       |
+-------------------------------+-----------------+-----------------+-----------------+

Flat hold at the fast corner now lies 0.059 ns below sign-off's hierarchical
figure, inside the top ECO's hold margin of 0.10 ns. Setup agrees to the
picosecond on the top's worst path. Setup fails in both on the top's host
read-data paths, which are listed in ``signoff/pending``.

Runs 41 and 45, output hold
===========================

In run 41 flat timing read hold +0.008 ns at the fast corner in func, while the
top's sign-off read +0.099 ns. The flat script's worst path
(``build/own/sta/flat_boundary_func_fast.rpt``) and sign-off's report of the
same port (``timing/func/fast_1p32V_m40C/hold.rpt``) were compared. The worst
flat path is an output of the waveform bus, whose -0.3 ns hold budget is
referenced to the mean clock arrival by ``at_mean_arrival``::

    flat:      u_part3/u_playback/wave_out_reg[118] -> wave_out[502]
               arrival 1.687   reference u_part2/u_demod/amp_lane1_reg[11]/CLK at 1.329   slack +0.008
    sign-off:  u_part3 -> wave_out[486]
               arrival 1.698   reference u_sequencer/cfg_addr_reg[18]/CLK at 1.247      slack +0.101
    sign-off:  wave_out[502]                                                            slack +0.104

The data arrives within 0.011 ns in both. The difference is the reference pin.
Sign-off sees only the top's registers, so the mean that ``at_mean_arrival``
finds is the top's (1.247 ns at the fast corner). The flat run sees every
register of both levels, whose mean lies 0.082 ns later (1.329 ns), in the
partitions' deeper trees. The output budget then counts from a later edge, and
hold at the bus reads about 0.09 ns worse. The flat figure is the stricter
reading of the specification's output budget, and it passes. No view or derate
fault was found on this path. The other flat hold paths of run 41 were not
compared.

Run 45 reads +0.005 ns in the same place, at ``wave_out[102]`` from
``u_part0/u_playback/wave_out_reg[102]``, with the flat reference at
``u_part1/u_demod/capture_address_reg[5]/CLK`` (1.328 ns), while sign-off
reads +0.097 ns at the top.
