# ------------------------------------------------------------------
# hpd_top_shift.sdc : top scan shift mode
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl
source constraints/ocv.sdc

# The partitions are timed by views of their routed database, one
# corner each. write_timing_model leaves every derate out, so their delay
# arcs take the same 5% as any cell above. Their setup and hold checks
# carry no derate of the clock and data paths inside the partition, which
# the top's hold margin covers (flow/eco.tcl). Before the partition is
# routed, its placed view stands for every corner, and its arcs take 10%.
foreach library [get_libs -quiet *] {
    if {[string match *hpd_part_place.lib [get_property $library filename]]} {
        set_timing_derate -early 0.90 -cell_delay [get_lib_cells [get_name $library]/hpd_part]
        set_timing_derate -late  1.10 -cell_delay [get_lib_cells [get_name $library]/hpd_part]
    }
}

# ------------------------------------------------------------------
# Scan clock
# ------------------------------------------------------------------

create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name hclk     -period 40.0 [get_ports hclk]
foreach p {0 1 2 3} {
    create_clock -name clk_mon$p -period 40.0 [get_ports clk_mon$p]
}

set_clock_uncertainty -setup 1.200 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Shift mode: every flop takes its scan input and every clock gate is
# open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: reset synchronizers bypassed, so the resets reach every flop.
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ------------------------------------------------------------------
# Ports against the scan clock
# ------------------------------------------------------------------
# The tester drives and strobes every pin 10 ns from the scan clock.

set shift_max 10.0
set shift_min  0.0

set core_reference [at_mean_arrival clk_core]
set ahb_reference  [at_mean_arrival hclk]

set core_inputs  [get_ports {fire* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[8]}]
set core_outputs [get_ports {wave_out* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[8]}]
set ahb_inputs   [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn scan_in[9]}]
set ahb_outputs  [get_ports {hrdata* hreadyout hresp scan_out[9]}]

set_input_delay  {*}$core_reference -max $shift_max $core_inputs
set_input_delay  {*}$core_reference -min $shift_min $core_inputs
set_output_delay {*}$core_reference -max $shift_max $core_outputs
set_output_delay {*}$core_reference -min $shift_min $core_outputs

set_input_delay  {*}$ahb_reference  -max $shift_max $ahb_inputs
set_input_delay  {*}$ahb_reference  -min $shift_min $ahb_inputs
set_output_delay {*}$ahb_reference  -max $shift_max $ahb_outputs
set_output_delay {*}$ahb_reference  -min $shift_min $ahb_outputs

# clk_mon0 to clk_mon3 clock no top register, so these count from the
# clock pins.
foreach p {0 1 2 3} {
    set chain [expr {4 + $p}]
    set mon_inputs [get_ports "mon${p}_data* scan_in\[$chain\]"]
    set_input_delay  -clock clk_mon$p -max $shift_max $mon_inputs
    set_input_delay  -clock clk_mon$p -min $shift_min $mon_inputs
    set_output_delay -clock clk_mon$p -max $shift_max [get_ports "scan_out\[$chain\]"]
    set_output_delay -clock clk_mon$p -min $shift_min [get_ports "scan_out\[$chain\]"]
}

# ------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------

# The tester moves the resets only while the scan clock is held, at
# least half a scan period before the next edge, which bounds them.
# With the synchronizers bypassed, rst_core_n also reaches a data input
# (u_host_bridge/core_in_reset_reg/D, the sampled core-reset status), so
# the resets get the tester's pin budget like every other input.
# They count from the clock edge at the pins, without a reference pin,
# so that the flow's ECO can take them off again after its shift pass.
set_input_delay -clock clk_core -max $shift_max [get_ports rst_core_n]
set_input_delay -clock clk_core -min $shift_min [get_ports rst_core_n]
foreach p {0 1 2 3} {
    set_input_delay -clock clk_mon$p -max $shift_max [get_ports rst_mon${p}_n]
    set_input_delay -clock clk_mon$p -min $shift_min [get_ports rst_mon${p}_n]
}
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_mon*_n}]
# A release may fall anywhere in the cycle, so removal is not checked.
set_false_path -hold -from [get_ports {rst_core_n rst_mon*_n}]

# ------------------------------------------------------------------
# Paths between hclk and clk_core
# ------------------------------------------------------------------

# Chains stay within one clock domain, and in shift every flop takes its
# scan input, so a functional path between the domains is never
# captured. The two trees differ in insertion, so hold between them is
# not checked. Setup stays timed at the scan period.
set_false_path -hold -from [get_clocks hclk]     -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
