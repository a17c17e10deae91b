===========================
ITASCA-HPD chip integration
===========================

1. Design
=========

The HPD is delivered as the hardened block ``hpd_top``, 4,302.72 um by 1,874.88 um
in IHP SG13G2 (release 1.5, run 55), with its four partitions ``u_part0`` to
``u_part3`` inside. Release 1.5 is not signed off, because one of the project's own
checks fails (section 12). It takes ``clk_core`` from the chip clock generator, the 32 fire strobes from the transmit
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

3. Hand-off views
=================

``make handoff`` writes the views of both levels from their routed databases into
``build/handoff/hpd_top/`` and ``build/handoff/hpd_part/``. The views are built,
not kept in the repository, and the target fails when any of them is missing or
empty. Each file is named by level, corner or mode, as listed below for
``hpd_top``. The partition's files follow the same pattern, and the chip needs them
only to read the GDS and netlist of ``hpd_top`` in full.

+------------------------------+------------------------------------------------------------+
| File                         | Content                                                    |
+==============================+============================================================+
| hpd_top.gds                  | routed layout, the four partitions and the kit's SRAMs     |
|                              | included                                                   |
+------------------------------+------------------------------------------------------------+
| hpd_top.lef                  | abstract with signal and supply pins, every layer from     |
|                              | Metal1 to TopMetal2 obstructed over the whole die, each    |
|                              | input pin with the gate area behind it                     |
+------------------------------+------------------------------------------------------------+
| hpd_top.v                    | gate-level netlist with the scan chains, partitions as     |
|                              | instances of hpd_part                                      |
+------------------------------+------------------------------------------------------------+
| hpd_top_slow.lib,            | timing view at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C, |
| hpd_top_typical.lib,         | each written with one corner loaded and without input      |
| hpd_top_fast.lib             | drivers, on the partition's view of the same corner        |
+------------------------------+------------------------------------------------------------+
| hpd_top_slow.spef,           | extracted parasitics, the nominal extraction with its      |
| hpd_top_typical.spef,        | capacitance scaled by 1.12, 1 and 0.88, as sign-off reads  |
| hpd_top_fast.spef            | it                                                         |
+------------------------------+------------------------------------------------------------+
| hpd_top_func.sdc,            | constraints of each mode, written out by the timer with    |
| hpd_top_shift.sdc            | every reference pin resolved                               |
+------------------------------+------------------------------------------------------------+

The constraint files need the netlist, because each port budget names the clock
pin of a register near the mean clock arrival as its reference (section 8). The
Liberty views carry the block's clock insertion in their arcs and must be timed
with propagated clocks. With ideal clocks the timer takes the view's clock-tree
arc (1.39 ns on ``clk_core`` at the slow corner, run 35) for the insertion, which
is not the insertion to the registers. The views carry no derate, so the chip must
give the ``hpd_top`` cell the 5% on-chip variation of every other cell.

``make handoff-check`` times the top's view in a wrapper against the routed netlist
with the run's parasitics, on the same port budgets. On run 55's database, with
the view derated by 5%, clock-to-output of ``wave_out`` and ``hrdata`` came within
0.062 ns of the netlist at the slow corner and 0.015 ns at the fast corner, and
the output slacks within 0.062 ns (runs/excerpts/handoff_check_run55.txt). The
input checks of the view are slightly optimistic, because a derate does not
reach a setup or hold check. The worst input setup slack read up to 0.17 ns
better than the netlist at the slow corner (the fire strobes and the AHB
inputs), and 1.43 ns better on ``hresetn``, whose checks stand for the synchronizers of two clocks. A chip that times the block's inputs close to their
budgets should use the netlist and parasitics.

4. Pins
=======

Every signal pin is on Metal4, at the north or south die edge, and the supply pins
are on TopMetal2. The pins of run 35 are listed below by edge, x counted from the
west die edge.

