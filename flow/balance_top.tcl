# ------------------------------------------------------------------
# balance_top.tcl : top clock leaves matched to the partitions
# ------------------------------------------------------------------

# The partitions' registers sit their own tree's latency behind their
# clk_core pins, which the partition flow records. The top's trees are
# trimmed subtree by subtree to equal leaf arrival, then padded at their
# roots until every group's mean late arrival at the slow corner matches
# the partitions'.

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm clk_core] getNet]

# Balancing uses the platform's clock wire RC, as timing.tcl does. With
# the tree builder's Metal4 value the top ended 0.05 ns further off the
# partitions' window once timed with the platform's RC. The Metal4 value
# set in cts.tcl is put back at the end and must follow any change there.
source $::env(PLATFORM_DIR)/setRC.tcl

# ------------------------------------------------------------------
# Root: the port drives the regional gates directly
# ------------------------------------------------------------------

foreach gate [get_cells u_region_gates/u_rg_*/u_cell] {
  set iterm [[$block findInst [get_full_name $gate]] findITerm CLK]
  $iterm disconnect
  $iterm connect $port_net
}

# ------------------------------------------------------------------
# Late arrival at the registers
# ------------------------------------------------------------------

set tree_roots {clkbuf_0_clk_core clkbuf_0_gclk_top}
set slow_corner [expr {[llength $::env(CORNERS)] > 1 ? [lindex $::env(CORNERS) 0] : "default"}]

set registers {}
foreach pin [all_registers -clock_pins] {
  dict set registers [sta::sta_to_db_pin $pin] $pin
}

# Latest arrival of the rising clk_core edge at the slow corner, in seconds
proc late_arrival {pin} {
  set late ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ clk_core \^ \(clock prop\)} [$path tag] -> corner]
        && $corner eq $::slow_corner} {
      set time [$path arrival]
      if {$late eq "" || $time > $late} {
        set late $time
      }
    }
  }
  $paths finish
  if {$late eq ""} {
    utl::error FLW 20 "no clk_core arrival at [get_full_name $pin]"
  }
  return $late
}

proc update_arrivals {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# {node {children registers}} for every cell below root
proc tree_nodes {root} {
  set nodes {}
  set queue [list [[ord::get_db_block] findInst $root]]
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    set children {}
    set sinks {}
    set net [[$inst findITerm X] getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[dict exists $::registers $iterm]} {
          lappend sinks $iterm
        } elseif {[[$iterm getInst] findITerm X] ne "NULL"} {
          lappend children [$iterm getInst]
          lappend queue [$iterm getInst]
        }
      }
    }
    dict set nodes $inst [list $children $sinks]
  }
  return $nodes
}

proc mean_late {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [late_arrival [dict get $::registers $iterm]]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# ------------------------------------------------------------------
# Distant registers
# ------------------------------------------------------------------

# The tree builder put registers as far as 1 mm from their cluster
# buffer: the upper fire strobe registers by the pad ring and the
# regional enables beside the gates, at up to 0.58 ns of clock slew in
# run 25. Every register more than 300 um from its driver is regrouped
# by position, and each region gets a repeated feed from its tree root.
set reach        [expr {300 * $dbu}]
set region_size  [expr {100 * $dbu}]
set stage_length [expr {200 * $dbu}]

proc add_buffer {cell name x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  return $net
}

set feeds 0
set hubs  0
foreach root $tree_roots {
  set far {}
  dict for {node entry} [tree_nodes $root] {
    lassign [$node getLocation] leaf_x leaf_y
    foreach iterm [lindex $entry 1] {
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $leaf_x) + abs($y - $leaf_y) > $reach} {
        lappend far [list $x $y $iterm]
      }
    }
  }

  # regions: {x y {sinks}}, centred on their sinks
  set regions {}
  foreach sink [lsort -integer -index 0 $far] {
    lassign $sink x y
    set found -1
    for {set index 0} {$index < [llength $regions]} {incr index} {
      lassign [lindex $regions $index] center_x center_y
      if {abs($x - $center_x) + abs($y - $center_y) <= $region_size} {
        set found $index
        break
      }
    }
    if {$found < 0} {
      lappend regions [list $x $y [list $sink]]
      continue
    }
    set members [lindex $regions $found 2]
    lappend members $sink
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 0]
      incr sum_y [lindex $member 1]
    }
    lset regions $found [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $members]
  }

  # Feeds start from hubs beside the root, eight to a hub, so that the
  # root stays within the fanout limit. Each runs along the root's row,
  # then up or down to its region.
  set root_inst [$block findInst $root]
  set root_net  [[$root_inst findITerm X] getNet]
  lassign [$root_inst getLocation] root_x root_y
  set region_index 0
  foreach region $regions {
    if {$region_index % 8 == 0} {
      set hub_net [add_buffer sg13g2_buf_16 clock_hub_$hubs $root_x [expr {$root_y - 4 * $dbu}] $root_net]
      incr hubs
    }
    incr region_index
    lassign $region center_x center_y members
    set run  [expr {abs($center_x - $root_x)}]
    set rise [expr {abs($center_y - $root_y)}]
    set stages [expr {max(1, int(ceil(($run + $rise) / double($stage_length))))}]
    set net $hub_net
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set distance [expr {($run + $rise) * $stage / double($stages)}]
      if {$distance <= $run} {
        set x [expr {$root_x + ($center_x > $root_x ? $distance : -$distance)}]
        set y $root_y
      } else {
        set x $center_x
        set y [expr {$root_y + ($center_y > $root_y ? 1 : -1) * ($distance - $run)}]
      }
      set net [add_buffer sg13g2_buf_8 clock_feed_${feeds}_$stage $x $y $net]
    }

    # groups of eight by position, each behind its own buffer when the
    # region holds more than eight
    set members [lsort -integer -index 0 $members]
    set groups {}
    for {set first 0} {$first < [llength $members]} {incr first 8} {
      lappend groups [lrange $members $first [expr {$first + 7}]]
    }
    set group_index 0
    foreach group $groups {
      set group_net $net
      if {[llength $groups] > 1} {
        set sum_x 0
        set sum_y 0
        foreach member $group {
          incr sum_x [lindex $member 0]
          incr sum_y [lindex $member 1]
        }
        set group_net [add_buffer sg13g2_buf_8 clock_feed_${feeds}_leaf$group_index \
                         [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}] $net]
      }
      foreach member $group {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $group_net
      }
      incr group_index
    }
    puts [format "balance_top: %s feed %d, %d registers at %.0f %.0f um, %d stages" $root $feeds \
            [llength $members] [expr {$center_x / double($dbu)}] [expr {$center_y / double($dbu)}] $stages]
    incr feeds
  }
}

