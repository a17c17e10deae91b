# ------------------------------------------------------------------
# abstract.tcl : partition LEF and slow-corner timing view
# ------------------------------------------------------------------

# Only the slow corner is loaded in this session, so the view carries
# the slow clock-to-output and setup of every port.
read_db $::env(STAGE_IN)
source flow/timing.tcl

estimate_parasitics -placement

# The reset ports carry no input delay in the partition's constraints,
# so the view would give them no check and the top could not bound the
# reset nets. Referencing each to its clock gives them recovery and
# removal arcs at the synchronizers.
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_mon  [get_ports rst_mon_n]

write_timing_model -library_name hpd_part -cell_name hpd_part $::env(LEVEL_DIR)/hpd_part.lib
write_abstract_lef -bloat_occupied_layers $::env(LEVEL_DIR)/hpd_part.lef

# write_timing_model types every check as setup or hold. The reset pins'
# checks are recovery and removal, which is also what lets the top's
# timer take a reset net from an asynchronous port as constrained.
set handle [open $::env(LEVEL_DIR)/hpd_part.lib r]
set view [read $handle]
close $handle
foreach port {rst_core_n rst_mon_n} {
  set start [string first "pin(\"$port\")" $view]
  set end [string first "    pin(" $view [expr {$start + 10}]]
  if {$start < 0 || $end < 0} {
    utl::error FLW 5 "no pin $port in the timing view"
  }
  set pin [string range $view $start [expr {$end - 1}]]
  set pin [string map {setup_rising recovery_rising setup_falling recovery_falling
                       hold_rising removal_rising hold_falling removal_falling} $pin]
  set view [string replace $view $start [expr {$end - 1}] $pin]
}
set handle [open $::env(LEVEL_DIR)/hpd_part.lib w]
puts -nonewline $handle $view
close $handle
