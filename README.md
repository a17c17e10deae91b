# ITASCA-HPD

ITASCA-HPD is the harmonic-cancelling transmit predistorter of a 32-channel
ultrasound transmit ASIC, in IHP SG13G2 at 133.33 MHz. It plays a stored 16-bit
excitation on each element at every fire strobe (512 output bits per cycle),
captures two monitor-ADC lanes per channel group, measures the second harmonic of
each captured element and rebuilds that element's waveform so that the harmonic
is cancelled at the next firing. It is built as a hardened channel-group
partition `hpd_part` (eight elements, four SRAMs), placed four times, and a top
`hpd_top` with the AHB-Lite registers, the firing sequencer, the regional clock
gates and two template SRAMs.

![hpd_part routed, run 48](runs/img/hpd_part_final.png)

![hpd_top routed, run 49](runs/img/hpd_top_final.png)

Release 1.3 is a new layout of both levels (runs 48 and 49). It is not signed
off. The sign-off command gave SIGNOFF PASS at `hpd_part` and at `hpd_top`, but two
of the project's own checks fail and stand in `signoff/pending`: idle power over
the receive interval of a scan reads 98.18% of full load against 15%, and the
kit's antenna deck in its strict form flags one net of the top at a ratio of 225.6
against the 220 that the project accepts. The two runs were also not one `make
signoff` from a clean checkout at one commit (Open items). The block is signed
off only when one such run gives SIGNOFF PASS at both levels and every own check
passes.

## Release 1.3

Release 1.3 is commit `70b47cc`, the records of runs 48 and 49. It mends
three faults of release 1.2 in the RTL, cases R17 to R19 of the design review,
and one of its hand-off views, R20 (runs/release_run48.rst).

- With `LANE0` = `LANE1`, an element whose second pass started before its first
  pass's reload had issued played zeros with `overrun` at every later firing
  until `rst_core_n`. A pass now counts as open until it has written its last
  word, and the element leaves pending only at a reload that follows the last
  open pass.
- A monitor reset asserted while the loop was armed or capturing reached several
  core-side registers through cones of different delay and could hang the loop.
  The same held for a core or host reset at the two sides of the host bridge,
  which could stall the AHB. Each side now samples the other side's reset in one
  register, from which every other register takes it.
- The top's hand-off Liberty had no setup arcs for `scan_en` and `test_mode`.
  The view constraints now keep them, and `make handoff-check` requires them.
  The flow bounds both controls by the scan rule (10 ns from the port) in place
  of a setup false path, so the flow itself builds the `scan_en` network.
- `ID` reads 0x4850_4403.

The rows between the partitions and the top band's lowest TopMetal1 strap are
kept free of cells, because their rails reach the grid only at the die's ends.
Run 48's top read 1.01% of drop there against the top's 1.0%, and run 49, built
again from the grid stage with those rows free, read 0.06%.

`signoff run --release` on the build of runs 48 and 49, from a clone in the
project's parent folder so that the lock was compared, gave SIGNOFF PASS at
`hpd_part` (30 checks passed) and at `hpd_top` (31), with the lock and the
recorded figures of runs/signoff.csv compared
(runs/excerpts/signoff_hpd_part_run48_release.txt,
signoff_hpd_top_run49_release.txt). `make handoff` wrote the 22 views of both
levels, and `make handoff-check` passed (runs/excerpts/handoff_check_run49.txt).

The reset-domain faults do not show in zero-delay simulation. `make
own-reset_race_part` and `own-reset_race_top` (`scripts/reset_race.py`) simulate
the sign-off netlists with slow-corner delays from the extracted parasitics in
Icarus, and sweep each reset's assertion across the receiving clock's period.
At the top each wire delay is added to the arc of its load or driver cell
(`--fold-wires`), because Icarus annotates the routed top's interconnect delays
too slowly to finish. On synthesized netlists of release 1.2's RTL the sweep hung
the loop at two offsets and the AHB at one offset of each case. On the routed
netlists of runs 48 and 49 every one of the partition's 400 trials and the top's
800 passes.

