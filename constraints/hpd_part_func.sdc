# ------------------------------------------------------------------
# hpd_part_func.sdc : partition functional mode
# ------------------------------------------------------------------

# Functional mode: every flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]

source constraints/hpd_part_common.sdc
