# ------------------------------------------------------------------
# scan_controls.tcl : scan_en and test_mode arrival, flat
# ------------------------------------------------------------------

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set level  hpd_top
set prefix controls
set suffix $corner
source [file join [file dirname [info script]] sta_design.tcl]

read_constraints [setting SDC constraints/hpd_top_shift.sdc]

# ------------------------------------------------------------------
# Controls as tester inputs
# ------------------------------------------------------------------

# The mode constraints hold both controls by case analysis, which hides
# their paths. Each is freed here and launched from a virtual clock of
# its own, so that an arrival tag names the port it came from.
set controls       {scan_en test_mode}
set scan_period    40.0
set tester_delay   10.0
set arrival_limit  20.0

unset_case_analysis [get_ports $controls]
foreach control $controls {
  create_clock -name tester_$control -period $scan_period
  set_input_delay $tester_delay -clock tester_$control [get_ports $control]
}
worst_slack -max

# ------------------------------------------------------------------
# Pins behind each control
# ------------------------------------------------------------------

# Leaf input pins that a port reaches through buffers, inverters and
# delay cells only. Antenna diodes are loads without a function.
proc pins_behind {port} {
  set found {}
  set queue [list [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue vertex]
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ne "wire"} {
        continue
      }
      set load [$edge to]
      set pin [$load pin]
      set cell [[$pin instance] liberty_cell]
      if {$cell ne "NULL" && $cell ne "" && ([$cell is_buffer] || [$cell is_inverter])} {
        set through [$load out_edge_iterator]
        while {[$through has_next]} {
          set arc [$through next]
          if {[$arc role] eq "combinational"} {
            lappend queue [$arc to]
          }
        }
        $through finish
      } elseif {$cell eq "NULL" || $cell eq "" || ![string match *antenna* [$cell name]]} {
        lappend found $pin
      }
    }
    $edges finish
  }
  return $found
}

proc ref_pin {pin} {
  set cell [[$pin instance] liberty_cell]
  set name [expr {$cell eq "NULL" || $cell eq "" ? "(no cell)" : [$cell name]}]
  return $name/[$pin port_name]
}

# Latest arrival at a pin launched by the given clock, or empty
proc latest_arrival {pin clock} {
  set latest ""
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 3] ne $clock} {
        continue
      }
      set time [sta::time_sta_ui [$path arrival]]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
    $paths finish
  }
  return $latest
}

# Scan enables of every scan flop and clock gate
set enable_pins {}
foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_sdf*" *] {
  lappend enable_pins [sta::find_pin [get_full_name $cell]/SCE]
}
foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_slgcp*" *] {
  lappend enable_pins [sta::find_pin [get_full_name $cell]/SCE]
}
puts "[key scan_enable_pins] [llength $enable_pins]"
if {[llength $enable_pins] == 0} {
  stop "no scan flop or clock gate found"
}

# ------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------

set report_file $sta_dir/controls_$corner.rpt
file delete $report_file

puts ""
puts [format "%-10s %-24s %6s %11s  %s" port "cell/pin" pins "latest (ns)" "at pin"]
foreach control $controls {
  set clock tester_$control
  set targets [pins_behind $control]
  dict set behind $control $targets
  set groups {}
  set worst ""
  set worst_pin ""
  set unreached 0
  foreach pin $targets {
    set group [ref_pin $pin]
    set time [latest_arrival $pin $clock]
    if {$time eq ""} {
      incr unreached
      continue
    }
    if {![dict exists $groups $group]} {
      dict set groups $group [list 0 $time [get_full_name $pin]]
    }
    lassign [dict get $groups $group] count latest name
    if {$time > $latest} {
      set latest $time
      set name [get_full_name $pin]
    }
    dict set groups $group [list [incr count] $latest $name]
    if {$worst eq "" || $time > $worst} {
      set worst $time
      set worst_pin $pin
    }
  }
  foreach group [lsort [dict keys $groups]] {
    lassign [dict get $groups $group] count time name
    puts [format "%-10s %-24s %6d %11.3f  %s" $control $group $count $time $name]
  }
  dict set summary $control [list [llength $targets] $unreached $worst $worst_pin]

  if {$worst_pin ne ""} {
    report_checks -from [get_ports $control] -through [get_pins [get_full_name $worst_pin]] \
      -path_delay max -format full -fields {slew cap fanout} -digits 3 >> $report_file
  }
}
puts ""

# Enables that scan_en does not reach, tied or driven from elsewhere
set reached [dict create]
foreach pin [dict get $behind scan_en] {
  dict set reached [get_full_name $pin] 1
}
set missing {}
foreach pin $enable_pins {
  if {![dict exists $reached [get_full_name $pin]]} {
    lappend missing [get_full_name $pin]
  }
}
foreach name [lrange $missing 0 9] {
  puts "  not behind scan_en: $name"
}

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

puts "[key report] $report_file"
check scan_en_reach [expr {[llength $missing] == 0}] \
  "[llength $missing] of [llength $enable_pins] scan enable pins not behind scan_en"
foreach control $controls {
  lassign [dict get $summary $control] count unreached worst worst_pin
  check ${control}_timed [expr {$count > 0 && $unreached == 0}] \
    "$count pins behind $control, $unreached without an arrival from it"
  if {$worst eq ""} {
    check ${control}_arrival 0 "no arrival from $control"
    continue
  }
  puts "[key ${control}_arrival_ns] [number $worst]"
  check ${control}_arrival [expr {$worst <= $arrival_limit}] \
    "[number $worst] <= $arrival_limit at [get_full_name $worst_pin] ([ref_pin $worst_pin])"
}

finish
