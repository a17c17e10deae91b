# ------------------------------------------------------------------
# antenna_repair_top.tcl : antenna repair on the routed top
# ------------------------------------------------------------------

read_db $::env(STAGE_IN)
source flow/timing.tcl

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(SDC)

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock Metal3-$::env(TOP_LAYER)
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal4-$::env(TOP_LAYER) 0.15

# ------------------------------------------------------------------
# Repair rounds
# ------------------------------------------------------------------

# The ECO's one diode round can leave a net whose reroute keeps a long
# Metal3 run ahead of the diode (run 52: three sequencer nets at ratios
# 233 to 269). Each round here lets the repair hop layers as well as add
# diodes, and only the new cells are legalized.
set block [ord::get_db_block]
set round 0
while {[set violations [check_antennas]] > 0 && $round < 3} {
  incr round
  puts "antenna round $round: $violations nets"
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_antennas -iterations 1 -ratio_margin 20 -allow_congestion
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $::env(LEVEL_DIR)/reports/antenna_drc_$round.rpt -droute_end_iter 16 \
    -or_seed 42 -verbose 1
}
puts "antenna repair: $violations nets after $round rounds"

write_db $::env(STAGE_OUT)
