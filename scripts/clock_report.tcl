# ------------------------------------------------------------------
# clock_report.tcl : clock insertion, skew and regional gate latency
# ------------------------------------------------------------------

# Targets (ns), judged at the slow corner
set insertion_limit          5.1
set gate_latency_limit       1.2
set level_skew_limit         0.6
set top_partition_skew_limit 0.8
set mon_insertion_limit      2.7
set mon_skew_limit           0.5
set limit_corner             slow

# One corner a session, because with several corners loaded OpenSTA
# mixes their latencies.
set level  [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "hpd_top"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : $limit_corner}]
set prefix clock
set suffix $corner
source [file join [file dirname [info script]] sta_design.tcl]

set constraints_file [setting SDC constraints/${level}_func.sdc]
read_constraints $constraints_file

proc shown {value} {
  if {$value eq "none"} {
    return none
  }
  return [number $value]
}

proc pin_of {cell port} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $port} {
      return $pin
    }
  }
  return ""
}

# ------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------

# Each sink is {clock group kind name early late pin}. The group is the
# partition copy holding the register, or the level itself.
set own_group [expr {$level eq "hpd_top" ? "top" : "part"}]
set sinks {}
set clockless 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set library_cell [[$pin instance] liberty_cell]
  set kind [expr {[get_property $library_cell is_memory] ? "sram" : "flop"}]
  set group $own_group
  foreach partition $partitions {
    if {[string first $partition/ $name] == 0} {
      set group $partition
    }
  }
  set clocks [latencies $pin [active_transitions $pin]]
  if {[dict size $clocks] == 0} {
    incr clockless
  }
  dict for {clock times} $clocks {
    lappend sinks [list $clock $group $kind $name {*}$times $pin]
  }
}

set listing $sta_dir/clock_sinks_${level}_$corner.txt
set handle [open $listing w]
puts $handle [format "%-10s %-8s %-5s %8s %8s  %s" clock group kind early late pin]
foreach sink [lsort -index 3 $sinks] {
  lassign $sink clock group kind name early late
  puts $handle [format "%-10s %-8s %-5s %8.3f %8.3f  %s" $clock $group $kind $early $late $name]
}
close $handle

# ------------------------------------------------------------------
# Statistics per clock, group and kind
# ------------------------------------------------------------------

# {count early late first last last_pin mean}: the earliest early
# arrival, the latest late arrival, the earliest and latest late
# arrivals, and the mean of each sink's midpoint between early and late
# as the port budgets take it, with none for every time when no sink
# matches
proc statistics {clock groups kinds} {
  global sinks
  set count 0
  set sum 0.0
  foreach sink $sinks {
    lassign $sink sink_clock sink_group kind name early late pin
    if {$sink_clock ne $clock || $sink_group ni $groups || $kind ni $kinds} {
      continue
    }
    if {$count == 0} {
      lassign [list $early $late $late $late $pin] min max first last last_pin
    }
    incr count
    set sum [expr {$sum + ($early + $late) / 2.0}]
    set min [expr {min($min, $early)}]
    set max [expr {max($max, $late)}]
    set first [expr {min($first, $late)}]
    if {$late > $last} {
      set last $late
      set last_pin $pin
    }
  }
  if {$count == 0} {
    return {0 none none none none none none}
  }
  return [list $count $min $max $first $last $last_pin [expr {$sum / $count}]]
}

proc difference {later earlier} {
  if {$later eq "none" || $earlier eq "none"} {
    return none
  }
  return [expr {$later - $earlier}]
}

# Away from the slow corner a figure is only set beside its limit.
proc within {name value limit} {
  global corner limit_corner
  if {$value eq "none"} {
    check $name 0 "no sink"
  } elseif {$corner ne $limit_corner} {
    puts "[key against_$name] [number $value] against $limit, judged at the $limit_corner corner"
  } else {
    check $name [expr {$value <= $limit}] "[number $value] <= $limit"
  }
}

set groups [concat $own_group $partitions]
set mon_clocks {}
foreach group $groups {
  if {$level eq "hpd_part"} {
    dict set mon_clocks $group clk_mon
  } elseif {$group ne "top"} {
    regexp {(\d+)$} $group -> index
    dict set mon_clocks $group clk_mon$index
  }
}

