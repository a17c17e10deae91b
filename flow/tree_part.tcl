# ------------------------------------------------------------------
# tree_part.tcl : partition clock fanout, leaf slew and branch balance
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_propagated_clock [all_clocks]

proc clock_cell {inst} {
  return [regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$inst getMaster] getName]]
}

proc clock_input {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  return $input
}

# Every net of the clock trees, from the clock ports down
proc clock_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set queue [lmap port {clk_core clk_mon} {[$block findBTerm $port] getNet}]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $nets $net]} {
      continue
    }
    dict set nets $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![clock_cell $inst] || $iterm ne [clock_input $inst]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [dict keys $nets]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc center {iterms} {
  set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
  return [list [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}] \
               [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]]
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# ------------------------------------------------------------------
# clk_core tree
# ------------------------------------------------------------------

# The builder's H-tree splits in two at every level, so the 769 flops
# of a playback group sat eleven buffers below their gate and the tree
# was 3.15 ns deep from the pin (run 35), where 1.8 ns is planned. Its
# buffers below the clk_core pin are removed, and each gate's flops and
# the ungated flops are clustered by position into groups of eight, the
# fanout limit, level by level. Every branch gets the same number of
# levels, so a branch differs from another only by wire and gate.
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Groups of at most size, by halving along the wider spread, and also
# halved while wider than diameter (in database units) when one is given
proc position_groups {items size {diameter 0}} {
  set count [llength $items]
  if {$count <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= $size && ($diameter == 0 || $width + $height <= $diameter)} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set groups [expr {max(2, ($count + $size - 1) / $size)}]
  set cut [expr {int(round(double($count) * ($groups / 2) / $groups))}]
  return [concat [position_groups [lrange $sorted 0 [expr {$cut - 1}]] $size $diameter] \
                 [position_groups [lrange $sorted $cut end] $size $diameter]]
}

# Loads below a net through buffers, and the buffers passed
proc loads_through_buffers {net} {
  set loads {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lassign [loads_through_buffers [[$inst findITerm X] getNet]] below passed
      lappend buffers $inst {*}$passed
      lappend loads {*}$below
    } else {
      lappend loads $iterm
    }
  }
  return [list $loads $buffers]
}

proc strip_buffers {net} {
  lassign [loads_through_buffers $net] loads buffers
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  foreach inst $buffers {
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
  }
  return $loads
}

# Levels of buffers below a net, each driving up to eight loads. A leaf
# drives flops within 100 um (half-perimeter) of each other, so that no
# flop hangs far from its leaf.
proc cluster_levels {net loads levels {leaf_cell sg13g2_buf_8}} {
  global dbu
  for {set level 1} {$level <= $levels} {incr level} {
    set cell [expr {$level == 1 ? $leaf_cell : "sg13g2_buf_16"}]
    set diameter [expr {$level == 1 ? 100 * $dbu : 0}]
    set items [lmap iterm $loads {list {*}[pin_xy $iterm] $iterm}]
    set next {}
    foreach group [position_groups $items 8 $diameter] {
      set pins [lmap item $group {lindex $item 2}]
      set xs [lmap item $group {lindex $item 0}]
      set ys [lmap item $group {lindex $item 1}]
      set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0 / $dbu}]
      set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0 / $dbu}]
      insert_buffer -net [$net getName] -load_pins [lmap iterm $pins {sta_pin $iterm}] -buffer_cell $cell \
        -location [list $x $y] -buffer_name clock_core -net_name clock_core_net
      lappend next [[[[lindex $pins 0] getNet] getFirstOutput] getInst]
    }
    set loads [lmap inst $next {$inst findITerm A}]
  }
  return $loads
}

proc levels_for {count} {
  set levels 1
  while {$count > 8} {
    set count [expr {($count + 7) / 8}]
    incr levels
  }
  return $levels
}

set core_net [[$block findBTerm clk_core] getNet]
set core_loads [strip_buffers $core_net]
set gates {}
set ungated {}
foreach iterm $core_loads {
  if {[regexp {^sg13g2_(slgcp|lgcp)_} [[[$iterm getInst] getMaster] getName]]} {
    lappend gates [$iterm getInst]
  } else {
    lappend ungated $iterm
  }
}

