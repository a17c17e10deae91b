# ------------------------------------------------------------------
# handoff_check.tcl : port timing of the top, netlist or Liberty
# ------------------------------------------------------------------

# CHECK_MODE full:      routed netlist, extracted parasitics, func SDC
# CHECK_MODE budgets:   routed netlist, parasitics, port-referenced SDC
# CHECK_MODE liberty:   wrapper around the hand-off view, in sta
set mode $::env(CHECK_MODE)
set out [open $::env(CHECK_OUT) w]

proc emit {args} {
  puts $::out [join $args \t]
}

proc ns {seconds} {
  format %.4f [expr {$seconds * 1e9}]
}

# ------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------

if {$mode eq "liberty"} {
  read_liberty $::env(CELL_LIB)
  read_liberty $::env(VIEW)
  read_verilog $::env(WRAPPER)
  link_design hpd_wrap
  read_sdc $::env(SDC)
} else {
  read_db $::env(STAGE_IN)
  if {$mode eq "full"} {
    set ::clock_tree_built 1
  }
  source flow/timing.tcl
  read_spef $::env(SPEF)
  foreach lib [get_libs *] {
    emit library [get_property $lib filename]
  }
}

set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1

# ------------------------------------------------------------------
# Reference pins of the port budgets
# ------------------------------------------------------------------

# The early and late clock arrival at each reference pin, from which the
# budgets are counted, at the corner of the session
if {$mode eq "full"} {
  sta::worst_slack_cmd max
  write_sdc -no_timestamp -digits 6 $::env(CHECK_SDC)
  set stream [open $::env(CHECK_SDC)]
  set pins [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $stream]]]
  close $stream
  foreach reference $pins {
    regexp {\{([^\}]+)\}} $reference -> name
    set vertex [lindex [[get_pins $name] vertices] 0]
    foreach side {min max} {
      set arrival($side) ""
      dict for {key time} [::clock_arrival::edges $vertex rise $side] {
        set arrival($side) [ns $time]
        set clock [lindex $key 0]
      }
      if {$arrival($side) eq ""} {
        utl::error FLW 31 "no clock arrival at reference pin $name"
      }
    }
    emit reference $name $clock $arrival(min) $arrival(max)
  }
}

# ------------------------------------------------------------------
# Port slacks and clock-to-output
# ------------------------------------------------------------------

# Each session keeps only the path ends of its last search, so every
# figure is read before the next search.
proc worst {side args} {
  set worst none
  foreach end [sta::find_timing_paths -path_delay $side {*}$args] {
    set value [ns [$end slack]]
    if {$worst eq "none" || $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

proc arrival {port side} {
  set ends [sta::find_timing_paths -to $port -path_delay $side]
  if {[llength $ends] == 0} {
    return none
  }
  return [ns [[lindex $ends 0] data_arrival_time]]
}

foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output} || [llength [get_clocks -quiet $name]] > 0} {
    continue
  }
  set along [expr {$direction eq "input" ? "-from" : "-to"}]
  emit port $name $direction [worst max $along $port] [worst min $along $port]
  if {[regexp {^(wave_out|hrdata)\[} $name]} {
    emit output $name [arrival $port max] [arrival $port min]
  }
}

emit end
close $out
