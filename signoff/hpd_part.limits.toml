# hpd_part: one channel-group partition (eight elements), hardened once and placed four times
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                      # twice the planned 16,000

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

[limits]
ir_drop_pct = 2.0                  # the partition's share of the 3% limit

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# outline at RTL freeze: 52% utilization of the core on a 1:1.5 die of
# 1,040.64 um by 1,557.36 um (1,620,650 um2); the band holds utilization
# within about one point of 52%
[[goal]]
figure = "die_area_um2"
min = 1588000
max = 1621000