# Skew counts flops only, insertion every sink including the SRAMs.
set figures {}
set rows {}
foreach group $groups {
  lappend rows [list clk_core $group]
  if {[dict exists $mon_clocks $group]} {
    lappend rows [list [dict get $mon_clocks $group] $group]
  }
}
if {$level eq "hpd_top"} {
  lappend rows {hclk top}
}
foreach row $rows {
  lassign $row clock group
  lassign [statistics $clock $group flop] count min max first last last_pin mean
  lassign [statistics $clock $group sram] sram_count sram_min sram_max - - - sram_mean
  lassign [statistics $clock $group {flop sram}] all_count all_min all_max
  dict set figures $clock $group [dict create sinks $count srams $sram_count early $all_min late $all_max \
    first $first last $last skew [difference $last $first] \
    flop_early $min flop_late $max flop_mean $mean sram_early $sram_min sram_late $sram_max sram_mean $sram_mean]
}

puts ""
puts "Clock arrival at the registers, $corner corner, propagated, ns"
puts ""
puts [format "%-10s %-8s %-5s %6s %8s %8s %8s %8s  %s" clock group kind sinks early mean late skew "latest sink"]
foreach row $rows {
  lassign $row clock group
  foreach kind {flop sram} {
    lassign [statistics $clock $group $kind] count min max first last last_pin mean
    if {$count == 0 && $kind eq "sram"} {
      continue
    }
    puts [format "%-10s %-8s %-5s %6d %8s %8s %8s %8s  %s" $clock $group $kind $count [shown $min] [shown $mean] \
            [shown $max] [shown [difference $last $first]] [expr {$count ? [get_full_name $last_pin] : "-"}]]
  }
}

# ------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------

puts ""
puts "SRAM clock pins, ns"
puts ""
puts [format "%-10s %8s %8s  %s" clock early late pin]
foreach sink [lsort -index 3 $sinks] {
  lassign $sink clock group kind name early late
  if {$kind eq "sram"} {
    puts [format "%-10s %8.3f %8.3f  %s" $clock $early $late $name]
  }
}

# ------------------------------------------------------------------
# Regional gates
# ------------------------------------------------------------------

set gates {}
set gate_times {}
if {$level eq "hpd_top"} {
  foreach cell [get_cells -hier -quiet -filter "ref_name == sg13g2_slgcp_1" *] {
    if {[regexp {^u_region_gates/(u_rg_\w+)/} [get_full_name $cell] -> gate]} {
      dict set gates $gate $cell
    }
  }
  puts ""
  puts "Regional gates, clk_core from the port, ns"
  puts ""
  puts [format "%-12s %8s %8s %8s %8s  %s" gate "CLK min" "CLK max" "GCLK min" "GCLK max" cell]
  dict for {gate cell} $gates {
    set times {}
    foreach port {CLK GCLK} {
      set pin [pin_of $cell $port]
      set found [expr {$pin eq "" ? {} : [latencies $pin rise]}]
      if {[dict exists $found clk_core]} {
        lappend times {*}[dict get $found clk_core]
      } else {
        lappend times none none
      }
    }
    dict set gate_times $gate $times
    puts [format "%-12s %8s %8s %8s %8s  %s" $gate {*}[lmap time $times {shown $time}] [get_full_name $cell]]
  }
}

# Partition clk_core pins: the clock cells on each partition's clk_core
# net, beside the pin, since a hierarchical pin has no arrival of its own
set entries {}
foreach partition $partitions {
  set entry {none none}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $partition/clk_core]] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
      continue
    }
    set found [latencies $pin rise]
    if {[dict exists $found clk_core]} {
      lassign [dict get $found clk_core] early late
      lassign $entry min max
      if {$min eq "none"} {
        set entry [list $early $late]
      } else {
        set entry [list [expr {min($min, $early)}] [expr {max($max, $late)}]]
      }
    }
  }
  dict set entries $partition $entry
}

# Port boundary: every clk_core register behind the level's clk_core
# port, and at the top also the top's own registers alone
set boundaries [list $own_group [list $own_group]]
if {$level eq "hpd_top"} {
  lappend boundaries all $groups
}
set boundary_figures {}
foreach {scope members} $boundaries {
  lassign [statistics clk_core $members {flop sram}] count min max - - - mean
  dict set boundary_figures $scope [list $count $mean $min $max]
}

# A partition's skew to the top is the largest late-arrival difference
# between any of its flops and any top flop.
set top_to_partition {}
foreach partition $partitions {
  set top [dict get $figures clk_core top]
  set part [dict get $figures clk_core $partition]
  if {[dict get $top sinks] == 0 || [dict get $part sinks] == 0} {
    dict set top_to_partition $partition none
  } else {
    dict set top_to_partition $partition [expr {max([dict get $part last] - [dict get $top first],
                                                     [dict get $top last] - [dict get $part first])}]
  }
}

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------

