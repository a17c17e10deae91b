# ------------------------------------------------------------------
# place_detail.tcl : electrical repair and detailed placement
# ------------------------------------------------------------------

read_db $::env(STAGE_IN)
source flow/timing.tcl

# Clock gates stay as the RTL placed them, and every flop stays the one
# scan flop that the chains and the scan checks expect.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
              sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1}

# Nets across the partition's SRAM stack get their channel buffers
# first, so that each crosses once and the repairs buffer each side.
if {$::env(DESIGN) eq "hpd_part"} {
  source flow/channel_buffers.tcl
}

estimate_parasitics -placement
repair_design
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

write_db $::env(STAGE_OUT)
