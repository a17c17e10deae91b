# ------------------------------------------------------------------
# report.tcl : timing, area and density after a stage
# ------------------------------------------------------------------

read_db $::env(STAGE_OUT)
source flow/timing.tcl
source flow/parasitics.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set placed 1
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    set placed 0
    break
  }
}

# From the clock tree on, clocks are propagated and the port budgets
# count from the built tree.
set built [expr {$::env(STAGE) in {cts final}}]
if {$built} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  read_sdc $::env(SDC)
}

if {$::env(STAGE) eq "final"} {
  read_corner_parasitics $::env(LEVEL_DIR)/final.spef
} elseif {$placed} {
  estimate_parasitics -placement
}

# ------------------------------------------------------------------
# Timing at the slow corner
# ------------------------------------------------------------------

report_units
puts "parasitics: [expr {$::env(STAGE) eq {final} ? {extracted} : $placed ? {placement estimate} : {none, cells not placed}}]"
puts "clocks: [expr {$built ? {propagated} : {ideal}}]"
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ------------------------------------------------------------------
# Area
# ------------------------------------------------------------------

report_design_area
report_cell_usage

# ------------------------------------------------------------------
# Density per band
# ------------------------------------------------------------------

proc band_density {name y_low y_high} {
  upvar block block dbu dbu
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y_low && [$box yMax] <= $y_high} {
      set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
    }
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set y [lindex [$inst getLocation] 1]
    if {$y >= $y_low && $y < $y_high} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set density [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]
  puts [format "%-16s y %8.2f .. %8.2f  rows %10.0f um2  cells %10.0f um2  density %5.1f%%" \
          $name [expr {$y_low / double($dbu)}] [expr {$y_high / double($dbu)}] \
          [expr {$row_area / $dbu / $dbu}] [expr {$cell_area / $dbu / $dbu}] $density]
}

proc macro_box {pattern} {
  upvar block block
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  utl::error FLW 4 "no macro matches $pattern"
}

if {$placed} {
  set core [$block getCoreArea]
  if {$::env(DESIGN) eq "hpd_part"} {
    set wave0   [macro_box *u_wave0/u_macro]
    set wave1   [macro_box *u_wave1/u_macro]
    set capture [macro_box *u_capture/u_macro]
    set coef    [macro_box *u_coef/u_macro]
    band_density "south I/O"  [$core yMin]    [$wave0 yMin]
    band_density "playback"   [$wave0 yMax]   [$wave1 yMin]
    band_density "loop"       [$capture yMax] [$coef yMin]
    band_density "north I/O"  [$coef yMax]    [$core yMax]
  } else {
    set part [[$block findInst u_part0] getBBox]
    band_density "south strip" [$core yMin] [$part yMin]
    band_density "channels"    [$part yMin] [$part yMax]
    band_density "top band"    [$part yMax] [$core yMax]
  }
}

# ------------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------------

# Outlines of the die, macros, cells and pins in microns, drawn by
# flow/layout_png.py. Cells are grouped by their top-level instance.
set handle [open $::env(LEVEL_DIR)/$::env(STAGE).boxes w]
proc box_line {handle kind name box} {
  upvar dbu dbu
  puts $handle [format "%s %s %.3f %.3f %.3f %.3f" $kind $name \
                  [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                  [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
box_line $handle die die [$block getDieArea]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    box_line $handle macro [$inst getName] [$inst getBBox]
  } else {
    set group [lindex [split [$inst getName] /] 0]
    if {$group eq [$inst getName]} {
      set group top
    }
    box_line $handle cell $group [$inst getBBox]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      box_line $handle pin [$bterm getName] $box
    }
  }
}
close $handle
