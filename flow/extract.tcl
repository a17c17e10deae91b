# ------------------------------------------------------------------
# extract.tcl : parasitics of a routed database
# ------------------------------------------------------------------

read_db $::env(EXTRACT_IN)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_OUT)
