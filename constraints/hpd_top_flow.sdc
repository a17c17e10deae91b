# ------------------------------------------------------------------
# hpd_top_flow.sdc : top implementation constraints
# ------------------------------------------------------------------

source constraints/hpd_top_common.sdc

# ------------------------------------------------------------------
# clk_core budgets against every register
# ------------------------------------------------------------------

# The port budgets count from the clock's mean arrival over all the
# block's registers, most of which lie in the partitions. Their views
# hide those registers, so core_reference is the top register nearest
# the mean of the top's own, and at the fast corner the mean over all
# lies later (0.055 ns on run 53's database). The flow moves the
# clk_core budgets by the largest offset between the two at any corner,
# in the direction that tightens them. Each partition adds its register
# count and mean latency from its views (flow/views.tcl) at the arrival
# on its clk_core pin. Those latencies are extracted, so the offset is
# taken only once the top's wires carry parasitics. On bare cells it
# read several times too large.
set wired 0
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated [sta::redirect_string_end]
  set wired [expr {[est::have_estimated_parasitics] || ![regexp -line {^ clk_core$} $unannotated]}]
}

if {$wired} {
  set reference_vertex [lindex [[lindex $core_reference end] vertices] 0]
  lassign [::clock_arrival::measure clk_core] name top_registers top_means
  set late_offset 0.0
  set early_offset 0.0
  dict for {corner top_mean} $top_means {
    set view_corner [expr {$corner in {slow typical fast} ? $corner : $::env(CORNERS)}]
    set handle [open [file join [file dirname $::env(PART_LATENCY)] clock_arrival_$view_corner.txt]]
    lassign [read $handle] partition_mean partition_count
    close $handle

    set count [dict size $top_registers]
    set total [expr {$count * $top_mean}]
    foreach pin [get_pins u_part*/clk_core] {
      set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_core $corner]
      set total [expr {$total + $partition_count * ($arrival + [sta::time_ui_sta $partition_mean])}]
      incr count $partition_count
    }
    set reference [dict get [::clock_arrival::at_vertex $reference_vertex rise] clk_core $corner]
    set offset [sta::time_sta_ui [expr {$total / $count - $reference}]]
    puts [format "clk_core budgets at %s: mean over all registers %+.3f ns from the reference" $corner $offset]
    set late_offset [expr {max($late_offset, $offset)}]
    set early_offset [expr {min($early_offset, $offset)}]
  }

  set_input_delay  {*}$core_reference -max [expr {3.4 + $late_offset}]  [get_ports fire*]
  set_input_delay  {*}$core_reference -min [expr {3.4 + $early_offset}] [get_ports fire*]
  set_output_delay {*}$core_reference -max [expr {3.0 - $early_offset}] [get_ports wave_out*]
  set_output_delay {*}$core_reference -min [expr {-0.3 - $late_offset}] [get_ports wave_out*]
  set_input_delay  {*}$core_reference -max [expr {1.0 + $late_offset}]  $scan_core
  set_input_delay  {*}$core_reference -min [expr {0.0 + $early_offset}] $scan_core
  set_output_delay {*}$core_reference -max [expr {1.0 - $early_offset}] $scan_core_out
  set_output_delay {*}$core_reference -min [expr {0.0 - $late_offset}]  $scan_core_out
}

# ------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------

# Hold from scan_en and test_mode is repaired in clk_core, on the chains
# and on the reset bypass, and is not checked against the unrelated
# clk_mon clocks.
set_input_delay {*}$core_reference -max 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_reference -min 0.0 [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}] -to [get_clocks {clk_mon0 clk_mon1 clk_mon2 clk_mon3}]

# Sign-off holds both controls by case analysis, so they are bounded
# here by the scan rule instead of the clk_core cycle. Each must reach
# every pin it drives within 10 ns of its port, the partitions' own
# trees included, which their arcs carry. The bound also counts setup
# time and uncertainty, and leaves about 2 ns for the extracted wires.
set_max_delay 8.5 -from [get_ports {scan_en test_mode}]

# The partitions' test_mode arcs run on through their reset trees to the
# recovery checks, which no repair at the top can shorten, while the
# scan rule ends at the bypass gates just inside the pins. Setup into
# those pins is left to the flat check, scripts/scan_controls.tcl.
set_false_path -setup -from [get_ports test_mode] -to [get_pins {u_part*/test_mode}]