Release 1.2 (commit `c27321d`) was ECO 1 on release 1.1's routed top, and release
1.1 (commit `9fb10e7`) the layout of run 45. Release 1.2's RTL change is part of
`rtl/` now. Its ECO scripts stay in the tree outside the build and CI
(`eco/eco1/`, `mk/eco.mk`, `flow/eco_diff.tcl`, `flow/eco_patch.py`,
`flow/eco_route.tcl`, `signoff/hpd_top_eco1.toml`, `designs/hpd_top_eco1.json`),
and they run at commit `e13a12b` (runs/eco1.rst).

## Targets and results

The specification's targets are listed below with the figures of release 1.3.
Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and 3% setup
uncertainty, hold also at the fast corner. "signoff" is `signoff run --record`
(figures in runs/signoff.csv): the partition's of run 48 and the top's of run 49
(runs/excerpts/signoff_hpd_part_run48.txt, signoff_hpd_top_run49.txt). The
project's own checks ran on the netlists and parasitics of the same sign-off
runs (runs/excerpts/own_checks_run49.txt).

| Target | Limit | Release 1.3 (runs 48 and 49) | Source |
|---|---|---|---|
| Output throughput | 512 bits per cycle | 512 | `hpd_tb +test=workload`, signoff |
| Loop latency (L = 1) | 600 + 512/L = 1,112 cycles | 869, an upper bound measured at the ports | `hpd_tb +test=workload`, signoff |
| Bench runs | all pass | partition 16 of 16, top 20 of 20 on RTL; gatesim 24 of 24 at each level | signoff |
| Coverage, lines and branches | 90% | top 99.35% and 98.94%, partition 99.28% and 98.74% | signoff |
| Mutants caught | 85% of 30, 70% of 20 | partition 28 and 18, top 26 and 15 | signoff |
| Partition cells | planned 23,400 (limit 32,000) | 25,956 synthesized | signoff |
| Partition utilization | 52% | 51.54% | `scripts/floorplan_figures.py` |
| Plain channels at the top | 30 um or less | 30.00 um between partitions, 28.23 um south strip | `scripts/floorplan_figures.py` |
| Gated clk_core flops | at least 90% | 98.9% of the design | `scripts/gated_share.py` |
| Idle power | 15% of full load or less, at the slow corner | 98.18% slow over the receive interval (64.99 mW against 66.19 mW of standard cells), 98.32% typical (miss) | `scripts/power_idle.py` |
| Setup, partition | met | +0.093 ns | signoff |
| Hold, partition | met at every corner | +0.021 ns | signoff |
| Setup, top | met | +0.107 ns | signoff |
| Hold, top | met at every corner | +0.102 ns | signoff |
| Flat timing across the levels | met | setup +0.120 ns; hold +0.021 ns at the fast corner in func and in shift | `scripts/sta_check.py flat` |
| clk_core insertion | 5.1 ns | 3.456 ns to partition registers, 3.297 ns to top registers | `scripts/sta_check.py clock` |
| Regional gates from the port | 1.2 ns | 0.123 ns | `scripts/sta_check.py clock` |
| clk_core skew | 0.6 ns per level, 0.8 ns top to partition | partition 0.278 ns, top 0.308 ns, top to partition 0.467 ns | `scripts/sta_check.py clock` |
| clk_mon insertion, skew | 2.7 ns; 0.5 ns | 2.224 ns; 0.249 ns | `scripts/sta_check.py clock` |
| Routing, DRC, LVS | clean | clean at both levels | signoff |
| Antennas, kit deck in its strict form | ratio 200 (220 tolerated) | one net of the top at 225.6 (miss) | `scripts/antenna_strict.py` |
| scan_en and test_mode arrival | 20 ns from the scan clock edge | scan_en 17.027 ns slow, 12.556 ns fast; test_mode 12.907 ns slow, 11.224 ns fast | `scripts/sta_check.py controls` |
| Reset assertion swept across the clock, with delays | every trial passes | partition 400 trials, top 800 trials, none failed | `scripts/reset_race.py` |
| Static IR drop | 2.0% partition, 1.0% top | 0.07% partition, 0.06% top | signoff |
| Power at the workload | none | partition 16.09 mW, top 82.92 mW | signoff |
| Scan shift | every chain | partition 2 chains (3,451 and 147 flops), top 10 chains (15,892 flops) | `scripts/scan_shift.py` |
| Four-state reset | no unknown control output | passes at both levels | `scripts/reset_xcheck.py` |
| Full sign-off | SIGNOFF PASS at every level and every own check passing, in one `make signoff` | SIGNOFF PASS at both levels, two own checks fail, two runs at two commits (not signed off) | signoff, own checks |

