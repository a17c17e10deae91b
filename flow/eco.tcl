# ------------------------------------------------------------------
# eco.tcl : repair on extracted parasitics, incremental reroute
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
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------

proc cell_states {} {
  set states [dict create]
  foreach inst [$::block getInsts] {
    dict set states [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $states
}

proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    lappend names {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc timing_summary {} {
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_checks -path_delay min -digits 3 -fields {cap slew}
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# ------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------

# Clock sinks whose pin slew is high, such as flops that legalization
# left far from their leaf buffer, get a buffer beside them. Sinks of one
# net are grouped by distance first, because one buffer at the centre of
# a net with a distant sink left that sink at 153 ps at the typical
# corner in run 26. At 0.16 ns of slow-corner slew a clock pin is close
# to the 150 ps limit at the typical corner. Clock gate inputs are left
# alone, since a buffer there moves every flop of the branch.
proc clock_leaf_buffers {} {
  set reach [expr {60 * $::dbu}]
  set slow_nets [dict create]
  foreach pin [get_pins -hierarchical {*/CLK */A_CLK */B_CLK}] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > 0.16 && [get_property [get_cells -of_objects $pin] ref_name] ni {sg13g2_slgcp_1 sg13g2_lgcp_1}} {
      dict set slow_nets [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  set leaves 0
  foreach net_name [dict keys $slow_nets] {
    set net [$::block findNet $net_name]
    set groups {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] ni {CLK A_CLK B_CLK} || [[$inst getMaster] isBlock]
          || [[$inst getMaster] getName] in {sg13g2_slgcp_1 sg13g2_lgcp_1}} {
        continue
      }
      lassign [$inst getLocation] x y
      set placed 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] seed_x seed_y pins
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
          lappend pins [list $x $y [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
          lset groups $index [list $seed_x $seed_y $pins]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $x $y [list [list $x $y [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]]]
      }
    }
    foreach group $groups {
      set pins [lindex $group 2]
      set count [llength $pins]
      set sum_x 0
      set sum_y 0
      foreach pin $pins {
        incr sum_x [lindex $pin 0]
        incr sum_y [lindex $pin 1]
      }
      insert_buffer -net [get_full_name [get_nets -of_objects [lindex $pins 0 2]]] \
        -load_pins [lmap pin $pins {lindex $pin 2}] -buffer_cell sg13g2_buf_8 \
        -location [list [expr {$sum_x / $count / double($::dbu)}] [expr {$sum_y / $count / double($::dbu)}]] \
        -buffer_name clock_leaf -net_name clock_leaf_net
      incr leaves
    }
  }
  puts "eco: $leaves clock leaf buffers"

  # A partition's clk_mon pin hangs straight on its port, about 900 um
  # away at the top, so a slow pin gets a buffer beside it.
  foreach pin [get_pins -quiet u_part*/clk_mon] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= 0.16} {
      continue
    }
    set iterm [$::block findITerm [get_full_name $pin]]
    set box [$iterm getBBox]
    insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin -buffer_cell sg13g2_buf_8 \
      -location [list [expr {[$box xCenter] / double($::dbu)}] [expr {([$box yMin] - 5 * $::dbu) / double($::dbu)}]] \
      -buffer_name clock_pin -net_name clock_pin_net
    puts "eco: clock buffer for [get_full_name $pin]"
  }
}

proc port_buffers {} {
  # Ports that meet logic without a buffer: a scan input that the chain
  # stitching connected after the port buffers went in, or a scan output
  # taken straight from the chain's last flop
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$bterm getBBox]
    set location [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
    set bare 0
    if {[$bterm getIoType] eq "INPUT"} {
      foreach load [$net getITerms] {
        if {![regexp {^sg13g2_(buf_|dly|antenna)} [[[$load getInst] getMaster] getName]]} {
          set bare 1
        }
      }
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      set driver ""
      set loads 0
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
          if {![$master isBlock] && ![regexp {^sg13g2_(buf_|tie)} [$master getName]]} {
            set bare 1
          }
        } elseif {![regexp {^sg13g2_antenna} [$master getName]]} {
          incr loads
        }
      }

      # A driver that also feeds logic gets the buffer beside it. At the
      # port, the buffer sent the top's reset synchronizer, the last flop
      # of a chain, to its own logic by way of the north edge, and the
      # region gates' enables missed setup by 0.272 ns (run 31).
      if {$bare && $loads > 0} {
        set location [lmap value [$driver getLocation] { expr {$value / double($::dbu)} }]
      }
    }
    if {$bare} {
      insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -location $location \
        -buffer_name port_buffer -net_name port_net
      puts "eco: port buffer for [$bterm getName]"
    }
  }
}

