# ------------------------------------------------------------------
# sta_design.tcl : netlists, Liberty and parasitics for sta
# ------------------------------------------------------------------

# The sourcing script sets level (hpd_part or hpd_top), corner, prefix
# (the first word of every key it prints) and suffix (the last, or
# empty).

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set signoff_dir [setting SIGNOFF_DIR build/signoff]
set sta_dir     [setting STA_DIR build/own/sta]
set pdk_root    [setting PDK_ROOT /opt/pdk]
file mkdir $sta_dir

# ------------------------------------------------------------------
# Checks and results
# ------------------------------------------------------------------

set failures 0

proc key {name} {
  global prefix suffix
  return [join [concat $prefix $name $suffix] _]
}

proc check {name passed detail} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts "[key check_$name] [expr {$passed ? "PASS" : "FAIL"}] $detail"
}

proc stop {message} {
  puts "[key error] $message"
  puts "[key result] FAIL"
  exit 1
}

proc finish {} {
  global failures
  puts "[key failures] $failures"
  puts "[key result] [expr {$failures ? "FAIL" : "PASS"}]"
  exit [expr {$failures ? 1 : 0}]
}

proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set log [sta::redirect_string_end]
  if {$failed} {
    append log "\nError: $message"
  }
  return $log
}

# Prints the first lines of a long log and keeps the whole of it
proc excerpt {log name} {
  global sta_dir
  set lines [lsearch -all -inline -not -regexp [split $log \n] {^\s*$}]
  foreach line [lrange $lines 0 19] {
    puts $line
  }
  if {[llength $lines] > 20} {
    set file $sta_dir/[key $name].log
    set handle [open $file w]
    puts -nonewline $handle $log
    close $handle
    puts "... [expr {[llength $lines] - 20}] more lines in $file"
  }
}

proc number {value} {
  return [format "%.3f" $value]
}

# ------------------------------------------------------------------
# Clock arrival per pin
# ------------------------------------------------------------------

# Transitions at a register's clock pin that launch its outputs or
# time its inputs
proc active_transitions {pin} {
  set found {}
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q" setup}} {
      foreach arc [$edge timing_arcs] {
        set transition [$arc from_edge_name]
        if {$transition ni $found} {
          lappend found $transition
        }
      }
    }
  }
  $edges finish
  return $found
}

# {clock {early late}}: propagated arrival less the time of the clock
# edge that started it, over the given transitions at the pin
proc latencies {pin transitions} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach transition $transitions {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\d+ \S+ [\^v](?:min|max) (\S+) ([\^v]) \(clock prop\)} [$path tag] -> clock mark]} {
          continue
        }
        set source [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $source]}]]
        if {![dict exists $found $clock]} {
          dict set found $clock [list $time $time]
        }
        lassign [dict get $found $clock] early late
        if {$side eq "min"} {
          set early [expr {min($early, $time)}]
        } else {
          set late [expr {max($late, $time)}]
        }
        dict set found $clock [list $early $late]
      }
      $paths finish
    }
  }
  return $found
}

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

set kit $pdk_root/ihp-sg13g2/libs.ref
set cell_views  {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C}
set macro_views {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C}
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
            RM_IHPSG13_1P_64x64_c2_bm_bist  RM_IHPSG13_1P_256x48_c2_bm_bist}

if {![dict exists $cell_views $corner]} {
  stop "unknown corner $corner"
}
if {$level ni {hpd_part hpd_top}} {
  stop "unknown level $level"
}

# The cells are timed with the flow platform's Liberty, as sign-off
# times them, and the SRAMs with the kit's.
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lib
set libraries [list $platform/sg13g2_stdcell_[dict get $cell_views $corner].lib]
foreach macro $macros {
  lappend libraries $kit/sg13g2_sram/lib/${macro}_[dict get $macro_views $corner].lib
}

