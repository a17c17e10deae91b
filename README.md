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

![hpd_part routed, run 28](runs/img/hpd_part_final.png)

![hpd_top routed, run 30](runs/img/hpd_top_final.png)

The design is **not signed off**. `make` takes both levels from a clean checkout
through routing, an ECO stage on each routed database, and GDS. The partition's
full `signoff run --record` on run 28 gave SIGNOFF PASS. The top has not had a full
sign-off run on its latest database. Run 27 was signed off without drc and the
function checks (excerpt in runs/excerpts). Run 29, on run 28's views, stopped in
its ECO stage on RSZ-0074, and run 30 repeats it with every repair guarded and
reaches GDS. Its partial sign-off run passes everything it ran but electrical. Every miss stands in `signoff/pending` with its figure and cause and
is listed under Open items below.

## Targets and results

The specification's targets are listed below with the figure measured and the run
that gave it. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and 3%
setup uncertainty, hold also at the fast corner. "signoff" is `signoff run
--record` on the run 28 partition (figures in runs/signoff.csv) and a partial
`signoff run` on the run 27 top; the project's own checks ran on the netlists and
parasitics of runs 24 and 25, and only the partition's scan shift and four-state
reset were run again, on run 28. Bench, coverage and mutant figures
come from `signoff run --only lock,design,bench,coverage,mutants` on the frozen
RTL (the same runs in CI).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Output throughput | 512 bits per cycle | 512 | `hpd_tb +test=workload` (figure bench_wave_bits_per_cycle) |
| Loop latency (L = 1) | 600 + 512/L = 1,112 cycles | 869, an upper bound measured at the ports | `hpd_tb +test=workload` (figure bench_loop_latency_cycles) |
| Bench runs | all pass | 12 of 12 at both levels, RTL and both netlists (gatesim 24 of 24 at each level) | signoff, runs 24 and 25 |
| Coverage, lines and branches | 90% | top 99.47% and 99.09%, partition 99.28% and 98.74% | signoff |
| Mutants caught | 85% of 30, 70% of 20 | partition 28 and 18; top 25 (83%, miss, listed) and 15 | signoff |
| Partition cells | planned 23,400 (limit 32,000) | 25,882 synthesized | signoff, run 28 |
| Partition utilization | 52% | 51.9% (496,870 um2 of cells and 333,117 um2 of SRAMs on a 1,597,900 um2 core, from the run's figures) | signoff, run 28 |
| Plain channels at the top | 30 um or less | 30.00 um between partitions, 28.235 um south strip by construction (flow/macros.py); the script's last measurement (run 25, 35 um strip) failed and was not rerun | `scripts/floorplan_figures.py`, run 25 |
| Gated clk_core flops | at least 90% | 98.9% of the design | `scripts/gated_share.py`, runs 24 and 25 |
| Idle power | 15% of full load or less | 4.78% | `scripts/power_idle.py` on the routed netlists, typical parasitics |
| Setup, partition | met at slow and fast | +0.196 ns slow, met at fast | signoff, run 28 |
| Hold, partition | met at every corner | +0.071 ns | signoff, run 28 |
| Setup, top | met | +0.070 ns | partial signoff, run 30 |
| Hold, top | met at every corner | +0.076 ns | partial signoff, run 30 |
| Flat timing across the levels | met | setup -1.357 ns slow, hold -1.791 ns slow and -0.899 ns fast (runs 24 and 25; not rerun on the rebalanced trees) | `scripts/sta_check.py flat`, runs 24 and 25 |
| clk_core insertion | 5.1 ns | 5.063 ns top registers, 4.46 ns partition registers | `scripts/sta_check.py clock` |
| Regional gates from the port | 1.2 ns | 0.109 ns | `scripts/sta_check.py clock` |
| clk_core skew | 0.6 ns per level, 0.8 ns top to partition | runs 24 and 25: partition 0.66 ns, top 1.18 ns, top to partition 1.32 ns (misses); at the clock-tree stage after the rework, partition 0.264 ns, top 0.183 ns, top to partition 0.494 ns (estimates, not the script) | `scripts/sta_check.py clock`, runs 24 and 25 |
| clk_mon insertion, skew | 2.7 ns; 0.5 ns | runs 24 and 25: 2.17 ns; 0.69 ns (skew misses); 0.311 ns at the clock-tree stage after the rework (estimate) | `scripts/sta_check.py clock`, runs 24 and 25 |
| Routing, DRC, LVS, partition | clean | router, DRC with the kit's extra rules, LVS and antennas clean | signoff, run 28 |
| Routing, DRC, LVS, top | clean | router, LVS (against the partition's recorded run 28) and antennas clean; DRC not run since run 25 | partial signoff, run 30 |
| Static IR drop | 2.0% partition, 1.0% top | 0.044% partition, 0.05% top | signoff |
| Power at the workload | none | partition 16.57 mW, top 84.40 mW | signoff, runs 28 and 30 |
| Scan shift | every chain | partition 2 chains (3,451 and 147 flops) pass on run 28; top 10 chains, 15,887 flops, pass on run 25 | `scripts/scan_shift.py`, runs 28 and 25 |
| Four-state reset | no unknown control output | partition passes on run 28 (chain 0 now ends on a register whose input cone is reset); the top failed on run 25 on the partition's scan_out[0] and was not rerun | `scripts/reset_xcheck.py`, runs 28 and 25 |
| Full sign-off at both levels | SIGNOFF PASS | partition SIGNOFF PASS (run 28); top not run in full on run 27 or 29 | signoff |

## RTL freeze

The RTL is frozen from commit `82bc00e` on (clock gates open during reset, the
last change, made for the gate-level runs from random starts). Later RTL changes
need a reason from a report, a review or a failing test; coverage and mutants run
in CI. The areas below are the sign-off runs' figures.

| Level | Cells placed | Standard-cell area | Macro area | Core | Utilization |
|---|---|---|---|---|---|
| hpd_part | 30,987 | 499,350 um2 | 333,117 um2 (4 SRAMs) | 1,031.04 x 1,549.80 um | 52.10% |
| hpd_top | (see build/hpd_top reports) | 162,600 um2 (design area 6,786,900 um2 less macros) | 141,700 um2 (2 SRAMs) and 4 partitions | 4,298.88 x 1,874.88 um | |

At 52% utilization the partition's cells and SRAMs need a core of 1,601,000 um2,
which at 1:1.5 is 1,033 um by 1,549 um. The outline to lock is therefore the
present one, a die of 1,040.64 um by 1,557.36 um with the core above. The top's
die (4,302.72 um by 1,882.44 um at the present partition outline) follows from it
as section 9.3 of the specification derives.

## Open items

- Top: no full sign-off run on its latest database. Run 30's partial run (without drc
  and the function checks) passes slack (setup +0.070 ns, hold +0.076 ns), clocks,
  routing, antennas, LVS, IR and gatesim, and fails electrical: slew up to 3.262 ns on 31
  pins and 362.5 fF on 3 pins of the sequencer's nets to all four partitions. The ECO's
  repairs stop on those nets with RSZ-0074 (their global routes end at the partition
  pins) and do not mend them on placement estimates either; a buffer tree for these
  broadcast nets is the next step.
- Top DRC with the kit's extra rules (over 40 minutes) and the record have not run on the
  top since run 25.
- The project's own checks other than the partition's scan shift and four-state reset
  (both pass on run 28) were not rerun on runs 26 to 29. The clock trees, the
  chain ends and the south strip were changed for their misses, which stand in
  `signoff/pending` with the figures of runs 24 and 25.
- Top mutants 25 of 30 against 26. Survivors 20, 25 and 16 showed no output difference
  from their original units in random unit simulations that are not kept in the
  repository (not a proof), and the specification leaves the port effects of 6 and 15
  free (reasons in `signoff/pending`).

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
| `make clean` | removes `build/` contents |

The stages of each level are synth, netlist, floorplan, macros, pins, pdn,
place_global, place (scan stitching and detailed placement), cts, route, eco and
final (GDS, DEF, netlist, SPEF), each saving its database under `build/LEVEL/`.
