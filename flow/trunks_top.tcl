# ------------------------------------------------------------------
# trunks_top.tcl : partition trunks and the nets for the tree builder
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc location {iterm} {
  upvar dbu dbu
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc driven_net {inst_name pin} {
  return [[[[ord::get_db_block] findInst $inst_name] findITerm $pin] getNet]
}

# ------------------------------------------------------------------
# Trunks: from each partition gate to its partition's clk_core pin
# ------------------------------------------------------------------

# Each trunk runs down from the gate to the band between the template
# SRAMs and the partitions, along it, and down to the pin. Every trunk
# has the same number of stages, so the inner ones differ from the
# outer ones only by wire, which the balancing after the tree trims.
set trunk_stages 8
set trunk_y [expr {([[[$block findInst u_part0] getBBox] yMax] / double($dbu)) + 70.0}]
for {set part 0} {$part < 4} {incr part} {
  set gate_name u_region_gates/u_rg_part$part/u_cell
  lassign [location [[$block findInst $gate_name] findITerm GCLK]] gate_x gate_y
  lassign [location [[$block findInst u_part$part] findITerm clk_core]] pin_x pin_y
  set legs [list [expr {$gate_y - $trunk_y}] [expr {abs($pin_x - $gate_x)}] [expr {$trunk_y - $pin_y}]]
  set length [expr {[lindex $legs 0] + [lindex $legs 1] + [lindex $legs 2]}]

  # stages from the pin back to the gate, each inserted at the gate's output
  for {set stage $trunk_stages} {$stage >= 1} {incr stage -1} {
    set distance [expr {5.0 + ($length - 25.0) * ($stage - 1) / double($trunk_stages - 1)}]
    if {$distance <= [lindex $legs 0]} {
      set point [list $gate_x [expr {$gate_y - $distance}]]
    } elseif {$distance <= [lindex $legs 0] + [lindex $legs 1]} {
      set along [expr {$distance - [lindex $legs 0]}]
      set step [expr {$pin_x < $gate_x ? -$along : $along}]
      set point [list [expr {$gate_x + $step}] $trunk_y]
    } else {
      set point [list $pin_x [expr {$trunk_y - ($distance - [lindex $legs 0] - [lindex $legs 1])}]]
    }
    set net [[driven_net $gate_name GCLK] getName]
    insert_buffer -net $net -buffer_cell sg13g2_buf_16 -location $point \
      -buffer_name trunk_part${part}_$stage -net_name trunk_part${part}_$stage
  }
  puts [format "trunks_top: u_part%d trunk %.0f um in %d stages" $part $length $trunk_stages]
}

# ------------------------------------------------------------------
# Nets that get a tree
# ------------------------------------------------------------------

# The trunks are built here, so the tree builder gets only the register
# nets. The clk_core tree also takes the regional gates, which move to
# the port once it is built.
set tree_nets [list clk_core [[driven_net u_region_gates/u_rg_top/u_cell GCLK] getName] hclk]