## RTL freeze

The RTL is frozen from commit `82bc00e` on (clock gates open during reset, the
last change, made for the gate-level runs from random starts). Later RTL changes
need a reason from a report, a review or a failing test; coverage and mutants run
in CI. The partition's outline is frozen with it and locked with the limits: a die
of 1,040.64 um by 1,557.36 um, held in `flow/floorplan.py` (specification,
section 9.1). The areas below are the sign-off figures of runs 48 and 49.

| Level | Standard-cell area | Macro area | Core |
|---|---|---|---|
| hpd_part | 490,436 um2 | 333,117 um2 (4 SRAMs) | 1,031.04 x 1,549.80 um |
| hpd_top | 169,291 um2 | 141,700 um2 (2 SRAMs) and 4 partitions | 4,298.88 x 1,874.88 um |

## Open items

Two own checks fail, and both stand in `signoff/pending`.

- `power_idle`: the receive interval of a scan, with `RUN` and `ADAPT` at 1,
  firings every 15 us and the window from the end of one firing's playback to
  the next strobe, draws 98.18% of the full-load standard-cell power at the slow
  corner (64.99 mW against 66.19 mW), against 15%. While `RUN` is 1 every
  regional gate stays open, each interval holds the end of a capture and the
  whole loop, and the workload that gives full load is itself a scan at the
  15 us interval with playback in about 15% of it. The figure that releases 1.1
  and 1.2 gave (4.9%) was the stopped block with `RUN` cleared, a state that a
  scanning system does not enter between firings. No change of the gating alone
  brings the interval near 15% of that full load, so the target is missed.
- `antenna_top`: one net, `u_part3/cfg_gain_q[7]`, reads 225.6 in the strict
  deck (rule 200, 220 accepted). The rows kept free for IR drop placed the diode
  beside that partition input 13 um above the partition's edge, and the strict
  deck counts a diode only from the metal layer at which it joins the net. That
  cause is likely but not confirmed. Run 45's top had no item, and sign-off's
  antenna check on the kit's deck passes. The diodes beside the partition inputs
  draw no current and can stand in those rows, which the flow does not yet allow.

What else remains is listed below.

- Thin margins. The partition's hold slack is +0.021 ns at sign-off (release 1.1:
  +0.045 ns), and flat hold at the fast corner is +0.021 ns in func and in shift.
- Runs 48 and 49 were not one run from an empty build at one commit. The
  partition's stages were built at `4d50693` and the top's at `008b4d3`, and the
  content stamps kept each stage as later commits left its inputs unchanged
  (runs/release_run48.rst).
- The reset sweeps simulate in Icarus, which has no setup or hold checks and no
  metastability, so a flop takes its D input as it stands at the clock edge, and
  the SRAMs have no delays. In the partition's run, 378 wires from ports found
  no arc to take their delay (83 ps at most) and went unannotated. The sweeps
  cover `rst_mon_n` in partition 0 only, and
  neither `rst_mon_n` during an abort handshake, `rst_core_n` during a partition
  or template access, nor `hresetn` during a core register access.
- Four top mutants survive (6, 16, 20 and 25), which no test at the ports can
  reach (runs/top_mutants.rst), and two partition control mutants (94 and 100).
  Mutant 100 changes an output only under inputs that the partition's own
  sequencing never gives, and a twin simulation with rebuild passes matched
  every output over three seeds, which is not a proof.
