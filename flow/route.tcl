# ------------------------------------------------------------------
# route.tcl : global route, antennas, fill and detailed route
# ------------------------------------------------------------------

read_db $::env(STAGE_IN)
source flow/timing.tcl

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
              sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(SDC)

if {$::env(DESIGN) eq "hpd_top"} {
  source flow/antennas_top.tcl
}

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

# Metal2 carries most pin access, so it keeps the most room for the
# detailed router; the upper layers are left nearly whole.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock Metal3-$::env(TOP_LAYER)
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal4-$::env(TOP_LAYER) 0.15

# The overflow that remains after a bounded search is left to the
# detailed router, and the count stands in the stage's report.
global_route -congestion_report_file $::env(LEVEL_DIR)/reports/congestion.rpt -verbose \
  -congestion_iterations 15 -allow_congestion

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ------------------------------------------------------------------
# Repair on global-route parasitics
# ------------------------------------------------------------------

# Each repair moves or adds cells, so the moved nets are routed again
# incrementally before the next step reads their parasitics. Like the
# first global route, these leave any overflow to the detailed router.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(LEVEL_DIR)/reports/congestion_repair.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(LEVEL_DIR)/reports/congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

# Diodes at the gates of each long net, rerouted by the global router.
# The margin keeps nets that the detailed router lengthens under the
# kit's ratio.
repair_antennas -iterations 3 -ratio_margin 20 -allow_congestion
check_antennas

# ------------------------------------------------------------------
# Fill and detailed route
# ------------------------------------------------------------------

# Fill cells only: decap cells beside some cells break Metal1 spacing.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

detailed_route -output_drc $::env(LEVEL_DIR)/reports/route_drc.rpt -droute_end_iter 16 \
  -or_seed 42 -verbose 1

write_db $::env(STAGE_OUT)
