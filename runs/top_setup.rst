.. ------------------------------------------------------------------
.. top_setup.rst : the top's host read-data paths, runs 37 to 41
.. ------------------------------------------------------------------

====================================================
Top setup on the host read-data paths, runs 37 to 41
====================================================

Run 37's top signed off with SIGNOFF FAIL on setup::

    fail setup/func/slow_1p08V_125C: -0.53358 ns (at least 0),
      u_sequencer/tpl_host_index_reg[4]/Q to u_host_bridge/read_data_reg[9]/D;
      4 of 4352 endpoints miss, by 0.8205 ns in all

The path leaves the sequencer's template index register, crosses the
sequencer's read multiplexer, whose cells stand between x = 1,160 and
2,910 um because they gather every partition's ``cfg_rdata``, and ends in the
host bridge. Two single-strength cells carry most of the delay: an
``a22oi_1`` driving 128 fF at 1.72 ns of slew (1.34 ns) and an ``o21ai_1``
driving 102 fF at 1.54 ns (1.37 ns). Three causes were found, one behind the
other.

1. The flow's repairs spent themselves on paths that sign-off never times
==========================================================================

The flow's constraints leave ``scan_en`` and ``test_mode`` free, so that hold
is repaired on the chains and the reset bypass, and timed them against the
7.5 ns clk_core period. On run 37's routed top, a session with the flow's
constraints listed the partitions' ``test_mode`` pins first (-0.78 ns) and
the two controls into the clk_mon registers at -0.55 ns, ahead of the
read-data paths (-0.53 ns). Every setup repair of the top's stages ended on
them (``eco.log``: ``-0.714 ... u_part3/test_mode``, ``RSZ-0062``). Sign-off
holds both controls by case analysis in every mode, so none of these paths is
a sign-off path.

Fix (``constraints/hpd_top_flow.sdc``): ``set_false_path -setup`` from both
ports in the implementation constraints alone; hold from them is still
repaired in clk_core. With it, the flow's list of failing endpoints on run 37's
database equals sign-off's: ``read_data_reg[9]`` -0.534, ``[12]`` -0.210,
``[15]`` -0.047 and ``state_q_reg[1]`` -0.030 ns, 0.821 ns in all.

2. The estimate of Metal5 wires was 2.4 times too low
======================================================

Run 39 rebuilt the top with that constraint on run 38's partition. The route
stage's repairs, on global-route parasitics, ended at +0.052 ns, and the
extraction of the same routed wires read -1.591 ns at the start of the ECO.
The nets of the new worst path lay mostly on Metal5
(``u_sequencer/_0984_``: 315 of 438 um, 113 fF at the slow corner). The flow
platform's ``setRC.tcl`` gives Metal5 0.086 fF/um, its LEF plate capacitance
without fringe or coupling, and gives TopMetal1 no figure.
``scripts/rc_fit.py`` fitted each layer's capacitance over 7,020 routed nets
of both levels (run 38's partition, run 39's top) against the flow's own
extraction (``runs/excerpts/rc_fit_run38_39.txt``)::

    layer       length um  C fF/um  platform
    Metal2         338963   0.1408    0.1691
    Metal3         797191   0.1686    0.1828
    Metal4         460125   0.1202    0.1665
    Metal5         906603   0.2093    0.0857

Fix (``flow/timing.tcl``): Metal5 at 0.21 fF/um, TopMetal1 at its LEF plate
and edge figures (0.111 fF/um). The other layers' estimates lie above the fit
and stay. Run 40, a trial of the route and ECO stages on run 39's clock-tree
database outside make: the route stage's estimate read -0.941 ns before its
repairs and +0.010 ns after them, and the extraction -0.629 ns, against
-1.591 ns in run 39.

3. Weak drivers on long wires, which the ECO could not buffer
=============================================================

Run 40's worst path began at a partition output: ``u_part3/cfg_rdata[6]``
drove 387 fF at 2.41 ns of slew (247 fF of it the partition's own wire, which
its view gives as pin capacitance), then ``a22oi_1`` 133 fF at 1.40 ns. The
ECO repairs size cells and swap pins on extracted wires, but insert no buffer
there (``RSZ-0075 makeBufferedNet failed`` on every sequencer driver in run
37), and the kit has no stronger ``a22oi`` or ``o21ai``.

Fix (``flow/eco.tcl``): each ECO round's driver buffers now also take the
nets of the paths that miss setup whose driver's slew exceeds 0.6 ns: a
``buf_8`` beside a gate, just outside the edge of a partition pin, or the
buffer itself upsized; a net already driven by a strong buffer, or already
driving one buffer within 20 um, is left to the repairs. Run 40's ECO::

    eco: 72 driver buffers or upsized buffers (24 nets from slow paths)
    eco round 1: setup 0.109 ns, hold 0.097 ns, 2 electrical

4. No top ECO round could be taken as the best
==============================================

The ECO keeps the best round that meets hold and every electrical limit. Its
count of electrical misses took the fanout figures of the timer as they
stand, where sign-off counts fanout at cell pins with antenna diodes aside
(``signoff help timing``). Two kinds of miss that sign-off does not judge
were counted: the top's ``clk_core`` port, which feeds the trunk's 13
branches against the limit of 8, and nets on which the router's antenna
repair hung diodes. No top round ever qualified, so the stage ran all its
rounds and kept the last; run 40's round 2 lost hold after round 1 had met
setup and hold::

    max fanout
    clk_core                                  8     13     -5 (VIOLATED)
    u_sequencer/place4764/X                   8     12     -4 (VIOLATED)
    eco round 1: setup 0.109 ns, hold 0.097 ns, 2 electrical
    eco round 2: setup 0.108 ns, hold -0.030 ns, 3 electrical

``u_sequencer/place4764/X`` drives five cells and eight diodes.

Fix (``flow/eco.tcl``): fanout misses are counted at cell pins without the
diodes. On run 40's round databases the new count gives 0 electrical misses
for rounds 1 and 2, so round 1 would have ended the stage.

Result
======

Run 41, the clean ``make signoff`` of the three fixes (``runs/release_run41.rst``):
the top's route stage read -1.136 ns on its global-route estimate before its
repairs and +0.085 ns after them; the extraction at the start of the ECO read
-0.681 ns; round 0's driver buffers (55, 11 of them from slow paths) brought
setup to +0.044 ns, and round 3 was kept at +0.066 ns setup, +0.099 ns hold and
no electrical miss. Sign-off reads the same +0.066 ns setup and +0.099 ns hold
(SIGNOFF PASS), and flat timing +0.066 ns setup and +0.008 ns hold at the fast
corner. The partition's route stage read -1.297 ns on the corrected estimate
before its repairs; its ECO started at -0.272 ns, against -1.221 ns in run 37.
