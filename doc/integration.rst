===========================
ITASCA-HPD chip integration
===========================

1. Design
=========

The HPD is delivered as the hardened block ``hpd_top``, 3,900 um by 1,710 um in
IHP SG13G2, with its four partitions ``u_part0`` to ``u_part3`` inside. It takes
``clk_core`` from the chip clock generator, the 32 fire strobes from the transmit
beamformer and the forwarded clocks and data of four monitor ADCs. It drives 512
bits of waveform samples per cycle to the driver bank and is programmed over an
AHB-Lite slave at 40 MHz. The block has one supply domain (``VDD`` and ``VSS``,
1.2 V). The function, the budgets and the register map are given in the
specification and the interface specification.

2. Instantiation
================

The RTL is in ``rtl/``, one module per file. The package ``hpd_pkg`` must be
compiled first. Simulation needs the standard-cell and SRAM Verilog models of the
IHP SG13G2 kit. The number of MAC lanes (``MAC_LANES``) is a package constant, not
a parameter. The delivered block is built with one value, which software reads from
``CONFIG``. The block is instantiated as follows.

.. code-block:: systemverilog

    hpd_top u_hpd (
      .clk_core   (clk_core),
      .rst_core_n (rst_core_n),
      .hclk       (hclk),
      .hresetn    (hresetn),
      .clk_mon0   (adc0_clk),
      .clk_mon1   (adc1_clk),
      .clk_mon2   (adc2_clk),
      .clk_mon3   (adc3_clk),
      .rst_mon0_n (adc0_rst_n),
      .rst_mon1_n (adc1_rst_n),
      .rst_mon2_n (adc2_rst_n),
      .rst_mon3_n (adc3_rst_n),
      .mon0_data  (adc0_data),
      .mon1_data  (adc1_data),
      .mon2_data  (adc2_data),
      .mon3_data  (adc3_data),
      .fire       (tx_fire),
      .wave_out   (tx_wave),
      .hsel       (hpd_hsel),
      .haddr      (ahb_haddr[15:0]),
      .htrans     (ahb_htrans),
      .hwrite     (ahb_hwrite),
      .hsize      (ahb_hsize),
      .hwdata     (ahb_hwdata),
      .hready     (ahb_hready),
      .hrdata     (hpd_hrdata),
      .hreadyout  (hpd_hreadyout),
      .hresp      (hpd_hresp),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .scan_in    (hpd_scan_in),
      .scan_out   (hpd_scan_out)
    );

The block decodes ``haddr[15:0]`` only, so the chip decoder gives it a 64 KB
region through ``hsel``.

3. Clocks and resets
====================

The clocks must meet the requirements below.

+------------------------+------------+--------------------------+----------------------------------------------------+
| Clock                  | Frequency  | Source                   | Requirement                                        |
+========================+============+==========================+====================================================+
| clk_core               | 133.33 MHz | chip clock generator     | runs whenever rst_core_n is high and during every  |
|                        |            |                          | reset. The block inserts up to 5.1 ns (design      |
|                        |            |                          | target 3.1 ns), and the clock report gives the     |
|                        |            |                          | latency at each regional gate.                     |
+------------------------+------------+--------------------------+----------------------------------------------------+
| clk_mon0 to clk_mon3   | 50 MHz     | forwarded by monitor ADC | asynchronous to every other clock. It may stop,    |
|                        |            | p with its data          | and a capture then times out.                      |
+------------------------+------------+--------------------------+----------------------------------------------------+
| hclk                   | 40 MHz     | AHB-Lite fabric          | asynchronous to every other clock                  |
+------------------------+------------+--------------------------+----------------------------------------------------+
| all clock ports in     | 25 MHz     | tester                   | one synchronous group                              |
| shift                  |            |                          |                                                    |
+------------------------+------------+--------------------------+----------------------------------------------------+

The resets must meet the requirements below.

+--------------------------+------------------+----------------------------------------------------------+
| Reset                    | Minimum low time | Release                                                  |
+==========================+==================+==========================================================+
| rst_core_n               | 100 ns           | at any time, synchronized inside                         |
+--------------------------+------------------+----------------------------------------------------------+
| rst_mon0_n to rst_mon3_n | 100 ns           | at any time, synchronized inside                         |
+--------------------------+------------------+----------------------------------------------------------+
| hresetn                  | 100 ns           | synchronously to hclk, 2.0 to 13.75 ns after an hclk     |
|                          |                  | rising edge at the pin, like the other AHB inputs        |
|                          |                  |                                                          |
+--------------------------+------------------+----------------------------------------------------------+