set gate_loads {}
set depth 1
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  set loads [strip_buffers $net]
  foreach iterm $loads {
    if {[clock_cell [$iterm getInst]]} {
      error "tree_part.tcl: clock cell [[$iterm getInst] getName] below [$gate getName]"
    }
  }
  dict set gate_loads $gate $loads
  set depth [expr {max($depth, [levels_for [llength $loads]])}]
}
foreach gate $gates {
  cluster_levels [[$gate findITerm GCLK] getNet] [dict get $gate_loads $gate] $depth
}

# Trunk
# The gates and the ungated flops' leaves hang on a star from buffers
# beside the pin, so that each wire runs straight to its load. A trunk
# built like the branches, with buffers at the middle of their loads,
# sent the ungated flops 400 um south and back (run 36). The branch
# balance below pads the nearer loads.
# Each ungated leaf gets a chain of buffers beside it in place of the
# gate and the levels that the gated flops pass.
set trunk_loads [lmap gate $gates {$gate findITerm CLK}]
if {[llength $ungated]} {
  foreach leaf [cluster_levels $core_net $ungated 1] {
    lassign [pin_xy $leaf] x y
    for {set level 0} {$level <= $depth} {incr level} {
      insert_buffer -net [$core_net getName] -load_pins [sta_pin $leaf] -buffer_cell sg13g2_buf_4 \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_core_chain -net_name clock_core_chain_net
      set leaf [[[[$leaf getNet] getFirstOutput] getInst] findITerm A]
    }
    lappend trunk_loads $leaf
  }
}
set pin_box [[lindex [$core_net getBTerms] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set root_y [expr {[$pin_box yMin] / double($dbu) - 10.0}]
set items [lmap iterm $trunk_loads {list {*}[pin_xy $iterm] $iterm}]
foreach group [position_groups $items 8] {
  set pins [lmap item $group {lindex $item 2}]
  insert_buffer -net [$core_net getName] -load_pins [lmap iterm $pins {sta_pin $iterm}] \
    -buffer_cell sg13g2_buf_16 -location [list $root_x $root_y] \
    -buffer_name clock_core_star -net_name clock_core_star_net
}
insert_buffer -net [$core_net getName] -buffer_cell sg13g2_buf_16 -location [list $root_x $root_y] \
  -buffer_name clock_core_root -net_name clock_core_root_net
repair_clock_nets -max_wire_length 400
puts "tree_part: clk_core rebuilt, [llength $gates] gates, $depth levels below each"

# ------------------------------------------------------------------
# Fanout
# ------------------------------------------------------------------

# The builder's H-tree can leave more than eight branch buffers on one
# net (16 on clknet_0_capture_write_clk_regs in run 24), and the fanout
# limit holds on clock nets too. Such loads are split by position into
# groups of eight, each behind a copy of the net's driver.
set group_size 8
set splits 0
foreach net [clock_nets] {
  set loads [net_loads $net]
  set driver [$net getFirstOutput]
  if {[llength $loads] <= $group_size || $driver eq "NULL"} {
    continue
  }
  set cell [[[$driver getInst] getMaster] getName]
  if {![string match sg13g2_buf_* $cell]} {
    set cell sg13g2_buf_16
  }
  set sorted [lsort -integer -index 0 [lmap iterm $loads {list {*}[[$iterm getInst] getLocation] $iterm}]]
  set groups [expr {([llength $sorted] + $group_size - 1) / $group_size}]
  set size [expr {([llength $sorted] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $sorted]} {incr first $size} {
    set group [lmap load [lrange $sorted $first [expr {$first + $size - 1}]] {lindex $load 2}]
    lassign [center $group] x y
    insert_buffer -net [$net getName] -load_pins [lmap iterm $group {sta_pin $iterm}] -buffer_cell $cell \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_split -net_name clock_split_net
    incr splits
  }
}
puts "tree_part: $splits split buffers"

# ------------------------------------------------------------------
# Leaf slew
# ------------------------------------------------------------------

# The register trees of the ungated and macro-split nets were built
# without cluster buffers, and some leaves sit 300 to 500 um from their
# flops (0.158 ns on u_playback/slot_reg[1]/CLK in run 24). A leaf whose
# flops see more than the slew limit is moved to the middle of its flops.
set leaf_slew_limit 0.10
estimate_parasitics -placement
set moved 0
foreach net [clock_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set loads [net_loads $net]
  set worst 0.0
  foreach iterm $loads {
    if {[clock_cell [$iterm getInst]]} {
      set worst -1
      break
    }
    set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
  }
  if {$worst > $leaf_slew_limit} {
    [$driver getInst] setLocation {*}[center $loads]
    incr moved
  }
}
puts "tree_part: $moved leaf buffers moved to their flops"

# ------------------------------------------------------------------
# Branch balance
# ------------------------------------------------------------------

# The builder balances the gated branches against the ungated ones from
# its own delay model, which left 0.58 ns of clk_core and 0.74 ns of
# clk_mon flop skew at this stage in run 24. Every clock cell's cone of
# flops is timed, and each cone whose earliest flop is more than the
# target ahead of the clock's latest flop gets one buffer per round at
# its input, as long as its latest flop stays a step (0.15 ns, a little
# more than the buffer) behind the latest. Only
# the highest such cell on a path is padded in a round. Padding whole
# branches at their gate alone (run 36) left 0.37 ns inside one gate's
# branch and 0.81 ns of routed skew. The tree is legalized first,
# because legalization alone moved arrivals by about 0.1 ns. The routed
# skew came out 0.32 ns above the target of 0.30 in run 35, so clk_core
# is balanced to 0.15 ns here.
set_placement_padding -global -left 1 -right 1
detailed_placement

set balance_target {clk_core 0.15 clk_mon 0.20}
set delay_cell     sg13g2_buf_2
set delay_step     0.15
set rounds         8

# Latest arrival of the active edge at a flop, in ns from its source edge
proc flop_arrival {pin} {
  set late ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) ([\^v]) \(clock prop\)} [$path tag] -> clock edge]} {
      set source [expr {$edge eq "^" ? "rise" : "fall"}]
      set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $source]}]]
      if {$late eq "" || $time > [lindex $late 1]} {
        set late [list $clock $time]
      }
    }
  }
  $paths finish
  return $late
}

