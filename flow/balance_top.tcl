# ------------------------------------------------------------------
# balance_top.tcl : pad the top's branches to the partitions' arrival
# ------------------------------------------------------------------

# The partitions' registers sit their own tree's latency behind their
# clk_core pins, which the partition flow records. The top's register
# branches and the faster trunks get delay cells at their gates until
# every group's mean arrival at the slow corner matches the latest one.
# ------------------------------------------------------------------
# Root: the port drives the regional gates directly
# ------------------------------------------------------------------

set block     [ord::get_db_block]
set port_net  [[$block findBTerm clk_core] getNet]
foreach gate [get_cells u_region_gates/u_rg_*/u_cell] {
  set iterm [[$block findInst [get_full_name $gate]] findITerm CLK]
  $iterm disconnect
  $iterm connect $port_net
}

# Tree buffers that served only the gates are left without loads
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
set branch_root ""
foreach iterm [$port_net getITerms] {
  if {![string match u_region_gates/u_rg_* [[$iterm getInst] getName]]} {
    set branch_root [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
}
puts "balance_top: gates on the port, $removed tree buffers removed, branch root $branch_root"

# ------------------------------------------------------------------
# Padding
# ------------------------------------------------------------------

set handle [open $::env(PART_LATENCY)]
set part_latency [string trim [read $handle]]
close $handle

proc slow_arrival {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  return [dict get [::clock_arrival::at_vertex $vertex rise] clk_core slow]
}

# Mean arrival of each group of top registers
proc group_means {branch_pins} {
  set sums  {branch 0.0 gated 0.0}
  set counts {branch 0 gated 0}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core] {
    set name [sta::get_full_name $pin]
    set group [expr {$name in $branch_pins ? "branch" : "gated"}]
    dict set sums $group [expr {[dict get $sums $group] + [dict get $corners slow]}]
    dict incr counts $group
  }
  return [dict create branch [expr {[dict get $sums branch] / max(1, [dict get $counts branch])}] \
                      gated  [expr {[dict get $sums gated]  / max(1, [dict get $counts gated])}]]
}

proc group_arrivals {branch_pins part_latency} {
  set arrivals [group_means $branch_pins]
  for {set part 0} {$part < 4} {incr part} {
    dict set arrivals u_part$part [expr {[slow_arrival u_part$part/clk_core] + $part_latency * 1e-9}]
  }
  return $arrivals
}

# Delay cell for a shortfall in seconds
proc pad_cell {shortfall} {
  if {$shortfall > 0.45e-9} {
    return sg13g2_dlygate4sd3_1
  } elseif {$shortfall > 0.18e-9} {
    return sg13g2_dlygate4sd1_1
  }
  return sg13g2_buf_8
}

# Each group is padded ahead of its first cell: the branch ahead of its
# root buffer, the others at their gate's output.
set branch_names $branch_pins
set pad_after [dict create gated {u_region_gates/u_rg_top/u_cell GCLK}]
for {set part 0} {$part < 4} {incr part} {
  dict set pad_after u_part$part [list u_region_gates/u_rg_part$part/u_cell GCLK]
}

set padded 0
for {set round 0} {$round < 24} {incr round} {
  estimate_parasitics -placement
  set arrivals [group_arrivals $branch_names $part_latency]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set worst_group ""
  set worst 0.0
  dict for {group arrival} $arrivals {
    if {$latest - $arrival > $worst} {
      set worst [expr {$latest - $arrival}]
      set worst_group $group
    }
  }
  if {$worst < 0.08e-9} {
    break
  }
  set dbu [$block getDbUnitsPerMicron]
  if {$worst_group eq "branch"} {
    set load [get_pins $branch_root]
    set net [get_full_name [get_nets -of_objects $load]]
    set box [[$block findInst [get_full_name [get_cells -of_objects $load]]] getBBox]
    set loads [list -load_pins $load]
  } else {
    lassign [dict get $pad_after $worst_group] inst_name pin
    set net [[[$block findInst $inst_name] findITerm $pin] getNet]
    set net [$net getName]
    set box [[$block findInst $inst_name] getBBox]
    set loads {}
  }
  insert_buffer -net $net {*}$loads -buffer_cell [pad_cell $worst] \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu) - 8.0}]] \
    -buffer_name clock_pad_$padded -net_name clock_pad_$padded
  incr padded
}

estimate_parasitics -placement
dict for {group arrival} [group_arrivals $branch_names $part_latency] {
  puts [format "balance_top: %-8s mean register arrival %.3f ns" $group [expr {$arrival * 1e9}]]
}
puts "balance_top: $padded delay cells"

# ------------------------------------------------------------------
# Fanout of the tree's buffers
# ------------------------------------------------------------------

# The kit's fanout limit of 8 holds on clock nets, and the tree builder
# left 16 loads on the hclk root in run 21. Such loads are split by
# position into groups of eight, each behind its own buffer.
set dbu [$block getDbUnitsPerMicron]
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
