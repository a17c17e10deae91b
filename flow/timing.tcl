# ------------------------------------------------------------------
# timing.tcl : corners, wire model and constraint checks
# ------------------------------------------------------------------

# CORNERS names the corners of the stage, slow first. The slow views
# are given, and each other corner's view is found by its name.
proc corner_view {lib corner} {
  if {$corner eq "slow"} {
    return $lib
  }
  if {[string match *sg13g2_stdcell* $lib]} {
    set suffix [dict get {fast fast_1p32V_m40C typical typ_1p20V_25C} $corner]
  } elseif {[string match *RM_IHPSG13* $lib]} {
    set suffix [dict get {fast fast_1p32V_m55C typical typ_1p20V_25C} $corner]
  } else {
    return [string map [list _slow.lib _$corner.lib] $lib]
  }
  return [string map [list slow_1p08V_125C $suffix] $lib]
}

if {![info exists ::env(CORNERS)]} {
  set ::env(CORNERS) slow
}

if {[llength [get_libs -quiet *]] == 0} {
  set slow_libs [concat $::env(CELL_LIB_SLOW) $::env(MACRO_LIBS_SLOW)]
  if {[llength $::env(CORNERS)] == 1} {
    foreach lib $slow_libs {
      read_liberty [corner_view $lib $::env(CORNERS)]
    }
  } else {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
      foreach lib $slow_libs {
        read_liberty -corner $corner [corner_view $lib $corner]
      }
    }
  }
}

# Layer and wire RC as the kit's flow platform gives them, but for Metal5
# and TopMetal1. The platform gives Metal5 only its LEF plate capacitance
# (0.086 fF/um) and TopMetal1 nothing. Fitted over the routed signal nets
# of both levels against this flow's extraction (scripts/rc_fit.py on the
# partition of run 38 and the top of run 39, runs/rc_correlation.rst),
# Metal5 carries 0.21 fF/um. With the platform's
# figure the top's global-route estimate read +0.05 ns of setup where the
# extraction of the same wires read -1.59 ns, on sequencer read-data nets
# laid mostly on Metal5. TopMetal1 takes its LEF plate and edge figures.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 2.1E-04
set_layer_rc -layer TopMetal1 -resistance 1.28E-05 -capacitance 1.11E-04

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