# Flop clock pins, each with its chain of clock cells up to the root
proc flop_chains {} {
  set chains {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [[$pin instance] liberty_cell] is_memory]} {
      continue
    }
    set chain {}
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL" && [clock_cell [$driver getInst]]} {
      lappend chain [$driver getInst]
      set net [[clock_input [$driver getInst]] getNet]
    }
    dict set chains $pin $chain
  }
  return $chains
}

set added 0
for {set round 0} {$round < $rounds} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set chains [flop_chains]

  # Window of each cell's cone, and the latest flop of each clock
  set windows {}
  set latest {}
  set clock_of {}
  dict for {pin chain} $chains {
    set arrival [flop_arrival $pin]
    if {$arrival eq ""} {
      continue
    }
    lassign $arrival clock time
    if {![dict exists $latest $clock] || $time > [dict get $latest $clock]} {
      dict set latest $clock $time
    }
    foreach inst $chain {
      if {![dict exists $windows $inst]} {
        dict set windows $inst [list $time $time]
        dict set clock_of $inst $clock
      }
      lassign [dict get $windows $inst] early late
      dict set windows $inst [list [expr {min($early, $time)}] [expr {max($late, $time)}]]
    }
  }

  # Early cones, the highest on each path
  set early_cells {}
  dict for {inst window} $windows {
    set clock [dict get $clock_of $inst]
    lassign $window early late
    set limit [expr {[dict get $latest $clock] - [dict get $balance_target $clock]}]
    if {$early < $limit && $late + $delay_step <= [dict get $latest $clock]} {
      dict set early_cells $inst 1
    }
  }
  set padded {}
  dict for {pin chain} $chains {
    set highest ""
    foreach inst $chain {
      if {[dict exists $early_cells $inst]} {
        set highest $inst
      }
    }
    if {$highest ne ""} {
      dict set padded $highest 1
    }
  }
  foreach inst [dict keys $padded] {
    set input [clock_input $inst]
    lassign [$inst getLocation] x y
    insert_buffer -net [[$input getNet] getName] -load_pins [sta_pin $input] -buffer_cell $delay_cell \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_delay -net_name clock_delay_net
    incr added
  }
  puts [format "tree_part: round %d, %d cones padded, latest %s" $round [dict size $padded] $latest]
  if {[dict size $padded] == 0} {
    break
  }
}
puts "tree_part: $added delay buffers"
