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
# clk_mon flop skew at this stage in run 24. Each branch (the flops
# below one clock gate or inverter, or below no gate at all) is timed,
# and every branch whose earliest flop is more than the target ahead of
# the clock's latest flop gets one buffer per round at the top of its
# own subtree, as long as its latest flop stays behind the latest. The
# tree is legalized first, because legalization alone moved branch
# arrivals by about 0.1 ns.
set_placement_padding -global -left 1 -right 1
detailed_placement

set balance_target {clk_core 0.30 clk_mon 0.20}
set delay_cell     sg13g2_buf_2
set delay_step     0.10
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

# Flop clock pins, with their chain of clock cells up to the port
set flops {}
set chains {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL" && [clock_cell [$driver getInst]]} {
    lappend chain [$driver getInst]
    set net [[clock_input [$driver getInst]] getNet]
  }
  dict set chains $iterm $chain
  if {![get_property [[$pin instance] liberty_cell] is_memory]} {
    dict set flops $iterm $pin
  }
}

proc branch_of {chain} {
  foreach inst $chain {
    if {[regexp {^sg13g2_(inv|slgcp|lgcp)_} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
  }
  return port
}

# Cells whose whole sink cone is one branch's flops
set cones {}
dict for {iterm chain} $chains {
  foreach inst $chain {
    dict lappend cones $inst $iterm
  }
}
set tops {}
dict for {iterm pin} $flops {
  set chain [dict get $chains $iterm]
  set branch [branch_of $chain]
  set top ""
  foreach inst $chain {
    set pure 1
    foreach sink [dict get $cones $inst] {
      if {![dict exists $flops $sink] || [branch_of [dict get $chains $sink]] ne $branch} {
        set pure 0
        break
      }
    }
    if {!$pure} {
      break
    }
    set top $inst
  }
  if {$top ne ""} {
    dict set tops $branch $top 1
  }
}

set added 0
for {set round 0} {$round < $rounds} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set windows {}
  set latest {}
  dict for {iterm pin} $flops {
    set arrival [flop_arrival $pin]
    if {$arrival eq ""} {
      continue
    }
    lassign $arrival clock time
    set key [list $clock [branch_of [dict get $chains $iterm]]]
    if {![dict exists $windows $key]} {
      dict set windows $key [list $time $time]
    }
    lassign [dict get $windows $key] early late
    dict set windows $key [list [expr {min($early, $time)}] [expr {max($late, $time)}]]
    if {![dict exists $latest $clock] || $time > [dict get $latest $clock]} {
      dict set latest $clock $time
    }
  }
  set padded 0
  dict for {key window} $windows {
    lassign $key clock branch
    lassign $window early late
    set limit [expr {[dict get $latest $clock] - [dict get $balance_target $clock]}]
    if {$early >= $limit || $late + $delay_step > [dict get $latest $clock] || ![dict exists $tops $branch]} {
      continue
    }
    foreach inst [dict keys [dict get $tops $branch]] {
      set input [clock_input $inst]
      lassign [$inst getLocation] x y
      insert_buffer -net [[$input getNet] getName] -load_pins [sta_pin $input] -buffer_cell $delay_cell \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_delay -net_name clock_delay_net
      incr added
      incr padded
    }
    puts [format "tree_part: round %d %s %s flops %.3f to %.3f, latest %.3f" \
            $round $clock $branch $early $late [dict get $latest $clock]]
  }
  if {$padded == 0} {
    break
  }
}
puts "tree_part: $added delay buffers"