# Tree buffers that served only the gates or the regrouped registers
# are left without loads
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    set output [$inst findITerm X]
    if {$output eq "NULL" || ![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
}
puts "balance_top: gates on the port, $feeds feeds, $removed tree buffers removed"

# ------------------------------------------------------------------
# Trimming
# ------------------------------------------------------------------

# Smallest shortfall against target over the leaf groups below node
proc node_slack {nodes node target slacks_name} {
  upvar $slacks_name slacks
  lassign [dict get $nodes $node] children sinks
  set slack ""
  if {[llength $sinks]} {
    set slack [expr {$target - [mean_late $sinks]}]
  }
  foreach child $children {
    set child_slack [node_slack $nodes $child $target slacks]
    if {$slack eq "" || $child_slack < $slack} {
      set slack $child_slack
    }
  }
  if {$slack eq ""} {
    set slack 0.0
  }
  dict set slacks $node $slack
  return $slack
}

# A delay goes ahead of the highest cell whose whole subtree is early,
# sized to that subtree's least shortfall, so that no leaf group passes
# the target. Each round measures again and works one level further
# down. The target is the latest leaf group before trimming and stays
# fixed, so a trim that overshoots cannot pull the others along.
set trim_tolerance 0.07e-9

# Delay cells for a shortfall, each no longer than the shortfall at the
# slow corner (sd3 0.58 to 0.67 ns, sd2 0.28 to 0.32, sd1 0.20 to 0.25,
# buf_2 0.10 to 0.16 ahead of a tree buffer). The smallest step may pass
# the target by up to 0.09 ns.
proc trim_cell {shortfall} {
  if {$shortfall > 0.68e-9} {
    return sg13g2_dlygate4sd3_1
  } elseif {$shortfall > 0.33e-9} {
    return sg13g2_dlygate4sd2_1
  } elseif {$shortfall > 0.25e-9} {
    return sg13g2_dlygate4sd1_1
  }
  return sg13g2_buf_2
}

set trimmed 0
set targets {}
for {set round 0} {$round < 12} {incr round} {
  update_arrivals
  set inserted 0
  foreach root $tree_roots {
    set nodes [tree_nodes $root]
    if {$round == 0} {
      set latest ""
      dict for {node entry} $nodes {
        if {[llength [lindex $entry 1]]} {
          set mean [mean_late [lindex $entry 1]]
          if {$latest eq "" || $mean > $latest} {
            set latest $mean
          }
        }
      }
      dict set targets $root $latest
    }
    set slacks {}
    node_slack $nodes [$block findInst $root] [dict get $targets $root] slacks
    set queue [lindex [dict get $nodes [$block findInst $root]] 0]
    set largest 0.0
    set over [tcl::mathfunc::min {*}[dict values $slacks]]
    while {[llength $queue]} {
      set queue [lassign $queue node]
      set slack [dict get $slacks $node]
      set largest [expr {max($largest, $slack)}]
      if {$slack <= $trim_tolerance} {
        lappend queue {*}[lindex [dict get $nodes $node] 0]
        continue
      }
      lassign [$node getLocation] x y
      insert_buffer -load_pins [get_pins [$node getName]/A] -buffer_cell [trim_cell $slack] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 4.0 * ($round + 1)}]] \
        -buffer_name clock_trim_$trimmed -net_name clock_trim_$trimmed
      incr trimmed
      incr inserted
    }
    puts [format "balance_top: %s round %d, target %.3f ns, largest trim %.3f ns, latest leaf group %+.3f ns" \
            $root $round [expr {[dict get $targets $root] * 1e9}] [expr {$largest * 1e9}] [expr {-$over * 1e9}]]
  }
  if {$inserted == 0} {
    break
  }
}
puts "balance_top: $trimmed trim cells"

