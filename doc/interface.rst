====================
ITASCA-HPD interface
====================

1. Top-level ports
==================

``hpd_top`` connects to the chip through five groups of ports: the waveform output
to the driver bank, four monitor-ADC inputs, the fire strobes from the transmit
beamformer, the AHB-Lite slave, and the clock, reset and scan ports. Inside it,
four instances of the partition ``hpd_part`` connect to the top logic through the
ports of section 2. What the host sees through the AHB-Lite slave is given in
sections 3 to 5, and section 6 gives the outcome wherever requests meet on one
address or resource.

1.1 Port list
-------------

The ports of ``hpd_top`` are listed below. A budget is the input or output delay
against the named clock edge at the port, in mode func, at the slow corner with
OCV. Hold is also met at the fast corner.

+------------------------+-----+---------+--------------+----------------------------+------------------------------------------+
| Port                   | Dir | Width   | Clock        | Budget (ns)                | Meaning                                  |
+========================+=====+=========+==============+============================+==========================================+
| clk_core               | in  | 1       |              | insertion up to 5.1 inside | core clock, 133.33 MHz, from the chip    |
|                        |     |         |              |                            | clock generator                          |
+------------------------+-----+---------+--------------+----------------------------+------------------------------------------+
| rst_core_n             | in  | 1       | async        | low for 100 at least,      | core reset, active low                   |
|                        |     |         |              | release at any time        |                                          |
+------------------------+-----+---------+--------------+----------------------------+------------------------------------------+
| hclk                   | in  | 1       |              |                            | AHB clock, 40 MHz, asynchronous          |
+------------------------+-----+---------+--------------+----------------------------+------------------------------------------+
| hresetn                | in  | 1       | hclk         | release 2.0 to 13.75 after | AHB reset, active low, released          |
|                        |     |         |              | hclk rises, low for 100 at | synchronously to hclk                    |
|                        |     |         |              | least                      |                                          |
+------------------------+-----+---------+--------------+----------------------------+------------------------------------------+
| clk_mon0 to clk_mon3   | in  | 1 each  |              | insertion up to 2.7 inside | monitor clock of partition p, 50 MHz,    |
|                        |     |         |              |                            | forwarded with mon<p>_data, asynchronous |
+------------------------+-----+---------+--------------+----------------------------+------------------------------------------+
| rst_mon0_n to          | in  | 1 each  | async        | low for 100 at least,      | monitor reset of partition p, active low |
| rst_mon3_n             |     |         |              | release at any time        |                                          |
+------------------------+-----+---------+--------------+----------------------------+------------------------------------------+
| mon0_data to mon3_data | in  | 24 each | clk_mon<p>,  | valid 1.0 to 8.0 after     | lane 0 in [11:0], lane 1 in [23:12],     |
|                        |     |         | falling edge | clk_mon<p> rises, at the   | signed 12-bit                            |
|                        |     |         |              | pin                        |                                          |
+------------------------+-----+---------+--------------+----------------------------+------------------------------------------+
| fire                   | in  | 32      | clk_core     | input 3.4                  | fire[e] is the strobe of element e       |
+------------------------+-----+---------+--------------+----------------------------+------------------------------------------+
| wave_out               | out | 512     | clk_core     | output 3.0 max, -0.3 min   | element e in [16e+15:16e], signed        |
|                        |     |         |              |                            | 16-bit, registered                       |
+------------------------+-----+---------+--------------+----------------------------+------------------------------------------+
| hsel                   | in  | 1       | hclk         | input 13.75                | slave select                             |
+------------------------+-----+---------+--------------+----------------------------+------------------------------------------+
| haddr                  | in  | 16      | hclk         | input 13.75                | byte address                             |
+------------------------+-----+---------+--------------+----------------------------+------------------------------------------+
| htrans                 | in  | 2       | hclk         | input 13.75                | transfer type                            |
+------------------------+-----+---------+--------------+----------------------------+------------------------------------------+
| hwrite                 | in  | 1       | hclk         | input 13.75                | 1 for a write                            |
+------------------------+-----+---------+--------------+----------------------------+------------------------------------------+
| hsize                  | in  | 3       | hclk         | input 13.75                | transfer size, only 3'b010 accepted      |
+------------------------+-----+---------+--------------+----------------------------+------------------------------------------+
| hwdata                 | in  | 32      | hclk         | input 13.75                | write data                               |
+------------------------+-----+---------+--------------+----------------------------+------------------------------------------+
| hready                 | in  | 1       | hclk         | input 13.75                | previous transfer complete on the bus    |
+------------------------+-----+---------+--------------+----------------------------+------------------------------------------+
| hrdata                 | out | 32      | hclk         | output 12.5                | read data, registered                    |
+------------------------+-----+---------+--------------+----------------------------+------------------------------------------+
| hreadyout              | out | 1       | hclk         | output 12.5                | transfer done, registered                |
+------------------------+-----+---------+--------------+----------------------------+------------------------------------------+
| hresp                  | out | 1       | hclk         | output 12.5                | 0 OKAY, 1 ERROR, registered              |
+------------------------+-----+---------+--------------+----------------------------+------------------------------------------+
| scan_en                | in  | 1       |              | static in func, timed in   | scan shift enable, test enable of every  |
|                        |     |         |              | shift                      | clock gate                               |
+------------------------+-----+---------+--------------+----------------------------+------------------------------------------+
| test_mode              | in  | 1       |              | static                     | bypasses the reset synchronizers         |
+------------------------+-----+---------+--------------+----------------------------+------------------------------------------+
| scan_in                | in  | 10      | scan clock   | shift only                 | chain inputs                             |
+------------------------+-----+---------+--------------+----------------------------+------------------------------------------+
| scan_out               | out | 10      | scan clock   | shift only                 | chain outputs                            |
+------------------------+-----+---------+--------------+----------------------------+------------------------------------------+

The block has 764 ports. In the RTL ``scan_out[9:8]`` is 0 and
``scan_out[7:0]`` passes the partition outputs, which are 0 until the flow
inserts the chains. In func, ``scan_en`` and ``test_mode`` must be 0. Minimum
reset lengths assume that ``clk_core``, every ``clk_mon`` and ``hclk`` run.
``clk_core`` must run whenever ``rst_core_n`` is high, because a core-side AHB
transfer waits for it.

