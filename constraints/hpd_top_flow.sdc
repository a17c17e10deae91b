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

# Setup from the two controls is left out here. Sign-off holds both by case
# analysis in every mode (0 in func, 1 in shift), so no sign-off check
# starts at them; test_mode is static and scan_en changes between shift
# and capture on the 40 ns shift clock (doc/interface.rst 1.1). Timed
# against the 7.5 ns clk_core period from the port, they stood at up to
# -0.78 ns at the partitions' test_mode pins and at -0.55 ns into the
# clk_mon registers in run 37, and the repairs of every stage spent
# themselves there while the host read-data paths, which sign-off times,
# stayed at -0.53 ns. Hold from them is still repaired in clk_core, and
# is not checked against the unrelated clk_mon clocks.
set_false_path -setup -from [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}] -to [get_clocks {clk_mon0 clk_mon1 clk_mon2 clk_mon3}]
