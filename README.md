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

Release 1.2 is ECO 1 on release 1.1: a functional fix of the top's sequencer
(case R13 of the design review), made on the released routed top, with the
partition as released. In run 47, `make signoff` gave SIGNOFF PASS at
`hpd_part`, at the released `hpd_top` and at the ECO top `hpd_top_eco1`, and
every own check of the partition and of the ECO top passed. One own check of the
released top fails: `scan_en` reaches its last flop 45.9 ns after the scan clock
edge, against 20 ns, and release 1.1's layout stays as it was built, so it stands
in `signoff/pending`. Release 1.2 fixes it (runs/eco1.rst). Only SIGNOFF PASS
counts as signed off.

## Release 1.2

Release 1.2 is commit `c27321d`, the records of run 47, whose design, patches and
flow are those of `e13a12b` that run 47 built. The ECO changes the top
only, in three ways.

- After a wake from idle, the sequencer arms the loop only once all four
  partition gates have been open for 15 cycles, so that a monitor reset release
  or a `clk_mon` restart that came behind a closed gate is taken by the first
  loop (specification, section 2.8; interface specification, section 4.6).
  Release 1.1 skipped that partition in the first loop.
- `ID` reads 0x4850_4402. Its low byte is the revision (0x01 for releases 1.0
  and 1.1).
- A trunk of 15 new buffers drives every fourth stage of the top's `scan_en`
  network and the partitions' `scan_en` pins, so `scan_en` settles within the
  20 ns that the specification derives from the 40 ns scan period (section 10).

The RTL and testbench changes are patches in `eco/eco1/`, which make applies to
a copy in `build/hpd_top_eco1/src/`. The released `rtl/`, `tb/`, constraints and
flow are unchanged, so `make final-top` still builds release 1.1: in run 47 the
partition's and the top's DEF were byte-identical to run 45's. `make final-eco1`
builds the ECO on that routed top by the scripted stage of runs/eco1.rst:
resynthesis of the patched RTL, a next-state comparison (8 registers changed, 4
new), the changed registers' cones copied into the routed database, the dead
logic swept, new cells placed in the fill beside their logic with every released
cell in place, reroute of the changed nets, antenna diodes and repair rounds. No
synthesis-to-route run of the top was made.

`signoff/hpd_top_eco1.toml` signs the ECO off with the locked limits of
`hpd_top`, a `[frozen]` table on the released routed top (ports, pins, pin
order, outline, placement and clock tree kept; the except list names the 22
swept cells and the four new registers) and goals on the ECO's size, set before
its first full sign-off run. In run 47: 134 cells added (goal 200), 22 removed
(30), 1 resized in place, none moved, 428 nets rerouted (450). `equiv` compares
the ECO's netlist with the patched RTL resynthesized, and the bench, gate-level
runs, coverage and mutants run the patched bench on the patched RTL.
`signoff run signoff/hpd_top_eco1.toml --release` on run 47's build, from a clone
in the project's parent folder so that the lock was compared, gave SIGNOFF PASS, 32 checks passed, with the lock and the recorded figures of runs/signoff.csv compared
(runs/excerpts/signoff_hpd_top_eco1_run47_release.txt).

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
passed (runs/excerpts/handoff_check_run45.txt). `doc/clock_report.rst` gives run
45's figures.

## Targets and results

The specification's targets are listed below with the figures of both releases.
Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and 3% setup
uncertainty, hold also at the fast corner. "signoff" is `signoff run --record`
(figures in runs/signoff.csv). Release 1.1's figures are run 45's
(runs/excerpts/signoff_hpd_part_run45.txt, signoff_hpd_top_run45.txt,
own_checks_run45.txt); run 47 rebuilt the same partition and top and gave the
same sign-off figures. Release 1.2's are run 47's, with the partition as
released (runs/excerpts/signoff_hpd_top_eco1_run47.txt, own_checks_run47.txt).
The project's own checks ran on the netlists and parasitics of the same
sign-off runs.

