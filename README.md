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

![hpd_part routed, run 52](runs/img/hpd_part_final.png)

![hpd_top routed, run 53](runs/img/hpd_top_final.png)

Release 1.4 is a new layout of both levels (runs 52 and 53). It is not signed
off. The sign-off command gave SIGNOFF PASS at `hpd_part` and at `hpd_top`, with
the lock compared, but three of the project's own checks fail and stand in
`signoff/pending`: idle power over the receive interval of a scan reads 98.12% of
full load against 15%, flat hold at the fast corner reads -0.003 ns at one
`wave_out` port, and the kit's antenna deck in its strict form flags one
partition input gate at a ratio of 240.6 against the 220 that the project
accepts. The two runs were also not one `make signoff` at one commit, since the
top was built again from a stage added after run 52 (Open items). The block is
signed off only when one such run gives SIGNOFF PASS at both levels and every own
check passes.

## Release 1.4

Release 1.4 is commit `050bfae`, the records of runs 52 and 53. It mends one fault
of release 1.3 in the partition's RTL, case R21 of the design review
(runs/release_run52.rst).

- A strobe accepted to play in the three cycles before a rebuild's first pass
  began played 256 zeros with `overrun` left at 0, because the sequencer had
  sampled every partition idle before the strobe entered the element's start
  pipe. A rebuild that reaches an element whose accepted strobe is still in that
  pipe now raises `overrun` with the zeros. The `hazards` run of the bench sweeps
  a strobe one cycle per rebuild across the `CMD.REBUILD` write (32 rebuilds).
  On the RTL before the mend it fails at three offsets in all four partitions.
- `ID` reads 0x4850_4404.

The flow changed in three places, each after a failed attempt of this layout.
The incremental global routes after repair and the ECO's antenna repair leave
overflow to the detailed router, as the first global route does, and a top stage
between the ECO and the final stage (`flow/antenna_repair_top.tcl`) repeats the
antenna repair with layer hops while nets remain. `make signoff` now signs off
the partition while the top is laid out, and runs the own checks three at a
time.

`make handoff` wrote the 22 views of both levels from runs 52 and 53, and `make
handoff-check` passed (runs/excerpts/handoff_check_run53.txt). `signoff run
--release` was not run on this build.

The reset sweeps (`make own-reset_race_part`, `own-reset_race_top`,
`scripts/reset_race.py`) simulate the sign-off netlists with slow-corner delays
from the extracted parasitics in Icarus, and sweep each reset's assertion across
the receiving clock's period. At the top each wire delay is added to the arc of
its load or driver cell (`--fold-wires`), because Icarus annotates the routed
top's interconnect delays too slowly to finish. On synthesized netlists of
release 1.2's RTL the sweep hung the loop at two offsets and the AHB at one
offset of each case. On the routed netlists of runs 52 and 53 every one of the
partition's 400 trials and the top's 800 passes. The partition's sweep passed
once its bench drove the inputs inside the partition's input budget, after a
first run in which all 400 trials hung (runs/release_run52.rst).

Release 1.3 (commit `70b47cc`) was the layout of runs 48 and 49, release 1.2
(commit `c27321d`) ECO 1 on release 1.1's routed top, and release 1.1 (commit
`9fb10e7`) the layout of run 45. Release 1.2's RTL change is part of `rtl/` now.
Its ECO scripts stay in the tree outside the build and CI (`eco/eco1/`,
`mk/eco.mk`, `flow/eco_diff.tcl`, `flow/eco_patch.py`, `flow/eco_route.tcl`,
`signoff/hpd_top_eco1.toml`, `designs/hpd_top_eco1.json`), and they run at commit
`e13a12b` (runs/eco1.rst).

## Targets and results

The specification's targets are listed below with the figures of release 1.4.
Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and 3% setup
uncertainty, hold also at the fast corner. "signoff" is `signoff run --record`
(figures in runs/signoff.csv): the partition's of run 52 and the top's of run 53
(runs/excerpts/signoff_hpd_part_run52.txt, signoff_hpd_top_run53.txt). The
project's own checks ran on the netlists and parasitics of the same sign-off
runs (runs/excerpts/own_checks_run53.txt).