- The bench cannot clear RUN inside the arm wait, because a host write takes
  longer than the wait (case R15 of the design review), so the cancel branch of
  the sequencer is not exercised.
- The first core-side transfer after `hresetn` waits for the access that the
  reset dropped (interface specification, section 6.6). With a template access
  in contention, that wait was not measured against the 100 `hclk` cycles of
  section 3.2.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review and clock report (reStructuredText) |
| `rtl/` | SystemVerilog, one module per file; `hpd_pkg.sv` holds `MAC_LANES` (1) |
| `model/` | bit-exact Python reference model and its tests |
| `tb/`, `tests/cases/` | self-checking top-level testbench, the reset sweep benches, and the inputs they read |
| `tests/netlist/`, `tests/survivors/` | benches and bad-input generators of the netlist checks; twin simulations of mutant survivors |
| `constraints/` | SDC by level and mode (`func`, `shift`), for the flow and for the views |
| `flow/`, `Makefile`, `mk/` | OpenROAD and Yosys stages, with Python on OpenDB for floorplan, macros, scan and GDS |
| `eco/eco1/` | the patches of release 1.2's ECO, which run at commit `e13a12b` |
| `signoff/`, `designs/` | sign-off configuration, locked limits and open items |
| `scripts/` | the project's own checks and generators |
| `runs/` | run table, run records and layout pictures |

## Building and testing

The tools are those installed on the machine: Yosys (with `read_slang`),
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, the IHP
SG13G2 kit in `$PDK_ROOT`, and the sign-off command `signoff`, which the project
needs for its checks. `build/` holds every result and is rebuilt from the
committed files; a stage reruns when the content of its inputs changes.

| Command | Does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: model tests, sign-off of design, bench, coverage and mutants on both levels, the partition through placement, early constraint checks on both levels, the floorplan check, the strict antenna deck on a drawn bad layout, and the view check on a small view with and without the controls' arcs |
| `make final-part views-part` | the partition to GDS through its ECO stage, and its timing views (one corner a session) |
| `make final-top` | the top to GDS through its ECO stage, on the partition's routed views |
| `make signoff` | both levels to GDS, `signoff run` on the partition and then on the top, then the project's own checks (scan shift, four-state reset, clock report, flat timing, idle power, gated share, floorplan figures, strict antenna deck, scan control arrival, reset sweeps) |
| `make handoff`, `make handoff-check` | the hand-off views of both levels in `build/handoff/` (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC for `func` and `shift`), and the top's Liberty read back against its netlist, with the test controls' arcs required |
| `make race-synth` | the reset sweeps on the synthesized netlists, without layout |
| `make clock-report RUN=N` | `doc/clock_report.rst` from the sign-off runs' netlists and parasitics |
| `signoff run signoff/NAME.toml --release` | the release bars at one level (NAME is hpd_part or hpd_top): every check, the lock, and the figures against runs/signoff.csv; run the partition's first, since the top's reads its report |
| `openroad -python -exit scripts/rc_fit.py DB SPEF ...` | per-layer wire capacitance and resistance fitted to the flow's extraction, the source of the Metal5 figure in `flow/timing.tcl` |
| `python3 -m pytest tests/survivors` | twin simulations of surviving mutants, outside CI |
| `make clean` | removes `build/` contents |

The stages of each level are synth, netlist, floorplan, macros, pins, pdn,
place_global, place (scan stitching and detailed placement), cts, route, eco and
final (GDS, DEF, netlist, SPEF), each saving its database under `build/LEVEL/`.
The top's floorplan reads the partition abstract that `flow/abstract_antenna.py`
writes from the routed partition, with the gate area behind each input pin, so
the top is built once the partition is routed. With `THREADS=8` on this machine,
beside other runs, run 48's partition stages took 66 minutes and run 49's top
stages 33 (from the grid stage). The partition's sign-off took 20 minutes, the
top's 25, and the own checks about 90 minutes in three groups side by side, most of it the partition's reset sweep (55 minutes at 3 threads).
