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

![hpd_part routed, run 55](runs/img/hpd_part_final.png)

![hpd_top routed, run 55](runs/img/hpd_top_final.png)

Release 1.5 lays the top out again on release 1.4's partition (run 55). It is
not signed off. One `make signoff` at commit `e5f758b` gave SIGNOFF PASS at
`hpd_part` and at `hpd_top`, with the lock compared, and `signoff run --release`
passed at both levels. One of the project's own checks fails and stands in
`signoff/pending`: idle power over the receive interval of a scan reads 98.12% of
full load against 15%. The block is signed off only when one such run gives
SIGNOFF PASS at both levels and every own check passes.

## Release 1.5

Release 1.5 is commit `c0598ec`, the records of run 55. It mends two faults of
release 1.4's top layout (runs/release_run55.rst).

- The port budgets count from the clock's mean arrival over all the block's
  registers. The partitions' views hide theirs, so the top's constraints name
  the top register nearest the mean of the top's own, which lay 0.064 ns
  earlier at the fast corner and 0.080 ns at the slow corner on run 55. The top's flow now moves its `clk_core` port
  budgets by that offset, taken from each partition's register count and mean
  latency (`flow/views.tcl`), once its wires carry parasitics. Flat hold at the
  fast corner went from -0.003 ns at `wave_out[125]` to +0.099 ns at the worst
  `wave_out` port.
- A north partition pin's diode was legalized beyond the two rows above the
  partitions that the grid keeps free of cells, and the router could join it to
  the pin's Metal4 only through Metal5, which the strict antenna deck does not
  count. Every north pin's diode now stands in those rows straight above its pin
  (`flow/antennas_top.tcl`). The strict deck's worst item went from 240.6 at
  the top to 200.4 inside the partition, within the 220 that the specification
  accepts.

The partition's ECO stage ran again, because its script changed for the top
alone, and gave run 52's database byte for byte. The partition's figures are
therefore those of release 1.4. `make handoff` wrote the 22 views of both levels
from run 55, and `make handoff-check` passed
(runs/excerpts/handoff_check_run55.txt).

Release 1.4 (commit `050bfae`) was the layout of runs 52 and 53, with the
playback mend of case R21 of the design review, release 1.3 (commit `70b47cc`)
the layout of runs 48 and 49, release 1.2 (commit `c27321d`) ECO 1 on release
1.1's routed top, and release 1.1 (commit `9fb10e7`) the layout of run 45.
Release 1.2's RTL change is part of `rtl/` now. Its ECO scripts stay in the tree
outside the build and CI (`eco/eco1/`, `mk/eco.mk`, `flow/eco_diff.tcl`,
`flow/eco_patch.py`, `flow/eco_route.tcl`, `signoff/hpd_top_eco1.toml`,
`designs/hpd_top_eco1.json`), and they run at commit `e13a12b` (runs/eco1.rst).

The reset sweeps (`make own-reset_race_part`, `own-reset_race_top`,
`scripts/reset_race.py`) simulate the sign-off netlists with slow-corner delays
from the extracted parasitics in Icarus, and sweep each reset's assertion across
the receiving clock's period. At the top each wire delay is added to the arc of
its load or driver cell (`--fold-wires`), because Icarus annotates the routed
top's interconnect delays too slowly to finish. On synthesized netlists of
release 1.2's RTL the sweep hung the loop at two offsets and the AHB at one
offset of each case. On the routed netlists of run 55 every one of the
partition's 400 trials and the top's 800 passes.

## Targets and results

The specification's targets are listed below with the figures of release 1.5.
Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and 3% setup
uncertainty, hold also at the fast corner. "signoff" is `signoff run --record`
of run 55 at each level (figures in runs/signoff.csv;
runs/excerpts/signoff_hpd_part_run55.txt, signoff_hpd_top_run55.txt). The
project's own checks ran on the netlists and parasitics of the same sign-off
runs (runs/excerpts/own_checks_run55.txt).

