========================
ITASCA-HPD specification
========================

1. Design
=========

The ITASCA-HPD is the harmonic-cancelling transmit predistorter of a 32-channel
ultrasound transmit ASIC for tissue-harmonic imaging. It plays a stored 16-bit
excitation waveform to each element at the 133.33 MHz sample rate and, after each
firing, corrects the waveforms of the elements it observed so that their second
harmonic is cancelled. It is built in IHP SG13G2 as two levels. The partition
``hpd_part`` serves eight elements and is hardened once and placed four times
(``u_part0`` to ``u_part3``). Partition p serves elements 8p to 8p+7. The top
``hpd_top`` contains the AHB-Lite register file, the firing sequencer, the regional
clock gates and two template SRAMs, whose contents it broadcasts to all partitions.

A firing runs as follows. The fire strobe of each element starts playback of its
256 stored samples, one per ``clk_core`` cycle. In each partition two monitor-ADC
lanes observe one element each, and 256 samples of each lane are captured at
50 MHz. The demodulator then measures one complex second-harmonic amplitude per
observed element. Update subtracts the loop gain times that amplitude from the
element's coefficient for the active setup, and rebuild rewrites the element's
waveform as the template base plus the coefficient times the complex harmonic
template. The corrected waveforms are in place before the next firing.

The main figures of the block are listed in the following table.

+-----------------+------------------------------------------------------------------+
| Item            | Value                                                            |
+=================+==================================================================+
| Elements        | 32, in four partitions of eight                                  |
+-----------------+------------------------------------------------------------------+
| Sample rate     | 133.33 MHz (clk_core, 7.5 ns)                                    |
+-----------------+------------------------------------------------------------------+
| Waveform        | 256 samples of 16 bits per element, 512 output bits per cycle    |
+-----------------+------------------------------------------------------------------+
| Capture         | two 12-bit lanes per partition, 256 samples each at 50 MHz       |
+-----------------+------------------------------------------------------------------+
| Coefficients    | 16 setups per element, complex, Q1.15                            |
+-----------------+------------------------------------------------------------------+
| Pulse shapes    | two templates of 256 samples                                     |
+-----------------+------------------------------------------------------------------+
| Loop latency    | 834 cycles derived at L = 1, against a bound of 1,112 (section   |
|                 | 7)                                                               |
+-----------------+------------------------------------------------------------------+
| Memories        | 18 SRAM macros of the kit                                        |
+-----------------+------------------------------------------------------------------+
| Cells           | about 23,400 per partition and 4,300 at the top, about 98,000 in |
|                 | all (trial synthesis; planned at 16,000 and 12,000)              |
+-----------------+------------------------------------------------------------------+
| Top die         | 4,275.84 um by 1,848.42 um (planned at 3,900 um by 1,710 um)     |
+-----------------+------------------------------------------------------------------+
| Host port       | AHB-Lite slave, 32-bit, 40 MHz                                   |
+-----------------+------------------------------------------------------------------+

The number of demodulator MAC lanes per partition (L, ``MAC_LANES`` in package
``hpd_pkg``) was planned at 2, with 1 allowed, and was fixed after the first
synthesis at whichever value brought the partition nearer the planned 16,000
cells. That synthesis (``runs/trial_synthesis.rst``) gave 27,249 cells at L = 2
and 23,392 at L = 1, so L is 1. The top's own logic came to about 4,300 cells
against the planned 12,000. The counts above are corrected to those figures.

2. Normal operation
===================

2.1 Firing and playback
-----------------------

Each element has an 8-sample buffer in front of its waveform SRAM. While the
element is idle the buffer holds words 0 and 1 of its waveform (samples 0 to 7).
A rising edge of ``fire[e]`` starts playback. The element then outputs its 256
samples on consecutive ``clk_core`` cycles, while its buffer is refilled with one
word (four samples) per 4-cycle frame in the element's slot of the SRAM, so the
buffer never runs dry. After sample 255 the output returns to zero and the buffer
holds words 0 and 1 again. The output of an element that is not playing is zero.
The latency from the strobe to the first sample is given in the interface
specification, section 1.2.

A rising edge sampled fewer than 256 cycles after the one that started the current
playback is ignored and sets the sticky flag ``overrun[e]``. One sampled 256 or more
cycles later starts the next playback directly after the last sample of the
current one. Playback is enabled by ``CTRL.RUN``. While RUN is 0 the top holds the
strobes low towards the partitions, so no element plays and no flag is set.

2.2 Capture
-----------

Before a firing the sequencer arms the loop. At the arm each partition latches the
active setup, the two lane elements (``CTRL.LANE0`` and ``CTRL.LANE1``, the same
element numbers within every partition) and the static loop settings. The first
strobe of either lane element after the arm is the capture-start strobe.
``CAP_DELAY`` cycles later the core side sends a start toggle to the partition's
``clk_mon`` side. The ``clk_mon`` side takes the next 256 samples of each lane on
falling edges of ``clk_mon``. It packs two consecutive samples of a lane into one
capture word, lane 0 into words 0 to 127 and lane 1 into words 128 to 255. Lane 0
word m and lane 1 word 128+m are written in alternate ``clk_mon`` cycles after
sample 2m+1 has been taken. A done toggle is returned after the last word.
``clk_mon<p>`` must run until the fourth rising edge after sample 255, which writes
the last word and sends done. If it stops earlier, the capture times out.

The strobe of the other lane element may come later than the capture-start strobe.
Its distance d, in ``clk_core`` cycles, is counted and later turned into a phase
offset of that lane's reference (section 6.4). A distance of up to 255 cycles is
accepted. A later strobe, or none, skips that lane and sets ``capture_missed``.

2.3 Demodulation
----------------

When the done toggle arrives, the demodulator reads the 128 words of lane 0 on port
B of the capture SRAM. It multiplies each sample by the cosine and the negated sine
of the second-harmonic reference at the lane's phase and integrates both products.
With L = 2 the two samples of a word go through two MAC lanes in one cycle, so a
lane takes 128 cycles. With L = 1 one MAC lane takes them in two cycles, so a lane
takes 256 cycles. The result is the same. Lane 1 follows lane 0, and the capture
SRAM is released for the next capture when the reads of lane 1 are done.

2.4 Update
----------

After the amplitude of a lane is known, update reads the coefficient of the lane
element for the latched setup, subtracts the complex loop gain times the amplitude,
saturates the result and writes it back. It also writes ``converged[e]``, which is
1 when the harmonic power is below the programmed tissue level, and stores the
amplitude where the host can read it (``AMP``). Once the update of lane k is written
and the lane element is not playing, the partition reports ``sts_ready[k]``.

2.5 Rebuild and loop passes
---------------------------

Waveforms are rebuilt in passes driven by the template broadcast. At the start of a
pass the top reads the active pulse shape from its template SRAM, one index per
cycle, and broadcasts base, harmonic I and harmonic Q of samples 0 to 255 to all
partitions at once. Each partition that takes part reads the coefficient of the
element being rebuilt, computes one waveform sample per cycle, packs four samples
into a word, and writes each word in the element's slot of its waveform SRAM.
After the last word it reloads the element's buffer with words 0 and 1. A pass,
with its pipeline, takes 272 cycles.

A loop has two passes. Pass 1 rebuilds the lane 0 element and pass 2 the lane 1
element of every partition. The pass of a skipped lane writes nothing. While pass
1 runs, the partition demodulates and updates lane 1, so lane 1 is ready before
pass 1 ends (section 7).

2.6 Loop sequence
-----------------

The sequencer runs the loop in the steps below. A step waits for every partition,
so all four partitions rebuild in lockstep.

+----------+----------------------------------------------+------------------------------------------+
| Step     | Sequencer                                    | Partitions                               |
+==========+==============================================+==========================================+
| 1 Arm    | Latches CTRL.SETUP, SHAPE, LANE0 and LANE1   | Latch setup, lane elements and the       |
|          | as the active values, waits until the        | static settings.                         |
|          | partition gates have been open for 15 cycles |                                          |
|          | (section 2.8) and pulses seq_arm.            |                                          |
|          | SEQ_STATUS.ARMED reads 1.                    |                                          |
+----------+----------------------------------------------+------------------------------------------+
| 2 Firing | Waits for the first rising strobe on any of  | Start capture on the first lane strobe   |
|          | fire[31:0] and pulses seq_fire_start.        | and count the other lane offset.         |
+----------+----------------------------------------------+------------------------------------------+
| 3 Lane 0 | Waits for sts_ready[0] of all partitions.    | Demodulate and update lane 0.            |
+----------+----------------------------------------------+------------------------------------------+
| 4 Pass 1 | Broadcasts the active shape (kind 0, lane    | Rebuild the lane 0 element, and          |
|          | 0).                                          | demodulate and update lane 1.            |
+----------+----------------------------------------------+------------------------------------------+
| 5 Pass 2 | Waits for sts_ready[1] of all partitions and | Rebuild the lane 1 element.              |
|          | for the end of pass 1, then broadcasts again |                                          |
|          | (kind 0, lane 1).                            |                                          |
+----------+----------------------------------------------+------------------------------------------+
| 6 End    | Waits for sts_idle of all partitions, counts | Reload the buffers and return to idle.   |
|          | the loop in SEQ_STATUS.LOOPS and re-arms     |                                          |
|          | while RUN and ADAPT are 1.                   |                                          |
+----------+----------------------------------------------+------------------------------------------+

If no lane strobe reaches a partition within 256 cycles after ``seq_fire_start``,
that partition sets ``capture_missed``, skips both lanes and reports both ready
bits at once. The same happens when the capture SRAM has not been released, or
when the ``clk_mon`` side is in reset or still aborting an earlier capture. The
loop always runs both passes, because the sequencer does not know which
partitions skipped.

