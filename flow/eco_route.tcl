# ------------------------------------------------------------------
# eco_route.tcl : route and repair a functional ECO
# ------------------------------------------------------------------

read_db $::env(STAGE_IN)
source flow/timing.tcl
source flow/parasitics.tcl

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
              sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(SDC)

set block [ord::get_db_block]
set level_dir $::env(LEVEL_DIR)

global_connect
check_placement -verbose

# ------------------------------------------------------------------
# Released cells
# ------------------------------------------------------------------

# Every cell of the start database keeps its place.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(START_DB)
set start_names [dict create]
foreach inst [[[$start_db getChip] getBlock] getInsts] {
  dict set start_names [$inst getName] [[$inst getMaster] getName]
}
odb::dbDatabase_destroy $start_db

# Fill is taken out and put back by each route, so it is not held
set released {}
foreach inst [$block getInsts] {
  if {[dict exists $start_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
      && ![string match sg13g2_fill* [[$inst getMaster] getName]]} {
    lappend released $inst
  }
}
proc lock_released {status} {
  foreach inst $::released {
    $inst setPlacementStatus $status
  }
}

# Repairs run with the released cells free, since repair_design can't
# buffer a net whose loads are all untouchable (RSZ-3006 on the
# sequencer's seq_arm net) and repair_timing can't size them. A released
# cell that a repair resized keeps its new size only where it fits in
# its place without touching another cell, with the fill taken out, so
# it is never moved. Otherwise it gets its released cell back.
proc overlaps {inst} {
  set box [$inst getBBox]
  set core [$::block getCoreArea]
  if {[$box xMax] > [$core xMax]} {
    return 1
  }
  foreach other [$::block getInsts] {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]
        && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      return 1
    }
  }
  return 0
}

proc restore_released {} {
  set kept 0
  set restored 0
  foreach inst $::released {
    set master [dict get $::start_names [$inst getName]]
    if {[[$inst getMaster] getName] eq $master} {
      continue
    }
    if {[overlaps $inst]} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr restored
    } else {
      incr kept
    }
  }
  puts "eco: $kept released cells resized in place, $restored given back their size"
}

# A repair that stops on an error leaves its misses to the next round
# and to the figures at the end.
proc guarded {args} {
  if {[catch {uplevel 1 $args} message]} {
    puts "eco: [lindex $args 0] stopped: $message"
  }
}

# ------------------------------------------------------------------
# Route of the patched nets
# ------------------------------------------------------------------

# The patch step took the wires off every net whose pins changed. The
# global router routes the whole design again for its guides, and the
# detailed router routes only the nets without wires.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock Metal3-$::env(TOP_LAYER)
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal4-$::env(TOP_LAYER) 0.15

proc add_diodes {report round} {
  set handle [open $report]
  set nets {}
  foreach {line name} [regexp -all -inline -line {^[ \t]*Net:[ \t]*(\S+)} [read $handle]] {
    if {$name ni $nets} {
      lappend nets $name
    }
  }
  close $handle
  set diode [[ord::get_db] findMaster sg13g2_antennanp]

  remove_fillers
  set fixed {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  set count 0
  foreach name $nets {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 31 "antenna report names the unknown net $name"
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]
          || [string match sg13g2_antenna* [[$inst getMaster] getName]]} {
        continue
      }
      set cell [odb::dbInst_create $::block $diode "eco_diode_${round}_$count"]
      lassign [$inst getLocation] x y
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
      incr count
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: $count diodes on [llength $nets] nets"
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  global_route -congestion_report_file $::level_dir/reports/congestion_${round}_diodes.rpt \
    -congestion_iterations 15 -allow_congestion
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
}

# Fill comes out for the global route and goes back before the detailed
# route. With fill in place at the global route, the antenna repair
# that follows crashed in the router's diode placement.
proc route_round {round} {
  remove_fillers
  global_route -congestion_report_file $::level_dir/reports/congestion_$round.rpt \
    -congestion_iterations 15 -allow_congestion
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $::level_dir/reports/drc_$round.rpt -droute_end_iter 16 \
    -or_seed 42 -verbose 1

  # Antennas of the new routes get a diode beside each gate of the net,
  # and only the diodes are legalized. The router's own repair crashed
  # here (dbInst::getBBox in its diode placement) on the patched top.
  # A net can still break the rule after its diodes, on the new route,
  # so up to three passes are made.
  set report $::level_dir/reports/antenna_$round.rpt
  set pass 0
  while {[check_antennas -report_file $report] > 0 && $pass < 3} {
    add_diodes $report ${round}_$pass
    detailed_route -output_drc $::level_dir/reports/drc_$round.rpt -droute_end_iter 16 \
      -or_seed 42 -verbose 1
    incr pass
  }

  write_db $::level_dir/eco_round$round.odb
  set ::last_spef $::level_dir/eco_round$round.spef
  extract_database $::level_dir/eco_round$round.odb $::last_spef
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

route_round 0

# ------------------------------------------------------------------
# Repair rounds
# ------------------------------------------------------------------

# Setup and hold in func, then hold in scan shift, with 0.05 ns of
# margin. The released top's own ECO stage repaired with 0.10 ns, which
# here sent the repairs after released paths that sign-off passed with
# less (hold +0.097 ns at wave_out), and they stopped on the partition
# pins (RSZ-3009). Released cells are untouchable, so a repair can only
# buffer their nets.
# A later round can lose what an earlier one gained (setup went from
# +0.026 to -0.115 ns from round 1 to 2 in a trial), so the best round
# with hold and every slew and capacitance limit met is kept.
set best_round -1
set best_setup -1e9

proc misses {round} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts [format "eco round %d: setup %.3f ns, hold %.3f ns, %d slew or capacitance misses" \
    $round $setup $hold $electrical]
  if {$hold >= 0 && $electrical == 0 && $setup > $::best_setup} {
    set ::best_round $round
    set ::best_setup $setup
  }
  return [expr {$setup < 0.05 || $hold < 0.05 || $electrical > 0}]
}

set round 0
while {[misses $round] && $round < 3} {
  incr round
  remove_fillers
  set before [dict create]
  foreach net [$block getNets] {
    dict set before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
  }

  guarded repair_design
  restore_released
  guarded repair_timing -setup -repair_tns 100 -setup_margin 0.05 -skip_buffer_removal
  restore_released
  guarded repair_timing -hold -hold_margin 0.05 -skip_buffer_removal
  read_sdc constraints/$::env(DESIGN)_shift.sdc
  guarded repair_timing -hold -hold_margin 0.05 -skip_buffer_removal
  unset_case_analysis [get_ports {scan_en test_mode}]
  foreach port [get_ports -quiet rst_*_n] {
    foreach clock [all_clocks] {
      unset_input_delay -clock $clock $port
    }
  }
  read_sdc $::env(SDC)
  restore_released

  lock_released LOCKED
  detailed_placement
  lock_released PLACED

  # Nets with new or moved pins lose their wires
  foreach net [$block getNets] {
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
    if {$net ne "NULL" && ![$net isSpecial] && (![dict exists $before $name] || [dict get $before $name] ne $pins)
        && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach inst [$block getInsts] {
    if {![dict exists $start_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }

  route_round $round
}

if {$best_round < 0} {
  set best_round $round
}
puts "eco: round $best_round kept"
file copy -force $level_dir/eco_round$best_round.odb $::env(STAGE_OUT)
