# ------------------------------------------------------------------
# hpd_top_view.sdc : constraints for the top's timing views
# ------------------------------------------------------------------

# Test controls stay free, as in the flow, so the views keep the scan
# arcs that the chip's shift mode times.
#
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
