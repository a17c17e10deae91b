========================
ITASCA-HPD design review
========================

1. Failing cases and fixes
==========================

The architecture plan of the HPD was reviewed against the requirements before any
design work, by working concrete cases through it. Cases R1 to R7 failed the plan
as first written. Cases R8 to R12 were found later, when the loop and the reset
rules were worked through in detail, and each is settled in the specification. No
requirement was eased. The last column names the testbench run that covers each
case (``hpd_tb +test=NAME``), or the flow check that does. Every run named there
passes on the current RTL in the bench of the recorded sign-off run 55 (20
of 20 at the top, 16 of 16 at the partition), ``+test=offsets`` included, and on
both netlists in their gate-level runs. Case R13 was found by the mutant work on the top
bench. Release 1.1 specified it in the interface specification without an RTL
change, and release 1.2 fixed it in the sequencer. Cases R14 to R16 were found by
a review of that change. Cases R17 to R20 were found in release 1.2 and are fixed
in release 1.3. R18 and R19 are reset-domain crossings that zero-delay simulation
cannot show, so they are covered by gate-level runs with cell delays in which the
reset assertion is swept across the receiving clock's period. Case R21 was found in
release 1.3 and is fixed in release 1.4.

The cases, their fixes and their coverage are listed below.

+-----+----------------------------------------+----------+------------------------------------+--------------------------------+
| ID  | Failing case                           | Severity | Fix                                | Covered by                     |
+=====+========================================+==========+====================================+================================+
| R1  | With one sample of each lane per       | high     | Lane 0 in capture words 0 to 127   | hpd_tb +test=workload          |
|     | capture word, port B had to be read    |          | and lane 1 in 128 to 255, two      | (loop_latency_cycles against   |
|     | 256 times for the lane 0 element at    |          | samples per word, written in       | the locked goal),              |
|     | any L, so the planned 136-cycle        |          | alternate clk_mon cycles. Lane 0   | specification section 7        |
|     | demodulation was impossible. The loop  |          | is read in 128 cycles, L is 1 or   |                                |
|     | took 828 to 834 cycles, only 22 inside |          | 2, and the done path is budgeted   |                                |
|     | 856 at L = 2 and over the bound at L = |          | at 12 cycles. The loop takes 706   |                                |
|     | 3 and 4. The done path also left out   |          | cycles at L = 2 and 834 at L = 1.  |                                |
|     | the falling-edge capture, retime and   |          |                                    |                                |
|     | write.                                 |          |                                    |                                |
+-----+----------------------------------------+----------+------------------------------------+--------------------------------+
| R2  | After one core-side AHB read both      | high     | Both ends of every toggle crossing | hpd_tb +test=reset_core,       |
|     | bridge toggles are 1. hresetn alone    |          | are cleared by their own reset and | hpd_tb +test=reset_mon,        |
|     | clears the hclk side, whose            |          | by the partner reset, synchronized | hpd_tb +test=reset_ahb,        |
|     | synchronizer then sees the acknowledge |          | into their domain. A transfer in   | hpd_tb +test=reset_min         |
|     | at 1 and ends the next read at once    |          | flight that the other side has not |                                |
|     | with stale data. rst_core_n alone does |          | acknowledged is reported as        |                                |
|     | the same to the capture done toggle    |          | aborted.                           |                                |
|     | (an old capture applied twice), and    |          |                                    |                                |
|     | rst_mon_n alone to the start toggle    |          |                                    |                                |
|     | (port A writing while port B reads).   |          |                                    |                                |
+-----+----------------------------------------+----------+------------------------------------+--------------------------------+
| R3  | clk_mon3 stops during a capture. The   | medium   | The timeout counts from the        | hpd_tb +test=hazards (one      |
|     | lockstep passes waited for a           |          | capture start, with a default of   | monitor clock stopped during   |
|     | 2,048-cycle timeout, longer than the   |          | 768 cycles against about 703, and  | capture, commit time of the    |
|     | 2,000-cycle pulse interval, so the     |          | the passes start without the late  | other partitions,              |
|     | healthy partitions committed about     |          | partition.                         | capture_aborted)               |
|     | 1,900 cycles after their last sample   |          |                                    |                                |
|     | and their elements met the next        |          |                                    |                                |
|     | strobes during the rebuild.            |          |                                    |                                |
+-----+----------------------------------------+----------+------------------------------------+--------------------------------+
| R4  | After rst_core_n is released while     | medium   | The regional enables reset to on,  | hpd_tb +test=reset_core (a     |
|     | idle, all regional gates are off, so   |          | and a gate closes only after its   | coefficient access in the      |
|     | the partition reset synchronizers get  |          | partition reports sts_reset_done.  | first cycle after the release  |
|     | no edges. The first coefficient write  |          |                                    | while idle, then the first     |
|     | or firing opens a gate, reaches a      |          |                                    | firing)                        |
|     | partition still in reset and is lost.  |          |                                    |                                |
+-----+----------------------------------------+----------+------------------------------------+--------------------------------+
| R5  | With rst_core_n held, a read of a      | medium   | A core-side transfer gets ERROR at | hpd_tb +test=reset_core (read  |
|     | core-side register held hreadyout low  |          | once while the core side is in     | with rst_core_n held),         |
|     | for the whole reset and stalled the    |          | reset, HSTATUS.CORE_RESET is       | hpd_tb +test=hazards (longest  |
|     | only AHB master, which may be the      |          | readable on hclk, and a waiting    | wait during a setup change)    |
|     | agent that releases the reset. A host  |          | access is served between passes,   |                                |
|     | access during a setup-change rebuild   |          | so no wait exceeds one pass (272   |                                |
|     | waited about 2,200 cycles.             |          | cycles). A stopped clk_core with   |                                |
|     |                                        |          | rst_core_n high is excluded by an  |                                |
|     |                                        |          | integration requirement.           |                                |
+-----+----------------------------------------+----------+------------------------------------+--------------------------------+
| R6  | TopMetal2 runs horizontally like the   | medium   | Vertical TopMetal1 straps over the | unconnected-supply check of    |
|     | Metal1 rails, at a 4 um pitch against  |          | top band and the south strip, and  | the flow in CI, grid and IR    |
|     | 3.78 um rows, so most top rows and the |          | a Metal5 grid over the template    | checks of signoff on hpd_top   |
|     | vertical Metal4 supply pins of the     |          | SRAMs.                             |                                |
|     | template SRAMs had no path to the      |          |                                    |                                |
|     | grid.                                  |          |                                    |                                |
+-----+----------------------------------------+----------+------------------------------------+--------------------------------+
| R7  | About 215,000 um2 of loop-band logic   | medium   | Band heights set from the unit     | placed density per band in the |
|     | in a 240 um band is about 95% local    |          | areas (loop about 420 um, playback | run record of the first        |
|     | density, while the I/O rows held under |          | about 220 um, I/O rows about 70 um | placement, floorplan check in  |
|     | 10%. No signal can cross u_coef        |          | each) and set again from the trial | CI                             |
|     | vertically, so spilled cells would     |          | synthesis.                         |                                |
|     | detour through the east channel.       |          |                                    |                                |
+-----+----------------------------------------+----------+------------------------------------+--------------------------------+
| R8  | The two lane elements of a partition   | high     | Capture starts on the first strobe | hpd_tb +test=offsets           |
|     | strobe at different times but share    |          | of the two lane elements. The      |                                |
|     | one capture start, so one fixed phase  |          | offset of the other is counted in  |                                |
|     | offset is wrong for one of them and    |          | clk_core cycles and its reference  |                                |
|     | its loop diverges.                     |          | phase is rotated by offset x       |                                |
|     |                                        |          | STEP_CORE. Offsets up to 255       |                                |
|     |                                        |          | cycles are accepted, and a later   |                                |
|     |                                        |          | strobe skips the lane.             |                                |
+-----+----------------------------------------+----------+------------------------------------+--------------------------------+
| R9  | A setup change during a loop makes the | medium   | Setup and shape are latched at the | hpd_tb +test=hazards           |
|     | update correct the coefficients of the |          | arm, and a REBUILD is held until   |                                |
|     | wrong setup.                           |          | the loop ends.                     |                                |
+-----+----------------------------------------+----------+------------------------------------+--------------------------------+
| R10 | A strobe that comes early, while its   | high     | A strobe for an element whose      | hpd_tb +test=hazards           |
|     | element is being rebuilt, plays a      |          | rebuild is pending or running      |                                |
|     | half-written waveform.                 |          | plays zeros and sets overrun. A    |                                |
|     |                                        |          | pass starts only when its element  |                                |
|     |                                        |          | is not playing.                    |                                |
+-----+----------------------------------------+----------+------------------------------------+--------------------------------+
| R11 | A capture that timed out and finishes  | high     | After a timeout the core side      | hpd_tb +test=hazards (late     |
|     | late can be taken for the capture of   |          | sends an abort to the clk_mon side | done after an abort),          |
|     | the next firing.                       |          | and discards done until the abort  | hpd_tb +test=reset_min         |
|     |                                        |          | is acknowledged. An arm in between |                                |
|     |                                        |          | sets capture_missed.               |                                |
+-----+----------------------------------------+----------+------------------------------------+--------------------------------+
| R12 | The first AHB transfer after hresetn   | medium   | hresetn is specified as released   | hpd_tb +test=reset_ahb,        |
|     | can be lost behind a reset             |          | synchronously to hclk and drives   | hpd_tb +test=reset_min         |
|     | synchronizer on hclk.                  |          | the AHB slave flops directly, with |                                |
|     |                                        |          | recovery and removal timed at the  |                                |
|     |                                        |          | port.                              |                                |
+-----+----------------------------------------+----------+------------------------------------+--------------------------------+
| R13 | rst_mon<p>_n is released, or           | low      | Release 1.2: the sequencer         | hpd_tb                         |
|     | clk_mon<p> restarts after a timeout,   |          | arms only after every partition    | +test=reset_mon, hpd_tb        |
|     | while every regional gate is closed.   |          | gate has been open for 15 cycles   | +test=hazards                  |
|     | The core side of partition p takes the |          | (specification, section 2.8).      |                                |
|     | release only once its gate opens, so a |          | Release 1.1 has no fix, and its    |                                |
|     | CTRL write that sets RUN and ADAPT     |          | first loop skips p.                |                                |
|     | together arms the loop first, and that |          |                                    |                                |
|     | loop skips partition p.                |          |                                    |                                |
+-----+----------------------------------------+----------+------------------------------------+--------------------------------+
| R14 | The R13 tests released the monitor     | medium   | Tests only: the clk_mon0 restart   | hpd_tb                         |
|     | reset 200 cycles, and restarted        |          | and the rst_mon0_n release are     | +test=hazards, hpd_tb          |
|     | clk_mon 100 cycles, before the waking  |          | swept from 150 ns before to one    | +test=reset_mon                |
|     | write, so a wait of one cycle, or a    |          | cycle after the edge that sets     |                                |
|     | counter that watched one partition     |          | RUN, and one partition wakes while |                                |
|     | gate, passed them too.                 |          | the other three keep their gates   |                                |
|     |                                        |          | open.                              |                                |
+-----+----------------------------------------+----------+------------------------------------+--------------------------------+
| R15 | A host write takes about 17 clk_core   | low      | Stated in the interface            | Not reached at the ports. The  |
|     | cycles to reach the core, longer than  |          | specification (section 4.6). The   | bench accepts either           |
|     | the wait, so after a wake no CTRL      |          | cancel branch stays in the RTL for | allowed outcome when RUN is    |
|     | write can land inside it. Clearing     |          | that cycle.                        | cleared.                       |
|     | RUN, a setup change or a REBUILD       |          |                                    |                                |
|     | during the wait can only meet the      |          |                                    |                                |
|     | one-cycle arm of a re-arm at the end   |          |                                    |                                |
|     | of a loop.                             |          |                                    |                                |
+-----+----------------------------------------+----------+------------------------------------+--------------------------------+
| R16 | After a wake a completed CTRL write no | low      | The bring-up steps of the          | hpd_tb                         |
|     | longer means that the loop is armed. A |          | integration notes poll             | +test=reset_mon (read behind   |
|     | SEQ_STATUS read straight after it      |          | SEQ_STATUS.ARMED before the first  | the write, strobes during the  |
|     | shows BUSY without ARMED, and a firing |          | firing that must be captured.      | wait)                          |
|     | at once is played but not captured.    |          |                                    |                                |
+-----+----------------------------------------+----------+------------------------------------+--------------------------------+
| R17 | With LANE0 = LANE1 the second pass of  | high     | A pass counts as open until it has | hpd_tb +test=hazards (equal    |
|     | the element can start before the first |          | written its last word, and a       | lanes, a second strobe swept   |
|     | pass's reload has issued. The second   |          | reload_done clears pending only    | across the lane 0 update)      |
|     | reload start restarts it, one          |          | when no pass of the element is     |                                |
|     | reload_done comes for two passes, and  |          | open and no update came after the  |                                |
|     | pending never clears, so the element   |          | last one started.                  |                                |
|     | plays zeros with overrun at every      |          |                                    |                                |
|     | later firing until rst_core_n.         |          |                                    |                                |
+-----+----------------------------------------+----------+------------------------------------+--------------------------------+
| R18 | rst_mon<p>_n asserted while the loop   | high     | The core side samples the monitor  | gate-level reset sweep of the  |
|     | is armed or capturing clears           |          | reset in one register, from which  | partition                      |
|     | monitor_ready and the done and         |          | every other register takes it, and |                                |
|     | acknowledge synchronizers at once. The |          | its synchronizers reset with       |                                |
|     | capture state and lane_finished can    |          | rst_core_n alone.                  |                                |
|     | take it in different cycles, and the   |          |                                    |                                |
|     | loop then waits for ever.              |          |                                    |                                |
+-----+----------------------------------------+----------+------------------------------------+--------------------------------+
| R19 | rst_core_n during a core-side read's   | high     | Each side of the bridge samples    | gate-level reset sweep of the  |
|     | acknowledge, or hresetn while the      |          | the other's reset in one register, | top, hpd_tb +test=reset_min    |
|     | sequencer holds a host access open,    |          | its receiving synchronizer resets  | +group=bridge                  |
|     | reaches registers of the other clock   |          | with its own side, and the held    |                                |
|     | through cones of different delay. A    |          | request and response reset with    |                                |
|     | split stalls the AHB until hresetn, or |          | the side that reads them.          |                                |
|     | every later core-side transfer.        |          |                                    |                                |
+-----+----------------------------------------+----------+------------------------------------+--------------------------------+
| R20 | The top's hand-off Liberty has no      | medium   | The view constraints take every    | make handoff-check, ci-handoff |
|     | setup arc for scan_en and test_mode,   |          | setup exception off both ports,    |                                |
|     | because the flow's setup false path    |          | and the flow bounds them by the    |                                |
|     | from them reaches write_timing_model,  |          | scan rule (specification,          |                                |
|     | so the chip cannot time its shift to   |          | section 10) in place of the false  |                                |
|     | capture change through the block.      |          | path.                              |                                |
+-----+----------------------------------------+----------+------------------------------------+--------------------------------+
| R21 | A strobe accepted to play in the three | high     | A rebuild that reaches an element  | hpd_tb +test=hazards (strobes  |
|     | cycles before a rebuild's first pass   |          | whose strobe is still in its start | swept across the CMD.REBUILD   |
|     | begins. The sequencer had sampled      |          | pipe turns the firing into zeros   | write)                         |
|     | every partition idle before the strobe |          | and raises overrun.                |                                |
|     | entered the start pipe, so the pass    |          |                                    |                                |
|     | starts, and the element plays 256      |          |                                    |                                |
|     | zeros with overrun left at 0.          |          |                                    |                                |
+-----+----------------------------------------+----------+------------------------------------+--------------------------------+
