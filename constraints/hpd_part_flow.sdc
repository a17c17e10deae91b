# ------------------------------------------------------------------
# hpd_part_flow.sdc : partition implementation constraints
# ------------------------------------------------------------------

source constraints/hpd_part_common.sdc

# ------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------

# scan_en and test_mode are left free, so the flow also repairs hold on
# the chains and on the reset bypass. Both are quasi-static, so their
# trees get the whole clk_core period.
set_input_delay {*}$core_reference -max 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_reference -min 0.0 [get_ports {scan_en test_mode}]
