# ------------------------------------------------------------------
# hpd_top_flow.sdc : top implementation constraints
# ------------------------------------------------------------------

source constraints/hpd_top_common.sdc

# ------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------

# Hold from scan_en and test_mode is repaired in clk_core, on the chains
# and on the reset bypass, and is not checked against the unrelated
# clk_mon clocks.
set_input_delay {*}$core_reference -max 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_reference -min 0.0 [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}] -to [get_clocks {clk_mon0 clk_mon1 clk_mon2 clk_mon3}]

# Sign-off holds both controls by case analysis, so they are bounded
# here by the scan rule instead of the clk_core cycle. Each must reach
# every pin it drives within 10 ns of its port, the partitions' own
# trees included, which their arcs carry. The bound also counts setup
# time and uncertainty, and leaves about 2 ns for the extracted wires.
set_max_delay 8.5 -from [get_ports {scan_en test_mode}]

# The partitions' test_mode arcs run on through their reset trees to the
# recovery checks, which no repair at the top can shorten, while the
# scan rule ends at the bypass gates just inside the pins. Setup into
# those pins is left to the flat check, scripts/scan_controls.tcl.
set_false_path -setup -from [get_ports test_mode] -to [get_pins {u_part*/test_mode}]