# Nets within 5% of a slew or capacitance limit on the extracted wires
# get a strong buffer beside their driver, or their buffer is upsized. repair_design leaves nets
# that a partition pin drives alone, and it sees no wires in this stage,
# so in run 30 the partitions' readback nets to the sequencer kept 3.26 ns
# of slew and its broadcast flops 362 fF. The 5% covers the difference
# between this extraction and sign-off's, which found a template SRAM
# input 1% over the limit that this one passed.
proc near_limit_nets {ratio} {
  set report $::env(LEVEL_DIR)/reports/eco_near_limit.rpt
  report_check_types -max_slew -max_capacitance -max_count 5000 -digits 4 > $report
  set nets [dict create]
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+} $line -> pin limit value]
        && $value > $ratio * $limit} {
      set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
      if {[$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] == 0} {
        dict set nets [$net getName] $net
      }
    }
  }
  close $stream
  return [dict values $nets]
}

# Nets on a path that misses setup, driven at a slew over the given figure:
# a weak cell or a partition pin on a long wire. Sizing alone can't mend
# them where the kit has no stronger cell of the same function (a22oi_1
# drove 133 fF at 1.40 ns and a partition's cfg_rdata pin 387 fF at
# 2.41 ns on the top's host read-data paths in run 40), and the repairs
# of this stage insert no buffer on extracted wires (RSZ-0075).
proc slow_path_nets {slew_limit} {
  set nets [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max 0.0] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] < $slew_limit} {
        continue
      }
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] == 0} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

proc driver_buffers {} {
  set buffers 0
  set limit_nets [near_limit_nets 0.95]
  set slow_nets {}
  foreach net [slow_path_nets 0.6] {
    if {$net ni $limit_nets} {
      lappend slow_nets $net
    }
  }
  foreach net [concat $limit_nets $slow_nets] {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [$net isSpecial]} {
      continue
    }
    set inst [$driver getInst]
    # A slow net whose driver is already a strong buffer, or that drives
    # a single buffer within 20 um of its pin, is left to the repairs. A
    # partition pin keeps the slew of the partition's own wire behind the
    # buffer that an earlier round put beside it.
    if {$net in $slow_nets} {
      set loads {}
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isOutputSignal] && ![string match sg13g2_antenna* [$master getName]]} {
          lappend loads $iterm
        }
      }
      set buffered 0
      if {[llength $loads] == 1
          && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set near [[lindex $loads 0] getBBox]
        set from [$driver getBBox]
        set distance [expr {abs([$near xCenter] - [$from xCenter]) + abs([$near yCenter] - [$from yCenter])}]
        set buffered [expr {$distance <= 20 * $::dbu}]
      }
      if {$buffered || [[$inst getMaster] getName] in {sg13g2_buf_8 sg13g2_buf_16}} {
        continue
      }
    }
    if {[[$inst getMaster] isBlock]} {
      # Just outside the partition edge that holds the pin
      set pin [$driver getBBox]
      set edge [$inst getBBox]
      set x [$pin xCenter]
      set y [$pin yCenter]
      set step [expr {5 * $::dbu}]
      if {[$pin yMax] >= [$edge yMax]} {
        set y [expr {[$edge yMax] + $step}]
      } elseif {[$pin yMin] <= [$edge yMin]} {
        set y [expr {[$edge yMin] - $step}]
      } elseif {[$pin xMin] <= [$edge xMin]} {
        set x [expr {[$edge xMin] - $step}]
      } else {
        set x [expr {[$edge xMax] + $step}]
      }
    } elseif {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
      # A buffer is upsized in place. A second buffer behind it took the
      # antenna diodes of the rerouted net too and went over the fanout
      # limit (10 against 8 in the top's run 34).
      replace_cell [get_cells [$inst getName]] sg13g2_buf_8
      incr buffers
      continue
    } else {
      lassign [$inst getLocation] x y
    }
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 \
      -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
      -buffer_name driver_buffer -net_name driver_net
    incr buffers
  }
  puts "eco: $buffers driver buffers or upsized buffers ([llength $slow_nets] nets from slow paths)"
}