1.2 Strobes and waveform output
-------------------------------

The pin register samples ``fire`` at every rising edge of ``clk_core``. A rising
edge of ``fire[e]`` is a 0 sampled at edge t0-1 and a 1 at edge t0. A strobe may be
as short as one cycle and must be low for at least one cycle before the next. If
the strobe starts a playback, ``wave_out[16e+15:16e]`` shows sample 0 after edge
t0+8 and sample n after edge t0+8+n (n = 0 to 255), and is 0 from edge t0+264 on.
Outside a playback the output of an element is 0.

A rising edge sampled at t0' >= t0+256 starts the next playback, directly after the
current one. A rising edge sampled at t0' < t0+256 is ignored and sets
``overrun[e]``. While ``CTRL.RUN`` is 0 every strobe is ignored and sets no flag.
A strobe sampled after a write of ``CTRL`` has completed on the AHB sees the new
value of RUN, and one sampled while the write is in flight may see either value.
A strobe that is high when RUN is set counts as a rising edge.

An element plays zeros instead of its waveform for the whole 256 cycles, and sets
``overrun[e]``, in the cases of section 6.7. Such a playback counts as a playback
for the 256-cycle rule above.

1.3 Monitor ADC input
---------------------

``mon<p>_data`` is sampled on the falling edge of ``clk_mon<p>`` at the input flops
beside the pins. The data must be valid from 8.0 ns after a rising edge of
``clk_mon<p>`` until 1.0 ns after the next one, at the pins. Lane 0 is in
``[11:0]`` and lane 1 in ``[23:12]``.

Let t0 be the ``clk_core`` edge at which the pin register first samples the
capture-start strobe (section 2.2 of the specification). The core side sends the
start toggle between ``CAP_DELAY`` + 3 and ``CAP_DELAY`` + 6 cycles after t0. The
first of the 256 samples of each lane is taken on a falling edge of ``clk_mon<p>``
between 1.5 and 4.5 ``clk_mon`` periods after the toggle leaves, and the following
samples on the following falling edges. Because ``clk_mon<p>`` is asynchronous, a
testbench must accept any start within this window.

2. Partition ports
==================

The partition ``hpd_part`` has its ``clk_core`` ports on the north edge, each
registered in the top band directly above the partition, and the waveform output
and the monitor ADC on the south edge. Budgets are against the clock edge at the
partition pin. An input budget "1.0 to 3.75" means the input changes no earlier
than 1.0 ns and is valid no later than 3.75 ns after the edge. An output budget
"3.75" means the output is valid no later than 3.75 ns after the edge. The flat
timing of the two levels replaces these budgets at sign-off.

2.1 North edge
--------------

The north-edge ports are listed below. All are on ``clk_core`` except the clock,
reset and scan ports.

+--------------------------+---------+---------+-------------+------------------------------------------------------+
| Port                     | Dir     | Width   | Budget (ns) | Meaning                                              |
+==========================+=========+=========+=============+======================================================+
| clk_core                 | in      | 1       |             | core clock, gated by u_rg_part<p> in the top         |
+--------------------------+---------+---------+-------------+------------------------------------------------------+
| rst_core_n               | in      | 1       | async       | raw core reset, synchronized inside                  |
+--------------------------+---------+---------+-------------+------------------------------------------------------+
| fire                     | in      | 8       | 1.0 to 3.75 | strobes of elements 8p to 8p+7                       |
+--------------------------+---------+---------+-------------+------------------------------------------------------+
| seq_arm                  | in      | 1       | 1.0 to 3.75 | one-cycle pulse, arm the capture for the next        |
|                          |         |         |             | firing. seq_setup, seq_lane0 and seq_lane1 are valid |
|                          |         |         |             | in this cycle.                                       |
+--------------------------+---------+---------+-------------+------------------------------------------------------+
| seq_fire_start           | in      | 1       | 1.0 to 3.75 | one-cycle pulse, the first strobe of the firing was  |
|                          |         |         |             | seen anywhere after the arm                          |
+--------------------------+---------+---------+-------------+------------------------------------------------------+
| seq_setup                | in      | 4       | 1.0 to 3.75 | setup, valid with seq_arm and with seq_pass_start    |
+--------------------------+---------+---------+-------------+------------------------------------------------------+
| seq_lane0, seq_lane1     | in      | 3 each  | 1.0 to 3.75 | element (0 to 7) watched by ADC lane 0 and lane 1 in |
|                          |         |         |             | this firing                                          |
+--------------------------+---------+---------+-------------+------------------------------------------------------+
| seq_pass_start           | in      | 1       | 1.0 to 3.75 | one-cycle pulse, a pass begins and the broadcast     |
|                          |         |         |             | follows                                              |
+--------------------------+---------+---------+-------------+------------------------------------------------------+
| seq_pass_kind            | in      | 1       | 1.0 to 3.75 | 0 loop pass for lane seq_pass_lane, 1 rebuild pass   |
|                          |         |         |             | of element seq_pass_elem with the coefficient of     |
|                          |         |         |             | seq_setup                                            |
+--------------------------+---------+---------+-------------+------------------------------------------------------+
| seq_pass_lane            | in      | 1       | 1.0 to 3.75 | lane of a loop pass                                  |
+--------------------------+---------+---------+-------------+------------------------------------------------------+
| seq_pass_elem            | in      | 3       | 1.0 to 3.75 | element of a rebuild pass                            |
+--------------------------+---------+---------+-------------+------------------------------------------------------+
| seq_rebuild              | in      | 1       | 1.0 to 3.75 | level, a rebuild of all elements runs                |
+--------------------------+---------+---------+-------------+------------------------------------------------------+
| cfg_cap_delay            | in      | 8       | 1.0 to 3.75 | cycles from the capture-start strobe to the capture  |
|                          |         |         |             | start                                                |
+--------------------------+---------+---------+-------------+------------------------------------------------------+
| cfg_step_mon             | in      | 16      | 1.0 to 3.75 | reference phase step per capture sample              |
+--------------------------+---------+---------+-------------+------------------------------------------------------+
| cfg_step_core            | in      | 16      | 1.0 to 3.75 | reference phase step per clk_core cycle              |
+--------------------------+---------+---------+-------------+------------------------------------------------------+
| cfg_phase_start          | in      | 16      | 1.0 to 3.75 | reference phase of capture sample 0                  |
+--------------------------+---------+---------+-------------+------------------------------------------------------+
| cfg_gain_i, cfg_gain_q   | in      | 16 each | 1.0 to 3.75 | complex loop gain, signed Q1.15                      |
+--------------------------+---------+---------+-------------+------------------------------------------------------+
| cfg_tissue               | in      | 32      | 1.0 to 3.75 | tissue level of the harmonic power                   |
+--------------------------+---------+---------+-------------+------------------------------------------------------+
| cfg_timeout              | in      | 11      | 1.0 to 3.75 | capture timeout in cycles from the capture start     |
+--------------------------+---------+---------+-------------+------------------------------------------------------+
| cfg_req                  | in      | 1       | 1.0 to 3.75 | host access request, level, held until cfg_ack       |
+--------------------------+---------+---------+-------------+------------------------------------------------------+
| cfg_write                | in      | 1       | 1.0 to 3.75 | 1 for a write                                        |
+--------------------------+---------+---------+-------------+------------------------------------------------------+
| cfg_addr                 | in      | 9       | 1.0 to 3.75 | address in the cfg map (section 5)                   |
+--------------------------+---------+---------+-------------+------------------------------------------------------+
| cfg_wdata                | in      | 32      | 1.0 to 3.75 | write data                                           |
+--------------------------+---------+---------+-------------+------------------------------------------------------+
| cfg_ack                  | out     | 1       | 3.75        | one-cycle pulse that completes the access            |
+--------------------------+---------+---------+-------------+------------------------------------------------------+
| cfg_rdata                | out     | 32      | 3.75        | read data, valid with cfg_ack                        |
+--------------------------+---------+---------+-------------+------------------------------------------------------+
| cfg_error                | out     | 1       | 3.75        | valid with cfg_ack, address unmapped or write to a   |
|                          |         |         |             | read-only location                                   |
+--------------------------+---------+---------+-------------+------------------------------------------------------+
| sts_reset_done           | out     | 1       | 3.75        | the synchronized core reset of the partition is      |
|                          |         |         |             | released and every element's prefetch buffer is      |
|                          |         |         |             | reloaded (about 12 cycles later)                     |
+--------------------------+---------+---------+-------------+------------------------------------------------------+
| sts_ready                | out     | 2       | 3.75        | bit k, ready for the loop pass of lane k             |
+--------------------------+---------+---------+-------------+------------------------------------------------------+
| sts_idle                 | out     | 1       | 3.75        | no loop or pass in progress and no element playing   |
+--------------------------+---------+---------+-------------+------------------------------------------------------+
| tpl_valid                | in      | 1       | 1.0 to 3.75 | broadcast sample valid                               |
+--------------------------+---------+---------+-------------+------------------------------------------------------+
| tpl_index                | in      | 8       | 1.0 to 3.75 | sample index n                                       |
+--------------------------+---------+---------+-------------+------------------------------------------------------+
| tpl_base, tpl_harm_i,    | in      | 16 each | 1.0 to 3.75 | template of the active shape at n                    |
| tpl_harm_q               |         |         |             |                                                      |
+--------------------------+---------+---------+-------------+------------------------------------------------------+
| scan_en, test_mode       | in      | 1 each  | static      | as at the top                                        |
+--------------------------+---------+---------+-------------+------------------------------------------------------+
| scan_in, scan_out        | in, out | 2 each  | shift only  | chain 0 on clk_core, chain 1 on clk_mon              |
+--------------------------+---------+---------+-------------+------------------------------------------------------+

