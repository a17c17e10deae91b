# ------------------------------------------------------------------
# timing.tcl : slow corner, wire model and constraint checks
# ------------------------------------------------------------------

if {[llength [get_libs -quiet *]] == 0} {
  foreach lib [concat $::env(CELL_LIB_SLOW) $::env(MACRO_LIBS_SLOW)] {
    read_liberty $lib
  }
}

# Layer and wire RC as the kit's flow platform gives them
source $::env(PLATFORM_DIR)/setRC.tcl

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# A get_* that matches nothing is only a warning to the timer, so the
# reading is captured and any such warning stops the stage.
tee -quiet -variable sdc_log "read_sdc $::env(SDC)"
set unmatched [regexp -all -line {^.*(not found|no valid objects|matched no).*$} $sdc_log]
puts $sdc_log
if {$unmatched > 0} {
  utl::error FLW 1 "$unmatched constraint(s) in $::env(SDC) match nothing"
}

tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops}
puts $setup_log
if {[string trim $setup_log] ne ""} {
  utl::error FLW 2 "check_setup reports unconstrained or unclocked timing"
}