| Target | Limit | Release 1.1 (run 45) | Release 1.2 (run 47) | Source |
|---|---|---|---|---|
| Output throughput | 512 bits per cycle | 512 | 512 | `hpd_tb +test=workload`, signoff |
| Loop latency (L = 1) | 600 + 512/L = 1,112 cycles | 869, an upper bound measured at the ports | 869 | `hpd_tb +test=workload`, signoff |
| Bench runs | all pass | partition 16 of 16, top 20 of 20 on RTL; gatesim 24 of 24 at each level | ECO top 20 of 20 on RTL (patched bench), gatesim 24 of 24 | signoff |
| Coverage, lines and branches | 90% | top 99.47% and 99.09%, partition 99.28% and 98.74% | ECO top 99.34% and 98.92% | signoff |
| Mutants caught | 85% of 30, 70% of 20 | partition 28 and 18; top 26 and 15 | ECO top 26 and 15 | signoff |
| Partition cells | planned 23,400 (limit 32,000) | 25,882 synthesized | as released | signoff |
| Partition utilization | 52% | 51.50% | as released | `scripts/floorplan_figures.py` |
| Plain channels at the top | 30 um or less | 30.00 um between partitions, 28.23 um south strip | 30.00 um, 28.23 um | `scripts/floorplan_figures.py` |
| Gated clk_core flops | at least 90% | 98.9% of the design | 98.9% | `scripts/gated_share.py` |
| Idle power | 15% of full load or less, at the slow corner | 4.87% slow (3.23 mW against 66.39 mW of standard cells), 4.74% typical | 4.91% slow (3.26 mW against 66.45 mW), 4.78% typical | `scripts/power_idle.py` |
| Setup, partition | met | +0.164 ns | as released | signoff |
| Hold, partition | met at every corner | +0.045 ns (fast corner) | as released | signoff |
| Setup, top | met | +0.125 ns | +0.133 ns | signoff |
| Hold, top | met at every corner | +0.097 ns (fast corner) | +0.099 ns (fast corner) | signoff |
| Flat timing across the levels | met | setup +0.125 ns; hold +0.005 ns at the fast corner in func (the waveform bus, see Open items), +0.052 ns in shift | setup +0.145 ns; hold +0.005 ns in func, +0.052 ns in shift | `scripts/sta_check.py flat` |
| clk_core insertion | 5.1 ns | 3.579 ns to partition registers, 3.437 ns to top registers | 3.585 ns, 3.453 ns | `scripts/sta_check.py clock` |
| Regional gates from the port | 1.2 ns | 0.104 ns | 0.105 ns | `scripts/sta_check.py clock` |
| clk_core skew | 0.6 ns per level, 0.8 ns top to partition | partition 0.251 ns, top 0.336 ns, top to partition 0.478 ns | 0.251 ns, 0.346 ns, 0.479 ns | `scripts/sta_check.py clock` |
| clk_mon insertion, skew | 2.7 ns; 0.5 ns | 2.311 ns; 0.205 ns | 2.311 ns; 0.204 ns | `scripts/sta_check.py clock` |
| Routing, DRC, LVS | clean | clean at both levels | clean | signoff |
| Antennas, kit deck in its strict form | ratio 200 (220 tolerated) | no item on the top (runs 45 and 47) | no item (run 47) | `scripts/antenna_strict.py` |
| scan_en and test_mode arrival | 20 ns from the scan clock edge | scan_en 45.934 ns slow, 24.349 ns fast (miss); test_mode 13.712 ns | scan_en 19.617 ns slow, 13.506 ns fast; test_mode 13.705 ns | `scripts/sta_check.py controls` |
| Static IR drop | 2.0% partition, 1.0% top | 0.065% partition, 0.515% top | 0.516% top | signoff |
| Power at the workload | none | partition 16.37 mW, top 83.26 mW | top 83.33 mW | signoff |
| Scan shift | every chain | partition 2 chains (3,451 and 147 flops), top 10 chains (15,887 flops) | top 10 chains (15,891 flops) | `scripts/scan_shift.py` |
| Four-state reset | no unknown control output | passes at both levels | passes | `scripts/reset_xcheck.py` |
| ECO size | goals of `signoff/hpd_top_eco1.toml` | | 134 cells added (200), 22 removed (30), 1 resized, none moved, 428 nets rerouted (450) | signoff |
| Full sign-off | SIGNOFF PASS | SIGNOFF PASS at both levels | SIGNOFF PASS at `hpd_top_eco1` | signoff |

## RTL freeze

The RTL is frozen from commit `82bc00e` on (clock gates open during reset, the
last change, made for the gate-level runs from random starts). Later RTL changes
need a reason from a report, a review or a failing test; coverage and mutants run
in CI. The partition's outline is frozen with it and locked with the limits: a die
of 1,040.64 um by 1,557.36 um, held in `flow/floorplan.py` (specification,
section 9.1). `rtl/` holds release 1.1's RTL, and release 1.2's change to it is
the patch `eco/eco1/rtl.patch`, made as an ECO. The areas below are the sign-off
figures of runs 45 and 47.

| Level | Standard-cell area | Macro area | Core |
|---|---|---|---|
| hpd_part | 489,728 um2 | 333,117 um2 (4 SRAMs) | 1,031.04 x 1,549.80 um |
| hpd_top, release 1.1 | 168,520 um2 | 141,700 um2 (2 SRAMs) and 4 partitions | 4,298.88 x 1,874.88 um |
| hpd_top, release 1.2 | 170,183 um2 | as release 1.1 | as release 1.1 |

## Open items

One own check is open, and it stands in `signoff/pending`.

- `scan_controls_top`: release 1.1's top delivers `scan_en` 45.934 ns after the
  scan clock edge at the slow corner (24.349 ns at fast), against 20 ns. Its 232
  `sg13g2_buf_1` from repair_design run up to 67 deep. Release 1.1's layout
  stays as built, so the miss stands for it; release 1.2 fixes it with the scan
  enable trunk. `make signoff` therefore ends with this one failure.

