# ------------------------------------------------------------------
# handoff_sdc.tcl : constraints of one mode, written out resolved
# ------------------------------------------------------------------

read_db $::env(STAGE_IN)

# Libraries of every corner
# They are read here and not through timing.tcl, whose constraint check
# stops on an unconstrained endpoint. Sign-off judges each mode, and the
# shift mode of run 35 leaves one endpoint open at the top.
set cell_views  {typical typ_1p20V_25C fast fast_1p32V_m40C}
set macro_views {typical typ_1p20V_25C fast fast_1p32V_m55C}
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib [concat $::env(CELL_LIB_SLOW) $::env(MACRO_LIBS_SLOW)] {
    if {$corner eq "slow"} {
      read_liberty -corner $corner $lib
    } elseif {[string match *sg13g2_stdcell* $lib]} {
      read_liberty -corner $corner [string map [list slow_1p08V_125C [dict get $cell_views $corner]] $lib]
    } elseif {[string match *RM_IHPSG13* $lib]} {
      read_liberty -corner $corner [string map [list slow_1p08V_125C [dict get $macro_views $corner]] $lib]
    } else {
      read_liberty -corner $corner [string map [list _slow.lib _$corner.lib] $lib]
    }
  }
}

# The constraints are read once, with every corner loaded and the clock
# tree taken as built, so that each port budget names the register
# nearest the mean arrival at all three corners as its reference pin.
# That choice is made on pin loads alone, before any parasitics, because
# a second reading would add a second referenced delay to each port.
set ::clock_tree_built 1
read_sdc $::env(SDC)
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops

write_sdc -no_timestamp -digits 4 $::env(SDC_OUT)
