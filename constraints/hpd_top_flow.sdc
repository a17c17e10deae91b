# ------------------------------------------------------------------
# hpd_top_flow.sdc : top implementation constraints
# ------------------------------------------------------------------

source constraints/hpd_top_common.sdc

# ------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------

# scan_en and test_mode are left free, so the flow also repairs hold on
# the chains and on the reset bypass. Both are quasi-static, so their
# trees get the whole clk_core period.
set_input_delay {*}$core_reference -max 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_reference -min 0.0 [get_ports {scan_en test_mode}]

# The free test controls also reach each partition's clk_mon registers.
# Bound them as the partition bounds its clk_core to clk_mon crossings: one
# clk_core period, with no hold check between the unrelated clocks.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {scan_en test_mode}] -to [get_clocks {clk_mon0 clk_mon1 clk_mon2 clk_mon3}]
set_false_path -hold -from [get_ports {scan_en test_mode}] -to [get_clocks {clk_mon0 clk_mon1 clk_mon2 clk_mon3}]
