# ------------------------------------------------------------------
# handoff_abstract.tcl : LEF abstract of a routed level
# ------------------------------------------------------------------

read_db $::env(STAGE_IN)
write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)

# Obstructions over the whole die
# As in the placed partition's abstract, every occupied layer is
# obstructed out to the die edge, because the bloated obstructions stop
# short of the edges where the level's own routes run (M4.b in run 31).
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set outline [format "RECT  0 0 %g %g ;" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
set stream [open $::env(LEF_OUT)]
set text [read $stream]
close $stream
set start [string first "\n  OBS" $text]
if {$start < 0} {
  utl::error FLW 23 "no obstructions in $::env(LEF_OUT)"
}
set obstructions [regsub -all {RECT\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s*;} [string range $text $start end] $outline]
set stream [open $::env(LEF_OUT) w]
puts -nonewline $stream [string range $text 0 [expr {$start - 1}]]$obstructions
close $stream