| Target | Limit | Release 1.5 (run 55) | Source |
|---|---|---|---|
| Output throughput | 512 bits per cycle | 512 | `hpd_tb +test=workload`, signoff |
| Loop latency (L = 1) | 600 + 512/L = 1,112 cycles | 869, an upper bound measured at the ports | `hpd_tb +test=workload`, signoff |
| Bench runs | all pass | partition 16 of 16, top 20 of 20 on RTL; gatesim 24 of 24 at each level | signoff |
| Coverage, lines and branches | 90% | top 99.35% and 98.94%, partition 99.28% and 98.74% | signoff |
| Mutants caught | 85% of 30, 70% of 20 | partition 28 and 18, top 26 and 15 | signoff |
| Partition cells | planned 23,400 (limit 32,000) | 25,953 synthesized | signoff |
| Partition utilization | 52% | 51.66% | `scripts/floorplan_figures.py` |
| Plain channels at the top | 30 um or less | 30.00 um between partitions, 28.23 um south strip | `scripts/floorplan_figures.py` |
| Gated clk_core flops | at least 90% | 98.9% of the design | `scripts/gated_share.py` |
| Idle power | 15% of full load or less, at the slow corner | 98.12% slow over the receive interval (66.08 mW against 67.35 mW of standard cells), 98.27% typical (miss) | `scripts/power_idle.py` |
| Setup, partition | met | +0.138 ns | signoff |
| Hold, partition | met at every corner | +0.052 ns | signoff |
| Setup, top | met | +0.213 ns | signoff |
| Hold, top | met at every corner | +0.101 ns | signoff |
| Flat timing across the levels | met | setup +0.146 ns; hold +0.062 ns at the fast corner in func and in shift | `scripts/sta_check.py flat` |
| clk_core insertion | 5.1 ns | 3.429 ns to partition registers, 3.361 ns to top registers | `scripts/sta_check.py clock` |
| Regional gates from the port | 1.2 ns | 0.110 ns | `scripts/sta_check.py clock` |
| clk_core skew | 0.6 ns per level, 0.8 ns top to partition | partition 0.198 ns, top 0.281 ns, top to partition 0.349 ns | `scripts/sta_check.py clock` |
| clk_mon insertion, skew | 2.7 ns; 0.5 ns | 2.055 ns; 0.306 ns | `scripts/sta_check.py clock` |
| Routing, DRC, LVS | clean | clean at both levels | signoff |
| Antennas, kit deck in its strict form | ratio 200 (220 tolerated) | 200.4 at worst, inside the partition | `scripts/antenna_strict.py` |
| scan_en and test_mode arrival | 20 ns from the scan clock edge | scan_en 16.325 ns slow, 12.347 ns fast; test_mode 12.607 ns slow, 11.120 ns fast | `scripts/sta_check.py controls` |
| Reset assertion swept across the clock, with delays | every trial passes | partition 400 trials, top 800 trials, none failed | `scripts/reset_race.py` |
| Static IR drop | 2.0% partition, 1.0% top | 0.076% partition, 0.061% top | signoff |
| Power at the workload | none | partition 16.65 mW, top 84.41 mW | signoff |
| Scan shift | every chain | partition 2 chains (3,451 and 147 flops), top 10 chains (15,892 flops) | `scripts/scan_shift.py` |
| Four-state reset | no unknown control output | passes at both levels | `scripts/reset_xcheck.py` |
| Full sign-off | SIGNOFF PASS at every level and every own check passing, in one `make signoff` | SIGNOFF PASS at both levels in one `make signoff` (run 55), one own check fails (not signed off) | signoff, own checks |

## RTL freeze

The RTL is frozen from commit `82bc00e` on (clock gates open during reset, the
last change, made for the gate-level runs from random starts). Later RTL changes
need a reason from a report, a review or a failing test; coverage and mutants run
in CI. The partition's outline is frozen with it and locked with the limits: a die
of 1,040.64 um by 1,557.36 um, held in `flow/floorplan.py` (specification,
section 9.1). The areas below are the sign-off figures of run 55.

| Level | Standard-cell area | Macro area | Core |
|---|---|---|---|
| hpd_part | 492,403 um2 | 333,117 um2 (4 SRAMs) | 1,031.04 x 1,549.80 um |
| hpd_top | 167,790 um2 | 141,700 um2 (2 SRAMs) and 4 partitions | 4,298.88 x 1,874.88 um |

## Open items

One own check fails and stands in `signoff/pending`.

- `power_idle`: the receive interval of a scan, with `RUN` and `ADAPT` at 1,
  firings every 15 us and the window from the end of one firing's playback to
  the next strobe, draws 98.12% of the full-load standard-cell power at the slow
  corner (66.08 mW against 67.35 mW), against 15%. While `RUN` is 1 every
  regional gate stays open, each interval holds the end of a capture and the
  whole loop, and the workload that gives full load is itself a scan at the
  15 us interval with playback in about 15% of it. The figure that releases 1.1
  and 1.2 gave (4.9%) was the stopped block with `RUN` cleared, a state that a
  scanning system does not enter between firings. No change of the gating alone
  brings the interval near 15% of that full load, so the target is missed.