puts ""
puts "clock_level $level"
puts "clock_corner $corner"
foreach file [concat $netlists $libraries [lsort -unique [dict values $parasitics]] [list $constraints_file]] {
  puts "clock_input_file $file"
}
puts "clock_sinks_listing $listing"
puts "clock_registers_without_clock $clockless"
foreach group $groups {
  set core [dict get $figures clk_core $group]
  puts "clock_core_sinks_$group [dict get $core sinks]"
  puts "clock_core_srams_$group [dict get $core srams]"
  puts "clock_core_insertion_min_ns_$group [shown [dict get $core early]]"
  puts "clock_core_insertion_max_ns_$group [shown [dict get $core late]]"
  foreach kind {flop sram} {
    foreach figure {early mean late} {
      puts "clock_core_${kind}_${figure}_ns_$group [shown [dict get $core ${kind}_$figure]]"
    }
  }
  puts "clock_core_skew_ns_$group [shown [dict get $core skew]]"
  if {$group in $partitions} {
    lassign [dict get $entries $group] early late
    puts "clock_core_pin_early_ns_$group [shown $early]"
    puts "clock_core_pin_late_ns_$group [shown $late]"
    puts "clock_core_skew_ns_top_$group [shown [dict get $top_to_partition $group]]"
  }
  if {[dict exists $mon_clocks $group]} {
    set clock [dict get $mon_clocks $group]
    set mon [dict get $figures $clock $group]
    puts "clock_mon_clock_$group $clock"
    puts "clock_mon_sinks_$group [dict get $mon sinks]"
    puts "clock_mon_insertion_min_ns_$group [shown [dict get $mon early]]"
    puts "clock_mon_insertion_max_ns_$group [shown [dict get $mon late]]"
    puts "clock_mon_skew_ns_$group [shown [dict get $mon skew]]"
  }
}
dict for {gate times} $gate_times {
  puts "clock_gate_in_min_ns_$gate [shown [lindex $times 0]]"
  puts "clock_gate_in_ns_$gate [shown [lindex $times 1]]"
  puts "clock_gate_out_min_ns_$gate [shown [lindex $times 2]]"
  puts "clock_gate_out_ns_$gate [shown [lindex $times 3]]"
}
dict for {scope values} $boundary_figures {
  lassign $values count mean early late
  puts "clock_boundary_sinks_$scope $count"
  puts "clock_boundary_mean_ns_$scope [shown $mean]"
  puts "clock_boundary_early_ns_$scope [shown $early]"
  puts "clock_boundary_late_ns_$scope [shown $late]"
}

# ------------------------------------------------------------------
# Checks against the targets
# ------------------------------------------------------------------

puts ""
check registers_clocked [expr {$clockless == 0}] "$clockless register clock pins reached by no propagated clock"

dict for {scope values} $boundary_figures {
  check boundary_sinks_$scope [expr {[lindex $values 0] > 0}] "[lindex $values 0] clk_core register clock pins"
}

foreach group $groups {
  set core [dict get $figures clk_core $group]
  check core_sinks_$group [expr {[dict get $core sinks] > 0}] "[dict get $core sinks] clk_core flops"
  within core_insertion_$group [dict get $core late] $insertion_limit
  within core_skew_$group [dict get $core skew] $level_skew_limit
  if {$group in $partitions} {
    within core_skew_top_$group [dict get $top_to_partition $group] $top_partition_skew_limit
  }
}

if {$level eq "hpd_top"} {
  foreach gate {u_rg_part0 u_rg_part1 u_rg_part2 u_rg_part3 u_rg_top} {
    if {![dict exists $gate_times $gate]} {
      check gate_$gate 0 "no sg13g2_slgcp_1 named u_region_gates/$gate"
    } else {
      within gate_$gate [lindex [dict get $gate_times $gate] 1] $gate_latency_limit
    }
  }

  # Every partition's latest flop must be clocked through its own gate.
  foreach partition $partitions {
    lassign [statistics clk_core $partition flop] count min max first last last_pin
    set through -
    if {$count > 0} {
      set path [sta::vertex_worst_arrival_path_rf [lindex [$last_pin vertices] 0] rise max]
      foreach pin [$path pins] {
        if {[regexp {^u_region_gates/(u_rg_\w+)/} [get_full_name $pin] -> gate]} {
          set through $gate
        }
      }
    }
    regexp {(\d+)$} $partition -> index
    check gate_path_$partition [expr {$through eq "u_rg_part$index"}] "clocked through $through"
  }
}

dict for {group clock} $mon_clocks {
  set mon [dict get $figures $clock $group]
  check mon_sinks_$group [expr {[dict get $mon sinks] > 0}] "[dict get $mon sinks] $clock flops"
  within mon_insertion_$group [dict get $mon late] $mon_insertion_limit
  within mon_skew_$group [dict get $mon skew] $mon_skew_limit
}

finish
