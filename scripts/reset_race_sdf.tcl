# ------------------------------------------------------------------
# reset_race_sdf.tcl : SDF of a netlist for the reset race sweep
# ------------------------------------------------------------------

foreach lib $::env(RACE_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(RACE_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(RACE_TOP)

# Without this the asynchronous clear arcs get no delay
set sta_preset_clear_arcs_enabled 1

# ------------------------------------------------------------------
# Parasitics, or ideal high-fanout nets
# ------------------------------------------------------------------

if {$::env(RACE_SPEF) ne ""} {
  read_spef $::env(RACE_SPEF)
}
foreach instance $::env(RACE_PART_INSTANCES) {
  read_spef -path $instance $::env(RACE_PART_SPEF)
}

# An unplaced netlist has no clock tree and no buffers on its reset and
# enable nets, so such a net would take its whole load on one cell. Its
# clock gates are taken as ideal, and other high-fanout drivers as a
# buffer tree of fixed delay, as synthesis timing does.
if {$::env(RACE_IDEAL)} {
  set fanout_limit $::env(RACE_FANOUT_LIMIT)
  set tree_delay   $::env(RACE_TREE_DELAY)
  set tree_slew    $::env(RACE_TREE_SLEW)
  set ideal        0
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    set cell [get_cells -of_objects $pin]
    set reference [get_property $cell ref_name]
    if {![string match sg13g2_* $reference] || [string match sg13g2_tie* $reference]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set clock_gate [string match sg13g2_slgcp* $reference]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {!$clock_gate && [llength $loads] <= $fanout_limit} {
      continue
    }
    set delay [expr {$clock_gate ? 0.0 : $tree_delay}]
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      catch {set_assigned_delay -cell -from $input -to $pin $delay}
    }
    set_assigned_transition $tree_slew $pin
    puts "reset_race_sdf: ideal [get_full_name $pin] $reference [llength $loads]"
    incr ideal
  }
  puts "reset_race_sdf: ideal drivers $ideal"
}

write_sdf -divider / -digits 4 -include_typ $::env(RACE_SDF)
puts "reset_race_sdf: wrote $::env(RACE_SDF)"