What else remains is listed below.

- Thin margins, not misses. Release 1.2's `scan_en` arrives 19.617 ns at the
  slow corner against 20 ns, most of it the tester's 10 ns and the partition's
  own 5.5 ns. Flat timing reads hold +0.005 ns at the fast corner in func in both
  releases, where the hierarchical sign-off of the top reads +0.097 and +0.099
  ns. The worst flat paths end at `wave_out`, whose -0.3 ns hold budget counts
  from a register at the mean clock arrival. Flat timing finds that register
  among the registers of both levels, sign-off among the top's alone, so the flat
  reading is the stricter one (run 41, runs/flat_against_hierarchical.rst). The
  other flat hold paths were not compared.
- Four top mutants survive in both releases' benches (6, 16, 20 and 25); no test
  at the ports can reach them (runs/top_mutants.rst), and the count meets the
  bar.
- Release 1.2's bench cannot clear RUN inside the arm wait, because a host write
  takes longer than the wait (case R15 of the design review), so the cancel
  branch of the sequencer is not exercised. A shortened wait of 7 cycles is
  caught only by the `clk_mon0` restart 4.3 ns after RUN is set, and a
  monitor-reset release does not tell a short wait from the full one.
- The ECO reads 28 released nets in place of copying their logic. Each reuse is
  proved by the patch step on every combination of its inputs, and sign-off's
  `equiv` proves the whole result.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes and design review (reStructuredText) |
| `rtl/` | SystemVerilog, one module per file; `hpd_pkg.sv` holds `MAC_LANES` (release 1.1) |
| `eco/eco1/` | the RTL and testbench patches of release 1.2 |
| `model/` | bit-exact Python reference model and its tests |
| `tb/`, `tests/cases/` | self-checking top-level testbench and the inputs it reads |
| `tests/netlist/` | benches and bad-input generators of the netlist checks |
| `constraints/` | SDC by level and mode (`func`, `shift`), for the flow and for the partition's views |
| `flow/`, `Makefile`, `mk/` | OpenROAD and Yosys stages, with Python on OpenDB for floorplan, macros, scan, the ECO patch and GDS |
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
| `make ci` | the test command that `.ci/run` calls: model tests, sign-off of design, bench, coverage and mutants on both levels, the partition through placement, early constraint checks on both levels, the floorplan check, the strict antenna deck on a drawn bad layout, and design and bench of release 1.2 on its patched copy |
| `make final-part views-part` | the partition to GDS through its ECO stage, and its timing views (one corner a session): both releases |
| `make final-top` | the top to GDS through its ECO stage, on the partition's routed views: release 1.1 |
| `make final-eco1` | ECO 1 on release 1.1's routed top (`build/hpd_top_eco1/`): release 1.2 |
| `make signoff` | both levels and the ECO to GDS, `signoff run` on the partition, then on both tops side by side, then the project's own checks on both tops (scan shift, four-state reset, clock report, flat timing, idle power, gated share, floorplan figures, strict antenna deck, scan control arrival) |
| `make handoff`, `make handoff-check` | the hand-off views of the partition, the released top and the ECO top in `build/handoff/` (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC for `func` and `shift`), and each top's Liberty read back against its netlist |
| `make eco1-src` | the patched RTL and testbench of release 1.2 in `build/hpd_top_eco1/src/` |
| `make clock-report RUN=N` | `doc/clock_report.rst` from the sign-off runs' netlists and parasitics |
| `signoff run signoff/NAME.toml --release` | the release bars at one level (NAME is hpd_part, hpd_top or hpd_top_eco1): every check, the lock, and the figures against runs/signoff.csv; run the partition's first, since a top's reads its report |
| `openroad -python -exit scripts/rc_fit.py DB SPEF ...` | per-layer wire capacitance and resistance fitted to the flow's extraction, the source of the Metal5 figure in `flow/timing.tcl` |
| `python3 -m pytest tests/survivors` | twin simulations of the top's surviving mutants, outside CI |
| `make clean` | removes `build/` contents |

The stages of each level are synth, netlist, floorplan, macros, pins, pdn,
place_global, place (scan stitching and detailed placement), cts, route, eco and
final (GDS, DEF, netlist, SPEF), each saving its database under `build/LEVEL/`.
The top's floorplan reads the partition abstract that `flow/abstract_antenna.py`
writes from the routed partition, with the gate area behind each input pin, so
the top is built once the partition is routed.
Release 1.2 adds the ECO stages synth, diff, patch, route and final under
`build/hpd_top_eco1/`, which start from the released top's `final.odb`; in run 47
the route stage took 16.5 minutes and the rest under two. In run 45, with
`THREADS=8` on this machine, the partition's stages took 45 minutes and the
top's 20. Its `make signoff`, which signs off the partition
before it builds the top, took two hours from an empty `build/`, of which 14
minutes went to the partition's sign-off, 22 to the top's and 18 to the own
checks.