+------------+---------------------------------------+-------+----------------------+
| Edge       | Ports                                 | Layer | x (um)               |
+============+=======================================+=======+======================+
| north      | scan_in[9:0], scan_out[9:0], scan_en, | Metal4| 852.00 to 1,184.16   |
|            | test_mode, hclk, hresetn, hsel,       |       |                      |
|            | haddr, htrans, hwrite, hsize, hwdata, |       |                      |
|            | hready, hrdata, hreadyout, hresp      |       |                      |
+------------+---------------------------------------+-------+----------------------+
| north      | fire[31:0], either side of the        | Metal4| 1,470.24 to 2,844.00 |
|            | template SRAMs                        |       |                      |
+------------+---------------------------------------+-------+----------------------+
| north      | clk_core                              | Metal4| 2,151.36             |
+------------+---------------------------------------+-------+----------------------+
| north      | rst_core_n                            | Metal4| 2,191.20             |
+------------+---------------------------------------+-------+----------------------+
| south      | wave_out[128p+127:128p] under         | Metal4| 724.32 to 4,058.40   |
|            | partition p                           |       | in all               |
+------------+---------------------------------------+-------+----------------------+
| south      | clk_mon0, rst_mon0_n, mon0_data[23:0] | Metal4| 914.40 to 938.40     |
+------------+---------------------------------------+-------+----------------------+
| south      | clk_mon1, rst_mon1_n, mon1_data[23:0] | Metal4| 1,984.80 to 2,008.80 |
+------------+---------------------------------------+-------+----------------------+
| south      | clk_mon2, rst_mon2_n, mon2_data[23:0] | Metal4| 3,080.16 to 3,104.16 |
+------------+---------------------------------------+-------+----------------------+
| south      | clk_mon3, rst_mon3_n, mon3_data[23:0] | Metal4| 4,150.56 to 4,174.56 |
+------------+---------------------------------------+-------+----------------------+

The pins are placed by ``flow/pins.tcl``. The west and east edges carry no pin.

5. Power grid
=============

The block has one supply domain, ``VDD`` and ``VSS`` at 1.2 V. Its supply pins are
horizontal TopMetal2 straps over the full width of the die (x 1.92 um to
4,300.80 um), 3.0 um wide, 47 for each net at a pitch of 40.0 um, ``VSS`` 5.0 um
below each ``VDD`` strap (run 35). The chip grid must join every strap, from
TopMetal2 or from a layer above, along its length. Inside, the top's vertical
TopMetal1 straps tie the TopMetal2 straps to the rails of the top rows, and each
partition joins them through its own TopMetal1 supply pins. The kit's SRAM
supplies ``VDD!`` and ``VDDARRAY!`` are tied to ``VDD`` and ``VSS!`` to ``VSS``
inside the block.

The static IR-drop limit of 3% per rail (36 mV at 1.2 V) is measured from the
block's pins. It is divided as 2.0% (24 mV) inside a partition and 1.0% (12 mV)
at the top, because the drops of the two levels add at a partition cell. Run 55
measured 0.076% in the partition and 0.061% at the top (sign-off). The rows
between the partitions and the top band's lowest TopMetal1 strap hold no cells
but the antenna diodes of the partitions' north pins, which draw no current,
because their rails reach the grid only at the die's ends. The drop of the
chip grid up to the TopMetal2 straps must be budgeted by the chip.

The block is routed on Metal1 to TopMetal1 and carries its supply on TopMetal2, so
its abstract obstructs every layer from Metal1 to TopMetal2 over the whole die.
No chip signal or supply may cross the block, and chip routing reaches each pin
on Metal4 from outside the die edge. No keep-out beyond the die edge is needed by
the block.

OpenROAD writes abstracts without antenna values, so the hand-off abstract of
each level is given them afterwards (``flow/abstract_antenna.py``). Every input
pin carries ``ANTENNAGATEAREA``, the summed gate area of its loads in the routed
database, so that the chip's antenna repair can judge the wire that it lays to
the pin. ``htrans[0]`` reaches no gate and carries none. Output pins carry no
diffusion area, so a checker treats the chip's nets from them as unprotected,
which errs on the safe side. The top is built on the partition's abstract with
the same values.

6. Clocks and resets
====================

The clocks enter at the pins of section 4. Their insertion from the pin to the
registers, measured on run 55 with sign-off's parasitics at the slow corner
(``hclk`` on run 37), is listed below; ``doc/clock_report.rst`` gives the full figures at the slow and fast
corners. The chip clock generator must balance the logic that talks to the block
against these figures.

