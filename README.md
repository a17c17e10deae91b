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

![hpd_top after placement](runs/img/hpd_top_small.png)

The design is **not signed off**. Both levels are synthesized at full size and
placed; clock trees, routing, GDS and the sign-off run are the next stage.

## Targets and results

The specification's targets are listed below with the figure measured so far and
the run that gave it. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV
and 3% setup uncertainty, on placed databases with ideal clocks and estimated
parasitics. Figures come from commit `34a6a65`; the bench figures are from
the `signoff run --only lock,design,bench` runs that `make ci` makes.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Placed slow-corner WNS, partition | no worse than -0.375 ns | +0.118 ns | runs/runs.rst run 4 |
| Placed slow-corner WNS, top | no worse than -0.375 ns | -0.126 ns (TNS -0.240 ns) | runs/runs.rst run 7 |
| Output throughput | 512 bits per cycle | 512 | `hpd_tb +test=workload` (FIGURE wave_bits_per_cycle) |
| Loop latency (L = 1) | 600 + 512/L = 1,112 cycles | 869, an upper bound measured at the ports | `hpd_tb +test=workload` (FIGURE loop_latency_cycles) |
| Partition cells | planned 16,000 (limit 32,000) | 23,392 synthesized at L = 1 | runs/trial_synthesis.rst |
| Top cells | planned 12,000 (limit 24,000) | 4,633 synthesized, about 4,300 without ABC buffers | `make synth-top` |
| Partition utilization | 52% | 49.0% placed, before tree and repair | runs/runs.rst run 4 |
| Plain channels at the top | 30 um or less | 30 um (floorplan setting) | flow/macros.py |
| Gated clk_core flops | at least 90% | not measured yet | |
| Idle power | 15% of full load or less | not measured yet | |
| clk_core insertion, skew | 5.1 ns; 0.6 ns per level, 0.8 ns top to partition | not measured (no clock tree yet) | |
| clk_mon insertion, skew | 2.7 ns; 0.5 ns | not measured (no clock tree yet) | |
| Static IR drop | 3% (2.0% partition, 1.0% top) | not measured (no routing yet) | |
| Setup and hold at every corner, DRC, LVS | sign-off | not run yet | |

Eleven of the twelve bench runs pass on the RTL. The run `+test=offsets` fails
in one step: with both ADC lanes on the same element (LANE0 = LANE1) the
partition skips lane 1 and sets capture_missed, where the specification updates
the element twice. That miss is listed in `signoff/pending`. Mutants and
coverage are not yet run in CI, because the bench does not pass in full. Scan
chains are stitched by location in the flow, but no shift simulation has been
run. The early sign-off runs (constraints, exceptions, unconstrained endpoints)
pass on the placed partition and the synthesized top.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes and design review (reStructuredText) |
| `rtl/` | SystemVerilog, one module per file; `hpd_pkg.sv` holds `MAC_LANES` |
| `model/` | bit-exact Python reference model and its tests |
| `tb/`, `tests/cases/` | self-checking top-level testbench and the inputs it reads |
| `constraints/` | SDC by level and mode (`func`, `shift`) and for the flow |
| `flow/`, `Makefile` | OpenROAD and Yosys stages, with Python on OpenDB for floorplan, macros and scan |
| `signoff/`, `designs/` | sign-off configuration, locked limits and open items |
| `scripts/` | the project's own checks and generators |
| `runs/` | run table, run records and layout pictures |

## Building and testing

The tools are those installed on the machine: Yosys (with `read_slang`),
OpenROAD, Verilator, KLayout, Python 3 with pytest, the IHP SG13G2 kit in
`$PDK_ROOT`, and the sign-off command `signoff`, which the project needs for its
checks. `build/` holds every result and is rebuilt from the committed files.

| Command | Does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: model tests, sign-off of design and bench on both levels, the partition through placement, early constraint checks on both levels and the floorplan check |
| `make place-part place-top` | synthesis, floorplan, macros, pins, power grid and placement of both levels |
| `make clean` | removes `build/` contents |

`make signoff` (rebuild to GDS and full sign-off) does not exist yet.
