# ------------------------------------------------------------------
# final.tcl : routed database, netlist, DEF and parasitics
# ------------------------------------------------------------------

read_db $::env(STAGE_IN)
source flow/timing.tcl
source flow/parasitics.tcl

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(SDC)

global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $::env(STAGE_OUT)
write_def $::env(LEVEL_DIR)/final.def
write_verilog $::env(LEVEL_DIR)/final.v

# ------------------------------------------------------------------
# Extraction and timing
# ------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $::env(LEVEL_DIR)/final.spef

# Parasitics extracted in the session reach only one corner, so the
# written file is read back for each.
read_corner_parasitics $::env(LEVEL_DIR)/final.spef

report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_antennas
