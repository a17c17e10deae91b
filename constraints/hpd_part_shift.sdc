# ------------------------------------------------------------------
# hpd_part_shift.sdc : partition scan shift mode
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl
source constraints/ocv.sdc

# ------------------------------------------------------------------
# Scan clock
# ------------------------------------------------------------------

create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_mon  -period 40.0 [get_ports clk_mon]

set_clock_uncertainty -setup 1.200 [get_clocks {clk_core clk_mon}]
set_clock_uncertainty -hold  0.050 [get_clocks {clk_core clk_mon}]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Shift mode: every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: reset synchronizers bypassed, so the resets reach every flop.
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ------------------------------------------------------------------
# Ports against the scan clock
# ------------------------------------------------------------------
# The tester's budget at the top pins is 10 ns each way. The top adds up
# to 2 ns of wire from its north-west corner, so the partition gets 12 ns.

set shift_max 12.0
set shift_min  0.0

set core_reference [at_mean_arrival clk_core]
set mon_reference  [at_mean_arrival clk_mon]

set core_inputs [get_ports {fire* seq_* tpl_* cfg_req cfg_write cfg_addr* cfg_wdata*
                            cfg_cap_delay* cfg_step_* cfg_phase_start* cfg_gain_*
                            cfg_tissue* cfg_timeout* scan_in[0]}]
set core_outputs [get_ports {cfg_ack cfg_rdata* cfg_error sts_* wave_out* scan_out[0]}]
set mon_inputs   [get_ports {mon_data* scan_in[1]}]
set mon_outputs  [get_ports {scan_out[1]}]

set_input_delay  {*}$core_reference -max $shift_max $core_inputs
set_input_delay  {*}$core_reference -min $shift_min $core_inputs
set_output_delay {*}$core_reference -max $shift_max $core_outputs
set_output_delay {*}$core_reference -min $shift_min $core_outputs

set_input_delay  {*}$mon_reference  -max $shift_max $mon_inputs
set_input_delay  {*}$mon_reference  -min $shift_min $mon_inputs
set_output_delay {*}$mon_reference  -max $shift_max $mon_outputs
set_output_delay {*}$mon_reference  -min $shift_min $mon_outputs

# ------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------

# The tester moves the resets only while the scan clock is held, at
# least half a scan period before the next edge, which bounds them.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_mon_n}]
# A release may fall anywhere in the cycle, so removal is not checked.
set_false_path -hold -from [get_ports {rst_core_n rst_mon_n}]

# ------------------------------------------------------------------
# Paths between clk_core and clk_mon
# ------------------------------------------------------------------

# Chains stay within one clock domain, and in shift every flop takes its
# scan input, so a functional path between the domains is never
# captured. The two trees differ in insertion, so hold between them is
# not checked. Setup stays timed at the scan period.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mon]
set_false_path -hold -from [get_clocks clk_mon]  -to [get_clocks clk_core]