What else remains is listed below.

- The partition's fast and typical views read up to 0.02 ns more
  clock-to-output when the clock arrivals are measured in the session before the
  view is written, as they are for the slow view. Which reading is right was not
  settled. The views are written as in release 1.4, and the top's hold margin
  and the flat check cover the difference.
- The top's flow estimates the offset between the two references from each
  partition's mean latency at its own pin. After run 55's ECO it read +0.060 ns
  at the fast corner and +0.041 ns at the slow, where flat timing of the
  sign-off netlists reads +0.064 and +0.080 ns. The slow corner's hold has
  0.19 ns to spare flat, so no budget was missed, but the estimate is short
  there, and the cause was not found.
- The reset sweeps simulate in Icarus, which has no setup or hold checks and no
  metastability, so a flop takes its D input as it stands at the clock edge, and
  the SRAMs have no delays. In the partition's run, 411 wires from ports found
  no arc to take their delay (72 ps at most) and went unannotated. The sweeps
  cover `rst_mon_n` in partition 0 only, and neither `rst_mon_n` during an abort
  handshake, `rst_core_n` during a partition or template access, nor `hresetn`
  during a core register access.
- Four top mutants of the whole draw survive (6, 16, 20 and 25), which no test at
  the ports can reach (runs/top_mutants.rst), and five of the top's control draw
  (95, 96, 97, 99 and 105), which were not studied. Two partition control
  mutants survive (94 and 100). Mutant 100 changes an output only under inputs
  that the partition's own sequencing never gives, and a twin simulation with
  rebuild passes matched every output over three seeds, which is not a proof.
- The bench cannot clear RUN inside the arm wait, because a host write takes
  longer than the wait (case R15 of the design review), so the cancel branch of
  the sequencer is not exercised.
- The first core-side transfer after `hresetn` waits for the access that the
  reset dropped (interface specification, section 6.6). With a template access
  in contention, that wait was not measured against the 100 `hclk` cycles of
  section 3.2.
- OpenROAD writes the incremental congestion reports of the ECO rounds to files
  named by control characters in the working folder, not to the file given.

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
| `make signoff` | both levels to GDS, `signoff run` on the partition beside the top's stages and then on the top, then the project's own checks, three at a time (scan shift, four-state reset, clock report, flat timing, idle power, gated share, floorplan figures, strict antenna deck, scan control arrival, reset sweeps) |
| `make handoff`, `make handoff-check` | the hand-off views of both levels in `build/handoff/` (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC for `func` and `shift`), and the top's Liberty read back against its netlist, with the test controls' arcs required |
| `make race-synth` | the reset sweeps on the synthesized netlists, without layout |
| `make clock-report RUN=N` | `doc/clock_report.rst` from the sign-off runs' netlists and parasitics |
| `signoff run signoff/NAME.toml --release` | the release bars at one level (NAME is hpd_part or hpd_top): every check, the lock, and the figures against runs/signoff.csv; run the partition's first, since the top's reads its report |
| `openroad -python -exit scripts/rc_fit.py DB SPEF ...` | per-layer wire capacitance and resistance fitted to the flow's extraction, the source of the Metal5 figure in `flow/timing.tcl` |
| `python3 -m pytest tests/survivors` | twin simulations of surviving mutants, outside CI |
| `make clean` | removes `build/` contents |

The stages of each level are synth, netlist, floorplan, macros, pins, pdn,
place_global, place (scan stitching and detailed placement), cts, route, eco,
antenna (the top only) and final (GDS, DEF, netlist, SPEF), each saving its
database under `build/LEVEL/`.
The top's floorplan reads the partition abstract that `flow/abstract_antenna.py`
writes from the routed partition, with the gate area behind each input pin, so
the top is built once the partition is routed. With `THREADS=8` on this machine,
beside other runs, run 52's partition stages took 62 minutes, and run 55's top
stages 15. The partition's sign-off took 20 minutes beside the top's stages, the
top's 20, and the own checks about 55 minutes, the longest the partition's reset
sweep (49 minutes at 5 threads) and idle power (36 minutes).
