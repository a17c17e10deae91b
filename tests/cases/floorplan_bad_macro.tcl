# ------------------------------------------------------------------
# floorplan_bad_macro.tcl : partition with one SRAM turned the wrong way
# ------------------------------------------------------------------

read_db $::env(STAGE_IN)

# u_wave0 faces south, away from the playback band
set block [ord::get_db_block]
set found 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_wave0* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    incr found
  }
}
if {$found != 1} {
  utl::error FLW 9 "expected one u_wave0 macro, found $found"
}

write_db $::env(STAGE_OUT)