The minimum of 100 ns (4 ``hclk``, 5 ``clk_mon`` and 13.3 ``clk_core`` periods)
holds with all clocks running. ``hresetn`` must come from a flop of the reset
controller clocked by ``hclk``, because the AHB slave uses it without a
synchronizer so that it can accept a transfer in the first cycle after the
release. ``rst_core_n`` and ``rst_mon<p>_n`` may come from any source. Each reset
may be applied alone, and the specification (section 3.5) describes what a reset
of one domain alone does.

SRAM contents survive every reset. After power-up the templates, coefficients and
waveforms are undefined, and the elements must not be fired before the first
rebuild (section 8).

4. Monitor ADC and clk_mon forwarding
=====================================

Each monitor ADC forwards its clock ``clk_mon<p>`` with its data ``mon<p>_data``.
The clock and the 24 data bits must be routed as a matched group to the south-edge
pins beside partition p. At the pins the data must be valid from 8.0 ns after a
rising edge of ``clk_mon<p>`` until 1.0 ns after the next one. The block samples on
the falling edge of its own ``clk_mon<p>`` tree (up to 2.7 ns), which keeps the
sampling edge inside that window. Lane 0 is in ``[11:0]`` and lane 1 in
``[23:12]``, signed 12-bit. The system multiplexes each ADC lane onto one element
per firing. Software tells the block which element each lane watches through
``CTRL.LANE0`` and ``CTRL.LANE1``, the same element index within every partition.

5. Port budgets
===============

The specification's port budgets are listed below. All hold in mode func at the
slow corner with OCV, and hold is also met at the fast corner.

+--------------------+--------------------------------+--------------------------+----------------------------------+
| Interface          | Ports                          | Edge                     | Budget                           |
+====================+================================+==========================+==================================+
| waveform out       | wave_out[511:0], element e in  | south, in partition      | output delay 3.0 ns max and -0.3 |
|                    | [16e+15:16e]                   | order                    | ns min against clk_core          |
+--------------------+--------------------------------+--------------------------+----------------------------------+
| monitor ADC p      | clk_mon<p>, mon<p>_data[23:0]  | south, beside partition  | data valid 1.0 to 8.0 ns after   |
|                    |                                | p                        | clk_mon<p> rises, at the pin     |
+--------------------+--------------------------------+--------------------------+----------------------------------+
| fire strobes       | fire[31:0]                     | north, [15:0] west and   | input delay 3.4 ns against       |
|                    |                                | [31:16] east of the      | clk_core                         |
|                    |                                | template SRAMs           |                                  |
+--------------------+--------------------------------+--------------------------+----------------------------------+
| AHB inputs         | hsel, haddr, htrans, hwrite,   | north, west              | input delay 13.75 ns against     |
|                    | hsize, hwdata, hready          |                          | hclk                             |
+--------------------+--------------------------------+--------------------------+----------------------------------+
| AHB outputs        | hrdata, hreadyout, hresp       | north, west              | output delay 12.5 ns against     |
|                    |                                |                          | hclk                             |
+--------------------+--------------------------------+--------------------------+----------------------------------+
| AHB reset          | hresetn                        | north, west              | release 2.0 to 13.75 ns after    |
|                    |                                |                          | hclk rises                       |
+--------------------+--------------------------------+--------------------------+----------------------------------+
| core clock and     | clk_core, rst_core_n           | north centre             | insertion up to 5.1 ns inside    |
| reset              |                                |                          | the block                        |
+--------------------+--------------------------------+--------------------------+----------------------------------+
| scan               | scan_en, test_mode,            | north, west              | shift mode, 25 MHz               |
|                    | scan_in[9:0], scan_out[9:0]    |                          |                                  |
+--------------------+--------------------------------+--------------------------+----------------------------------+

The waveform output and the fire strobes are timed against ``clk_core`` at the
block pin. The chip clock generator balances the driver bank and the beamformer
against the insertion of the block.

6. Scan chains
==============

The block has ten scan chains. In shift, every clock port carries the 25 MHz scan
clock, and ``scan_en`` and ``test_mode`` are 1. In func both must be 0. The chains
are listed below.

+--------+--------------+---------------+------------+-------------------------------+
| Chain  | scan_in      | scan_out      | Clock port | Contents                      |
+========+==============+===============+============+===============================+
| 0 to 3 | scan_in[p]   | scan_out[p]   | clk_core   | clk_core flops of partition p |
+--------+--------------+---------------+------------+-------------------------------+
| 4 to 7 | scan_in[4+p] | scan_out[4+p] | clk_mon<p> | clk_mon flops of partition p  |
+--------+--------------+---------------+------------+-------------------------------+
| 8      | scan_in[8]   | scan_out[8]   | clk_core   | clk_core flops of the top     |
+--------+--------------+---------------+------------+-------------------------------+
| 9      | scan_in[9]   | scan_out[9]   | hclk       | hclk flops of the top         |
+--------+--------------+---------------+------------+-------------------------------+