Clearing ``RUN`` while the loop is armed and before its firing releases the arm.
The sequencer then signals the firing start itself, the partitions see no lane
strobe within 256 cycles and set ``capture_missed``, and the loop ends after two
passes that write nothing. The loop is counted like any other. Clearing ``ADAPT``
alone lets the armed loop wait for its firing and stops the re-arm.

2.7 Setup change and rebuild
----------------------------

``CTRL.SETUP`` selects one of 16 coefficient sets and ``CTRL.SHAPE`` one of the two
templates. To change setup the host writes ``CTRL.SETUP`` (and ``SHAPE``) and then
``CMD.REBUILD``. The rebuild rewrites all eight elements of every partition in 8
passes of kind 1, elements 0 to 7 in turn, with the setup and shape latched when
the rebuild starts. Each pass starts when every partition reports ``sts_idle``.
The rebuild takes about 2,200 cycles (16.5 us). ``seq_rebuild`` is high from its
start to the end of its last pass, and a strobe meanwhile plays zeros and sets
``overrun`` for its element.

A rebuild requested while a loop is armed or running is held pending
(``SEQ_STATUS.REBUILD_PENDING``) and starts when the loop ends, before the next
arm. A second request while one is pending merges with it. A request made while a
rebuild runs is held and runs once more after it, so the values written last are
always rebuilt.

2.8 Idle and wake
-----------------

When ``RUN`` is 0, no loop or rebuild runs and no host access is pending, all five
regional gates are closed. This is the stopped state. While ``RUN`` is 1 every
regional gate stays open, so in the receive intervals of a scan, where software
keeps ``RUN`` at 1 and each interval holds the end of a capture and, with ``ADAPT``
at 1, a loop, all five gates are open and only the local gates of idle units
close (section 8.3). A host access to a partition or to a template SRAM opens the
gates it needs for its duration. After a reset the regional enables are on, and a
gate closes only after its partition reports that its own reset is released.

A partition's core side runs on its gated clock, so a release of ``rst_mon<p>_n``
or an abort acknowledge from a restarted ``clk_mon<p>`` that comes while the gate
is closed waits in its synchronizer until the gate opens. The sequencer therefore
pulses ``seq_arm`` only after all four partition gates have been open for
``WAKE_CYCLES`` = 15 consecutive cycles. A counter in ``clk_core`` clears whenever
a partition enable is off and counts up to 15 while all four are on. The wait
covers the slowest case, a ``clk_mon`` restart at the moment the gates open with an
abort still pending, as derived below for the 20 ns ``clk_mon`` against the 7.5 ns
``clk_core``.

+-------------------------------------------------------------+------------+-----------+
| Step                                                        | Time       | clk_core  |
|                                                             |            | cycles    |
+=============================================================+============+===========+
| abort toggle through the two-flop synchronizer of the       | 4 x 20 ns  | 10.7      |
| capture side, the stop of its capture and the acknowledge   |            |           |
| toggle, counted from the restart, which sets the phase      |            |           |
+-------------------------------------------------------------+------------+-----------+
| acknowledge (or the monitor reset release) through the      | 4 x 7.5 ns | 4         |
| core side's two-flop synchronizer and its ``abort_wait`` or |            |           |
| ``monitor_ready`` register, one period for the phase        |            |           |
+-------------------------------------------------------------+------------+-----------+
| wait, rounded up                                            |            | 15        |
+-------------------------------------------------------------+------------+-----------+

``seq_arm`` leaves the sequencer one cycle after the wait ends and is registered
again in the partition, which adds two cycles of margin before the arm is decided.
While RUN is set or a loop or rebuild runs the gates never close, so in steady
running the wait has elapsed long before each arm and costs nothing. After a wake
it delays the first arm by 15 cycles, whether or not a release was pending,
because the sequencer cannot see a partition's core side until its gate is open.
Release 1.1 had no wait, and its first loop after such a wake skipped partition p
(interface specification, section 4.6).

2.9 Reference phase programming and convergence
-----------------------------------------------

The reference follows the second harmonic of the transmit pulse at frequency f_h.
The host programs it with the values below, where ``T_mon`` = 20 ns and ``T_core`` =
7.5 ns.

+-------------+------------------------------------------------------+----------------------+
| Register    | Value                                                | At f_h = 5 MHz       |
+=============+======================================================+======================+
| STEP_MON    | round(65536 f_h T_mon), phase step per capture       | 6,554                |
|             | sample                                               |                      |
+-------------+------------------------------------------------------+----------------------+
| STEP_CORE   | round(65536 f_h T_core), phase step per clk_core     | 2,458                |
|             | cycle                                                |                      |
+-------------+------------------------------------------------------+----------------------+
| PHASE_START | reference phase of capture sample 0 for the lane     | found by calibration |
|             | whose strobe started the capture                     |                      |
+-------------+------------------------------------------------------+----------------------+

``PHASE_START`` absorbs the fixed delays from the strobe to the first capture
sample: ``CAP_DELAY``, the start crossing, and the path through the driver, the
transducer and the monitor ADC. The rounding of the steps moves the phase by at
most 0.7 degrees over 255 samples.

The start toggle reaches the ``clk_mon`` side through a two-flop synchronizer. The
capture starts at the next rising edge of ``clk_mon``, its clock gate opens at the
one after, and sample 0 is taken on the falling edge that follows, 3.5 to 4.5
``clk_mon`` periods after the toggle. At the ports sample 0 lies 100 to 120 ns
after the capture-start strobe plus ``CAP_DELAY`` cycles (interface specification,
section 1.3). Because ``clk_mon`` is asynchronous to ``clk_core``, the time from
the strobe to capture sample 0 varies from firing to firing over one ``clk_mon``
period. With ``PHASE_START`` set for the middle of that range the timing error is
at most ``T_mon/2`` = 10 ns, and the reference phase error at the harmonic is at
most ``theta = pi f_h T_mon``. The offset of the second lane adds no error,
because both strobes are sampled on ``clk_core``.

With the complex gain programmed so that its phase cancels the phase of the path
from coefficient to measured amplitude, let mu be the magnitude of the loop gain
(gain times path gain, 1 being a one-step correction). Each update multiplies the
coefficient error by ``1 - mu exp(j theta)``. The loop therefore converges for any
sequence of start phases when

::

    0 < mu < 2 cos(pi f_h T_mon)

For every harmonic below the Nyquist frequency of the monitor ADC (25 MHz) the
phase error stays under 90 degrees, so a gain that satisfies this bound exists. At
f_h = 5 MHz (2.5 MHz transmit) theta is 18 degrees and the bound is mu < 1.90. A
gain of mu = 0.5 then reduces the error by a factor of at least 0.55 per loop. The
phase error does not move the point of convergence, because the measured amplitude
is zero there whatever the phase.

3. Levels, clocks, modes and resets
===================================

3.1 Levels and instances
------------------------

The top contains the instances below. The names are fixed, because the sign-off
configuration and the flow scripts find the objects by them.

+--------------------+--------------+----------------------+--------------------------------------------------+
| Instance           | Module       | Clock                | Contents                                         |
+====================+==============+======================+==================================================+
| u_ahb_regs         | ahb_regs     | hclk                 | AHB-Lite slave, ID, HSTATUS and CONFIG, response |
|                    |              |                      | flops                                            |
+--------------------+--------------+----------------------+--------------------------------------------------+
| u_host_bridge      | host_bridge  | hclk, clk_core       | request and acknowledge toggles, partner resets, |
|                    |              |                      | core reset status                                |
+--------------------+--------------+----------------------+--------------------------------------------------+
| u_sequencer        | sequencer    | clk_core             | core registers, host decode, loop and rebuild    |
|                    |              |                      | sequence, regional enables, partition command    |
|                    |              |                      | stage                                            |
+--------------------+--------------+----------------------+--------------------------------------------------+
| u_template         | template     | clk_core             | u_tpl0 and u_tpl1 (sram_template), broadcast and |
|                    |              |                      | its staging above each partition                 |
+--------------------+--------------+----------------------+--------------------------------------------------+
| u_fire_in          | fire_in      | clk_core             | strobe pin registers, RUN mask, first-strobe     |
|                    |              |                      | detect                                           |
+--------------------+--------------+----------------------+--------------------------------------------------+
| u_region_gates     | region_gates | clk_core             | gates u_rg_part0 to u_rg_part3 and u_rg_top      |
|                    |              |                      | (clock_gate), their enable flops                 |
+--------------------+--------------+----------------------+--------------------------------------------------+
| u_part0 to u_part3 | hpd_part     | clk_core, clk_mon<p> | partition p, elements 8p to 8p+7                 |
+--------------------+--------------+----------------------+--------------------------------------------------+

The partition contains the instances below.

+------------------+--------------+-------------------+------------------------------------------------------+
| Instance         | Module       | Clock             | Contents                                             |
+==================+==============+===================+======================================================+
| u_playback       | playback     | clk_core          | element buffers, 4-slot TDM access of the waveform   |
|                  |              |                   | SRAMs, output registers                              |
+------------------+--------------+-------------------+------------------------------------------------------+
| u_capture_unit   | capture      | clk_mon           | falling-edge ADC capture, retime, port A writes,     |
|                  |              |                   | done and abort handshakes                            |
+------------------+--------------+-------------------+------------------------------------------------------+
| u_demod          | demod        | clk_core          | port B reads, L MAC lanes, phase accumulator,        |
|                  |              |                   | quarter-wave table, I and Q integrators              |
+------------------+--------------+-------------------+------------------------------------------------------+
| u_update         | update       | clk_core          | coefficient read-modify-write, gain multiply, power  |
|                  |              |                   | and convergence compare                              |
+------------------+--------------+-------------------+------------------------------------------------------+
| u_rebuild        | rebuild      | clk_core          | base plus the real part of coefficient times         |
|                  |              |                   | harmonic, saturation, word packing                   |
+------------------+--------------+-------------------+------------------------------------------------------+
| u_part_ctrl      | part_ctrl    | clk_core          | partition sequence, capture start and timeout, host  |
|                  |              |                   | access, status                                       |
+------------------+--------------+-------------------+------------------------------------------------------+
| u_wave0, u_wave1 | sram_wave    | clk_core          | waveform SRAMs, elements 0 to 3 and 4 to 7           |
+------------------+--------------+-------------------+------------------------------------------------------+
| u_capture        | sram_capture | clk_mon, clk_core | capture SRAM                                         |
+------------------+--------------+-------------------+------------------------------------------------------+
| u_coef           | sram_coef    | clk_core          | coefficient SRAM                                     |
+------------------+--------------+-------------------+------------------------------------------------------+

