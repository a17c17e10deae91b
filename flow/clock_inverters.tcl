# ------------------------------------------------------------------
# clock_inverters.tcl : branches below clock inverters
# ------------------------------------------------------------------

# Falling-edge registers are mapped to rising-edge flops behind one
# inverter, and the tree builder stops at that inverter. In run 14 one
# sg13g2_inv_1 drove the 24 falling-edge monitor flops at 2.5 ns of
# slew. Each such inverter is sized up and its flops are split into
# groups by position, each behind its own buffer. The monitor flops
# stand in a 900 um column, so groups of six are used to keep their
# clock slew under 0.12 ns.
#
# The builder hangs the inverter on a leaf of the gated tree, so the
# inverter and its branch buffers came two stages after the other
# registers (0.5 to 0.7 ns of clk_mon skew in run 24). The inverter is
# fed two buffer levels higher and placed among its flops instead.

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set group_size 8
set branch_size 6
set branches   0
set lift       2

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

  # Feed from higher up the tree
  set input [$inst findITerm A]
  for {set level 0} {$level < $lift} {incr level} {
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set feed [[[$driver getInst] findITerm A] getNet]
    $input disconnect
    $input connect $feed
  }

  # Groups along the longer side of the flops' spread
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$height > $width ? 1 : 0}]
  set sinks  [lsort -integer -index $axis $sinks]

  # The median keeps the inverter beside its flops when a few of them
  # lie across the SRAM stack.
  replace_cell [get_cells [$inst getName]] sg13g2_inv_8
  set middle [expr {[llength $sinks] / 2}]
  $inst setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
  for {set first 0} {$first < [llength $sinks]} {incr first $branch_size} {
    set group [lrange $sinks $first [expr {$first + $branch_size - 1}]]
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
    insert_buffer -net [$net getName] -load_pins $pins -buffer_cell sg13g2_buf_16 \
      -location [list $x $y] -buffer_name clock_branch -net_name clock_branch_net
    incr branches
  }
  puts "clock_inverters: [$inst getName] drives [llength $sinks] flops in [expr {([llength $sinks] + $branch_size - 1) / $branch_size}] branches"
}
puts "clock_inverters: $branches branch buffers"
