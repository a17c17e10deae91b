# ------------------------------------------------------------------
# abstract.tcl : partition LEF and placed timing view
# ------------------------------------------------------------------

# Only the slow corner is loaded in this session, so the view carries
# the slow clock-to-output and setup of every port.
read_db $::env(STAGE_IN)
source flow/timing.tcl

estimate_parasitics -placement

# The reset ports carry no input delay in the partition's constraints,
# so the view would give them no check and the top could not bound the
# reset nets. Referencing each to its clock gives them recovery and
# removal arcs at the synchronizers.
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_mon  [get_ports rst_mon_n]

write_timing_model -library_name hpd_part -cell_name hpd_part $::env(LEVEL_DIR)/hpd_part_place.lib
write_abstract_lef -bloat_occupied_layers $::env(LEVEL_DIR)/hpd_part_place.lef

# Obstructions over the whole die
# The bloated obstructions stop 4.8 um short of the west and east edges,
# where the partition's own routes run between core and die edge. The
# top routed a clock net there on Metal4, 0.08 um from a partition wire
# (M4.b in run 31's sign-off), so every obstruction is widened to the die.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set outline [format "RECT  0 0 %g %g ;" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
set stream [open $::env(LEVEL_DIR)/hpd_part_place.lef]
set text [read $stream]
close $stream
set start [string first "\n  OBS" $text]
if {$start < 0} {
  error "abstract.tcl: no obstructions in the partition's LEF"
}
set obstructions [regsub -all {RECT\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s*;} [string range $text $start end] $outline]
set stream [open $::env(LEVEL_DIR)/hpd_part_place.lef w]
puts -nonewline $stream [string range $text 0 [expr {$start - 1}]]$obstructions
close $stream

set ::env(VIEW) $::env(LEVEL_DIR)/hpd_part_place.lib
source flow/view_resets.tcl