Every SRAM wrapper holds the kit macro as ``u_macro``, and every clock gate holds
the kit cell ``sg13g2_slgcp_1`` as ``u_cell``. Synchronizers are built from the
wrappers ``sync_toggle`` and ``reset_sync``.

3.2 Clocks
----------

The block has three functional clocks, listed below. The setup uncertainty is 3%
of each period and the hold uncertainty is 50 ps.

+----------------------+--------------+--------------------------+--------------------------------+--------------+
| Clock                | Period       | Source                   | Domain                         | Setup        |
|                      |              |                          |                                | uncertainty  |
+======================+==============+==========================+================================+==============+
| clk_core             | 7.5 ns       | chip clock generator     | top and all partitions,        | 0.225 ns     |
|                      | (133.33 MHz) |                          | regionally gated               |              |
+----------------------+--------------+--------------------------+--------------------------------+--------------+
| clk_mon0 to clk_mon3 | 20 ns (50    | forwarded by monitor ADC | capture side of partition p    | 0.6 ns       |
| (clk_mon in the      | MHz)         | p with its data,         | and port A of its capture SRAM |              |
| partition)           |              | asynchronous             |                                |              |
+----------------------+--------------+--------------------------+--------------------------------+--------------+
| hclk                 | 25 ns (40    | AHB-Lite fabric,         | AHB slave and hclk side of the | 0.75 ns      |
|                      | MHz)         | asynchronous             | host bridge                    |              |
+----------------------+--------------+--------------------------+--------------------------------+--------------+

In scan shift every clock port carries the tester's 25 MHz (40 ns) scan clock, and
all clocks form one synchronous group.

3.3 Modes
---------

The block has two modes, set by two static ports.

+-------+-----------+---------+--------------------------------------------------------------+
| Mode  | test_mode | scan_en | Behaviour                                                    |
+=======+===========+=========+==============================================================+
| func  | 0         | 0       | functional operation at the periods above                    |
+-------+-----------+---------+--------------------------------------------------------------+
| shift | 1         | 1       | scan chains shift at 25 MHz, clock gates forced on through   |
|       |           |         | their test enable, reset synchronizers bypassed so that each |
|       |           |         | reset follows its port                                       |
+-------+-----------+---------+--------------------------------------------------------------+

3.4 Resets
----------

The block has three kinds of reset, all active low and asserted asynchronously.

+----------------------------+----------------------------------+----------------------------------------------+
| Reset                      | Domain                           | Release                                      |
+============================+==================================+==============================================+
| rst_core_n                 | clk_core, top and partitions     | at any time, through a reset_sync in the top |
|                            |                                  | and another in each partition                |
+----------------------------+----------------------------------+----------------------------------------------+
| rst_mon0_n to rst_mon3_n   | clk_mon<p>, capture side of      | at any time, through a reset_sync in the     |
| (rst_mon_n in the          | partition p                      | partition                                    |
| partition)                 |                                  |                                              |
+----------------------------+----------------------------------+----------------------------------------------+
| hresetn                    | hclk, AHB slave and hclk side of | synchronously to hclk by the system, used    |
|                            | the bridge                       | directly as the asynchronous reset of these  |
|                            |                                  | flops                                        |
+----------------------------+----------------------------------+----------------------------------------------+

A reset synchronizer asserts its output at once and releases it after two edges of
its clock. ``hresetn`` is released synchronously to ``hclk``, as is usual for an AMBA
system, so the AHB slave needs no synchronizer and accepts a transfer in the first
``hclk`` cycle after the release. Its release must come 2.0 to 13.75 ns after an
``hclk`` rising edge, the window of the other AHB inputs. Recovery and removal are
timed against ``hclk`` at the port (input delay 2.0 ns minimum and 13.75 ns maximum).

The partner's reset is brought into each domain through a ``reset_sync``
(asynchronous assertion, synchronous release) and then sampled by one register in
that domain's clock, and only that register reads the synchronizer output. Every
other register of the domain takes the partner's reset from it, so all of them
change in the same cycle. From it a domain clears its sending toggles and ignores
its receiving synchronizers, whose pulses the partner's reset can make by clearing
its own toggles. The capture start and abort toggles and the whole ``clk_mon`` side
of a partition are the exception, cleared at once by either reset, because the
regional gate may stop ``clk_core`` during a monitor reset and nothing but their own
next state and the ``clk_mon`` synchronizers reads them. The bridge's held request
resets with ``rst_core_n`` and its held response with ``hresetn``, the reset of the
side that reads each. A reset of either side alone therefore never looks like a
transfer, and a transfer that the other side has not yet acknowledged when either
side resets is reported as aborted, never as done. No port accepts a transfer while
the logic behind it is in reset.

3.5 Reset of one domain alone
-----------------------------

``rst_core_n`` alone returns the sequencer to idle, the core-side registers to
their reset values and the logic of every partition to idle. Playback stops and
``wave_out`` is zero. The sticky flags are cleared. SRAM contents are kept, so
coefficients and templates survive, while waveforms are undefined after power-up
until the first rebuild. On the ``hclk`` side ``HSTATUS.CORE_RESET`` reads 1, every
core-side transfer gets the ERROR response at once, and a core-side transfer in
flight when the reset asserts ends with ERROR and sets ``HSTATUS.ABORT``. A
transfer that the core side has already acknowledged can instead complete with
OKAY, and its read data, in the two ``hclk`` cycles after the assertion. On the
``clk_mon`` side of each partition any capture stops and no done is sent.

``rst_mon<p>_n`` alone resets the capture logic of partition p. If a capture is in
flight, the core side marks it aborted (``capture_aborted``) and the loop skips the
two lanes of that partition. While the reset is low, and until its release has
reached the core side, an arm in that partition sets ``capture_missed``. The other
partitions and the host interface are not affected.

``hresetn`` alone resets the AHB slave and the ``hclk`` side of the bridge except
its held request, with ``hreadyout`` = 1 and ``hresp`` = OKAY. A core-side access
in flight is dropped by the core half of the bridge. A write that has already reached its register or SRAM
stays performed, and read data is discarded. Core-side registers keep their
values, except the bridge's held response.

3.6 Minimum reset length
------------------------

Each reset is asserted asynchronously. The flops of its own domain are cleared at
once, and the registers of a partner domain take it one or two edges later through
that domain's sampled copy.
The design does not rely on a short pulse reaching every flop of a large reset
network, however. A reset counts as applied once each domain that must record it
has seen two of its clock edges while it is asserted, plus one period of that clock
for the unknown phase between asynchronous clocks. The regional gates, whose
enables reset to on, add half a ``clk_core`` period before the partitions see edges.
The following table applies this rule.

+--------------+------------------------------------------+------------------------------------+---------+
| Reset        | Domains that must record it              | Slowest need                       | Longest |
+==============+==========================================+====================================+=========+
| hresetn      | hclk (AHB slave, bridge hclk side),      | hclk, 2 x 25 + 25 = 75 ns          | 75 ns   |
|              | clk_core (bridge core half)              |                                    |         |
+--------------+------------------------------------------+------------------------------------+---------+
| rst_core_n   | clk_core behind the regional gates, hclk | hclk, 75 ns. clk_mon, 2 x 20 + 20  | 75 ns   |
|              | (CORE_RESET, ABORT, bridge hclk side),   | = 60 ns. clk_core, 2 x 7.5 + 7.5 + |         |
|              | clk_mon of each partition (capture stop) | 3.75 = 26.25 ns                    |         |
+--------------+------------------------------------------+------------------------------------+---------+
| rst_mon<p>_n | clk_mon<p> (capture side), clk_core      | clk_mon, 60 ns. clk_core, 26.25 ns | 60 ns   |
|              | (capture core side, capture_aborted)     |                                    |         |
+--------------+------------------------------------------+------------------------------------+---------+

The specified minimum is one figure for all resets, 100 ns, which adds one
``hclk`` period of margin to the longest need. It equals 4 ``hclk`` periods, 5
``clk_mon`` periods and 13.3 ``clk_core`` periods. Every reset port must be held low for
at least 100 ns with ``clk_core``, every ``clk_mon`` and ``hclk`` running.

3.7 Clock-domain crossings
--------------------------

Every crossing is one of the kinds below. Multi-bit data crosses only as data held
stable and qualified by a toggle, or through the capture SRAM.

