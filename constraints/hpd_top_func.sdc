# ------------------------------------------------------------------
# hpd_top_func.sdc : top functional mode
# ------------------------------------------------------------------

# Functional mode: every flop takes its functional input and every
# regional clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]

source constraints/hpd_top_common.sdc
