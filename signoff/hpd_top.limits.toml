# hpd_top: AHB registers, sequencer, template broadcast and four hpd_part instances
kind = "block"
kit = "ihp-sg13g2"
cells = 24000                      # twice the planned 12,000 of the top's own logic

# clocks, scan shift first: every clock port carries the 25 MHz scan clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk_mon*"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

# waveform out to the driver bank, clk_core
[[timing.port]]
name = "wave_out*"
modes = ["func"]
output_ns = [-0.3, 3.0]

# monitor ADC data, source-synchronous with its forwarded clk_mon
[[timing.port]]
name = "mon*_data*"
modes = ["func"]
input_ns = [1.0, 8.0]
against = "pin"

# fire strobes from the transmit beamformer, clk_core
[[timing.port]]
name = "fire*"
modes = ["func"]
input_ns = [3.4, 3.4]

# AHB-Lite slave inputs, hclk
[[timing.port]]
name = "hsel"
modes = ["func"]
input_ns = [13.75, 13.75]

[[timing.port]]
name = "haddr*"
modes = ["func"]
input_ns = [13.75, 13.75]

[[timing.port]]
name = "htrans*"
modes = ["func"]
input_ns = [13.75, 13.75]

[[timing.port]]
name = "hwrite"
modes = ["func"]
input_ns = [13.75, 13.75]

[[timing.port]]
name = "hsize*"
modes = ["func"]
input_ns = [13.75, 13.75]

[[timing.port]]
name = "hwdata*"
modes = ["func"]
input_ns = [13.75, 13.75]

[[timing.port]]
name = "hready"
modes = ["func"]
input_ns = [13.75, 13.75]

# AHB-Lite slave outputs, hclk
[[timing.port]]
name = "hrdata*"
modes = ["func"]
output_ns = [0.0, 12.5]

[[timing.port]]
name = "hreadyout"
modes = ["func"]
output_ns = [0.0, 12.5]

[[timing.port]]
name = "hresp"
modes = ["func"]
output_ns = [0.0, 12.5]

[limits]
ir_drop_pct = 1.0                  # the top's share of the 3% limit

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# throughput: 32 elements x 16 bits in every cycle of a full firing
[[goal]]
figure = "bench_wave_bits_per_cycle"
min = 512

# loop latency: at most 600 + 512/L cycles, L = MAC lanes per partition
[[goal]]
figure = "loop_latency_margin_cycles"
value = "bench_loop_latency_cycles - 600 - 512 / bench_mac_lanes"
max = 0
