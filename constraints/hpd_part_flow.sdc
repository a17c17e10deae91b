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

# Setup from the two controls is left out of the implementation, as at the
# top. Sign-off holds both by case analysis in every mode (0 in func, 1 in
# shift), so no sign-off check starts at them; test_mode is static and
# scan_en changes between shift and capture on the 40 ns shift clock
# (doc/interface.rst 1.1). Timed from the port against the 7.5 ns clk_core
# period, test_mode's bypass of the reset synchronizer into the reset tree
# and the clock gates stood at -0.652 ns in the ECO of run 41, the worst
# paths of the stage, where round 0 had read +0.185 ns without repairs;
# the same tree from the synchronizer's flop, which sign-off times, stays
# timed. Hold from the controls is still repaired. The partition's timing
# views keep their setup arcs.
if {![info exists ::partition_view]} {
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}
