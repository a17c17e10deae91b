# ------------------------------------------------------------------
# eco.tcl : repair on extracted parasitics, incremental reroute
# ------------------------------------------------------------------

read_db $::env(STAGE_IN)
source flow/timing.tcl

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
              sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(SDC)

# ------------------------------------------------------------------
# Timing on the routed wires
# ------------------------------------------------------------------

# Extracted in this session, the parasitics reach only one of the
# corners (the slow corner read 2.4 ns better than from the written
# file), so they are written out and read back for each corner.
proc extract_all_corners {file} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  write_spef $file
  if {[llength $::env(CORNERS)] == 1} {
    read_spef $file
    return
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $file
  }
}

define_process_corner -ext_model_index 0 X
extract_all_corners $::env(LEVEL_DIR)/eco_before.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ------------------------------------------------------------------
# Repairs
# ------------------------------------------------------------------

# Cells before the repairs, so that legalization moves only new ones
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# Clock leaves whose wire runs far from their driver, such as playback
# flops fed from a leaf buffer on the other side of the SRAMs, get a
# buffer beside their sinks. At 0.16 ns of slow-corner slew a clock pin
# is close to the 150 ps limit at the typical corner.
set leaf_limit 0.16
set leaf_nets [dict create]
foreach pin [get_pins -hierarchical {*/CLK */A_CLK */B_CLK}] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $leaf_limit} {
    dict set leaf_nets [get_full_name [get_nets -of_objects $pin]] 1
  }
}
set leaves 0
foreach net_name [dict keys $leaf_nets] {
  set net [$block findNet $net_name]
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK A_CLK B_CLK} && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {[llength $pins] == 0} {
    continue
  }
  insert_buffer -net $net_name -load_pins $pins -buffer_cell sg13g2_buf_8 \
    -location [list [expr {$sum_x / [llength $pins] / double($dbu)}] [expr {$sum_y / [llength $pins] / double($dbu)}]] \
    -buffer_name clock_leaf -net_name clock_leaf_net
  incr leaves
}
puts "eco: $leaves clock leaf buffers"

# Ports that meet logic without a buffer, such as a scan input that the
# chain stitching connected after the port buffers went in
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set logic 0
  foreach load [$net getITerms] {
    if {![string match {sg13g2_buf_*} [[[$load getInst] getMaster] getName]]
        && ![string match {sg13g2_dly*} [[[$load getInst] getMaster] getName]]
        && ![string match {sg13g2_antenna*} [[[$load getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set box [$bterm getBBox]
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
    -buffer_name port_buffer -net_name port_net
  puts "eco: port buffer for [$bterm getName]"
}

# Nets that the repairs change are estimated from placement, the rest
# keep their extracted parasitics. Every net is routed again below, and
# in run 22 that moved slack by up to 0.19 ns from the estimate, but
# margins of 0.15 ns put in 515 cells in run 24 and the reroute did not
# fit, so they stay at 0.05 ns.
repair_design
repair_timing -setup -repair_tns 100 -setup_margin 0.05
repair_timing -hold -hold_margin 0.05

# Hold in scan shift, whose port budgets start 0.1 ns earlier than the
# functional ones, then setup again in the functional mode
read_sdc constraints/$::env(DESIGN)_shift.sdc
repair_timing -hold -hold_margin 0.05
read_sdc $::env(SDC)
repair_timing -setup -repair_tns 100 -setup_margin 0.05

# Only new and resized cells move in legalization. Unlocked, the old
# cells moved too, and the reroute of run 24 crossed the SRAMs with
# 2,563 Metal4 shorts in its detailed route.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# New cells that found no free site beside locked ones are legalized
# again with every cell free (run 25 left eight overlaps at the top).
if {[catch {check_placement}]} {
  detailed_placement
}

# ------------------------------------------------------------------
# Reroute
# ------------------------------------------------------------------

# Kept wires of changed nets came back to the detailed router with
# diagonal segments at SRAM and port pins (DRT-1010), so every signal
# wire is removed and the whole block is routed again on the updated
# guides.
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr added
  }
}
set rewired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rewired
    }
  }
}
puts "eco: $added cells added, $rewired wires removed"

global_route -end_incremental -congestion_report_file $::env(LEVEL_DIR)/reports/congestion_eco.rpt \
  -allow_congestion

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

detailed_route -output_drc $::env(LEVEL_DIR)/reports/eco_drc.rpt -droute_end_iter 16 \
  -or_seed 42 -verbose 1

# Antennas of the new routes get diodes and a second detailed route. At
# the top that second route stopped with DRT-0352 (congested guides for
# the diodes, run 25), so there the route stage's diodes stand alone.
# Repair on the global routes again put in 493 diodes and then did not
# converge, so it works from the detailed routes here.
set antenna_nets [check_antennas]
if {$antenna_nets > 0 && $::env(DESIGN) eq "hpd_part"} {
  remove_fillers
  set routed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend routed $inst
    }
  }
  repair_antennas -diode_only -iterations 1 -ratio_margin 20
  # Only the diodes move: legalizing routed cells too left 11,000
  # violations that the second route did not clear (run 24).
  detailed_placement
  foreach inst $routed {
    $inst setPlacementStatus PLACED
  }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $::env(LEVEL_DIR)/reports/eco_drc.rpt -droute_end_iter 16 \
    -or_seed 42 -verbose 1
  check_antennas
}

# The database is written before the extraction, which drops the
# router's patches (run 24 lost its Metal2 to Metal4 minimum-area
# patches that way).
write_db $::env(STAGE_OUT)

# ------------------------------------------------------------------
# Timing after the reroute
# ------------------------------------------------------------------

extract_all_corners $::env(LEVEL_DIR)/eco_after.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
