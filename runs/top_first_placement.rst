.. ------------------------------------------------------------------
.. top_first_placement.rst : first placement of hpd_top
.. ------------------------------------------------------------------

===============================
First placement of hpd_top
===============================

1. Result
=========

The top was placed with ``make place-top`` against the placed partition's
abstract (LEF from the placed database, a slow-corner Liberty view written in a
session of its own). Its worst slack misses the -0.375 ns target, and the run
stays open.

The worst paths as the placement report gives them are these:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk_core)
   Endpoint: u_part3 (rising edge-triggered flip-flop clocked by clk_mon3)
   Path Group: clk_mon3
   wns max -3.369

2. Diagnosis
============

Every failing endpoint is a partition's clk_mon pin reached from ``scan_en`` or
``test_mode``, which the flow SDC leaves free so that shift paths get hold
repair. The partition's own SDC bounds these inputs against clk_mon, but the top
flow SDC has no matching bound at the partition pins, so the timer treats them
as single-cycle clk_core to clk_mon paths. This is a gap in the constraints and
not a layout fault. The top's own clk_core paths reached -0.284 ns at two lanes,
on ``u_sequencer/tpl_host_index_reg[3]`` into the per-partition settings copies.

3. Next
=======

The top flow SDC gets the same bound on scan_en and test_mode into the
partitions as the partition SDC, and the sequencer's host index register is
pipelined if the clk_core paths stay near the target after the clock tree.