The static settings (``cfg_cap_delay`` to ``cfg_timeout``) follow the register
writes of the host at any time. The partition latches every one of them at
``seq_arm`` and uses only the latched values during that loop.

2.2 South edge
--------------

The south-edge ports are listed below.

+-----------+-----+-------+--------------------------+----------------------------------------------------+
| Port      | Dir | Width | Budget (ns)              | Meaning                                            |
+===========+=====+=======+==========================+====================================================+
| wave_out  | out | 128   | 3.1 (clk_core)           | elements 8p to 8p+7, registered at the south edge, |
|           |     |       |                          | straight to the top ports                          |
+-----------+-----+-------+--------------------------+----------------------------------------------------+
| clk_mon   | in  | 1     |                          | monitor clock, straight from clk_mon<p>            |
+-----------+-----+-------+--------------------------+----------------------------------------------------+
| rst_mon_n | in  | 1     | async                    | monitor reset, synchronized inside                 |
+-----------+-----+-------+--------------------------+----------------------------------------------------+
| mon_data  | in  | 24    | valid 1.0 to 8.0 after   | sampled on the falling edge of clk_mon             |
|           |     |       | clk_mon rises            |                                                    |
+-----------+-----+-------+--------------------------+----------------------------------------------------+

The ``wave_out`` budget of 3.1 ns follows from the top budget. The top output must
be valid 7.5 - 3.0 = 4.5 ns after the port edge, and the partition pin sees its
clock 1.3 ns after the port, which leaves 3.2 ns less about 0.1 ns for the south
strip.

2.3 Playback at the partition
-----------------------------

The partition input register first samples a strobe at edge t1 = t0 + 2, because
the top registers the strobes at the pins and again above the partition. Sample 0
leaves ``wave_out`` after edge t1+6, and sample n after edge t1+6+n.

2.4 Sequencer commands and status
---------------------------------

``seq_arm`` starts a loop in the partition. From the cycle after ``seq_arm`` the
partition watches the strobes of the two lane elements. ``seq_fire_start`` starts
the 256-cycle window in which the first lane strobe must come. ``sts_ready[k]`` is
meaningful from ``seq_arm`` until the pass of lane k starts, and low otherwise. It
rises when the update of lane k is written (or the lane is skipped) and the lane
element is not playing. A skipped lane does not wait for its element.
``sts_idle`` is 1 when no loop or pass is in progress and no element plays.

The top raises ``seq_pass_start`` only when every partition allows it
(``sts_ready`` for a loop pass, ``sts_idle`` for a rebuild pass) and never before
the previous broadcast has ended. A partition in reset ignores every command, and
the top sends none to it before ``sts_reset_done`` is 1.

2.5 Template broadcast
----------------------

