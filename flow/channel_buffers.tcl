# ------------------------------------------------------------------
# channel_buffers.tcl : repeaters for nets across the SRAM stack
# ------------------------------------------------------------------

# No vertical layer crosses u_wave1 and u_capture, so a net with pins
# above and below them must run through the east channel. The global
# router searches near each net's bounding box and, in run 16, took 59
# such nets straight over the SRAMs instead. Each of them now gets a
# buffer in the channel that drives its loads on the far side, so that
# every net left lies on one side or starts in the channel.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {round($::env(MACRO_HALO) * $dbu)}]

set wave1   [[$block findInst u_wave1/u_macro] getBBox]
set capture [[$block findInst u_capture/u_macro] getBBox]
set south_limit   [expr {([$wave1 yMin] + [$wave1 yMax]) / 2}]
set north_limit   [expr {([$capture yMin] + [$capture yMax]) / 2}]
set channel_west  [expr {max([$wave1 xMax], [$capture xMax]) + $halo}]
set channel_east  [expr {[[$block getCoreArea] xMax] - $halo}]
set south_mouth   [expr {[$wave1 yMin] - 2 * $halo}]
set north_mouth   [expr {[$capture yMax] + 2 * $halo}]

proc stack_side {x y} {
  global south_limit north_limit channel_west
  if {$x >= $channel_west} {
    return channel
  }
  if {$y < $south_limit} {
    return south
  }
  if {$y > $north_limit} {
    return north
  }
  return channel
}

proc pin_side {box} {
  return [stack_side [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set clock_pins {CLK A_CLK B_CLK}
set crossings {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver_side ""
  set far_loads {}
  set sides {}
  set clocked 0
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $clock_pins [[$iterm getMTerm] getName]] >= 0} {
      set clocked 1
      break
    }
    set side [pin_side [$iterm getBBox]]
    if {[$iterm isOutputSignal]} {
      set driver_side $side
    } else {
      lappend sides [list $side [$iterm getInst] [$iterm getMTerm]]
    }
  }
  if {$clocked} {
    continue
  }
  foreach bterm [$net getBTerms] {
    set side [pin_side [$bterm getBBox]]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver_side $side
    } else {
      lappend sides [list $side "" $bterm]
    }
  }
  if {$driver_side ni {north south}} {
    continue
  }
  set far_side [expr {$driver_side eq "north" ? "south" : "north"}]
  foreach load $sides {
    lassign $load side inst term
    if {$side eq $far_side} {
      lappend far_loads $load
    }
  }
  if {[llength $far_loads] > 0} {
    lappend crossings [list [$net getName] $far_loads]
  }
}

# Buffer at the channel's mouth on the far side for each crossing
# net's far loads, spread across the channel's width. A buffer tree
# that the repairs build from it then stays in the far band. The clock
# tree stage runs this again, so names continue from the last buffer of
# the placement stage.
set count 0
set index 0
foreach crossing $crossings {
  while {[$block findInst channel_buffer_$index] ne "NULL"} {
    incr index
  }
  lassign $crossing net_name far_loads
  set pins {}
  foreach load $far_loads {
    lassign $load side inst term
    if {$inst eq ""} {
      lappend pins [get_ports [$term getName]]
    } else {
      lappend pins [get_pins [$inst getName]/[$term getName]]
    }
  }
  lassign [lindex $far_loads 0] far_side
  set x [expr {$channel_west + ($count * 7 * $dbu) % ($channel_east - $channel_west)}]
  set y [expr {$far_side eq "south" ? $south_mouth : $north_mouth}]
  insert_buffer -net $net_name -load_pins $pins -buffer_cell sg13g2_buf_4 \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name channel_buffer_$index -net_name channel_net_$index
  incr count
}
puts "channel_buffers: $count nets across the SRAM stack buffered in the channel"