# A repair can stop on a net whose global route no longer reaches all
# its pins (RSZ-0074 on the sequencer's nets to the partition pins in the
# top's runs 27 and 29, once in repair_design and once in repair_timing).
# The repair is then repeated on placement estimates, and the extracted
# parasitics are read again afterwards.
proc guarded {args} {
  if {![catch {{*}$args} message]} {
    return
  }
  puts "eco: [lindex $args 0] stopped: $message"
  estimate_parasitics -placement
  if {[catch {{*}$args} message]} {
    puts "eco: [lindex $args 0] on placement estimates stopped: $message"
  }
  read_corner_parasitics $::last_spef
}

# The last repair_design mends fanout that buffer removal in
# repair_timing raised above the limit (run 24 left three such nets).
proc repairs {setup_margin hold_margin} {
  guarded repair_design
  guarded repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
  guarded repair_timing -hold -hold_margin $hold_margin

  # Hold in scan shift, whose port budgets start 0.1 ns earlier than the
  # functional ones, then setup again in the functional mode. read_sdc
  # adds to the constraints in force, so the shift mode's case analysis
  # and reset input delays are taken off before the flow's constraints
  # are read again. Left on, they hid every path through a scan or reset
  # bypass multiplexer: the partition's run 36 read +0.131 ns here and
  # -0.809 ns in a fresh session on the same database.
  read_sdc constraints/$::env(DESIGN)_shift.sdc
  guarded repair_timing -hold -hold_margin $hold_margin
  unset_case_analysis [get_ports {scan_en test_mode}]
  foreach port [get_ports -quiet rst_*_n] {
    foreach clock [all_clocks] {
      unset_input_delay -clock $clock $port
    }
  }
  read_sdc $::env(SDC)
  guarded repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
  guarded repair_design
}

# ------------------------------------------------------------------
# One round of edits and reroute
# ------------------------------------------------------------------

# Only the nets whose pins, cells or cell positions changed lose their
# wires. Rerouting every net moved slack by up to 0.22 ns (run 24) and
# left shorts beside the partition pins at the top (run 25).
proc eco_round {round edits} {
  remove_fillers
  set cells_before [cell_states]
  set nets_before [net_pins]
  global_route -start_incremental

  uplevel #0 $edits

  # Only new and resized cells move in legalization. Unlocked, the old
  # cells moved too, and the reroute of run 24 crossed the SRAMs with
  # 2,563 Metal4 shorts in its detailed route.
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $cells_before $name] 2] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Old cells stood closer than the padding in places, so the check is
  # made without it. Cells that still overlap are legalized again with
  # every cell free.
  set_placement_padding -global -left 0 -right 0
  if {[catch {check_placement -verbose}]} {
    detailed_placement
  }

  # Changed nets
  set changed [dict create]
  set added 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      incr added
    } elseif {[dict get $cells_before $name] eq [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] 1
      }
    }
  }
  dict for {name pins} [net_pins] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set changed $name 1
    }
  }
  set rewired 0
  foreach name [dict keys $changed] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rewired
    }
  }
  puts "eco round $round: $added cells added, [dict size $changed] nets changed, $rewired wires removed"

  global_route -end_incremental -congestion_report_file $::env(LEVEL_DIR)/reports/congestion_eco_$round.rpt \
    -allow_congestion

  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $::env(LEVEL_DIR)/reports/eco_drc_$round.rpt -droute_end_iter 16 \
    -or_seed 42 -verbose 1

  # Antennas of the new routes get diodes and a further detailed route.
  # Repair on the global routes again put in 493 diodes and then did not
  # converge, so it works from the detailed routes here.
  set antenna_nets [check_antennas]
  if {$antenna_nets > 0} {
    remove_fillers
    set routed {}
    foreach inst [$::block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend routed $inst
      }
    }
    # Its incremental global route must allow overflow as the round's
    # route does, or the detailed router refuses the guides (DRT-0352).
    repair_antennas -diode_only -iterations 1 -ratio_margin 20 -allow_congestion
    # Only the diodes move: legalizing routed cells too left 11,000
    # violations that the second route did not clear (run 24).
    detailed_placement
    foreach inst $routed {
      $inst setPlacementStatus PLACED
    }
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $::env(LEVEL_DIR)/reports/eco_drc_$round.rpt -droute_end_iter 16 \
      -or_seed 42 -verbose 1
    check_antennas
  }

  write_db $::env(LEVEL_DIR)/eco_round$round.odb
  set ::last_spef $::env(LEVEL_DIR)/eco_round$round.spef
  extract_database $::env(LEVEL_DIR)/eco_round$round.odb $::last_spef
  timing_summary
}

