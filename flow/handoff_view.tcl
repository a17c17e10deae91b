# ------------------------------------------------------------------
# handoff_view.tcl : timing view of a routed level at one corner
# ------------------------------------------------------------------

read_db $::env(STAGE_IN)
source flow/timing.tcl

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# Reset ports
# The resets carry no input delay in the constraints, so the view would
# give them no check. Each is referenced to the clock of its domain
# (rst_mon0_n to clk_mon0) to give it arcs at the synchronizers.
foreach port [get_ports rst_*_n] {
  set name [get_full_name $port]
  set_input_delay 0.0 -clock [regsub {^rst_(.*)_n$} $name {clk_\1}] $port
}

write_timing_model -library_name $::env(DESIGN) -cell_name $::env(DESIGN) $::env(VIEW)

# Reset checks
# write_timing_model types every check as setup or hold. The checks of
# the reset ports, hresetn among them, are recovery and removal.
set handle [open $::env(VIEW) r]
set view [read $handle]
close $handle
foreach port [concat [get_ports rst_*_n] [get_ports -quiet hresetn]] {
  set name [get_full_name $port]
  set start [string first "pin(\"$name\")" $view]
  set end [string first "    pin(" $view [expr {$start + 10}]]
  if {$start < 0 || $end < 0} {
    utl::error FLW 24 "no pin $name in the timing view"
  }
  set pin [string range $view $start [expr {$end - 1}]]
  set pin [string map {setup_rising recovery_rising setup_falling recovery_falling
                       hold_rising removal_rising hold_falling removal_falling} $pin]
  set view [string replace $view $start [expr {$end - 1}] $pin]
}
set handle [open $::env(VIEW) w]
puts -nonewline $handle $view
close $handle