No chain crosses a clock domain, so the chip test controller may drive each chain
from its own clock port. The chain lengths are recorded in ``runs/`` after scan
insertion.

7. Power
========

The block grid is on TopMetal2, in horizontal straps that are the supply pins of
``hpd_top`` in its abstract. Inside, each partition carries its own grid on Metal5
and TopMetal1, with its supply pins on TopMetal1 joined to the TopMetal2 straps.
The block uses every routing layer up to TopMetal2, so no chip signal or supply
can cross it. The static IR-drop limit is 3% per rail (36 mV at 1.2 V), measured
from the block pins. It is divided as 2.0% inside a partition and 1.0% at the top,
because the drops of the two levels add. The drop of the chip grid up to the block
pins must be budgeted by the chip.

8. Software bring-up
====================

The host brings the block up in the steps below. The register map is in the
interface specification, section 4.

1. Release ``hresetn``, ``rst_core_n`` and ``rst_mon0_n`` to ``rst_mon3_n``.
2. Read ``ID`` (0x4850_4401) and ``CONFIG``, and wait until ``HSTATUS.CORE_RESET``
   is 0.
3. Write the templates of the shapes in use. Sample n of shape s takes two writes,
   ``{harm_i, base}`` to ``0x1000 + 0x800 s + 8 n`` and ``harm_q`` to the next word.
4. Write the coefficients of the setups in use, ``{c_q, c_i}`` of element e of
   partition p for setup s to ``0x2000 + 0x200 p + 0x20 s + 4 e``.
5. Write ``CAP_DELAY``, ``STEP_MON``, ``STEP_CORE``, ``PHASE_START``, ``GAIN``,
   ``TISSUE`` and, if needed, ``TIMEOUT``. The specification (section 2.9) gives
   the phase steps and the gain bound.
6. Write ``CTRL`` with ``SETUP``, ``SHAPE``, ``LANE0`` and ``LANE1``, and RUN and
   ADAPT at 0.
7. Write 1 to ``CMD.REBUILD`` and poll ``SEQ_STATUS`` until ``BUSY`` is 0. The
   rebuild takes about 16.5 us.
8. Write ``CTRL`` with RUN at 1. The beamformer may then fire.
9. Write ``CTRL`` with RUN and ADAPT at 1 to start adaptation.

During operation, ``PART_STATUS`` shows convergence per element and the sticky
flags ``overrun``, ``capture_missed`` and ``capture_aborted``, which are cleared by
writing 1. ``AMP`` shows the last measured amplitudes, and ``SEQ_STATUS.LOOPS``
counts the loops.

To change setup, write ``CTRL.SETUP`` (and ``SHAPE``) and then 1 to
``CMD.REBUILD``. The rebuild waits for the current loop to end. A firing during
the rebuild plays zeros and sets ``overrun``, so the beamformer should pause until
``SEQ_STATUS`` shows ``REBUILDING`` and ``REBUILD_PENDING`` at 0. To stop, clear
ADAPT and then RUN. When the last loop has ended the block is idle, with all
regional clock gates closed.

An ERROR response while ``HSTATUS.CORE_RESET`` is 1 means the core side is in
reset, and the transfer can be repeated after it. ``HSTATUS.ABORT`` reports a
transfer cut short by a core reset. It is cleared by writing 1, and the transfer
should be repeated.

9. Hand-off views
=================

The Makefile builds each view from the routed database of its level. The views
are listed below.

+---------+-------------------+--------------------------------------------------+
| View    | Levels            | Content                                          |
+=========+===================+==================================================+
| GDS     | hpd_top, hpd_part | routed layout, hpd_top containing the partitions |
+---------+-------------------+--------------------------------------------------+
| LEF     | hpd_top, hpd_part | abstract with pins, obstructions and supply pins |
+---------+-------------------+--------------------------------------------------+
| Liberty | hpd_top, hpd_part | timing model at the slow and fast corners        |
+---------+-------------------+--------------------------------------------------+
| netlist | hpd_top, hpd_part | Verilog gate-level netlist with scan chains      |
+---------+-------------------+--------------------------------------------------+
| SPEF    | hpd_top, hpd_part | extracted parasitics                             |
+---------+-------------------+--------------------------------------------------+
| SDC     | hpd_top, hpd_part | constraints for mode func and mode shift         |
+---------+-------------------+--------------------------------------------------+

A clock report with the latency at every regional gate and the skew per level goes
with the views.

10. Status
==========

Nothing is signed off yet. The hand-off views are produced by the later flow
stages (routing, extraction and sign-off) and are not yet delivered. Until they
are, this document and the port budgets of the specification are the basis for
chip planning. The die size and the cell counts are planned figures. The partition cell
count of 16,000 stands until the first synthesis is recorded in ``runs/``, and the
outline may change at RTL freeze. The README gives the results table, which shows
the stages that have run and their figures.
