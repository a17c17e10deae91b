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

![hpd_part routed, run 45](runs/img/hpd_part_final.png)

![hpd_top routed, run 45](runs/img/hpd_top_final.png)

Both levels are **signed off** in run 45: a fresh clone of commit `6c9864d`
with an empty `build/` ran `make signoff`, which took both levels from RTL
through routing, an ECO stage on each routed database and GDS, and gave
SIGNOFF PASS from `signoff run --record` at `hpd_part` and at `hpd_top`, with
all nine of the project's own checks passing (runs/release_run45.rst). Only
SIGNOFF PASS counts as signed off.

## Release 1.1

Release 1.1 is commit `9fb10e7`, the records of run 45, whose design,
constraints and flow are those of `6c9864d` that run 45 built. On run 45's
build, `signoff run --release` gave SIGNOFF PASS at `hpd_part` (30 checks
passed) and at `hpd_top` (31 passed), with the lock and the recorded figures of
runs/signoff.csv compared (runs/excerpts/signoff_hpd_part_run45_release.txt and
signoff_hpd_top_run45_release.txt). It differs from release 1.0 (`ead8994`,
run 41) in the partition abstract that the top is built on: its input pins carry
the gate area behind them, so that the top's antenna repair sees the partition's
gates (runs/antenna_partition_edge.rst). `make handoff`
built the 22 hand-off views of both levels from run 45 and `make handoff-check`
passed (runs/excerpts/handoff_check_run45.txt). `doc/clock_report.rst` and
`doc/integration.rst` give run 45's figures. Later commits change records and
documents, add a check to `flow/abstract_antenna.py` that every input pin of the
abstract was read, which leaves its output unchanged on run 45's databases, and
let a level's floorplan wait for the abstract without rebuilding on its date
alone. `make` rebuilds the released design from them.

The kit's antenna deck in its strict form, run by hand on run 45's top GDS,
flags no gate (runs/excerpts/antenna_strict_run45.txt), where run 41 read 248.1.
No item stands in `signoff/pending`.

## Targets and results

The specification's targets are listed below with the figure measured and the run
that gave it. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and 3%
setup uncertainty, hold also at the fast corner. "signoff" is `signoff run
--record` at both levels in run 45 (figures in runs/signoff.csv, excerpts in
runs/excerpts/signoff_hpd_part_run45.txt and signoff_hpd_top_run45.txt). The
project's own checks ran on the netlists and parasitics of the same sign-off
runs (runs/excerpts/own_checks_run45.txt).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Output throughput | 512 bits per cycle | 512 | `hpd_tb +test=workload` (figure bench_wave_bits_per_cycle), signoff, run 45 |
| Loop latency (L = 1) | 600 + 512/L = 1,112 cycles | 869, an upper bound measured at the ports | `hpd_tb +test=workload` (figure bench_loop_latency_cycles), signoff, run 45 |
| Bench runs | all pass | partition 16 of 16, top 20 of 20, on RTL; gatesim 24 of 24 at each level | signoff, run 45 |
| Coverage, lines and branches | 90% | top 99.47% and 99.09%, partition 99.28% and 98.74% | signoff, run 45 |
| Mutants caught | 85% of 30, 70% of 20 | partition 28 and 18; top 26 and 15 | signoff, run 45 |
| Partition cells | planned 23,400 (limit 32,000) | 25,882 synthesized | signoff, run 45 |
| Partition utilization | 52% | 51.50% | `scripts/floorplan_figures.py`, run 45 |
| Plain channels at the top | 30 um or less | 30.00 um between partitions, 28.23 um south strip | `scripts/floorplan_figures.py`, run 45 |
| Gated clk_core flops | at least 90% | 98.9% of the design | `scripts/gated_share.py`, run 45 |
| Idle power | 15% of full load or less, at the slow corner | 4.87% at the slow corner (3.23 mW against 66.39 mW of standard cells), 4.74% at the typical corner | `scripts/power_idle.py`, run 45 |
| Setup, partition | met | +0.164 ns | signoff, run 45 |
| Hold, partition | met at every corner | +0.045 ns (fast corner) | signoff, run 45 |
| Setup, top | met | +0.125 ns | signoff, run 45 |
| Hold, top | met at every corner | +0.097 ns (fast corner) | signoff, run 45 |
| Flat timing across the levels | met | setup +0.125 ns; hold +0.005 ns at the fast corner in func (the waveform bus, see Open items), +0.052 ns in shift; no unconstrained endpoint | `scripts/sta_check.py flat`, run 45 |
| clk_core insertion | 5.1 ns | 3.579 ns to partition registers, 3.437 ns to top registers | `scripts/sta_check.py clock`, run 45 |
| Regional gates from the port | 1.2 ns | 0.104 ns | `scripts/sta_check.py clock`, run 45 |
| clk_core skew | 0.6 ns per level, 0.8 ns top to partition | partition 0.251 ns, top 0.336 ns, top to partition 0.478 ns | `scripts/sta_check.py clock`, run 45 |
| clk_mon insertion, skew | 2.7 ns; 0.5 ns | 2.311 ns; 0.205 ns | `scripts/sta_check.py clock`, run 45 |
| Routing, DRC, LVS | clean | router, DRC with the kit's extra rules, LVS and antennas clean at both levels | signoff, run 45 |
| Antennas across the partition edge | ratio 200 | no gate flagged; 248.1 in run 41, before the abstract carried gate areas | kit deck in its strict form, run 45 (runs/excerpts/antenna_strict_run45.txt) |
| Static IR drop | 2.0% partition, 1.0% top | 0.065% partition, 0.515% top | signoff, run 45 |
| Power at the workload | none | partition 16.37 mW, top 83.26 mW | signoff, run 45 |
| Scan shift | every chain | partition 2 chains (3,451 and 147 flops), top 10 chains (15,887 flops) | `scripts/scan_shift.py`, run 45 |
| Four-state reset | no unknown control output | passes at both levels | `scripts/reset_xcheck.py`, run 45 |
| Full sign-off at both levels | SIGNOFF PASS | SIGNOFF PASS at both levels | signoff, run 45 |

