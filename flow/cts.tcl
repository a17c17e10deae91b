# ------------------------------------------------------------------
# cts.tcl : clock trees, then setup and hold repair
# ------------------------------------------------------------------

read_db $::env(STAGE_IN)
source flow/timing.tcl

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
              sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1}

# ------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------

# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters
# take at most 8 sinks.
set_wire_rc -clock -layer Metal4
set tree_options {-distance_between_buffers 100}
if {$::env(DESIGN) eq "hpd_top"} {
  source flow/trunks_top.tcl

  # The top's branches are matched after the tree by its own balancing,
  # so the builder inserts no delay of its own.
  set tree_options [list -clk_nets $tree_nets -distance_between_buffers 150 \
                      -no_insertion_delay -delay_buffer_derate 0]
}

clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -balance_levels -repair_clock_nets -dont_use_dummy_load {*}$tree_options

source flow/clock_inverters.tcl
if {$::env(DESIGN) eq "hpd_part"} {
  source flow/tree_part.tcl
}
set_placement_padding -global -left 1 -right 1
detailed_placement

# ------------------------------------------------------------------
# Constraints against the built tree
# ------------------------------------------------------------------

# Port budgets count from the mean register arrival, which the
# constraints take from the tree once it is marked built.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(SDC)
estimate_parasitics -placement

if {$::env(DESIGN) eq "hpd_top"} {
  source flow/balance_top.tcl
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  read_sdc $::env(SDC)
  estimate_parasitics -placement
}

report_clock_skew -digits 3
report_clock_min_period

# Nets that the tree's legalization or the placement repairs left
# across the SRAM stack get their channel buffers before the repairs.
if {$::env(DESIGN) eq "hpd_part"} {
  source flow/channel_buffers.tcl
  estimate_parasitics -placement
}

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

repair_design
repair_timing -setup -repair_tns 100 -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_db $::env(STAGE_OUT)
