# ------------------------------------------------------------------
# hpd_top_view.sdc : constraints for the top's timing views
# ------------------------------------------------------------------

# The common constraints set a driving cell on every input, and
# write_timing_model would count it into every arc, the clock port's
# into each one. set_driving_cell is therefore stubbed out while the
# flow constraints are read, and the chip times its own drivers against
# the view.
rename set_driving_cell view_set_driving_cell
proc set_driving_cell {args} {}
try {
  source constraints/hpd_top_flow.sdc
} finally {
  rename set_driving_cell {}
  rename view_set_driving_cell set_driving_cell
}

# Test controls
# The chip times scan_en and test_mode into the block in its shift mode,
# so the views must carry their setup arcs. write_timing_model writes no
# setup arc for an input under a setup false path, so every setup
# exception of the flow on the two ports is taken off here.
unset_path_exceptions -setup -from [get_ports {scan_en test_mode}]