+------------------------------+------------------------+------------------------------------+----------------------+
| Crossing                     | From, to               | Kind                               | Cleared by           |
+==============================+========================+====================================+======================+
| bridge request, address and  | hclk to clk_core       | toggle, data held until            | toggle: hresetn,     |
| write data                   |                        | acknowledged                       | rst_core_n sampled   |
|                              |                        |                                    | in hclk. Address and |
|                              |                        |                                    | data: rst_core_n     |
+------------------------------+------------------------+------------------------------------+----------------------+
| bridge acknowledge, read     | clk_core to hclk       | toggle, data held until the next   | toggle: rst_core_n,  |
| data and error               |                        | request                            | hresetn sampled in   |
|                              |                        |                                    | clk_core. Read data  |
|                              |                        |                                    | and error: hresetn   |
+------------------------------+------------------------+------------------------------------+----------------------+
| capture start                | clk_core to clk_mon<p> | toggle                             | rst_core_n,          |
|                              |                        |                                    | rst_mon<p>_n         |
+------------------------------+------------------------+------------------------------------+----------------------+
| capture done                 | clk_mon<p> to clk_core | toggle                             | rst_core_n,          |
|                              |                        |                                    | rst_mon<p>_n         |
+------------------------------+------------------------+------------------------------------+----------------------+
| capture abort and its        | both ways              | toggle pair                        | rst_core_n,          |
| acknowledge                  |                        |                                    | rst_mon<p>_n         |
+------------------------------+------------------------+------------------------------------+----------------------+
| capture words                | clk_mon<p> to clk_core | SRAM port A to port B, ordered by  | none needed          |
|                              |                        | the start and done toggles         |                      |
+------------------------------+------------------------+------------------------------------+----------------------+
| core reset state             | clk_core to hclk       | reset_sync, read as                | rst_core_n           |
|                              |                        | HSTATUS.CORE_RESET                 |                      |
+------------------------------+------------------------+------------------------------------+----------------------+
| partner resets               | each pair of domains   | reset_sync and one register in the | the partner reset    |
|                              |                        | receiving domain                   |                      |
+------------------------------+------------------------+------------------------------------+----------------------+

4. Units
========

Section 3.1 lists the units. This section adds what they must meet.

The data path is pipelined for 7.5 ns at the slow corner (1.08 V, 125 C) with 5%
OCV. Every SRAM input is registered, and SRAM read data goes straight into a flop
placed beside the macro pins (section 5). Every multiplier has two pipeline stages,
either registered operands and a registered product or a split partial-product
stage. Every flop is a scan flop with an asynchronous active-low reset
(``sg13g2_sdfrbpq_1``).

The rebuild runs at one sample per cycle per partition, because the latency bound
leaves no room for a slower rate (section 7). The demodulator uses L MAC lanes. Port
B of the capture SRAM delivers two samples per read, so L is 1 or 2, and more lanes
would idle.

5. Memories
===========

The block uses 18 SRAM macros of the kit, listed below. Sizes are the macro
outlines from the kit abstracts.

+---------------------+-------+---------------------------------+-----------------+--------------------+--------------------------------------+
| Instances           | Count | Kit macro                       | Size (um)       | Clock              | Use                                  |
+=====================+=======+=================================+=================+====================+======================================+
| u_part<p>/u_wave0   | 4     | RM_IHPSG13_1P_256x64_c2_bm_bist | 784.48 x 118.78 | clk_core           | waveforms of elements 0 to 3, four   |
|                     |       |                                 |                 |                    | samples per word, 64 words per       |
|                     |       |                                 |                 |                    | element                              |
+---------------------+-------+---------------------------------+-----------------+--------------------+--------------------------------------+
| u_part<p>/u_wave1   | 4     | RM_IHPSG13_1P_256x64_c2_bm_bist | 784.48 x 118.78 | clk_core           | waveforms of elements 4 to 7         |
+---------------------+-------+---------------------------------+-----------------+--------------------+--------------------------------------+
| u_part<p>/u_capture | 4     | RM_IHPSG13_2P_256x32_c2_bm_bist | 702.83 x 136.97 | port A clk_mon<p>, | two consecutive 12-bit samples of    |
|                     |       |                                 |                 | port B clk_core    | one lane per word, lane 0 in words 0 |
|                     |       |                                 |                 |                    | to 127, lane 1 in 128 to 255         |
+---------------------+-------+---------------------------------+-----------------+--------------------+--------------------------------------+
| u_part<p>/u_coef    | 4     | RM_IHPSG13_1P_64x64_c2_bm_bist  | 784.48 x 64.36  | clk_core           | 16 setups x 8 elements, two complex  |
|                     |       |                                 |                 |                    | coefficients per word                |
+---------------------+-------+---------------------------------+-----------------+--------------------+--------------------------------------+
| u_template/u_tpl0   | 1     | RM_IHPSG13_1P_256x48_c2_bm_bist | 596.48 x 118.78 | clk_core           | pulse shape 0, base and harmonic I   |
|                     |       |                                 |                 |                    | and Q                                |
+---------------------+-------+---------------------------------+-----------------+--------------------+--------------------------------------+
| u_template/u_tpl1   | 1     | RM_IHPSG13_1P_256x48_c2_bm_bist | 596.48 x 118.78 | clk_core           | pulse shape 1                        |
+---------------------+-------+---------------------------------+-----------------+--------------------+--------------------------------------+

The macro area is 333,117 um2 per partition and 141,700 um2 at the top, 1,474,167
um2 in all. Each wrapper ties ``*_DLY`` to 1 and every BIST input to 0, drives
``*_MEN`` with its enable, ``*_REN`` with enable and not write, ``*_WEN`` with
enable and write, and ``*_BM`` with its bit mask (all ones where it has none). Read
data is valid after the clock edge of a read and holds until the next read of that
port.

The read access of these macros is 5.15 to 5.45 ns at the slow corner. With the
5% derate it is up to 5.72 ns. The setup of the receiving flop (about 0.3 ns) and
the 0.225 ns uncertainty bring it to 6.25 ns, which leaves 1.25 ns of the 7.5 ns
cycle for wire and skew. Read data therefore goes straight into a flop beside the
pins, with no logic in between.

6. Numeric formats and arithmetic
=================================

This section is bit-exact. The RTL and the reference model ``model/hpd_model.py``
implement it identically, and the testbench compares the two.

6.1 Formats
-----------

The block uses the number formats below.

+--------------------------------+------------------------------+
| Quantity                       | Format                       |
+================================+==============================+
| waveform sample, template base | 16-bit signed                |
+--------------------------------+------------------------------+
| harmonic template h_i, h_q     | signed Q1.15                 |
+--------------------------------+------------------------------+
| coefficient c_i, c_q           | signed Q1.15                 |
+--------------------------------+------------------------------+
| loop gain g_i, g_q             | signed Q1.15                 |
+--------------------------------+------------------------------+
| monitor sample x               | 12-bit signed                |
+--------------------------------+------------------------------+
| reference phase                | 16-bit unsigned, modulo 2^16 |
+--------------------------------+------------------------------+
| quarter-wave table entry       | 15-bit positive              |
+--------------------------------+------------------------------+
| demodulator accumulator        | 36-bit signed                |
+--------------------------------+------------------------------+
| amplitude amp_i, amp_q         | 16-bit signed                |
+--------------------------------+------------------------------+
| harmonic power P, tissue level | 32-bit unsigned              |
+--------------------------------+------------------------------+

``sat16(v)`` clamps v to the range -32768 to 32767, and ``>>>`` is an arithmetic
right shift, which rounds toward minus infinity.

6.2 Memory words
----------------

The SRAM words are laid out as below.

+-------------+---------+------------------------------------------------------------------------+
| Memory      | Word    | Layout                                                                 |
+=============+=========+========================================================================+
| waveform    | 64 bits | u_wave0 holds elements 0 to 3, u_wave1 elements 4 to 7. Element e is   |
|             |         | at address (e mod 4) x 64 + m, m = 0 to 63. Word m holds samples 4m to |
|             |         | 4m+3, sample 4m+j in bits [16j+15:16j].                                |
+-------------+---------+------------------------------------------------------------------------+
| coefficient | 64 bits | address setup x 4 + element/2. The even element is in [31:0] and the   |
|             |         | odd one in [63:32], each as {c_q[31:16], c_i[15:0]}. A write uses the  |
|             |         | bit mask, so only the 32 bits of one element change.                   |
+-------------+---------+------------------------------------------------------------------------+
| template    | 48 bits | {harm_q[47:32], harm_i[31:16], base[15:0]} at address n.               |
+-------------+---------+------------------------------------------------------------------------+
| capture     | 32 bits | [11:0] sample 2m, [23:12] sample 2m+1, [31:24] zero. Lane 0 pairs in   |
|             |         | words 0 to 127, lane 1 pairs in words 128 to 255.                      |
+-------------+---------+------------------------------------------------------------------------+

Each waveform SRAM serves its four elements in a 4-slot frame. A free-running 2-bit
slot counter in each partition (reset to 0 by the partition core reset) gives slot
k to element k of the four. In its slot an element is either refilled by playback
or written by rebuild, never both, because an element is never rebuilt while it
plays. Nothing depends on the partitions agreeing on the slot.

6.3 Rebuild
-----------

Sample n of an element with coefficient c is rebuilt as follows.

::

    p   = c_i * h_i(n) - c_q * h_q(n)          33-bit signed
    r   = p >>> 15
    s   = base(n) + r
    out = sat16(s)

6.4 Reference
-------------

The reference of lane k for capture sample n has the phase below. d_k is the
number of ``clk_core`` cycles from the capture-start strobe to the strobe of the
lane k element. It is 0 for the lane whose strobe started the capture, and 0 for
both lanes when both strobes come in the same cycle.

::

    off_k    = (d_k * STEP_CORE) mod 2^16
    phi_k(n) = (PHASE_START - off_k + n * STEP_MON) mod 2^16

The RTL forms ``off_k`` by adding ``STEP_CORE`` once per cycle from the capture-start
strobe until the lane k strobe, with no multiplier. The sine and cosine use the top
8 bits of the phase.

::

    p8       = phi_k(n)[15:8]
    q        = p8[7:6]
    i        = p8[5:0]
    sin8(p8) = T[i], T[63-i], -T[i], -T[63-i]      for q = 0, 1, 2, 3
    cos8(p8) = sin8((p8 + 64) mod 256)
    T[i]     = round(32767 * sin(2 * pi * (i + 0.5) / 256)),   i = 0 to 63

``round`` rounds half away from zero. The 64 table entries are listed below, eight
per row.

