.. ------------------------------------------------------------------
.. partition_clock_tree.rst : partition clk_core tree, runs 35 to 37
.. ------------------------------------------------------------------

==========================================
Partition clock tree, runs 35 to 37
==========================================

The project's clock report failed the partition's clk_core skew in run 35 at
0.623 ns against 0.6 ns, with the tree 3.145 ns deep from the partition pin where
the clocking plan gives it about 1.8 ns.

Reading the tree
================

Cells between the pin and each register of run 35, counted from the routed
database (``final.odb``), are listed below.

+--------------------+-------------------+-----------------+------------------+
| Flops              | Below the gate    | Above the gate  | Branch           |
+====================+===================+=================+==================+
| 1,177              | 11                | 3               | playback groups  |
+--------------------+-------------------+-----------------+------------------+
| 768                | 10                | 4               |                  |
+--------------------+-------------------+-----------------+------------------+
| 425                | 7                 | 10              |                  |
+--------------------+-------------------+-----------------+------------------+
| 117                | no gate, 21 to 22 |                 | ungated          |
+--------------------+-------------------+-----------------+------------------+

The tree builder splits a net in two at every level of its H-tree and puts a
buffer at each split, so 769 flops of one playback gate sat under
``clkbuf_0`` to ``clkbuf_5`` and two repeaters, eleven cells deep, where
clusters of eight, the kit's fanout limit, need four. The builder then matched
every other branch to the deepest one with ``delaybuf`` chains, and the
project's branch balance added ``clock_delay`` cells, so the ungated flops passed
21 cells. The latest register (``u_rebuild/r0_harm_q_reg[0]``) saw::

    clkbuf_0 .. clkbuf_1_0_1 (0.26 ns slew, 3 loads)   1.014
    delaybuf_31, delaybuf_30                            0.57 ns
    u_cg_rebuild (slgcp_1)                              9.176
    clkbuf_0 .. clkbuf_5_30_0, clkbuf_leaf_34           10.289   (3.145 from the pin)

Fix
===

``flow/tree_part.tcl`` now removes the builder's buffers below the clk_core pin
and builds the tree itself:

- the flops below each gate are split by position into groups of at most eight
  and no wider than 100 um, level by level, four levels for every gate;
- the ungated flops get leaves of the same kind, each behind a chain of five
  buffers in place of a gate and its levels;
- the gates and the ungated chains hang on a star from buffers beside the pin,
  with repeaters on wires over 400 um;
- the balance pads every cone of flops that is more than 0.15 ns ahead of the
  latest, at the highest clock cell that holds only early flops, one
  sg13g2_buf_2 a round.

Run 36 had the first two points with a trunk built like the branches and the
balance at the gates only. Its trunk sent the ungated flops 400 um south and
back, one gate's branch kept a spread of 0.37 ns, and the routed skew was worse
(0.812 ns).

Before and after
================

The figures below come from ``scripts/sta_check.py clock hpd_part`` at the slow
corner on each run's sign-off netlist and parasitics. Run 35 was timed with the
kit's cell Liberty, runs 36 and 37 with the platform's (see
flat_against_hierarchical.rst).

+------------------------------+-----------+-----------+-----------+
| Figure                       | Run 35    | Run 36    | Run 37    |
+==============================+===========+===========+===========+
| clk_core skew (limit 0.6 ns) | 0.623     | 0.812     | 0.266     |
+------------------------------+-----------+-----------+-----------+
| earliest flop (ns)           | 2.522     | 1.697     | 1.741     |
+------------------------------+-----------+-----------+-----------+
| latest flop (ns)             | 3.145     | 2.688     | 2.190     |
+------------------------------+-----------+-----------+-----------+
| mean latency for the top (ns)| 2.467     | 1.910     | 1.771     |
+------------------------------+-----------+-----------+-----------+
| clk_mon insertion, skew (ns) | 1.897,    | 2.282,    | 2.299,    |
|                              | 0.155     | 0.219     | 0.222     |
+------------------------------+-----------+-----------+-----------+

The top's figures with the shorter tree are given in the README (run 37).

What is open
============

The ECO stage of run 37 kept its third round with setup at -0.097 ns on
``u_playback/g_element[2].count_reg[1]`` to ``u_playback/wave_out_reg[35]``, a
path through a chain of sg13g2_buf_1 fanout buffers with slews up to 0.87 ns, and
sign-off failed the partition on that one endpoint.
