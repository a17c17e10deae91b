# ------------------------------------------------------------------
# views.tcl : routed partition timing view for one corner
# ------------------------------------------------------------------

read_db $::env(STAGE_IN)
source flow/timing.tcl
source flow/parasitics.tcl

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(SDC)
read_corner_parasitics $::env(LEVEL_DIR)/final.spef

# The top balances its own registers against this mean latency from
# the clk_core pin to the partition's registers.
if {$::env(CORNERS) eq "slow"} {
  set handle [open $::env(LEVEL_DIR)/clock_latency.txt w]
  puts $handle [format %.4f [mean_clock_arrival clk_core]]
  close $handle
}

# The reset ports carry no input delay in the partition's constraints,
# so the view would give them no check and the top could not bound the
# reset nets. Referencing each to its clock gives them arcs at the
# synchronizers.
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_mon  [get_ports rst_mon_n]

write_timing_model -library_name hpd_part -cell_name hpd_part $::env(VIEW)

source flow/view_resets.tcl

# The top's flow counts its clk_core port budgets from the mean over all
# registers, these included, so it needs their mean and count at every
# corner. Measured before the view is written, the fast view's
# clock-to-output rose by 0.02 ns, so it is measured after.
lassign [::clock_arrival::measure clk_core] name registers means
set handle [open $::env(LEVEL_DIR)/clock_arrival_$::env(CORNERS).txt w]
puts $handle [format "%.4f %d" [mean_clock_arrival clk_core] [dict size $registers]]
close $handle