+-------------------+-----------------+----------------------+-----------------+-----------------+
| Clock             | Period          | Source               | Insertion (ns)  | Skew (ns)       |
+===================+=================+======================+=================+=================+
| clk_core          | 7.5 ns          | chip clock generator | top registers   | 0.281 top,      |
|                   | (133.33 MHz)    |                      | 2.787 to 3.361, | 0.198 in a      |
|                   |                 |                      | partition       | partition,      |
|                   |                 |                      | registers up to | top to          |
|                   |                 |                      | 3.429           | partition up to |
|                   |                 |                      |                 | 0.349           |
+-------------------+-----------------+----------------------+-----------------+-----------------+
| clk_mon0 to       | 20 ns (50 MHz)  | monitor ADC p,       | up to 2.055     | 0.306           |
| clk_mon3          |                 | forwarded with its   |                 |                 |
|                   |                 | data                 |                 |                 |
+-------------------+-----------------+----------------------+-----------------+-----------------+
| hclk              | 25 ns (40 MHz)  | AHB-Lite fabric      | 0.495 to 0.557  | 0.009           |
+-------------------+-----------------+----------------------+-----------------+-----------------+
| every clock port  | 40 ns (25 MHz)  | tester               | as above        | as above        |
| in shift          |                 |                      |                 |                 |
+-------------------+-----------------+----------------------+-----------------+-----------------+

The ``clk_core`` specification allows 5.1 ns of insertion, 0.6 ns of skew in a
level and 0.8 ns from top to partition, and run 55 meets all three. ``clk_mon<p>``
reaches only partition p, and the clocks are asynchronous to each other in func.

The resets are active low and asserted asynchronously. The requirements are
listed below. Every reset must be held low for at least 100 ns with ``clk_core``,
every ``clk_mon<p>`` and ``hclk`` running, which is 4 ``hclk``, 5 ``clk_mon`` and
13.3 ``clk_core`` periods. The specification (section 3.6) derives the figure.

+--------------------------+------------------+----------------------------------------------------+
| Reset                    | Minimum low time | Release                                            |
+==========================+==================+====================================================+
| rst_core_n               | 100 ns           | at any time, synchronized inside, and within one   |
|                          |                  | clk_core period (7.5 ns) of the pin at every       |
|                          |                  | synchronizer                                       |
+--------------------------+------------------+----------------------------------------------------+
| rst_mon0_n to rst_mon3_n | 100 ns           | at any time, synchronized inside                   |
+--------------------------+------------------+----------------------------------------------------+
| hresetn                  | 100 ns           | from a flop of the reset controller on hclk, 2.0   |
|                          |                  | to 13.75 ns after an hclk rising edge at the pin   |
+--------------------------+------------------+----------------------------------------------------+

At power-up all resets are asserted together while the clocks start. They may
then be released in any order, ``hresetn`` in its window. The AHB slave accepts a
transfer in the first ``hclk`` cycle after the release of ``hresetn``, and the
core side is ready when ``HSTATUS.CORE_RESET`` reads 0 (section 11). Each reset
may also be applied alone later, with the effects given in the specification
(section 3.5). ``hresetn`` is used without a synchronizer, so it must never come
from an asynchronous source. SRAM contents survive every reset. After power-up
the templates, coefficients and waveforms are undefined, and the elements must not
be fired before the first rebuild.

7. Monitor ADC and clk_mon forwarding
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

8. Port budgets
===============

In func every budget counts from the clock's mean arrival at the block's
registers, the partitions' included, and the func constraints name a register
near that mean as the reference pin. Timed on the partitions' views, as sign-off
and the hand-off constraints time the block, they name the top register nearest
the mean of the top's registers. Timed flat, they name the register nearest the
mean of all. For ``clk_core`` the second lies later, on run 55 by 0.080 ns at
the slow corner and 0.064 ns at the fast corner, and the block meets every
``clk_core`` budget counted from either. Counted from the clock pin, a budget is therefore later by that
register's insertion. On the run 35 database at the slow corner this was 3.579 ns
early and 4.025 ns late for ``clk_core`` and 0.491 ns early and 0.569 ns late for
``hclk`` (``make handoff-check``). The ``clk_mon<p>`` budgets count from the clock
pin. The func budgets are listed below. All hold at the slow corner with 5% OCV,
and hold is also met at the fast corner.