+----------+--------+--------+--------+--------+--------+--------+--------+--------+
| i        | +0     | +1     | +2     | +3     | +4     | +5     | +6     | +7     |
+==========+========+========+========+========+========+========+========+========+
| 0 to 7   | 402    | 1,206  | 2,009  | 2,811  | 3,612  | 4,410  | 5,205  | 5,998  |
+----------+--------+--------+--------+--------+--------+--------+--------+--------+
| 8 to 15  | 6,786  | 7,571  | 8,351  | 9,126  | 9,896  | 10,659 | 11,417 | 12,167 |
+----------+--------+--------+--------+--------+--------+--------+--------+--------+
| 16 to 23 | 12,910 | 13,645 | 14,372 | 15,090 | 15,800 | 16,499 | 17,189 | 17,869 |
+----------+--------+--------+--------+--------+--------+--------+--------+--------+
| 24 to 31 | 18,537 | 19,195 | 19,841 | 20,475 | 21,096 | 21,705 | 22,301 | 22,884 |
+----------+--------+--------+--------+--------+--------+--------+--------+--------+
| 32 to 39 | 23,452 | 24,007 | 24,547 | 25,072 | 25,582 | 26,077 | 26,556 | 27,019 |
+----------+--------+--------+--------+--------+--------+--------+--------+--------+
| 40 to 47 | 27,466 | 27,896 | 28,310 | 28,706 | 29,085 | 29,447 | 29,791 | 30,117 |
+----------+--------+--------+--------+--------+--------+--------+--------+--------+
| 48 to 55 | 30,424 | 30,714 | 30,985 | 31,237 | 31,470 | 31,685 | 31,880 | 32,057 |
+----------+--------+--------+--------+--------+--------+--------+--------+--------+
| 56 to 63 | 32,213 | 32,351 | 32,469 | 32,567 | 32,646 | 32,705 | 32,745 | 32,765 |
+----------+--------+--------+--------+--------+--------+--------+--------+--------+

6.5 Demodulation
----------------

Sample x(n) of lane k is the 12-bit field of word n/2 (plus 128 for lane 1), bits
[11:0] for even n and [23:12] for odd n. The amplitude of the lane is computed
over n = 0 to 255.

::

    acc_i = sum of  x(n) * cos8(p8(n))           36-bit signed, exact
    acc_q = sum of -x(n) * sin8(p8(n))
    amp_i = sat16(acc_i >>> 16)
    amp_q = sat16(acc_q >>> 16)
    P     = amp_i^2 + amp_q^2                    32-bit unsigned

With L = 2 each word feeds two MAC lanes (even and odd sample). With L = 1 one lane
takes both samples in two cycles. The sums are exact, so the result does not
depend on L.

6.6 Update
----------

The coefficient of element e for the setup latched at the arm is updated as
follows, with products and sums held in 33 bits.

::

    t_i  = (g_i * amp_i - g_q * amp_q) >>> 15
    t_q  = (g_i * amp_q + g_q * amp_i) >>> 15
    c_i' = sat16(c_i - t_i)
    c_q' = sat16(c_q - t_q)
    converged[e] = (P < TISSUE)

``converged[e]`` is written at every update of element e. It is a status bit, not
sticky, and is cleared by the core reset.

6.7 Reference model
-------------------

``model/hpd_model.py`` implements sections 6.2 to 6.6 bit-exactly. It also runs the
closed loop for the testbench. Given the templates, the coefficients, a model of the
driver and the monitor ADC samples, it returns the expected amplitudes, updated
coefficients and rebuilt waveforms.

7. Loop latency
===============

The bound is 600 + 512/L cycles from the last captured sample to updated waveforms
committed in all partitions, which is 856 cycles (6.4 us) at L = 2 and 1,112 at
L = 1. The capture SRAM holds lane 0 before lane 1, so lane 0 can be demodulated
first, and pass 1 runs while lane 1 is demodulated and updated. The path is
derived in the following table.

+------------------------------------------------------------------------+-------+-------+
| Step                                                                   | L = 2 | L = 1 |
+========================================================================+=======+=======+
| last sample taken, retimed and written (lane 1 word one clk_mon cycle  | 12    | 12    |
| later), done toggle synchronized into clk_core                         |       |       |
+------------------------------------------------------------------------+-------+-------+
| demodulate lane 0 (128 or 256 cycles of reads and MACs, 8 cycles of    | 136   | 264   |
| pipeline)                                                              |       |       |
+------------------------------------------------------------------------+-------+-------+
| update lane 0 (read, multiply, subtract, write)                        | 10    | 10    |
+------------------------------------------------------------------------+-------+-------+
| all partitions ready, pass start                                       | 4     | 4     |
+------------------------------------------------------------------------+-------+-------+
| pass 1, broadcast and rebuild pipeline                                 | 272   | 272   |
+------------------------------------------------------------------------+-------+-------+
| pass 2, broadcast and rebuild pipeline, last word written              | 272   | 272   |
+------------------------------------------------------------------------+-------+-------+
| total                                                                  | 706   | 834   |
+------------------------------------------------------------------------+-------+-------+
| bound 600 + 512/L                                                      | 856   | 1,112 |
+------------------------------------------------------------------------+-------+-------+
| margin                                                                 | 150   | 278   |
+------------------------------------------------------------------------+-------+-------+

Lane 1 is off the critical path. Its demodulation follows lane 0 and its update is
written 294 cycles after the last sample at L = 2, 140 cycles before pass 1 ends.
At L = 1 it is written after 550 cycles, 12 cycles before pass 1 ends. Each host
read of the capture SRAM during the demodulation delays lane 1 by a cycle or two,
so at L = 1 a burst of such reads can make lane 1 the critical path.

The latency figure printed by the workload run is measured from a lower bound on
the time of the last captured sample (strobe, plus ``CAP_DELAY`` cycles, plus 255
``clk_mon`` periods) to the moment an AHB poll sees ``SEQ_STATUS.LOOPS`` count the
loop. It also contains the buffer reload, the idle report and the poll interval, so
it is an upper bound of the latency above.

From the strobe, the loop ends after ``CAP_DELAY`` cycles, about 110 ns of start
crossing, 5,120 ns of capture and 834 cycles at L = 1 (6.3 us), which is about
11.5 us at ``CAP_DELAY`` = 0 and 13.4 us at 255. It fits within the shortest pulse
interval of 15 us, and the next arm follows at once.

The capture timeout counts from the capture start. The capture itself takes 256
``clk_mon`` periods (683 cycles), and the start crossing and the done path add
about 20 cycles, so done arrives about 703 cycles after the start. The default
timeout of 768 cycles leaves 65 cycles and tolerates a monitor clock up to 9% slow.
A partition that times out reports both lanes ready at 768 cycles, before the
healthy partitions are ready for pass 1 (about 849 cycles), so it does not delay
them.

A rebuild of all elements takes 8 passes of 272 cycles plus the waits between
them, about 2,200 cycles (16.5 us).

8. Clocking and clock gating
============================

8.1 Clock tree targets
----------------------

