# ------------------------------------------------------------------
# handoff_controls.tcl : small top view with or without control arcs
# ------------------------------------------------------------------

# CASE free writes the view as the view constraints leave the test
# controls, CASE false_path under a setup false path from both, which
# drops their setup arcs from the view.
set corner $::env(CORNER)
set suffix [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C} $corner]
read_liberty [string map [list slow_1p08V_125C $suffix] $::env(CELL_LIB_SLOW)]
read_verilog tests/cases/handoff_controls.v
link_design hpd_top

create_clock -name clk_core -period 7.5 [get_ports clk_core]
set_input_delay  -clock clk_core 0.0 [get_ports {rst_core_n scan_en test_mode scan_in data_in}]
set_output_delay -clock clk_core 1.0 [get_ports data_out]

if {$::env(CASE) eq "false_path"} {
  set_false_path -setup -from [get_ports {scan_en test_mode}]
} elseif {$::env(CASE) ne "free"} {
  error "handoff_controls.tcl: CASE is free or false_path, not $::env(CASE)"
}

file mkdir $::env(VIEW_DIR)
write_timing_model -library_name hpd_top -cell_name hpd_top $::env(VIEW_DIR)/hpd_top_$corner.lib