+--------------------+--------------------------------+------------+-------------------+-------------------+
| Interface          | Ports                          | Clock      | Max (ns)          | Min (ns)          |
+====================+================================+============+===================+===================+
| waveform out       | wave_out[511:0], element e of  | clk_core   | output delay 3.0  | output delay -0.3 |
|                    | partition p in                 |            |                   |                   |
|                    | [128p+16e+15:128p+16e]         |            |                   |                   |
+--------------------+--------------------------------+------------+-------------------+-------------------+
| fire strobes       | fire[31:0]                     | clk_core   | input delay 3.4   | input delay 3.4   |
+--------------------+--------------------------------+------------+-------------------+-------------------+
| monitor ADC p      | mon<p>_data[23:0]              | clk_mon<p> | input delay 8.0   | input delay 1.0   |
+--------------------+--------------------------------+------------+-------------------+-------------------+
| AHB inputs         | hsel, haddr, htrans, hwrite,   | hclk       | input delay 13.75 | input delay 13.75 |
|                    | hsize, hwdata, hready          |            |                   |                   |
+--------------------+--------------------------------+------------+-------------------+-------------------+
| AHB outputs        | hrdata, hreadyout, hresp       | hclk       | output delay 12.5 | output delay 0.0  |
+--------------------+--------------------------------+------------+-------------------+-------------------+
| AHB reset          | hresetn                        | hclk       | input delay 13.75 | input delay 0.5   |
+--------------------+--------------------------------+------------+-------------------+-------------------+
| scan, clk_core     | scan_in and scan_out [3:0],    | clk_core   | 1.0               | 0.0               |
|                    | [8]                            |            |                   |                   |
+--------------------+--------------------------------+------------+-------------------+-------------------+
| scan, clk_mon      | scan_in and scan_out [4+p]     | clk_mon<p> | 1.0               | 0.0               |
+--------------------+--------------------------------+------------+-------------------+-------------------+
| scan, hclk         | scan_in[9], scan_out[9]        | hclk       | 1.0               | 0.0               |
+--------------------+--------------------------------+------------+-------------------+-------------------+
| resets             | rst_core_n, rst_mon0_n to      | none       | 7.5 to every      | not checked       |
|                    | rst_mon3_n                     |            | synchronizer      |                   |
+--------------------+--------------------------------+------------+-------------------+-------------------+

The inputs see a ``sg13g2_buf_4`` driver and the outputs a load of 0.020 pF. In
func ``scan_en`` and ``test_mode`` are held at 0, so the scan budgets only bound
the static scan ports.

In shift the tester drives and strobes every data pin 10 ns from the 40 ns scan
clock, each way, with a minimum of 0. The AHB ports, ``hresetn`` and
``scan_in[9]``/``scan_out[9]`` count from ``hclk``, ``mon<p>_data`` and chain
4+p from ``clk_mon<p>``, and the rest from ``clk_core``. The resets are moved only
while the scan clock is held and reach every flop within 20 ns. ``scan_en`` and
``test_mode`` are held at 1.

9. Scan
=======

The block has ten scan chains. In shift, every clock port carries the 25 MHz scan
clock, ``scan_en`` and ``test_mode`` are 1, the clock gates are forced on and the
reset synchronizers pass their pin through. In func both controls must be 0. The
chains of run 55 (``scripts/scan_shift.py``) are listed below.

+--------+--------------+---------------+------------+-------+--------------------------------+
| Chain  | scan_in      | scan_out      | Clock port | Flops | Contents                       |
+========+==============+===============+============+=======+================================+
| 0 to 3 | scan_in[p]   | scan_out[p]   | clk_core   | 3,451 | clk_core flops of partition p  |
|        |              |               |            | each  |                                |
+--------+--------------+---------------+------------+-------+--------------------------------+
| 4 to 7 | scan_in[4+p] | scan_out[4+p] | clk_mon<p> | 147   | clk_mon flops of partition p   |
|        |              |               |            | each  |                                |
+--------+--------------+---------------+------------+-------+--------------------------------+
| 8      | scan_in[8]   | scan_out[8]   | clk_core   | 1,407 | clk_core flops of the top      |
+--------+--------------+---------------+------------+-------+--------------------------------+
| 9      | scan_in[9]   | scan_out[9]   | hclk       | 93    | hclk flops of the top          |
+--------+--------------+---------------+------------+-------+--------------------------------+

The chains hold 15,892 flops. No chain crosses
a clock domain and none needs a lockup latch, so the chip test controller may
drive each chain from its own clock port.

The arrival of ``scan_en`` and ``test_mode`` at the pins they drive was measured
flat on the sign-off netlists and parasitics of run 55, without the case analysis
of the modes and with the tester's 10 ns input delay (``make
own-scan_controls_top``). The latest arrival of each control, counted from the
scan clock edge, is listed below against the 20 ns of the specification (section
10).