## RTL freeze

The RTL is frozen from commit `82bc00e` on (clock gates open during reset, the
last change, made for the gate-level runs from random starts). Later RTL changes
need a reason from a report, a review or a failing test; coverage and mutants run
in CI. The partition's outline is frozen with it and locked with the limits: a die
of 1,040.64 um by 1,557.36 um, held in `flow/floorplan.py` (specification,
section 9.1). The areas below are run 45's sign-off figures.

| Level | Standard-cell area | Macro area | Core |
|---|---|---|---|
| hpd_part | 489,728 um2 | 333,117 um2 (4 SRAMs) | 1,031.04 x 1,549.80 um |
| hpd_top | 168,520 um2 | 141,700 um2 (2 SRAMs) and 4 partitions | 4,298.88 x 1,874.88 um |

## Open items

No sign-off item or own check is open, and `signoff/pending` is empty. What
remains is listed below.

- Four top mutants survive (6, 16, 20 and 25); no test at the ports can reach them
  (runs/top_mutants.rst), and the count meets the bar.
- Case R13 of the design review: after an `rst_mon<p>_n` release or a `clk_mon<p>`
  restart while every regional gate is closed, the first loop skips partition p
  (interface specification, section 4.6).
- Thin margin, not a miss: flat timing reads hold +0.005 ns at the fast corner
  in func (run 45), where the hierarchical sign-off of the top reads +0.097 ns.
  The worst flat paths end at `wave_out`, whose -0.3 ns hold budget counts from
  a register at the mean clock arrival. Flat timing finds that register among
  the registers of both levels (its clock arrives at 1.328 ns at the fast
  corner), sign-off among the top's alone (1.247 ns), so the flat reading is
  the stricter one. The data arrives within 0.011 ns in both (run 41,
  runs/flat_against_hierarchical.rst). The other flat hold paths were not
  compared.
- The strict antenna deck is run by hand on the top GDS, outside `make
  signoff` (runs/antenna_partition_edge.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes and design review (reStructuredText) |
| `rtl/` | SystemVerilog, one module per file; `hpd_pkg.sv` holds `MAC_LANES` |
| `model/` | bit-exact Python reference model and its tests |
| `tb/`, `tests/cases/` | self-checking top-level testbench and the inputs it reads |
| `tests/netlist/` | benches and bad-input generators of the netlist checks |
| `constraints/` | SDC by level and mode (`func`, `shift`), for the flow and for the partition's views |
| `flow/`, `Makefile` | OpenROAD and Yosys stages, with Python on OpenDB for floorplan, macros, scan and GDS |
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
| `make ci` | the test command that `.ci/run` calls: model tests, sign-off of design, bench, coverage and mutants on both levels, the partition through placement, early constraint checks on both levels and the floorplan check |
| `make final-part views-part` | the partition to GDS through its ECO stage, and its timing views (one corner a session) |
| `make final-top` | the top to GDS through its ECO stage, on the partition's routed views |
| `make signoff` | both levels to GDS, `signoff run` on each, then the project's own checks (scan shift, four-state reset, clock report, flat timing, idle power, gated share, floorplan figures) |
| `make handoff`, `make handoff-check` | the hand-off views of both levels in `build/handoff/` (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC for `func` and `shift`), and the top's Liberty read back against its netlist |
| `make clock-report RUN=N` | `doc/clock_report.rst` from the sign-off runs' netlists and parasitics |
| `signoff run signoff/NAME.toml --release` | the release bars at one level (NAME is hpd_part or hpd_top): every check, the lock, and the figures against runs/signoff.csv; run the partition's first, since the top's reads its report |
| `openroad -python -exit scripts/rc_fit.py DB SPEF ...` | per-layer wire capacitance and resistance fitted to the flow's extraction, the source of the Metal5 figure in `flow/timing.tcl` |
| `python3 -m pytest tests/survivors` | twin simulations of the top's surviving mutants, outside CI |
| `make clean` | removes `build/` contents |

The stages of each level are synth, netlist, floorplan, macros, pins, pdn,
place_global, place (scan stitching and detailed placement), cts, route, eco and
final (GDS, DEF, netlist, SPEF), each saving its database under `build/LEVEL/`.
The top's floorplan reads the partition abstract that `flow/abstract_antenna.py`
writes from the routed partition, with the gate area behind each input pin, so
the top is built once the partition is routed.
In run 45, with `THREADS=8` on this machine, the partition's stages took 45
minutes and the top's 20. Its `make signoff`, which signs off the partition
before it builds the top, took two hours from an empty `build/`, of which 14
minutes went to the partition's sign-off, 22 to the top's and 18 to the own
checks.
