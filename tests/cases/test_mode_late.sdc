# ------------------------------------------------------------------
# test_mode_late.sdc : top shift mode, test_mode 12 ns late
# ------------------------------------------------------------------

source constraints/hpd_top_shift.sdc

# The wire from the test_mode pin to its first buffers takes 12 ns, as
# an open or resistive route would, so the reset bypasses switch late.
set first_loads {}
foreach pin [get_fanout -from [get_ports test_mode] -flat -pin_levels 1 -trace_arcs all] {
    if {[get_full_name $pin] ne "test_mode"} {
        lappend first_loads $pin
    }
}
if {[llength $first_loads] == 0} {
    error "test_mode drives no pin"
}
set_assigned_delay -net -max -from [get_ports test_mode] -to $first_loads 12.0