+-----------+--------+--------------+-------------------------------------------+--------+
| Control   | Corner | Arrival (ns) | Pin                                       | Result |
+===========+========+==============+===========================================+========+
| scan_en   | slow   | 16.325       | u_part1/u_part_ctrl/u_cg_arm/u_cell/SCE   | pass   |
+-----------+--------+--------------+-------------------------------------------+--------+
| scan_en   | fast   | 12.347       | u_part3/u_part_ctrl/u_cg_arm/u_cell/SCE   | pass   |
+-----------+--------+--------------+-------------------------------------------+--------+
| test_mode | slow   | 12.607       | u_part3/u_reset_monitor_core/_06_/A       | pass   |
+-----------+--------+--------------+-------------------------------------------+--------+
| test_mode | fast   | 11.120       | u_part3/u_reset_monitor_core/_06_/A       | pass   |
+-----------+--------+--------------+-------------------------------------------+--------+

The top's flow bounds both controls at 8.5 ns from the port, so its own
``scan_en`` network is built for the rule. The hand-off Liberty of the top
carries setup and hold arcs of both controls to ``clk_core``. The ``test_mode``
setup arc runs on through each partition's reset tree to its recovery checks, so
it reads longer than the arrival at the bypass gates above, and the chip should
treat ``test_mode`` as static.

10. SRAM pins
=============

The 18 SRAMs of the kit sit inside the block, and none of their pins reaches a
block pin. Each wrapper ties ``A_DLY`` (and ``B_DLY`` on the two-port capture
SRAM) to 1, as the SRAM datasheet asks, and every BIST input to 0. The SRAM BIST
is therefore not usable from the chip, and the SRAMs are tested through the
functional AHB path.

11. Software bring-up
=====================

The host brings the block up in the steps below. The register map is in the
interface specification, section 4.

1. Release ``hresetn``, ``rst_core_n`` and ``rst_mon0_n`` to ``rst_mon3_n``.
2. Read ``ID`` (0x4850_4404, interface specification section 4.1) and ``CONFIG``, and
   wait until ``HSTATUS.CORE_RESET`` is 0.
3. Write the templates of the shapes in use. Sample n of shape s takes two writes,
   ``{harm_i, base}`` to ``0x1000 + 0x800 s + 8 n`` and ``harm_q`` to the next word.
4. Write the coefficients of the setups in use, ``{c_q, c_i}`` of element e of
   partition p for setup s to ``0x2000 + 0x200 p + 0x20 s + 4 e``.
5. Write ``CAP_DELAY``, ``STEP_MON``, ``STEP_CORE``, ``PHASE_START``, ``GAIN``,
   ``TISSUE`` and, if needed, ``TIMEOUT``. The specification (section 2.9) gives
   the phase steps and the gain bound.
6. Write ``CTRL`` with ``SETUP``, ``SHAPE``, ``LANE0`` and ``LANE1``, and RUN and
   ADAPT at 0.
7. Write 1 to ``CMD.REBUILD`` and poll ``SEQ_STATUS`` until ``REBUILDING`` and
   ``REBUILD_PENDING`` are 0. The rebuild takes about 16.5 us.
8. Write ``CTRL`` with RUN at 1. The beamformer may then fire.
9. Write ``CTRL`` with RUN and ADAPT at 1 to start adaptation, and poll
   ``SEQ_STATUS`` until ``ARMED`` is 1 before the first firing that should be
   captured. After a wake from idle the arm comes 17 ``clk_core`` cycles after RUN
   is set (interface specification, section 4.6), which can be later than the end
   of the write, so a firing at once would play but not be captured.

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

12. Status
==========

Release 1.5 is not signed off. One ``make signoff`` at one commit (run 55) gave
SIGNOFF PASS at both levels, ``signoff run --release`` passed at both levels, and
the hand-off views of ``make handoff`` are run 55's. One of the project's own
checks fails: idle power over the receive interval of a scan reads 98.12% of full
load against 15%. The clock figures of section 6 but ``hclk``, the check of the
views (section 3), the IR figures (section 5) and the scan chains and control
arrivals (section 9) come from run 55. The pin lists, the grid's straps, the
view's clock-tree arc and the clock pin offsets of section 8 were measured on run
35, and ``hclk`` on run 37, as
each names. They were not measured again, since the pin scripts and the grid's
straps are those of run 35. The README lists the open items.
