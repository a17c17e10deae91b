# ------------------------------------------------------------------
# place.tcl : global placement
# ------------------------------------------------------------------

read_db $::env(STAGE_IN)
source flow/timing.tcl

# Clock gates stay as the RTL placed them, and every flop stays the one
# scan flop that the chains and the scan checks expect.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
              sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1}
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# Ports get their own buffers, so every port that switches has a cell
# of known drive beside its pin.
buffer_ports

# In the partition the placer's own buffers are dropped, because their
# trees were rooted in one band and drove the other across the SRAMs
# (run 16). The next stage buffers the crossings and repairs each side.
set keep_buffers {}
if {$::env(DESIGN) eq "hpd_part"} {
  set keep_buffers {-keep_resize_below_overflow 0}
}
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 \
  {*}$keep_buffers

# A region only steers global placement. The legalizer would take it
# as a fence and refuse every other cell inside it, so it goes here.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

write_db $::env(STAGE_OUT)