# ------------------------------------------------------------------
# Padding
# ------------------------------------------------------------------

set handle [open $::env(PART_LATENCY)]
set part_latency [string trim [read $handle]]
close $handle

# Mean late arrival of each tree's registers and of each partition's
proc group_arrivals {part_latency} {
  update_arrivals
  set arrivals {}
  foreach {group root} {branch clkbuf_0_clk_core gated clkbuf_0_gclk_top} {
    set sinks {}
    dict for {node entry} [tree_nodes $root] {
      lappend sinks {*}[lindex $entry 1]
    }
    dict set arrivals $group [mean_late $sinks]
  }
  for {set part 0} {$part < 4} {incr part} {
    dict set arrivals u_part$part [expr {[late_arrival [get_pins u_part$part/clk_core]] + $part_latency * 1e-9}]
  }
  return $arrivals
}

# Delay cell for a shortfall in seconds, as for the trims, with buf_8
# as the smallest step ahead of the roots' buf_16 cells
proc pad_cell {shortfall} {
  set cell [trim_cell $shortfall]
  return [expr {$cell eq "sg13g2_buf_2" ? "sg13g2_buf_8" : $cell}]
}

# The slgcp_1 gate cannot drive the wire to its tree root, so a buffer
# beside the gate drives it, and the gated tree's delay cells go ahead
# of that buffer instead of on the long wire.
set gate_inst [$block findInst u_region_gates/u_rg_top/u_cell]
lassign [$gate_inst getLocation] gate_x gate_y
insert_buffer -load_pins [get_pins clkbuf_0_gclk_top/A] -buffer_cell sg13g2_buf_16 \
  -location [list [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu) - 8.0}]] \
  -buffer_name clock_gated_driver -net_name clock_gated_driver
set gated_driver ""
foreach iterm [[[[$block findInst clkbuf_0_gclk_top] findITerm A] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set gated_driver [[$iterm getInst] getName]
  }
}

# Each group is padded ahead of its first cell, next to that cell
set pad_ahead [dict create branch clkbuf_0_clk_core/A gated $gated_driver/A]
for {set part 0} {$part < 4} {incr part} {
  set trunk_net [[[$block findInst u_region_gates/u_rg_part$part/u_cell] findITerm GCLK] getNet]
  foreach iterm [$trunk_net getITerms] {
    if {[$iterm isInputSignal]} {
      dict set pad_ahead u_part$part [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
}

# Every group below the latest one at the start gets one delay cell a
# round. The target stays fixed, as for the trims.
set padded 0
set target ""
for {set round 0} {$round < 16} {incr round} {
  set arrivals [group_arrivals $part_latency]
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}[dict values $arrivals]]
  }
  set inserted 0
  dict for {group arrival} $arrivals {
    set shortfall [expr {$target - $arrival}]
    if {$shortfall < 0.07e-9} {
      continue
    }
    set load [get_pins [dict get $pad_ahead $group]]
    set box [[sta::sta_to_db_inst [$load instance]] getBBox]
    insert_buffer -load_pins $load -buffer_cell [pad_cell $shortfall] \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu) - 4.0 * ($round + 1)}]] \
      -buffer_name clock_pad_$padded -net_name clock_pad_$padded
    incr padded
    incr inserted
  }
  if {$inserted == 0} {
    break
  }
}

dict for {group arrival} [group_arrivals $part_latency] {
  puts [format "balance_top: %-8s mean late register arrival %.3f ns" $group [expr {$arrival * 1e9}]]
}
puts "balance_top: $padded delay cells"

# ------------------------------------------------------------------
# Fanout of the tree's buffers
# ------------------------------------------------------------------

# The kit's fanout limit of 8 holds on clock nets, and the tree builder
# left 16 loads on the hclk root in run 21. Such loads are split by
# position into groups of eight, each behind its own buffer.
set split 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load x y load_inst pin
      lappend pins [get_pins [$load_inst getName]/$pin]
      incr sum_x $x
      incr sum_y $y
    }
    insert_buffer -net [$net getName] -load_pins $pins -buffer_cell sg13g2_buf_8 \
      -location [list [expr {$sum_x / [llength $group] / double($dbu)}] \
                      [expr {$sum_y / [llength $group] / double($dbu)}]] \
      -buffer_name clock_split -net_name clock_split_net
    incr split
  }
  puts "balance_top: [$inst getName] drove [llength $loads] loads, now in groups of 8"
}
puts "balance_top: $split fanout buffers"

set_wire_rc -clock -layer Metal4