| Target | Limit | Release 1.4 (runs 52 and 53) | Source |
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
| Idle power | 15% of full load or less, at the slow corner | 98.12% slow over the receive interval (66.06 mW against 67.33 mW of standard cells), 98.27% typical (miss) | `scripts/power_idle.py` |
| Setup, partition | met | +0.138 ns | signoff |
| Hold, partition | met at every corner | +0.052 ns | signoff |
| Setup, top | met | +0.186 ns | signoff |
| Hold, top | met at every corner | +0.092 ns | signoff |
| Flat timing across the levels | met | setup +0.146 ns; hold -0.003 ns at the fast corner in func (miss), +0.062 ns in shift | `scripts/sta_check.py flat` |
| clk_core insertion | 5.1 ns | 3.449 ns to partition registers, 3.373 ns to top registers | `scripts/sta_check.py clock` |
| Regional gates from the port | 1.2 ns | 0.125 ns | `scripts/sta_check.py clock` |
| clk_core skew | 0.6 ns per level, 0.8 ns top to partition | partition 0.198 ns, top 0.240 ns, top to partition 0.316 ns | `scripts/sta_check.py clock` |
| clk_mon insertion, skew | 2.7 ns; 0.5 ns | 2.055 ns; 0.306 ns | `scripts/sta_check.py clock` |
| Routing, DRC, LVS | clean | clean at both levels | signoff |
| Antennas, kit deck in its strict form | ratio 200 (220 tolerated) | one partition input gate at 240.6 (miss) | `scripts/antenna_strict.py` |
| scan_en and test_mode arrival | 20 ns from the scan clock edge | scan_en 16.298 ns slow, 12.366 ns fast; test_mode 13.171 ns slow, 11.486 ns fast | `scripts/sta_check.py controls` |
| Reset assertion swept across the clock, with delays | every trial passes | partition 400 trials, top 800 trials, none failed | `scripts/reset_race.py` |
| Static IR drop | 2.0% partition, 1.0% top | 0.076% partition, 0.060% top | signoff |
| Power at the workload | none | partition 16.65 mW, top 84.39 mW | signoff |
| Scan shift | every chain | partition 2 chains (3,451 and 147 flops), top 10 chains (15,892 flops) | `scripts/scan_shift.py` |
| Four-state reset | no unknown control output | passes at both levels | `scripts/reset_xcheck.py` |
| Full sign-off | SIGNOFF PASS at every level and every own check passing, in one `make signoff` | SIGNOFF PASS at both levels, three own checks fail, the top rebuilt from a later stage (not signed off) | signoff, own checks |

## RTL freeze

The RTL is frozen from commit `82bc00e` on (clock gates open during reset, the
last change, made for the gate-level runs from random starts). Later RTL changes
need a reason from a report, a review or a failing test; coverage and mutants run
in CI. The partition's outline is frozen with it and locked with the limits: a die
of 1,040.64 um by 1,557.36 um, held in `flow/floorplan.py` (specification,
section 9.1). The areas below are the sign-off figures of runs 52 and 53.

| Level | Standard-cell area | Macro area | Core |
|---|---|---|---|
| hpd_part | 492,403 um2 | 333,117 um2 (4 SRAMs) | 1,031.04 x 1,549.80 um |
| hpd_top | 167,112 um2 | 141,700 um2 (2 SRAMs) and 4 partitions | 4,298.88 x 1,874.88 um |

## Open items

Three own checks fail, and each stands in `signoff/pending`.

- `power_idle`: the receive interval of a scan, with `RUN` and `ADAPT` at 1,
  firings every 15 us and the window from the end of one firing's playback to
  the next strobe, draws 98.12% of the full-load standard-cell power at the slow
  corner (66.06 mW against 67.33 mW), against 15%. While `RUN` is 1 every
  regional gate stays open, each interval holds the end of a capture and the
  whole loop, and the workload that gives full load is itself a scan at the
  15 us interval with playback in about 15% of it. The figure that releases 1.1
  and 1.2 gave (4.9%) was the stopped block with `RUN` cleared, a state that a
  scanning system does not enter between firings. No change of the gating alone
  brings the interval near 15% of that full load, so the target is missed.
- `flat_timing`: flat hold at the fast corner in func reads -0.003 ns at
  `wave_out[125]` of `u_part0`. With both netlists flat, the register nearest the
  mean clock arrival, from which the port budgets are measured, lies inside
  `u_part2`. Sign-off's port check of the top, which times the partition by its
  view, reads the same outputs at +0.092 ns. No ECO was made for it.
- `antenna_top`: one gate inside `u_part0`, at a partition input 58 um below its
  north edge, reads 240.6 in the strict deck (rule 200, 220 accepted). The rows
  kept free for IR drop hold the diode of a partition input away from the
  partition's edge, and the strict deck counts a diode only from the metal layer
  at which it joins the net. That cause is likely but not confirmed. Sign-off's
  antenna check on the kit's deck passes. The diodes beside the partition inputs
  draw no current and can stand in those rows, which the flow does not yet allow.

What else remains is listed below.

- Runs 52 and 53 were not one `make signoff` at one commit. Run 52 built both
  levels from an empty build at `ae34ce3`, and its top failed sign-off's antenna
  check on three sequencer nets. The top was built again from the antenna stage
  added at `5c9b758` (run 53), the partition's stages standing as run 52 built
  them, and the partition's reset sweep ran again with the bench mended at
  `cf779ba` (runs/release_run52.rst).
- `signoff run --release` was not run on runs 52 and 53.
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
beside other runs, run 52's partition stages took 62 minutes and its top stages
17. The partition's sign-off took 21 minutes beside the top's stages, the top's
24, and the own checks about 45 minutes, the longest the top's reset sweep (26
minutes at 5 threads) and idle power (25 minutes).