``tpl_valid`` rises one or more cycles after ``seq_pass_start`` and stays high for
exactly 256 consecutive cycles, with ``tpl_index`` counting 0 to 255 and
``tpl_base``, ``tpl_harm_i`` and ``tpl_harm_q`` holding the template of the active
shape at that index. The partition rebuilds one sample per valid cycle.

2.6 Host access
---------------

The top raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and
holds all four until ``cfg_ack``. ``cfg_ack`` is a one-cycle pulse, with
``cfg_rdata`` and ``cfg_error`` valid in the same cycle. ``cfg_req`` is low in the
cycle after ``cfg_ack`` and stays low for at least one cycle before the next
request. ``cfg_ack`` comes at most 8 cycles after ``cfg_req`` rises, plus the wait for
the SRAM that the access needs (section 6). The top raises ``cfg_req`` only while
``sts_reset_done`` is 1, and a partition in reset keeps ``cfg_ack`` low.

3. AHB-Lite slave
=================

3.1 Transfers
-------------

The slave takes an address phase when ``hsel``, ``hready`` and ``htrans[1]`` are 1,
which covers NONSEQ and SEQ. Each transfer is handled on its own, whatever the
burst. Only word transfers are accepted (``hsize`` = 3'b010 and ``haddr[1:0]`` = 0).
IDLE and BUSY transfers, and cycles without ``hsel``, get a zero-wait OKAY. Write
data is taken in the first cycle of the data phase, and the master holds it until
the transfer completes, as the protocol requires. Transfers are served one at a
time, in the order the AHB presents them.

3.2 Responses and wait states
-----------------------------

``hrdata``, ``hreadyout`` and ``hresp`` come from flops. The registers ID, HSTATUS
and CONFIG sit on the ``hclk`` side and answer with zero wait states. Every other
address is on the core side. Such an access crosses to ``clk_core`` through the
host bridge and holds ``hreadyout`` low until the core side has performed it. The
ERROR response takes two cycles, the first with ``hresp`` = 1 and ``hreadyout`` = 0
and the second with both at 1. The wait states are bounded as below.

+--------------------------------------------------------------+------------------------------------+
| Access                                                       | hreadyout low for                  |
+==============================================================+====================================+
| hclk-side register                                           | no cycle                           |
+--------------------------------------------------------------+------------------------------------+
| ERROR decided on the hclk side (section 3.4)                 | the first ERROR cycle only         |
+--------------------------------------------------------------+------------------------------------+
| core-side register or SRAM, no contention, regional gates    | 16 hclk cycles at most             |
| closed or open                                               |                                    |
+--------------------------------------------------------------+------------------------------------+
| template SRAM during a pass                                  | add up to 272 clk_core cycles      |
+--------------------------------------------------------------+------------------------------------+
| coefficient SRAM during an update or a pass coefficient read | add up to 16 clk_core cycles       |
+--------------------------------------------------------------+------------------------------------+
| capture SRAM during demodulation                             | add up to 136 clk_core cycles at L |
|                                                              | = 2, 264 at L = 1                  |
+--------------------------------------------------------------+------------------------------------+
| any transfer, clk_core running                               | 100 hclk cycles (2.5 us) at most   |
+--------------------------------------------------------------+------------------------------------+

The number of wait states of a core-side transfer is not fixed, and a testbench
checks only these bounds.

3.3 Access timing
-----------------

A read of an ``hclk``-side register runs as below. Cycle numbers count ``hclk``
cycles, and a transfer completes at the end of the cycle in which ``hreadyout`` is 1.

+-------+----------------------------------------------+--------------------------------------------------+
| Cycle | Address phase                                | Data phase                                       |
+=======+==============================================+==================================================+
| 1     | NONSEQ, read, haddr = 0x0000, hsize = 3'b010 | previous transfer                                |
+-------+----------------------------------------------+--------------------------------------------------+
| 2     | next transfer                                | hreadyout = 1, hresp = OKAY, hrdata =            |
|       |                                              | 0x4850_4404                                      |
+-------+----------------------------------------------+--------------------------------------------------+

A write of ``HSTATUS`` completes in cycle 2 in the same way, and takes effect at the
end of cycle 2. A read in the next transfer returns the value after the write.

A core-side read runs as below, with W wait cycles.

+----------+-----------------------------------+--------------------------------------------------+
| Cycle    | Address phase                     | Data phase                                       |
+==========+===================================+==================================================+
| 1        | NONSEQ, read, haddr = 0x0108      | previous transfer                                |
+----------+-----------------------------------+--------------------------------------------------+
| 2 to W+1 | next transfer, held by the master | hreadyout = 0, hresp = OKAY                      |
+----------+-----------------------------------+--------------------------------------------------+
| W+2      | next transfer                     | hreadyout = 1, hresp = OKAY, hrdata = SEQ_STATUS |
+----------+-----------------------------------+--------------------------------------------------+

A core-side write runs the same way. The request leaves for the core side at the
end of cycle 2, when ``hwdata`` is taken, and the transfer completes after the core
side has performed the write, so a following read returns the written value. An
ERROR runs as below.

+-------+--------------------------+------------------------------+
| Cycle | Address phase            | Data phase                   |
+=======+==========================+==============================+
| 1     | transfer that gets ERROR | previous transfer            |
+-------+--------------------------+------------------------------+
| 2     | next transfer            | hreadyout = 0, hresp = ERROR |
+-------+--------------------------+------------------------------+
| 3     | next transfer or IDLE    | hreadyout = 1, hresp = ERROR |
+-------+--------------------------+------------------------------+

A core-side transfer that gets ERROR from the core side (section 3.4) has its wait
cycles first and then the two ERROR cycles.

3.4 ERROR cases
---------------

The slave answers ERROR in the cases below. A transfer that gets ERROR changes
nothing, except that a write cut short by a core reset may already have been
performed and that ``HSTATUS.ABORT`` is set then.

+----------------------------------------------------+-----------+------------------------------------+
| Case                                               | Decided   | Timing                             |
+====================================================+===========+====================================+
| hsize other than 3'b010, or haddr[1:0] not 0       | hclk side | at once                            |
+----------------------------------------------------+-----------+------------------------------------+
| address 0x0000 to 0x00FF other than ID, HSTATUS    | hclk side | at once                            |
| and CONFIG                                         |           |                                    |
+----------------------------------------------------+-----------+------------------------------------+
| write to ID or CONFIG                              | hclk side | at once                            |
+----------------------------------------------------+-----------+------------------------------------+
| any core-side address (0x0100 and up) while        | hclk side | at once                            |
| HSTATUS.CORE_RESET is 1                            |           |                                    |
+----------------------------------------------------+-----------+------------------------------------+
| core-side transfer in flight and not yet           | hclk side | within 2 hclk cycles of the        |
| acknowledged by the core side when rst_core_n      |           | assertion, HSTATUS.ABORT set       |
| asserts                                            |           |                                    |
+----------------------------------------------------+-----------+------------------------------------+
| unmapped core-side address (not listed in section  | core side | after the wait cycles              |
| 4.1)                                               |           |                                    |
+----------------------------------------------------+-----------+------------------------------------+
| write to SEQ_STATUS, AMP or CAPTURE                | core side | after the wait cycles              |
+----------------------------------------------------+-----------+------------------------------------+

A write to ``CMD``, ``HSTATUS`` or ``PART_STATUS`` is not an error, and neither is a
write to reserved bits. A read of ``CMD`` returns 0 with OKAY.

4. Registers
============

4.1 Register map
----------------

The register map is listed below. Reserved bits read 0 and ignore writes. Register
reset values apply after ``rst_core_n`` (core side) or ``hresetn`` (``hclk`` side).
SRAM contents are not reset.

+------------------+---------------+-------------+------+-------------+------------------------------------------------+
| Address          | Name          | Access      | Side | Reset       | Contents                                       |
+==================+===============+=============+======+=============+================================================+
| 0x0000           | ID            | RO          | hclk | 0x4850_4404 | block code and revision, see below             |
+------------------+---------------+-------------+------+-------------+------------------------------------------------+
| 0x0004           | HSTATUS       | RO, W1C     | hclk | see 4.2     | core reset and abort status                    |
+------------------+---------------+-------------+------+-------------+------------------------------------------------+
| 0x0008           | CONFIG        | RO          | hclk | MAC_LANES   | [3:0] MAC lanes per partition                  |
+------------------+---------------+-------------+------+-------------+------------------------------------------------+
| 0x0100           | CTRL          | RW          | core | 0           | run, adapt, setup, shape, lane elements        |
+------------------+---------------+-------------+------+-------------+------------------------------------------------+
| 0x0104           | CMD           | WO, reads 0 | core | 0           | commands                                       |
+------------------+---------------+-------------+------+-------------+------------------------------------------------+
| 0x0108           | SEQ_STATUS    | RO          | core | 0           | sequencer status                               |
+------------------+---------------+-------------+------+-------------+------------------------------------------------+
| 0x010C           | CAP_DELAY     | RW          | core | 0           | [7:0] cycles from the capture-start strobe to  |
|                  |               |             |      |             | the capture start                              |
+------------------+---------------+-------------+------+-------------+------------------------------------------------+
| 0x0110           | STEP_MON      | RW          | core | 0           | [15:0] reference phase step per capture sample |
+------------------+---------------+-------------+------+-------------+------------------------------------------------+
| 0x0114           | STEP_CORE     | RW          | core | 0           | [15:0] reference phase step per clk_core cycle |
+------------------+---------------+-------------+------+-------------+------------------------------------------------+
| 0x0118           | PHASE_START   | RW          | core | 0           | [15:0] reference phase of capture sample 0     |
+------------------+---------------+-------------+------+-------------+------------------------------------------------+
| 0x011C           | GAIN          | RW          | core | 0           | [15:0] gain_i, [31:16] gain_q, signed Q1.15    |
+------------------+---------------+-------------+------+-------------+------------------------------------------------+
| 0x0120           | TISSUE        | RW          | core | 0           | [31:0] tissue level of the harmonic power      |
+------------------+---------------+-------------+------+-------------+------------------------------------------------+
| 0x0124           | TIMEOUT       | RW          | core | 768         | [10:0] capture timeout in clk_core cycles      |
+------------------+---------------+-------------+------+-------------+------------------------------------------------+
| 0x0200 + 4p      | PART_STATUS p | RO, W1C     | core | 0           | status of partition p (cfg 0x080)              |
+------------------+---------------+-------------+------+-------------+------------------------------------------------+
| 0x0220 + 8p + 4k | AMP p,k       | RO          | core | 0           | last amplitude of lane k of partition p (cfg   |
|                  |               |             |      |             | 0x081 + k)                                     |
+------------------+---------------+-------------+------+-------------+------------------------------------------------+
| 0x1000 to 0x1FFF | TEMPLATE      | RW          | core | none        | template SRAMs                                 |
+------------------+---------------+-------------+------+-------------+------------------------------------------------+
| 0x2000 to 0x27FF | COEF          | RW          | core | none        | coefficient SRAMs (cfg 0x000 to 0x07F)         |
+------------------+---------------+-------------+------+-------------+------------------------------------------------+
| 0x4000 to 0x4FFF | CAPTURE       | RO          | core | none        | capture SRAMs (cfg 0x100 to 0x1FF)             |
+------------------+---------------+-------------+------+-------------+------------------------------------------------+

``ID`` holds the block code in bits 31:8, 0x485044 (``HPD`` in ASCII), and the
revision of the design in bits 7:0. Software tells the releases apart by the
revision below.

+----------+-------------+---------+-----------------------------------------------------------+
| Revision | ID          | Release | Difference                                                |
+==========+=============+=========+===========================================================+
| 0x01     | 0x4850_4401 | 1.0,    | the first loop after a wake can skip a partition whose    |
|          |             | 1.1     | monitor reset or clock came back while its gate was       |
|          |             |         | closed (section 4.6)                                      |
+----------+-------------+---------+-----------------------------------------------------------+
| 0x02     | 0x4850_4402 | 1.2     | the arm waits until every partition's core side has taken |
|          |             |         | such a release (section 4.6)                              |
+----------+-------------+---------+-----------------------------------------------------------+
| 0x03     | 0x4850_4403 | 1.3     | an element captured by both lanes plays its rebuilt       |
|          |             |         | waveform after the loop, and a monitor, core or host      |
|          |             |         | reset asserted alone is taken in one cycle by every       |
|          |             |         | register of the other domain that reads it                |
+----------+-------------+---------+-----------------------------------------------------------+
| 0x04     | 0x4850_4404 | 1.4     | a strobe accepted just before a rebuild's first pass      |
|          |             |         | plays zeros with overrun set, not zeros alone (section    |
|          |             |         | 6.7)                                                      |
+----------+-------------+---------+-----------------------------------------------------------+

Every other address is unmapped and gets ERROR (section 3.4). The registers from
``CAP_DELAY`` to ``TIMEOUT`` may be written at any time, including while the
sequencer is busy. A new value takes effect at the next arm.

4.2 HSTATUS
-----------

``HSTATUS`` can always be read, also while the core side is in reset.

+------+------------+--------+--------------+----------------------------------------------------------+
| Bits | Field      | Access | Reset        | Meaning                                                  |
+======+============+========+==============+==========================================================+
| 0    | CORE_RESET | RO     | follows the  | 1 while the core side is in reset as seen in hclk. It    |
|      |            |        | reset        | rises as rst_core_n asserts and falls 2 to 3 hclk cycles |
|      |            |        |              | after the release.                                       |
+------+------------+--------+--------------+----------------------------------------------------------+
| 1    | ABORT      | W1C    | 0            | sticky, a core-side transfer was ended by a core reset.  |
|      |            |        |              | Writing 1 clears it.                                     |
+------+------------+--------+--------------+----------------------------------------------------------+
| 31:2 |            |        | 0            | reserved                                                 |
+------+------------+--------+--------------+----------------------------------------------------------+

4.3 CTRL
--------

``CTRL`` holds the control fields below.

+----------------------+-------+--------------------------------------------------------------+
| Bits                 | Field | Meaning                                                      |
+======================+=======+==============================================================+
| 0                    | RUN   | enables playback and keeps the clocks running                |
+----------------------+-------+--------------------------------------------------------------+
| 1                    | ADAPT | with RUN, arms the loop before each firing                   |
+----------------------+-------+--------------------------------------------------------------+
| 7:4                  | SETUP | setup of the coefficients used by loops and by REBUILD       |
+----------------------+-------+--------------------------------------------------------------+
| 8                    | SHAPE | pulse shape (template SRAM) used by loops and by REBUILD     |
+----------------------+-------+--------------------------------------------------------------+
| 14:12                | LANE0 | element (0 to 7 within each partition) watched by ADC lane 0 |
+----------------------+-------+--------------------------------------------------------------+
| 18:16                | LANE1 | element watched by ADC lane 1                                |
+----------------------+-------+--------------------------------------------------------------+
| 3:2, 11:9, 15, 31:19 |       | reserved                                                     |
+----------------------+-------+--------------------------------------------------------------+

SETUP, SHAPE, LANE0 and LANE1 are latched at each arm and at the start of each
rebuild. A change while a loop or rebuild runs does not affect it.

4.4 CMD
-------

``CMD`` holds the command bit below and reads as 0.

+------+---------+----------------------------------------------------------------------------------+
| Bits | Field   | Meaning                                                                          |
+======+=========+==================================================================================+
| 0    | REBUILD | writing 1 requests a rebuild of every element with the SETUP and SHAPE of CTRL   |
|      |         | at the start of the rebuild. Writing 0 has no effect.                            |
+------+---------+----------------------------------------------------------------------------------+
| 31:1 |         | reserved                                                                         |
+------+---------+----------------------------------------------------------------------------------+

4.5 SEQ_STATUS
--------------

``SEQ_STATUS`` shows the sequencer state below.

+------------+-----------------+------------------------------------------------------------------------+
| Bits       | Field           | Meaning                                                                |
+============+=================+========================================================================+
| 0          | BUSY            | the sequencer is not idle (arm wait, armed, in a loop, or in a         |
|            |                 | rebuild). BUSY reads 0 for one cycle between the end of a loop or a    |
|            |                 | rebuild and the next arm or a pending rebuild, so software that waits  |
|            |                 | for a rebuild polls REBUILDING and REBUILD_PENDING.                    |
+------------+-----------------+------------------------------------------------------------------------+
| 1          | ARMED           | a loop is armed and waits for its firing                               |
+------------+-----------------+------------------------------------------------------------------------+
| 2          | REBUILD_PENDING | a rebuild is requested and has not started                             |
+------------+-----------------+------------------------------------------------------------------------+
| 3          | REBUILDING      | a rebuild runs (seq_rebuild is high)                                   |
+------------+-----------------+------------------------------------------------------------------------+
| 15:8       | LOOPS           | count of completed loops, including loops with skipped lanes, wraps at |
|            |                 | 256                                                                    |
+------------+-----------------+------------------------------------------------------------------------+
| 19:16      | SETUP           | active setup, latched at the last arm or rebuild start                 |
+------------+-----------------+------------------------------------------------------------------------+
| 20         | SHAPE           | active shape, latched likewise                                         |
+------------+-----------------+------------------------------------------------------------------------+
| 7:4, 31:21 |                 | reserved                                                               |
+------------+-----------------+------------------------------------------------------------------------+

4.6 PART_STATUS
---------------

``PART_STATUS p`` (0x0200 + 4p) holds the flags of partition p below. Bit e refers to
element 8p + e.

+-------+-----------------+--------+-----------------------------------------------------------+
| Bits  | Field           | Access | Meaning                                                   |
+=======+=================+========+===========================================================+
| 7:0   | converged       | RO     | P < TISSUE at the last update of the element              |
+-------+-----------------+--------+-----------------------------------------------------------+
| 15:8  | overrun         | W1C    | sticky, a strobe was ignored or played zeros              |
+-------+-----------------+--------+-----------------------------------------------------------+
| 16    | capture_missed  | W1C    | sticky, an armed capture or one lane did not take place   |
+-------+-----------------+--------+-----------------------------------------------------------+
| 17    | capture_aborted | W1C    | sticky, a capture timed out or its monitor reset asserted |
+-------+-----------------+--------+-----------------------------------------------------------+
| 31:18 |                 |        | reserved                                                  |
+-------+-----------------+--------+-----------------------------------------------------------+

``capture_missed`` is set when no lane strobe comes within 256 cycles after the
firing start, when the capture SRAM has not been released, when the capture side
is in reset or still aborting at the arm, or when the second lane strobe comes more
than 255 cycles after the first. A ``clk_mon<p>`` that does not run after
``rst_mon<p>_n`` is released counts as a stopped clock. The capture times out and
sets ``capture_aborted``, and later arms set ``capture_missed`` until the clock
runs.

The core side of partition p takes the release of ``rst_mon<p>_n``, and the
acknowledge of an abort, only while the regional gate of partition p is open. One
that comes while the gates are closed (specification, section 2.8) is taken only
after the gate opens again. The sequencer therefore arms a loop only once all four
partition gates have been open for 15 consecutive ``clk_core`` cycles
(specification, section 2.8). A write of ``CTRL`` that sets RUN and ADAPT together
while the gates are closed opens them, and ``seq_arm`` then comes 17 cycles after
RUN is set, against 2 cycles without the wait.

A release of ``rst_mon<p>_n``, or a ``clk_mon<p>`` restart that completes an abort,
that comes before the partition gates open, at the first ``clk_core`` edge after
RUN is set, is taken by the first loop, which captures and updates partition p
like the others, and ``capture_missed`` is not set. One that comes between that
edge and ``seq_arm`` is taken by this loop or by the next. One that comes after
``seq_arm`` is a reset or stop during the loop, with the outcome given above.

While the gates stay open (RUN set, a loop or rebuild running) the wait has
already elapsed, so the arm takes one cycle and the loop latency and firing rate
are unchanged. During the wait ``SEQ_STATUS.BUSY`` reads 1 and ``ARMED`` reads 0. A
strobe that comes during the wait starts playback as usual but no capture, and the
loop takes the first firing after the arm. Clearing RUN during the wait cancels the
arm, so no loop runs and none is counted. A host write takes longer than the wait,
so after a wake the next ``CTRL`` write lands after ``seq_arm``. Only a write that
lands in the one-cycle arm of a re-arm at the end of a loop meets the arm, and
then clearing RUN cancels it. SETUP, SHAPE, LANE0 and LANE1 are latched
when the sequencer leaves idle for the wait, and a later ``CTRL`` write applies from
the next arm. A REBUILD requested during the wait is held pending like one during
a loop.

Release 1.1 (ID revision 0x01) armed without the wait. A write of ``CTRL`` that set
RUN and ADAPT together while the gates were closed armed the loop before partition
p had taken such a release, so that first loop set ``capture_missed`` and skipped
both lanes of partition p. The next loop captured normally.

4.7 AMP
-------

``AMP p,k`` (0x0220 + 8p + 4k) holds ``{amp_q[31:16], amp_i[15:0]}``, the amplitude
of the last demodulation of lane k in partition p. A skipped lane leaves it
unchanged.

4.8 TEMPLATE
------------

Template sample n of shape s is reached at ``0x1000 + 0x800 s + 8 n + 4 h``, where
shape = ``haddr[11]``, n = ``haddr[10:3]`` and h = ``haddr[2]``. The word with h = 0
is ``{harm_i[31:16], base[15:0]}`` and the word with h = 1 is ``{16'h0,
harm_q[15:0]}``. Writes use the bit mask of the SRAM, so each changes only its own
fields. The upper half of the h = 1 word reads 0 and ignores writes.

4.9 COEF
--------

The coefficient of element e of partition p for setup s is reached at ``0x2000 +
0x200 p + 0x20 s + 4 e``, where p = ``haddr[10:9]``, s = ``haddr[8:5]`` and e =
``haddr[4:2]``. The word is ``{c_q[31:16], c_i[15:0]}``, signed Q1.15.

4.10 CAPTURE
------------

Capture word w of partition p is read at ``0x4000 + 0x400 p + 4 w``, where p =
``haddr[11:10]`` and w = ``haddr[9:2]``. The word holds sample 2m in ``[11:0]`` and
sample 2m+1 in ``[23:12]``, with ``[31:24]`` = 0. Words 0 to 127 hold lane 0 and
words 128 to 255 lane 1. A word that no capture has written since power-up is
undefined.

5. Partition cfg map
====================

The top reaches the partition through ``cfg_addr[8:0]`` as below.

+----------------+---------+--------------------------------------------------------------------+
| cfg_addr       | Access  | Contents                                                           |
+================+=========+====================================================================+
| 0x000 to 0x07F | RW      | coefficient, setup = cfg_addr[6:3], element = cfg_addr[2:0], {c_q, |
|                |         | c_i}                                                               |
+----------------+---------+--------------------------------------------------------------------+
| 0x080          | RO, W1C | status, as PART_STATUS                                             |
+----------------+---------+--------------------------------------------------------------------+
| 0x081, 0x082   | RO      | last amplitude of lane 0 and lane 1, as AMP                        |
+----------------+---------+--------------------------------------------------------------------+
| 0x100 to 0x1FF | RO      | capture word cfg_addr[7:0]                                         |
+----------------+---------+--------------------------------------------------------------------+
| any other      |         | cfg_error                                                          |
+----------------+---------+--------------------------------------------------------------------+

A write to a read-only location returns ``cfg_error`` and changes nothing.

6. Requests that meet
=====================

This section gives the outcome, or states that the order is free, wherever two
requests can meet on one address or resource.

6.1 Waveform SRAM slots
-----------------------

Each waveform SRAM gives element k of its four the slot k of a 4-cycle frame.
Playback refill reads, rebuild writes and the buffer reload of an element all use
that slot. They never meet, because an element is rebuilt only while it does not
play, and the reload follows the last write. The host has no access to the
waveform SRAMs.

6.2 Capture SRAM
----------------

The ``clk_mon`` side writes on port A. The demodulator and host reads use port B.
The outcomes are listed below.

+------------------------------------------+----------------------------------------------------------+
| Requests                                 | Outcome                                                  |
+==========================================+==========================================================+
| capture writes (port A) and demodulator  | never on the same word, because a capture starts only    |
| reads (port B)                           | after the previous loop has released the SRAM and the    |
|                                          | demodulator reads only after done                        |
+------------------------------------------+----------------------------------------------------------+
| host read and demodulator read (both     | the demodulator goes first. The host read waits at most  |
| port B)                                  | until the demodulation of the current lane ends (136     |
|                                          | cycles at L = 2, 264 at L = 1).                          |
+------------------------------------------+----------------------------------------------------------+
| host read of a word that a running       | the data of that word is undefined. Other words return   |
| capture writes                           | their stored value.                                      |
+------------------------------------------+----------------------------------------------------------+
| host read after a skipped lane or an     | returns what the SRAM holds, the previous capture or a   |
| aborted capture                          | partial new one                                          |
+------------------------------------------+----------------------------------------------------------+

6.3 Template SRAM
-----------------

The broadcast has the port during a pass. A host access waits with ``hreadyout``
low until the current pass ends and is served before the next pass starts, because
the sequencer holds the next pass for it. No wait exceeds one pass (272 cycles).
A template write served between two passes takes effect from the next pass, so the
two passes of one loop, or the eight of a rebuild, can use different contents. The
host should change templates only while ``SEQ_STATUS.BUSY`` is 0.

6.4 Coefficient SRAM
--------------------

The read-modify-write of an update and the coefficient read at the start of a pass
have the port. A host access waits at most 16 ``clk_core`` cycles for them. The
update is atomic, so a host access never falls between its read and its write. A
host write to a coefficient that a rebuild pass reads is used by that pass if it
reaches the SRAM before the pass reads, and by the next rebuild otherwise. The order
is free.

6.5 Host write to a coefficient under update
--------------------------------------------

A running loop updates the coefficient of each lane element for the latched setup.
If a host write to that setup and element reaches the SRAM before the update, the
update reads the written value and overwrites it with the updated one. If it comes
after the update, it replaces the updated value, and the pass of that lane uses
the host value when the host write also precedes the pass read. Either order is
legal, and the outcome follows the order in which the two reach the SRAM.

6.6 AHB during each reset
-------------------------

The behaviour of the AHB slave during each reset and after its release is listed
below.

+--------------+------------------------------------------------+------------------------------------------+
| Reset        | During the reset                               | After the release                        |
+==============+================================================+==========================================+
| hresetn      | no transfer is taken. hreadyout = 1, hresp =   | a transfer whose address phase is in the |
|              | OKAY, hrdata = 0. A core-side access in flight | first hclk cycle after the release is    |
|              | is dropped by the core half of the bridge. The | accepted                                 |
|              | core side completes it without an acknowledge, |                                          |
|              | and the first core-side transfer after the     |                                          |
|              | release waits for it, so its wait adds that    |                                          |
|              | access's contention (section 3.2). A write     |                                          |
|              | that had reached the core side may or may not  |                                          |
|              | be performed, and read data is discarded.      |                                          |
+--------------+------------------------------------------------+------------------------------------------+
| rst_core_n   | ID, HSTATUS and CONFIG answer normally. Every  | CORE_RESET falls 2 to 3 hclk cycles      |
|              | core-side transfer gets ERROR at once. A       | after the release. A core-side transfer  |
|              | core-side transfer in flight ends with ERROR   | in those cycles gets ERROR or is served. |
|              | and sets HSTATUS.ABORT. For a transfer whose   | A later one is served, including a       |
|              | address phase falls in the hclk cycle of the   | partition or SRAM access, because the    |
|              | assertion, either outcome is possible. A       | gates are open after a reset.            |
|              | transfer that the core side has already        |                                          |
|              | acknowledged can complete with OKAY and its    |                                          |
|              | read data in the two hclk cycles after the     |                                          |
|              | assertion.                                     |                                          |
+--------------+------------------------------------------------+------------------------------------------+
| rst_mon<p>_n | no effect on the AHB. CAPTURE reads of         | no effect                                |
|              | partition p return the stored words.           |                                          |
+--------------+------------------------------------------------+------------------------------------------+

6.7 Strobes during a rebuild or with one pending
------------------------------------------------

A strobe plays zeros for the whole 256 cycles and sets ``overrun[e]`` in these
cases:

- while ``SEQ_STATUS.REBUILDING`` is 1, for every element,
- in a loop, for a lane element from the write of its updated coefficient until its
  pass has been written and its buffer reloaded.

The second window is internal. It begins within 10 cycles after the demodulation
of that lane ends and ends within 12 cycles after the broadcast of its pass ends.
For a strobe within 16 cycles of either end the outcome is free (the full waveform,
or zeros with ``overrun``). The outcome is also free for a strobe that arrives
during the ``CMD.REBUILD`` write that starts a rebuild. A rebuild pass can start on
an element whose strobe was accepted in the last few cycles, and that firing then
plays zeros with ``overrun``. A strobe outside both cases plays normally, so a lane
element plays its previous waveform before the window and its rebuilt waveform
after it. An element is never rebuilt while it plays, so its output is never a mix
of old and new samples.

A rebuild held pending behind a loop (``REBUILD_PENDING`` = 1, ``REBUILDING`` = 0)
does not change playback. The elements play their current waveforms under the
rules of the loop until the rebuild starts.

6.8 Setup and settings changed during a loop
--------------------------------------------

A write of ``CTRL.SETUP``, ``SHAPE``, ``LANE0`` or ``LANE1`` while a loop is armed
or running does not affect that loop, which uses the values latched at its arm.
The new values apply from the next arm, and ``SEQ_STATUS`` shows the active ones.
A write of ``CMD.REBUILD`` during a loop is held pending until the loop ends and
uses ``CTRL`` as it is when the rebuild starts. Writes to ``CAP_DELAY`` to
``TIMEOUT`` during a loop apply from the next arm.

Clearing ``RUN`` stops new playbacks at once, lets the elements that play finish,
and releases an armed loop that has not had its firing (specification, section
2.6). Clearing ``ADAPT`` stops the re-arm after the current loop, and a loop that
is already armed still waits for its firing.

6.9 Simultaneous strobes
------------------------

Any number of strobes may rise in the same cycle, and each element starts its
playback on its own. The first strobe on any element after the arm gives the
firing start, once. If both lane elements rise in the same cycle, both lane
offsets are 0. If ``LANE0`` equals ``LANE1``, both lanes capture the same element,
and it is updated twice in the loop, first from lane 0 and then from lane 1.

A strobe counts for an armed loop if it reaches the pins after ``SEQ_STATUS.ARMED``
has been read as 1. A strobe during the passes of the previous loop does not count
for the next one. Only a strobe that starts a playback counts as a lane strobe, and
one ignored because its element still plays does not.

6.10 Flags and status reads
---------------------------

A sticky flag that is set in the same cycle as a write of 1 clears it stays set. A
read of ``PART_STATUS`` returns one consistent snapshot of the partition flags. A
read of ``AMP`` or of a coefficient during an update returns the value before or
after it. ``converged`` follows each update and is not sticky.