``clk_core`` enters at the north centre of the top. The regional gates
``u_rg_part0`` to ``u_rg_part3`` and ``u_rg_top`` are placed in a row 30 um below
the port, between the template SRAMs, and the port drives them directly. Each
partition gate drives a trunk of eight sg13g2_buf_16 stages to the ``clk_core`` pin
at the centre of its partition's north edge (about 1,820 um for the outer
partitions and 770 um for the inner ones). The tree builder builds the top's
register trees (the ungated branch, the top gate's branch and ``hclk``) and each
partition's own trees. The top's branches and the inner trunks are then padded with
delay cells at their start until the mean register arrival of every group, the
partitions' registers included, matches the latest one. The partition's own
latency for this comes from its routed timing view session. The targets are listed
below.

+---------------------------------------+----------------+--------------------------------------+
| Quantity                              | Requirement    | Design target                        |
+=======================================+================+======================================+
| clk_core insertion, port to any sink  | 5.1 ns or less | 3.1 ns                               |
+---------------------------------------+----------------+--------------------------------------+
| regional gate clock pin from the port | 1.2 ns or less | about 1.0 ns                         |
+---------------------------------------+----------------+--------------------------------------+
| port to partition clk_core pin        |                | 1.3 ns                               |
+---------------------------------------+----------------+--------------------------------------+
| partition pin to partition sinks      |                | 1.8 ns                               |
+---------------------------------------+----------------+--------------------------------------+
| top sinks                             |                | 3.1 ns, balanced to the partitions   |
+---------------------------------------+----------------+--------------------------------------+
| clk_core skew within a level          | 0.6 ns or less |                                      |
+---------------------------------------+----------------+--------------------------------------+
| clk_core skew, top to partition       | 0.8 ns or less |                                      |
+---------------------------------------+----------------+--------------------------------------+
| clk_mon insertion                     | 2.7 ns or less | 1.5 ns                               |
+---------------------------------------+----------------+--------------------------------------+
| clk_mon skew                          | 0.5 ns or less |                                      |
+---------------------------------------+----------------+--------------------------------------+
| hclk insertion and skew               | none           | built by the tree tool without a     |
|                                       |                | target                               |
+---------------------------------------+----------------+--------------------------------------+

The design target leaves 2.0 ns against the 5.1 ns cap. ``clk_mon<p>`` runs only
inside partition p, from its pin beside the monitor data. The clock report gives
the latency at every regional gate, the insertion per sink and the skew per level
and from top to partition.

8.2 Regional gates and the enable path
--------------------------------------

The regional enables are computed by the sequencer and registered in the enable
flops beside the gates. The decode is a state compare and an OR of registered wake
requests. The enable flops hang on the ungated branch, which is balanced with the
rest of the top's registers, so the sequencer-to-enable path is an ordinary
one-cycle path. The gates sample the enable about 0.2 ns after the port edge of
the following cycle, so the enable-to-gate path has 7.5 + 0.2 less the balanced
latency, clock-to-output, setup and 0.225 ns of uncertainty. The margin was first
estimated as below for a 3.1 ns launch and a 1.0 ns gate latency, before
placement. With the routed figures the launch is later and the gate earlier
(runs/top_clock_tree.rst).

+----------------------------------------------------------+--------+
| Item                                                     | ns     |
+==========================================================+========+
| period plus gate latency less launch latency             | 5.40   |
+----------------------------------------------------------+--------+
| uncertainty                                              | -0.225 |
+----------------------------------------------------------+--------+
| clock-to-output of sg13g2_sdfrbpq_1                      | -0.55  |
+----------------------------------------------------------+--------+
| decode, about four gate levels, and the wire to the gate | -0.80  |
+----------------------------------------------------------+--------+
| GATE setup of sg13g2_slgcp_1                             | -0.35  |
+----------------------------------------------------------+--------+
| margin                                                   | 3.48   |
+----------------------------------------------------------+--------+
| 5% OCV on the 3.1 ns launch and 1.0 ns capture latencies | -0.21  |
+----------------------------------------------------------+--------+
| margin with derate                                       | 3.27   |
+----------------------------------------------------------+--------+

Each 0.1 ns less of gate latency takes 0.1 ns from this margin. The enables reset
to on, so every partition reset synchronizer sees clock edges after a reset, and
a partition gate closes only after that partition reports ``sts_reset_done``.
After RUN is cleared, the partition gates stay open for two more cycles, so that
each partition's strobe register takes the masked strobes before its clock stops.
A strobe that is still high when RUN is set again is then seen as a rising edge.

8.3 Local gating and idle power
-------------------------------

Inside each level, ``clock_gate`` instances per unit and per group of elements
gate the flops that are idle between firings. More than 90% of the ``clk_core``
flops sit behind a gate. The flops that stay ungated are the regional enable
flops, the reset synchronizers, the strobe pin registers and first-strobe detect,
the sequencer state and the core half of the host bridge, which must see a host
request while everything else sleeps. Inside a partition, the strobe input
registers and the slot counter are behind the regional gate only.

Every gate is held open while its clock domain is in reset (the ``clock_gate``
wrapper ORs the inverted domain reset into the enable), as the regional gates
are. The registers behind it then see clock edges during reset, so a simulation
that starts from random register values reaches the reset state too, as the
hardware does through the asynchronous clear.

The idle target is 15% of the full-load standard-cell power or less, over the
receive interval of a scan against sustained firing. The idle run of the testbench
gives the receive interval: ``RUN`` and ``ADAPT`` at 1, firings at the 15 us pulse
interval, and the window from the end of one firing's playback to the next strobe.
The workload run gives full load. In the receive interval all five regional gates
are open, the capture of the last firing ends and its loop runs, and only the local
gates of idle units save power. The workload is itself a scan at the 15 us interval,
with playback in about 15% of it, so the block does not meet the target. The
regional gates close only in the stopped state (section 2.8).

8.4 Port timing
---------------

The port budgets are given in the interface specification, section 1.1. The paths
behind them are estimated below at the slow corner, with 0.55 ns clock-to-output
and 0.3 ns setup for a flop.

+--------------------+--------------------------------+------------------------------------+------------------------+
| Path               | Requirement                    | Estimate                           | Margin                 |
+====================+================================+====================================+========================+
| wave_out, setup    | valid 7.5 - 3.0 = 4.5 ns after | 3.1 insertion + 0.55 + 0.3 wire =  | 0.55 ns (0.4 ns with   |
|                    | the port edge                  | 3.95 ns                            | derate)                |
+--------------------+--------------------------------+------------------------------------+------------------------+
| wave_out, hold     | no change before 0.3 ns        | first change after about 2.5 ns    | above 2 ns             |
+--------------------+--------------------------------+------------------------------------+------------------------+
| fire, setup        | arrives 3.4 ns after the edge  | pin register at 3.1 ns, 7.5 + 3.1  | 6.7 ns for the         |
|                    |                                | - 3.4 - 0.3 - 0.225                | pin-to-register path   |
+--------------------+--------------------------------+------------------------------------+------------------------+
| fire, hold         | changes 3.4 ns after the edge  | pin register clock at 3.1 ns, 3.26 | about 0.1 ns, hold     |
|                    |                                | ns with derate                     | buffers allowed        |
+--------------------+--------------------------------+------------------------------------+------------------------+
| mon<p>_data, setup | valid 8.0 ns after clk_mon     | falling edge at 10 + 1.5 ns, 0.2   | 2.4 ns                 |
|                    | rises                          | ns pin-to-flop wire, 0.3 setup,    |                        |
|                    |                                | 0.6 uncertainty                    |                        |
+--------------------+--------------------------------+------------------------------------+------------------------+
| mon<p>_data, hold  | valid until 21.0 ns            | falling edge at 11.5 ns            | 9.5 ns                 |
+--------------------+--------------------------------+------------------------------------+------------------------+
| AHB inputs         | arrive 13.75 ns after hclk     | 25 - 13.75 - 0.3 - 0.75            | about 10 ns for decode |
+--------------------+--------------------------------+------------------------------------+------------------------+
| AHB outputs        | valid 25 - 12.5 = 12.5 ns      | hclk insertion, 0.55 and the route | several ns             |
|                    | after hclk                     | to the north edge                  |                        |
+--------------------+--------------------------------+------------------------------------+------------------------+

The output bus is the tightest path, so the ``wave_out`` registers sit along the
south edge of each partition and their clock must not arrive later than the 3.1 ns
target. Sampling the monitor data on the falling edge of ``clk_mon`` puts the edge
inside the 13 ns valid window (8.0 to 21.0 ns) for any insertion up to the 2.7 ns
cap. The fire inputs have a small hold margin, because the minimum input delay is
only 0.3 ns above the insertion, and the flow may add hold buffers there.

9. Floorplan
============

9.1 Partition outline
---------------------

The partition is a 1:1.5 rectangle. Its outline follows from the SRAM area and the
planned cells at 52% utilization. Utilization is the area of placed standard cells
(without fill, decap and taps) plus macros over the core area, as
``report_design_area`` counts it. The cell area assumes about one cell in four is a
scan flop (63.5 um2) and the rest average about 9 um2, so 22.5 um2 per cell after
scan, tree and repair.

+--------------------+------------------------------------------------------------------+
| Item               | Value                                                            |
+====================+==================================================================+
| SRAM area          | 2 x 93,181 + 96,267 + 50,489 = 333,117 um2                       |
+--------------------+------------------------------------------------------------------+
| cell area, planned | 16,000 x 22.5 = 360,000 um2                                      |
+--------------------+------------------------------------------------------------------+
| total              | 693,117 um2                                                      |
+--------------------+------------------------------------------------------------------+
| core at 52%        | 1,332,900 um2, or 942.6 um by 1,413.9 um at 1:1.5                |
+--------------------+------------------------------------------------------------------+
| outline            | 940 um by 1,410 um (373 rows of 3.78 um), 52.3% on the planned   |
|                    | figures                                                          |
+--------------------+------------------------------------------------------------------+

The trial synthesis at L = 1 gave about 428,000 um2 of cells before the clock tree
and repair, against the planned 360,000. The outline was fixed at RTL freeze from the
netlist of that time, with 18% allowed for the tree and repair and with the die
height chosen so that the top can place the partition with both pin rows in router
tiles outside it (section 9.2). It is locked with the sign-off limits
(``die_area_um2`` between 1,588,000 and 1,621,000 um2).

The frozen outline is given below.

+--------------------+------------------------------------------------------------------+
| Item               | Value                                                            |
+====================+==================================================================+
| die                | 1,040.64 um by 1,557.36 um (1,620,650 um2)                       |
+--------------------+------------------------------------------------------------------+
| core               | 1,031.04 um by 1,549.80 um (1,597,910 um2), 4.80 um and 3.78 um  |
|                    | in from the die edges                                            |
+--------------------+------------------------------------------------------------------+

``flow/floorplan.py`` holds these values. It stops with a message when a synthesized
netlist, with the 18% allowance, would need more than the frozen core at 52%. The
measured utilization after routing is given in the README.

9.2 Partition bands
-------------------

The SRAMs block Metal1 to Metal3 completely and 91% of Metal4, and Metal5 runs
horizontally, so no signal can cross an SRAM vertically. The SRAMs are therefore
stacked flush with the west edge and leave an east channel of about 240 um, with
cells and routing, for all north-south traffic. The SRAMs face their logic in two
tiers. The bands are listed below from south to north, as ``flow/macros.py``
places them for the frozen netlist.

+---------------------+-------------+--------------------------------------------------------------+
| Band                | Height (um) | Contents                                                     |
+=====================+=============+==============================================================+
| south I/O row       | 72          | wave_out registers and monitor input flops, east of the      |
|                     |             | SRAMs only                                                   |
+---------------------+-------------+--------------------------------------------------------------+
| u_wave0, MX         | 118.78      | pins facing north                                            |
+---------------------+-------------+--------------------------------------------------------------+
| playback band       | 408         | element buffers, TDM control, SRAM write data                |
+---------------------+-------------+--------------------------------------------------------------+
| u_wave1, R0         | 118.78      | pins facing south                                            |
+---------------------+-------------+--------------------------------------------------------------+
| u_capture, MX       | 136.97      | pins facing north                                            |
+---------------------+-------------+--------------------------------------------------------------+
| loop band           | 545         | capture control, demodulator, update, rebuild, part_ctrl     |
+---------------------+-------------+--------------------------------------------------------------+
| u_coef, R0          | 64.36       | pins facing south                                            |
+---------------------+-------------+--------------------------------------------------------------+
| north I/O row       | 72          | port registers, east of the SRAMs only                       |
+---------------------+-------------+--------------------------------------------------------------+

The band heights follow the units' cell areas, with playback's area counted 1.4
times. Playback sits between two SRAM pin rows and carries their 256 data bits, and
at an even share the first routing trials overflowed in the playback band and in
the channel beside ``u_wave1`` (runs/partition_routing.rst). A region keeps the
playback cells below ``u_wave1`` during global placement, and placement blockages
keep the I/O rows west of the channel empty, because a cell placed above ``u_coef``
or below ``u_wave0`` reaches the loop band only by crossing the SRAM.

The channel beside ``u_wave1`` and ``u_capture`` is the only way between the two
bands. A soft placement blockage keeps global placement out of it, so that it holds
the crossing wires and little else, and the wrappers of the waveform SRAMs (their
pin registers and buffers) are placed with playback in the playback band. Every
net that still has pins both above and below the stack is then given a buffer at
the channel's mouth on the far side (``flow/channel_buffers.tcl``), ahead of the
placement repairs, which then buffer each side on its own. The global placer's
own timing buffers are not kept in the partition, because they built buffer trees
rooted in one band that drove the other across the SRAMs. The global router
searches close to each net's bounding box and otherwise takes such nets straight
over an SRAM, where no vertical track is free (runs 16 to 18 in
runs/partition_routing.rst).

The global router works in tiles of 15 Metal2 pitches (7.2 um). A tile that holds
an SRAM's pin row but lies mostly over the SRAM has no vertical capacity, and every
net to that row then overflows. Each SRAM is therefore moved by up to one tile so
that its pin row falls just inside a tile that lies outside it.

9.3 Top die
-----------

The four partitions sit in a row along the south edge, and a band of top logic runs
above them. The die size is derived below for the frozen partition outline.

+-----------+--------------------------------------------------------------------+-----------+
| Direction | Items                                                              | Size (um) |
+===========+====================================================================+===========+
| width     | 25 west margin + 4 x 1,040.64 partitions + 3 x 30 channels + 25    | 4,302.72  |
|           | east margin, rounded to the site                                   |           |
+-----------+--------------------------------------------------------------------+-----------+
| height    | 40 south strip + 1,557.36 partitions + 260 top band + 25 north     | 1,882.44  |
|           | strip, rounded to the row                                          |           |
+-----------+--------------------------------------------------------------------+-----------+

The south strip holds the buffers of the 608 south ports and their wires to the
partition pins, about eight rows. At 13 um (run 15) the buffers spread sideways
and the strip overflowed by 18,286 in global routing. The macros are placed as
below (lower-left corner, um). The strip is planned at 40 um and placed at the
lowest height from 35 um up at which both pin rows of each partition fall in router
tiles outside it.

+----------+----------+----------+-----------------------+
| Instance | x        | y        | Orientation           |
+==========+==========+==========+=======================+
| u_part0  | 25.00    | 35.00    | R0                    |
+----------+----------+----------+-----------------------+
| u_part1  | 1,095.64 | 35.00    | R0                    |
+----------+----------+----------+-----------------------+
| u_part2  | 2,166.28 | 35.00    | R0                    |
+----------+----------+----------+-----------------------+
| u_part3  | 3,236.92 | 35.00    | R0                    |
+----------+----------+----------+-----------------------+
| u_tpl0   | 1,494.88 | 1,733.60 | R0, pins facing south |
+----------+----------+----------+-----------------------+
| u_tpl1   | 2,211.36 | 1,733.60 | R0, pins facing south |
+----------+----------+----------+-----------------------+

The template SRAMs sit at the north edge of the top band, either side of a 120 um
gap at the centre where ``clk_core`` enters beside the regional gates and the
sequencer. The template broadcast is registered at the SRAMs, again in the top band
above each partition, and again in the partition. The strobes are registered at
their pins and again above each partition. The 270,000 um2 of planned top logic
fills the band outside the template SRAMs to about 31%.

9.4 Channels and pins
---------------------

The channels between partitions are 30 um wide and carry no signal, so they meet
the 30 um limit for plain channels. No top signal crosses a partition. Signal pins
of both levels are on Metal4 on the north and south edges. The pin edges of the
top are listed below.

+-----------------------------------+--------------------------------------------------------------+
| Edge                              | Ports                                                        |
+===================================+==============================================================+
| south, under partition p          | wave_out[128p+127:128p], then clk_mon<p>, rst_mon<p>_n and   |
|                                   | mon<p>_data[23:0] beside them                                |
+-----------------------------------+--------------------------------------------------------------+
| north, centre gap                 | clk_core, rst_core_n                                         |
+-----------------------------------+--------------------------------------------------------------+
| north, west of the template SRAMs | fire[15:0], the AHB-Lite ports, hclk, hresetn, scan_en,      |
|                                   | test_mode, scan_in[9:0], scan_out[9:0]                       |
+-----------------------------------+--------------------------------------------------------------+
| north, east of the template SRAMs | fire[31:16]                                                  |
+-----------------------------------+--------------------------------------------------------------+

The partition has 304 pins on its north edge (all ``clk_core`` ports, ``rst_core_n``
and the scan ports) and 154 on its south edge (``wave_out``, ``mon_data``,
``clk_mon`` and ``rst_mon_n``). The north pins lie in the 400 um above the east
channel and the south pins in the 300 um below it, so that no port register sits
above or below an SRAM. ``clk_core`` stays at the centre of the north edge. The
top's ``wave_out`` and monitor ports lie directly under the partition's pins.

9.5 Routing layers and power grid
---------------------------------

The routing layers alternate in direction (Metal1 horizontal, then vertical,
horizontal and so on up to TopMetal2, horizontal). Their use at each level is
shown below.

+----------+--------------------+------------------------------------------------------+-------------+
| Level    | Signal routing     | Power grid                                           | Supply pins |
+==========+====================+======================================================+=============+
| hpd_part | Metal1 to Metal5   | Metal1 rails, Metal5 straps over every SRAM to its   | TopMetal1   |
|          |                    | Metal4 supply pins, TopMetal1 straps                 |             |
+----------+--------------------+------------------------------------------------------+-------------+
| hpd_top  | Metal1 to          | TopMetal2 straps joined to the partition pins,       | TopMetal2   |
|          | TopMetal1          | vertical TopMetal1 straps over the top band and the  |             |
|          |                    | south strip, a Metal5 grid over the template SRAMs   |             |
+----------+--------------------+------------------------------------------------------+-------------+

TopMetal2 runs horizontally like the Metal1 rails, so the vertical TopMetal1 straps
tie the rails of the top rows to it. The SRAM supplies ``VDD!`` and ``VDDARRAY!``
join ``VDD``, and ``VSS!`` joins ``VSS``. The static IR-drop limit of 3% per rail is
36 mV at 1.2 V. Because the drops of the two levels add at a partition cell, it is
divided as 2.0% (24 mV) inside a partition and 1.0% (12 mV) at the top.

10. Scan
========

Every flop is a scan flop. Chains are stitched by location within one clock
domain, so no chain needs a lockup latch, and no chain ends on the first stage of a
synchronizer. In the RTL the scan outputs of the partition and ``scan_out[9:8]`` of
the top are tied to 0 and the scan inputs are not read there. The flow inserts and
stitches the chains. The top passes the partition chains straight through, and the
chains are listed below.

+-----------+------------+------------------------------------------------------------------------+
| Top chain | Clock      | Contents                                                               |
+===========+============+========================================================================+
| 0 to 3    | clk_core   | chain 0 of partition p (scan_in[p] to partition scan_in[0], its        |
|           |            | scan_out[0] to scan_out[p])                                            |
+-----------+------------+------------------------------------------------------------------------+
| 4 to 7    | clk_mon<p> | chain 1 of partition p (scan_in[4+p] to partition scan_in[1], its      |
|           |            | scan_out[1] to scan_out[4+p])                                          |
+-----------+------------+------------------------------------------------------------------------+
| 8         | clk_core   | top flops on clk_core                                                  |
+-----------+------------+------------------------------------------------------------------------+
| 9         | hclk       | top flops on hclk                                                      |
+-----------+------------+------------------------------------------------------------------------+

Chain lengths follow from synthesis and are recorded in ``runs/``. In shift the
clock gates are forced on through ``scan_en`` and the reset synchronizers pass
their port through under ``test_mode``.

The mode constraints hold ``scan_en`` and ``test_mode`` constant, but the change of
``scan_en`` from shift to capture must settle well inside one scan cycle. The
tester moves both controls up to 10 ns after a scan clock edge. Counted from that
edge, each control must reach every pin it drives within 20 ns, half the 40 ns scan
period, which leaves the second half of the cycle for the setup time of the pin and
the clock uncertainty before the next edge. The pins are listed below.

+-----------+--------------------------------------------------------------------------+
| Control   | Pins                                                                     |
+===========+==========================================================================+
| scan_en   | ``SCE`` of every scan flop (``sg13g2_sdfrbpq_1``) and clock gate         |
|           | (``sg13g2_slgcp_1``), all of which it must reach                         |
+-----------+--------------------------------------------------------------------------+
| test_mode | first gates of the reset bypass in every ``reset_sync``                  |
+-----------+--------------------------------------------------------------------------+

The arrival is measured flat across both levels, at the slow and fast corners, with
the extracted parasitics of sign-off.

11. Hazards and decisions
=========================

The cases below are where the design could fail or where a choice had to be made.

+------------------------------------------+------------------------------------------------------------+
| Case                                     | Decision                                                   |
+==========================================+============================================================+
| fire strobe for an element whose rebuild | the element outputs zero for the whole firing and overrun  |
| is pending or running (from the write of | is set. Other elements play normally. A pass starts only   |
| its updated coefficient in a loop until  | when its element is not playing, or has a strobe accepted  |
| its pass is written and its buffer       | in the cycles since the sequencer's idle sample, which the |
| reloaded, or while seq_rebuild is high)  | pass then turns into zeros with overrun. An output is      |
|                                          | never a mix of old and new samples.                        |
+------------------------------------------+------------------------------------------------------------+
| fire strobe while the element plays      | ignored if fewer than 256 cycles after the accepted one,   |
|                                          | overrun set                                                |
+------------------------------------------+------------------------------------------------------------+
| lane strobe while the capture SRAM is    | that partition captures nothing this firing,               |
| not released, or the capture side is in  | capture_missed is set and the loop skips it                |
| reset or still aborting                  |                                                            |
+------------------------------------------+------------------------------------------------------------+
| the two lane elements strobe at          | capture starts on the first of the two strobes. The other  |
| different times                          | offset is counted in clk_core cycles and its reference     |
|                                          | rotated by offset x STEP_CORE. Offsets up to 255 cycles    |
|                                          | are accepted, a later strobe skips the lane.               |
+------------------------------------------+------------------------------------------------------------+
| monitor clock stopped or its reset held  | a timeout counted from the capture start (default 768      |
| during capture                           | cycles against about 703) marks the capture aborted, and   |
|                                          | the passes start without that partition                    |
+------------------------------------------+------------------------------------------------------------+
| a capture that timed out finishes late   | the core side sends an abort toggle and discards done      |
|                                          | until the abort is acknowledged. An arm in between sets    |
|                                          | capture_missed.                                            |
+------------------------------------------+------------------------------------------------------------+
| reset of one side of a toggle crossing   | each sending toggle is cleared by its own and the partner  |
|                                          | reset, the receiver ignores its synchronizer while the     |
|                                          | partner is in reset, and a transfer that the other side    |
|                                          | has not yet acknowledged is reported as aborted            |
+------------------------------------------+------------------------------------------------------------+
| setup change while a loop runs           | setup and shape are latched at the arm, and a REBUILD      |
|                                          | waits until the loop ends                                  |
+------------------------------------------+------------------------------------------------------------+
| host access to a template or coefficient | the loop has the port, and the host waits with hreadyout   |
| SRAM during a loop                       | low. A template access is served between passes, so no     |
|                                          | wait exceeds one pass (272 cycles).                        |
+------------------------------------------+------------------------------------------------------------+
| core side in reset during an AHB         | ERROR at once, never an unbounded wait. A transfer in      |
| transfer                                 | flight ends with ERROR and sets HSTATUS.ABORT.             |
+------------------------------------------+------------------------------------------------------------+
| first AHB transfer after hresetn         | hresetn is released synchronously to hclk and drives the   |
|                                          | slave flops directly, so the transfer is accepted          |
+------------------------------------------+------------------------------------------------------------+
| partition reset synchronizers behind     | the enables reset to on, and a gate closes only after its  |
| closed regional gates                    | partition reports sts_reset_done                           |
+------------------------------------------+------------------------------------------------------------+
| capture start relative to the transmit   | uncertain by one clk_mon period. PHASE_START removes the   |
| pulse                                    | fixed part, and the loop converges for mu < 2 cos(pi f_h   |
|                                          | T_mon) (section 2.9).                                      |
+------------------------------------------+------------------------------------------------------------+
| RUN cleared while a loop is armed        | the arm is released through the firing timeout,            |
|                                          | capture_missed is set and two empty passes end the loop    |
+------------------------------------------+------------------------------------------------------------+
| monitor reset released, or clk_mon       | the arm waits until every partition gate has been open for |
| restarted after a timeout, while the     | 15 cycles, so the first loop captures that partition       |
| regional gates are closed                | (section 2.8). Release 1.1 skipped it in that loop.        |
+------------------------------------------+------------------------------------------------------------+
| RUN cleared during the arm wait          | the arm is cancelled, no loop runs and none is counted     |
+------------------------------------------+------------------------------------------------------------+
| REBUILD requested during a rebuild       | held and run once more afterwards. Requests while one is   |
|                                          | pending merge.                                             |
+------------------------------------------+------------------------------------------------------------+
| LANE0 equal to LANE1                     | both lanes are processed, so the element is updated twice  |
|                                          | per loop, once from each lane                              |
+------------------------------------------+------------------------------------------------------------+
| strobe held high when RUN is set         | counts as a rising edge and starts a playback              |
+------------------------------------------+------------------------------------------------------------+

12. Verification and sign-off
=============================

12.1 Testbench
--------------

The specification and the reference model come before the RTL. The self-checking
testbench ``hpd_tb`` is written from this specification and from the interface
specification, not from the RTL. It drives the top-level ports, checks
``wave_out``, AHB read data and status against the reference model, and tests the
partition where it stands. Its runs are listed below.

+------------+----------------------------------------------------------------------------------+
| Run        | Content                                                                          |
+============+==================================================================================+
| workload   | sustained firing of all 32 elements with ADAPT on, model check of waveforms,     |
|            | amplitudes and coefficients, the figures wave_bits_per_cycle,                    |
|            | loop_latency_cycles and mac_lanes, activity for power                            |
+------------+----------------------------------------------------------------------------------+
| idle       | RUN cleared after a workload and gates closed, then a scan with RUN and ADAPT at |
|            | 1 and firings every 2,000 cycles, whose receive interval gives the activity for  |
|            | the idle power figure                                                            |
+------------+----------------------------------------------------------------------------------+
| reset_core | rst_core_n alone in mid-traffic, ERROR with the reset held, ABORT, a coefficient |
|            | access in the first cycle after the release while idle, then the first firing    |
+------------+----------------------------------------------------------------------------------+
| reset_mon  | rst_mon<p>_n alone during capture, capture_aborted, arms during the reset, the   |
|            | first capture after it, a reset while the gates are closed and the arm after it  |
+------------+----------------------------------------------------------------------------------+
| reset_ahb  | hresetn alone during core-side transfers, a transfer in the first hclk cycle     |
|            | after the release                                                                |
+------------+----------------------------------------------------------------------------------+
| reset_min  | every reset at 100 ns, alone and together, from a random state and in each cycle |
|            | of a transfer on every crossing                                                  |
+------------+----------------------------------------------------------------------------------+
| hazards    | strobes during rebuilds, a setup change and a REBUILD during a loop, a stopped   |
|            | monitor clock, a late done after an abort, host accesses during passes and the   |
|            | longest wait, a coefficient write against its update, strobes held high across   |
|            | RUN being cleared and set, an abort acknowledged while the gates are closed,     |
|            | loops with LANE0 = LANE1 and a second strobe of the lane element swept across    |
|            | the lane 0 update, each followed by a firing of the twice-updated element, one   |
|            | with a strobe between the end of the second pass's broadcast and its reload, and |
|            | a strobe swept one cycle per rebuild across the CMD.REBUILD write                |
+------------+----------------------------------------------------------------------------------+
| errors     | every ERROR case of the AHB slave                                                |
+------------+----------------------------------------------------------------------------------+
| regs       | reset values, access types and bit fields of the register map                    |
+------------+----------------------------------------------------------------------------------+
| offsets    | lane strobe offsets from 0 to 255 cycles and a skipped lane at 256, against the  |
|            | model                                                                            |
+------------+----------------------------------------------------------------------------------+

A run is started as ``hpd_tb +test=NAME``. A check that cannot run fails.

``reset_mon`` and ``hazards`` expect the first loop after a monitor reset or a
``clk_mon`` restart behind closed gates to capture every partition, and
``reset_mon`` also checks the arm wait (section 2.8): a wake with nothing pending,
strobes during the wait, RUN before ADAPT, a setup change, ``hresetn`` and
``rst_core_n`` during the wait, and a wake while other partitions keep their gates
open. ``hazards`` restarts ``clk_mon0`` after a capture timeout, and ``reset_mon``
releases ``rst_mon0_n``, at points from 150 ns before to one cycle after the edge
at which RUN is set, and each first loop must capture partition 0.

12.2 Sign-off
-------------

Sign-off uses the installed ``signoff`` command, configured in ``signoff/`` for
``hpd_part`` and ``hpd_top``, with the locked limits in ``signoff/hpd_part.limits.toml``
and ``signoff/hpd_top.limits.toml``. It checks the testbench on RTL and netlists,
coverage and mutants, equivalence, clock-domain crossings, timing in both modes at
the slow and fast corners with extracted parasitics and 5% OCV, port budgets and
skew, electrical rules, placement and routing, the power grid and IR drop, and DRC
and LVS.

The project's own scripts cover the rest: a scan shift simulation through every
chain, a four-state reset simulation in Icarus in which no control output is
unknown after reset, flat timing across both levels, the clock report, idle against
full-load power with the gated-flop share, utilization and channel widths, the
arrival of the scan controls (section 10), the kit's antenna deck in a strict
form on the top's GDS, and gate-level runs in Icarus with slow-corner delays from
the extracted parasitics, in which the assertion of ``rst_mon_n``, ``rst_core_n``
or ``hresetn`` is swept across the receiving clock's period while a loop is armed
or capturing or a host transfer crosses, and every loop must end, every abort be
reported and every AHB transfer complete within its bound (section 3.5). The strict form counts a diode only from the metal layer at
which it joins the net, and a cumulative metal ratio of up to 220 against the
rule's 200 is accepted. In CI a script also holds the placed design to the
floorplan and scan rules of sections 9 and 10, and the strict deck must reject a
drawn layout with two unprotected gates.

Some mutants of the sign-off draw change registers that no output reads, or
change outputs only under inputs that the partition's own sequencing never gives.
``tests/survivors`` (run as ``python3 -m pytest -q tests/survivors``) simulates the
demodulator and the playback unit with its waveform SRAMs next to a copy that
carries one such change, with the same random stimulus (for the playback unit
also rebuild passes as the partition runs them), and compares every output in
every cycle. A control change that does reach the outputs must be reported as
different. These are random simulations, not proofs.

What has run is recorded in ``runs/`` and in the results table of the README.
Figures in this specification are planning figures unless they cite a run, and
figures that rest on an abstract or typical-only SRAM model are marked as
estimates.
