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

![hpd_part routed, run 37](runs/img/hpd_part_final.png)

![hpd_top routed, run 37](runs/img/hpd_top_final.png)

The design is **not signed off**. `make` takes both levels from a clean checkout
through routing, an ECO stage on each routed database, and GDS. In run 37 both
recorded `signoff run`s give SIGNOFF FAIL on setup alone, with every other check
passing (hold, DRC with the kit's extra rules, LVS, antennas, electrical, clocks,
IR, mutants and the function checks among them; the top's `levels` check fails
only because the partition's run fails). The partition misses by 0.097 ns on one
endpoint, and its ECO stage now runs two more rounds where no round has met
setup: that committed flow (run 38, partition only) passes every sign-off check
of the partition (setup +0.046 ns) except the comparison with the recorded run 37
figures, but the top has not yet been rebuilt on it. The top misses by
0.534 ns on its host read-data paths. Of the project's own checks, all pass on
run 37 except flat timing, which fails on the same top setup paths. Every miss
stands in `signoff/pending` and under Open items below. Only SIGNOFF PASS at
both levels, with the own checks passing, is signed off; release 1.0 has not
been made.

## Targets and results

The specification's targets are listed below with the figure measured and the run
that gave it. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and 3%
setup uncertainty, hold also at the fast corner. "signoff" is `signoff run
--record` on run 37 at both levels (figures in runs/signoff.csv, excerpts in
runs/excerpts). The project's own checks ran on the netlists and parasitics of
the same sign-off runs (runs/excerpts/own_checks_run37.txt).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Output throughput | 512 bits per cycle | 512 | `hpd_tb +test=workload` (figure bench_wave_bits_per_cycle) |
| Loop latency (L = 1) | 600 + 512/L = 1,112 cycles | 869, an upper bound measured at the ports | `hpd_tb +test=workload` (figure bench_loop_latency_cycles) |
| Bench runs | all pass | partition 16 of 16, top 20 of 20, on RTL; gatesim 24 of 24 at each level | signoff, run 37 |
| Coverage, lines and branches | 90% | top 99.47% and 99.09%, partition 99.28% and 98.74% | signoff, run 37 |
| Mutants caught | 85% of 30, 70% of 20 | partition 28 and 18; top 26 and 15 | signoff, run 37 |
| Partition cells | planned 23,400 (limit 32,000) | 25,882 synthesized | signoff, run 37 |
| Partition utilization | 52% | 51.50% | `scripts/floorplan_figures.py`, run 37 |
| Plain channels at the top | 30 um or less | 30.00 um between partitions, 28.23 um south strip | `scripts/floorplan_figures.py`, run 37 |
| Gated clk_core flops | at least 90% | 98.9% of the design | `scripts/gated_share.py`, run 37 |
| Idle power | 15% of full load or less, at the slow corner | 5.20% at the slow corner (3.48 mW against 66.89 mW of standard cells), 5.06% at the typical corner | `scripts/power_idle.py`, run 37 |
| Setup, partition | met | -0.097 ns on one endpoint (miss, listed); +0.046 ns in run 38 | signoff, run 37; signoff, run 38 (not recorded) |
| Hold, partition | met at every corner | +0.047 ns | signoff, run 37 |
| Setup, top | met | -0.534 ns on 4 endpoints (miss, listed) | signoff, run 37 |
| Hold, top | met at every corner | +0.101 ns | signoff, run 37 |
| Flat timing across the levels | met | hold met in both modes (+0.042 ns fast, func); setup -0.534 ns on the top's paths above (miss, listed) | `scripts/sta_check.py flat`, run 37 |
| clk_core insertion | 5.1 ns | 3.647 ns to partition registers, 3.554 ns to top registers | `scripts/sta_check.py clock`, run 37 |
| Regional gates from the port | 1.2 ns | 0.145 ns | `scripts/sta_check.py clock`, run 37 |
| clk_core skew | 0.6 ns per level, 0.8 ns top to partition | partition 0.266 ns, top 0.321 ns, top to partition 0.414 ns | `scripts/sta_check.py clock`, run 37 |
| clk_mon insertion, skew | 2.7 ns; 0.5 ns | 2.320 ns; 0.222 ns | `scripts/sta_check.py clock`, run 37 |
| Routing, DRC, LVS | clean | router, DRC with the kit's extra rules, LVS and antennas clean at both levels | signoff, run 37 |
| Antennas across the partition edge | ratio 200 | worst 202.9 (one gate inside u_part0, on Metal2); 444.7 in run 35 | kit deck in its strict form, run 37 (runs/antenna_partition_edge.rst) |
| Static IR drop | 2.0% partition, 1.0% top | 0.065% partition, 0.697% top | signoff, run 37 |
| Power at the workload | none | partition 16.35 mW, top 83.81 mW | signoff, run 37 |
| Scan shift | every chain | partition 2 chains (3,451 and 147 flops), top 10 chains (15,887 flops) | `scripts/scan_shift.py`, run 37 |
| Four-state reset | no unknown control output | passes at both levels | `scripts/reset_xcheck.py`, run 37 |
| Full sign-off at both levels | SIGNOFF PASS | FAIL on setup at both levels (listed) | signoff, run 37 |

## RTL freeze

The RTL is frozen from commit `82bc00e` on (clock gates open during reset, the
last change, made for the gate-level runs from random starts). Later RTL changes
need a reason from a report, a review or a failing test; coverage and mutants run
in CI. The partition's outline is frozen with it and locked with the limits: a die
of 1,040.64 um by 1,557.36 um, held in `flow/floorplan.py` (specification,
section 9.1). The areas below are run 37's sign-off figures.

| Level | Standard-cell area | Macro area | Core |
|---|---|---|---|
| hpd_part | 489,812 um2 | 333,117 um2 (4 SRAMs) | 1,031.04 x 1,549.80 um |
| hpd_top | 170,372 um2 | 141,700 um2 (2 SRAMs) and 4 partitions | 4,298.88 x 1,874.88 um |

## Open items

- Top setup: -0.534 ns on four endpoints of the host read-data path
  (`u_sequencer/tpl_host_index_reg[4]` and `u_part3/cfg_rdata_reg[9]` to
  `u_host_bridge/read_data_reg[9]`), where sg13g2_a22oi_1 and sg13g2_o21ai_1 cells
  of the sequencer's read multiplexer drive 100 to 130 fF at 1.5 to 1.7 ns of slew.
  The top's ECO did not repair them: its worst endpoints were the flow's own
  paths from the free `test_mode` port into the partitions (-0.714 ns), which
  sign-off does not time in either mode. Flat timing fails on the same paths.
- Partition setup: -0.097 ns on one endpoint in run 37. The committed ECO stage
  runs up to five rounds while no round has met setup; on the same database it
  reached +0.046 ns in its fourth round (run 38), whose sign-off run passed
  every check but the comparison with run 37's recorded figures
  (runs/excerpts/signoff_hpd_part_run38.txt); the top has not been rebuilt on
  run 38's views.
- No clean `make signoff` from a fresh clone has been run on the present commit.
  The figures above come from stages rerun in place under make's content stamps.
- Four top mutants survive (6, 16, 20 and 25); no test at the ports can reach them
  (runs/top_mutants.rst), and the count meets the bar.
- Case R13 of the design review: after an `rst_mon<p>_n` release or a `clk_mon<p>`
  restart while every regional gate is closed, the first loop skips partition p
  (interface specification, section 4.6).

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
| `python3 -m pytest tests/survivors` | twin simulations of the top's surviving mutants, outside CI |
| `make clean` | removes `build/` contents |

The stages of each level are synth, netlist, floorplan, macros, pins, pdn,
place_global, place (scan stitching and detailed placement), cts, route, eco and
final (GDS, DEF, netlist, SPEF), each saving its database under `build/LEVEL/`.