# ------------------------------------------------------------------
# Timing on the routed wires
# ------------------------------------------------------------------

set last_spef $::env(LEVEL_DIR)/eco_before.spef
extract_database $::env(STAGE_IN) $last_spef

# The top's constraints move its clk_core budgets only once its wires
# carry parasitics, so they are read again on the extracted wires.
if {$::env(DESIGN) eq "hpd_top"} {
  read_sdc $::env(SDC)
}
timing_summary

# ------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------

# Clock leaf and port buffers are routed in a round of their own, since
# repairs that saw their new nets without parasitics missed hold by
# 0.25 ns after the reroute.
eco_round 0 {
  clock_leaf_buffers
  port_buffers
  driver_buffers
}

# Repairs see their own new nets without parasitics until they are
# routed, so a fanout buffer from round 1 can drive a long wire that
# only the next round's extraction shows (350 fF in the top's run 31).
# Each round therefore starts with driver buffers. Further rounds run
# while the last reroute left setup within 0.03 ns, hold or an
# electrical limit missed on the extracted wires.
# The flow's constraints leave scan_en and test_mode free, and sign-off's
# functional mode read the top 0.025 ns worse than they did (run 27).

# Fanout is counted as sign-off counts it: at cell pins, antenna diodes
# aside. The top's clk_core port feeds its trunk's 13 branches against the
# limit of 8, and the router's antenna repair hangs diodes on long nets;
# counting both kept every top round from being taken as the best, and in
# run 40 the ECO went on past round 1 (setup +0.109 ns, hold +0.097 ns),
# whose only fanout misses were the port and a net of five cells and eight
# diodes, and lost hold in round 2 (-0.030 ns).
proc round_figures {} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  tee -quiet -variable fanout_report {report_check_types -max_fanout -violators}
  set fanout 0
  foreach {line pin limit} [regexp -all -inline -line {^(\S+/\S+)\s+([0-9.]+)\s+[0-9.]+\s} $fanout_report] {
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]
          && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        incr loads
      }
    }
    if {$loads > $limit} {
      incr fanout
    }
  }
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
                        + $fanout}]
  return [list $setup $hold $electrical]
}

# The top's hold margin covers the partition views, whose setup and hold
# checks leave out the 5% derate of the partition's own clock and data
# paths. Flat timing read 0.095 ns less hold than sign-off at
# u_part2/tpl_harm_i[7] in run 35.
set hold_margin [expr {$::env(DESIGN) eq "hpd_top" ? 0.10 : 0.05}]

set round 1
set best_round 0
set best_setup -1e9
while 1 {
  eco_round $round {
    driver_buffers
    repairs 0.10 $::hold_margin
  }
  lassign [round_figures] setup_slack hold_slack electrical
  puts [format "eco round %d: setup %.3f ns, hold %.3f ns, %d electrical" $round $setup_slack $hold_slack $electrical]
  if {$hold_slack >= 0 && $electrical == 0 && $setup_slack > $best_setup} {
    set best_round $round
    set best_setup $setup_slack
  }
  # Rounds 4 and 5 run only while no round has met setup with hold and
  # every electrical limit (the partition's run 37 kept its third round
  # at -0.097 ns, improving by about 0.1 ns a round).
  if {($setup_slack >= 0.03 && $hold_slack >= 0 && $electrical == 0) || $round == 5
      || ($round >= 3 && $best_setup >= 0)} {
    break
  }
  incr round
}

# Driver buffers alone
# When every repair round left an electrical miss, one more round adds
# driver buffers without repairs. The top's run 33 ended its third round
# with one fanout buffer of that round on 310 fF.
if {$best_round == 0} {
  incr round
  eco_round $round {
    driver_buffers
  }
  lassign [round_figures] setup_slack hold_slack electrical
  puts [format "eco round %d: setup %.3f ns, hold %.3f ns, %d electrical" $round $setup_slack $hold_slack $electrical]
}

# A later round can lose setup to its reroute (the partition's run 31 went
# from +0.014 to -0.039 ns in round 3), so the best round with hold and
# every electrical limit met is kept, and the last round when none is.
if {$best_round == 0} {
  set best_round $round
}
puts "eco: round $best_round kept"
file copy -force $::env(LEVEL_DIR)/eco_round$best_round.odb $::env(STAGE_OUT)
file copy -force $::env(LEVEL_DIR)/eco_round$best_round.spef $::env(LEVEL_DIR)/eco_after.spef
