# ------------------------------------------------------------------
# clock_inverters.tcl : branches below clock inverters
# ------------------------------------------------------------------

# Falling-edge registers are mapped to rising-edge flops behind one
# inverter, and the tree builder stops at that inverter. In run 14 one
# sg13g2_inv_1 drove the 24 falling-edge monitor flops at 2.5 ns of
# slew. Each such inverter is sized up and its flops are split into
# groups of eight by position, each behind its own buffer.

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set group_size 8
set branches   0

foreach inst [$block getInsts] {
  if {![string match sg13g2_inv_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $x $y [$iterm getInst]]
    }
  }
  if {[llength $sinks] <= $group_size} {
    continue
  }

  replace_cell [get_cells [$inst getName]] sg13g2_inv_4
  set sinks [lsort -integer -index 0 $sinks]
  for {set first 0} {$first < [llength $sinks]} {incr first $group_size} {
    set group [lrange $sinks $first [expr {$first + $group_size - 1}]]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink x y sink_inst
      lappend pins [get_pins [$sink_inst getName]/CLK]
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group] / double($dbu)}]
    set y [expr {$sum_y / [llength $group] / double($dbu)}]
    insert_buffer -net [$net getName] -load_pins $pins -buffer_cell sg13g2_buf_8 \
      -location [list $x $y] -buffer_name clock_branch -net_name clock_branch_net
    incr branches
  }
  puts "clock_inverters: [$inst getName] drives [llength $sinks] flops in [expr {([llength $sinks] + $group_size - 1) / $group_size}] branches"
}
puts "clock_inverters: $branches branch buffers"