set levels [expr {$level eq "hpd_top" ? {hpd_part hpd_top} : {hpd_part}}]
set netlists {}
set parasitics {}
# An ECO of the top has a sign-off folder of its own
set top_run [setting TOP_SIGNOFF hpd_top]
foreach name $levels {
  set folder [expr {$name eq "hpd_top" ? $top_run : $name}]
  lappend netlists $signoff_dir/$folder/layout/final.v
  dict set parasitics $name $signoff_dir/$folder/parasitics/[dict get $cell_views $corner].spef
}

foreach file [concat $libraries $netlists [dict values $parasitics]] {
  if {![file readable $file]} {
    stop "missing $file"
  }
}

# ------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------

foreach library $libraries {
  read_liberty $library
}

set log [captured {
  foreach netlist $netlists {
    read_verilog $netlist
  }
  set ::linked [link_design -no_black_boxes $level]
}]
excerpt $log link
if {![info exists linked] || !$linked || [regexp {Warning|Error} $log]} {
  stop "$level does not link from [join $netlists {, }]"
}

# The top takes the partition as its netlist, never as the abstract.
set partitions {}
if {$level eq "hpd_top"} {
  foreach cell [get_cells -quiet -filter "ref_name == hpd_part" *] {
    if {![get_property $cell is_hierarchical]} {
      stop "[get_full_name $cell] is linked to a timing view, not to the partition netlist"
    }
    lappend partitions [get_full_name $cell]
  }
  set partitions [lsort $partitions]
  if {[llength $partitions] != 4} {
    stop "found [llength $partitions] hpd_part instances at the top, expected 4"
  }
}

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# A top net read after a partition replaces the partition's half of
# the same net, while a partition's port net read after the top joins
# the top's network, so the top comes first.
set log [captured {
  read_spef [dict get $parasitics $level]
  foreach partition $partitions {
    read_spef -path $partition [dict get $parasitics hpd_part]
  }
}]
excerpt $log spef
set spef_warnings [regexp -all -line {^(Warning|Error)} $log]
check spef_read [expr {$spef_warnings == 0}] "$spef_warnings warnings or errors reading [join [dict values $parasitics] {, }]"

# A driver without loads (an unused SRAM output, an unused input port)
# has nothing to annotate, so only drivers with a wire to a load count.
set log [captured {report_parasitic_annotation -report_unannotated}]
set unannotated {}
set group ""
set groups_seen 0
foreach line [split $log \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count group]} {
    incr groups_seen
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {$group eq ""} {
    stop "unparsed line in the annotation report: $line"
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    set port [get_ports -quiet $name]
    if {[llength $port] != 1} {
      stop "annotation report names $name, which is neither pin nor port"
    }
    set pin [sta::get_port_pin $port]
  }
  set loads 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr loads
      }
    }
    $edges finish
  }
  if {$loads > 0 || $group eq "partially unannotated"} {
    lappend unannotated $name
  }
}
if {$groups_seen != 2} {
  stop "annotation report not understood"
}
puts "[key unannotated_drivers] [llength $unannotated]"
foreach name [lrange $unannotated 0 9] {
  puts "  unannotated $name"
}
check spef_coverage [expr {[llength $unannotated] == 0}] "[llength $unannotated] drivers with loads but without parasitics"

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# With the tree flag set, the SDC's port budgets count from the mean
# register arrival of the propagated clocks, as they do after the tree.
proc read_constraints {sdc} {
  if {![file readable $sdc]} {
    stop "missing $sdc"
  }
  set ::clock_tree_built 1
  set log [captured [list source $sdc]]
  excerpt $log sdc
  set problems [regexp -all -line {^.*(Warning|Error|not found|no valid objects|matched no).*$} $log]
  check sdc_read [expr {$problems == 0}] "$problems warnings or errors reading $sdc"
  if {[llength [all_clocks]] == 0} {
    stop "$sdc defines no clock"
  }
  set_propagated_clock [all_clocks]

  # Path queries further on read arrivals that only a search fills in.
  worst_slack -max
  worst_slack -min
}
