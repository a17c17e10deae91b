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

3. Fix and result
=================

The top flow SDC now bounds ``scan_en`` and ``test_mode`` into the clk_mon
domains at one clk_core period with no hold check, as the partition's SDC does
for its own clk_core to clk_mon crossings. That left one failing group:

.. code-block:: text

   Startpoint: hresetn (input port clocked by hclk)
   Endpoint: u_ahb_regs/hrdata_reg[1] (recovery check against rising-edge clock hclk)
   23.000   input external delay
   -0.377   slack (VIOLATED)

The specification had allowed ``hresetn`` to rise up to 2 ns before the next
``hclk`` edge, which leaves 2 ns, less 0.75 ns of uncertainty and 0.33 ns of
recovery, for a reset net that reaches every AHB-side flop. The release window
is now that of the other AHB inputs (2.0 to 13.75 ns after the edge), in the
specification, the interface tables, the SDC and the sign-off port entry.

The runs before and after are compared below.

+---------------------------------------+----------+----------+
| Top run                               | WNS (ns) | TNS (ns) |
+=======================================+==========+==========+
| run 5, first placement                | -3.369   | -27.86   |
+---------------------------------------+----------+----------+
| scan_en and test_mode bounded         | -0.377   | -5.93    |
+---------------------------------------+----------+----------+
| run 6, hresetn window of the AHB      | +0.485   | 0        |
+---------------------------------------+----------+----------+

Both levels now meet the placed target of -0.375 ns. Nothing beyond placement
was run, and the partition view that the top reads is a placed, ideal-clock
estimate.

4. After the AHB slave fix
==========================

The AHB slave and bridge were changed so that a core-side transfer cut by
``rst_core_n`` ends within two ``hclk`` cycles (commit message of that fix). The
top was placed again (run 7) and its worst path moved into the sequencer:

.. code-block:: text

   Startpoint: u_sequencer/tpl_host_index_reg[2]
   Endpoint: u_sequencer/cfg_gain_i_reg[63]
   7.038   data arrival time
   -0.126  slack (VIOLATED)

The host write decode fans out to the four copies of the loop settings, which sit
above their partitions across about 4 mm of the top band, so the path is mostly
wire and buffering (1.2 ns in one nand2 driving 0.21 pF). It is inside the
placed target. The fix planned for the clock-tree stage is a registered write
strobe per copy, placed beside it, which moves the decode out of the long path.
