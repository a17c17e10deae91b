# ------------------------------------------------------------------
# handoff_spef.tcl : parasitics of a routed level at one corner
# ------------------------------------------------------------------

source flow/parasitics.tcl

# read_corner_parasitics writes its scaled copy beside the file it is
# given, reads it and deletes it. Given a link in the hand-off folder,
# it writes the copy there, and the copy is kept in place of being read.
set nominal [file rootname $::env(SPEF_OUT)]_nominal.spef
file delete $nominal
file link -symbolic $nominal [file normalize $::env(SPEF_IN)]

proc read_spef {file} {
  file rename -force $file $::env(SPEF_OUT)
}
read_corner_parasitics $nominal
file delete $nominal

if {![file exists $::env(SPEF_OUT)] || [file size $::env(SPEF_OUT)] == 0} {
  utl::error FLW 21 "no parasitics written for corner $::env(CORNERS)"
}
set stream [open $::env(SPEF_OUT)]
set header [read $stream 2000]
close $stream
if {![regexp -line {^\*C_UNIT .*$} $header unit]} {
  utl::error FLW 22 "$::env(SPEF_OUT) has no capacitance unit"
}
puts "handoff_spef.tcl: $::env(CORNERS) corner, $unit"
