# ------------------------------------------------------------------
# hpd_top_common.sdc : top clocks, port budgets and crossings
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl
source constraints/ocv.sdc

# The partitions are timed by views of their routed database, one
# corner each. write_timing_model leaves every derate out, so their delay
# arcs take the same 5% as any cell above. Their setup and hold checks
# carry no derate of the clock and data paths inside the partition, which
# the top's hold margin covers (flow/eco.tcl). Before the partition is
# routed, its placed view stands for every corner, and its arcs take 10%.
foreach library [get_libs -quiet *] {
    if {[string match *hpd_part_place.lib [get_property $library filename]]} {
        set_timing_derate -early 0.90 -cell_delay [get_lib_cells [get_name $library]/hpd_part]
        set_timing_derate -late  1.10 -cell_delay [get_lib_cells [get_name $library]/hpd_part]
    }
}

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name clk_core -period  7.5 [get_ports clk_core]
create_clock -name hclk     -period 25.0 [get_ports hclk]
foreach p {0 1 2 3} {
    create_clock -name clk_mon$p -period 20.0 [get_ports clk_mon$p]
}

set_clock_uncertainty -setup 0.225 [get_clocks clk_core]
set_clock_uncertainty -setup 0.750 [get_clocks hclk]
set_clock_uncertainty -setup 0.600 [get_clocks clk_mon*]
set_clock_uncertainty -hold  0.050 [all_clocks]

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set core_reference [at_mean_arrival clk_core]
set ahb_reference  [at_mean_arrival hclk]

# ------------------------------------------------------------------
# clk_core: fire strobes and waveform out
# ------------------------------------------------------------------

set_input_delay  {*}$core_reference -max  3.4 [get_ports fire*]
set_input_delay  {*}$core_reference -min  3.4 [get_ports fire*]

set_output_delay {*}$core_reference -max  3.0 [get_ports wave_out*]
set_output_delay {*}$core_reference -min -0.3 [get_ports wave_out*]

# ------------------------------------------------------------------
# clk_mon0 to clk_mon3: monitor ADC data, against the clock pin
# ------------------------------------------------------------------

foreach p {0 1 2 3} {
    set_input_delay -clock clk_mon$p -max 8.0 [get_ports mon${p}_data*]
    set_input_delay -clock clk_mon$p -min 1.0 [get_ports mon${p}_data*]
}

# ------------------------------------------------------------------
# hclk: AHB-Lite slave
# ------------------------------------------------------------------

set ahb_inputs  [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]

set_input_delay  {*}$ahb_reference -max 13.75 $ahb_inputs
set_input_delay  {*}$ahb_reference -min 13.75 $ahb_inputs
set_output_delay {*}$ahb_reference -max 12.50 $ahb_outputs
set_output_delay {*}$ahb_reference -min  0.00 $ahb_outputs

# hresetn rises between 2.0 and 13.75 ns after an hclk edge at the pins,
# within the window of the other AHB inputs, and the AHB side uses it
# unsynchronized.
# The registers' mean arrival lies up to 1.5 ns after the pin, so the
# minimum is taken that much earlier.
set_input_delay  {*}$ahb_reference -max 13.75 [get_ports hresetn]
set_input_delay  {*}$ahb_reference -min  0.5 [get_ports hresetn]

# ------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------
# Static in functional mode. scan_in[p] and scan_out[p] run up to about
# 3 mm to partition p, which keeps 4.0 ns of its own, so the pins get
# 1.0 ns. clk_mon0 to clk_mon3 clock no top register, so the monitor
# chains count from their clock pins.

set scan_core [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[8]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[8]}]

set_input_delay  {*}$core_reference -max 1.0 $scan_core
set_input_delay  {*}$core_reference -min 0.0 $scan_core
set_output_delay {*}$core_reference -max 1.0 $scan_core_out
set_output_delay {*}$core_reference -min 0.0 $scan_core_out

foreach p {0 1 2 3} {
    set chain [expr {4 + $p}]
    set_input_delay  -clock clk_mon$p -max 1.0 [get_ports "scan_in\[$chain\]"]
    set_input_delay  -clock clk_mon$p -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay -clock clk_mon$p -max 1.0 [get_ports "scan_out\[$chain\]"]
    set_output_delay -clock clk_mon$p -min 0.0 [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$ahb_reference -max 1.0 [get_ports {scan_in[9]}]
set_input_delay  {*}$ahb_reference -min 0.0 [get_ports {scan_in[9]}]
set_output_delay {*}$ahb_reference -max 1.0 [get_ports {scan_out[9]}]
set_output_delay {*}$ahb_reference -min 0.0 [get_ports {scan_out[9]}]

# ------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------

# rst_core_n and rst_mon0_n to rst_mon3_n are asserted at any time and
# released through reset synchronizers in every domain they reach, so
# they carry no input delay. Each must still reach every synchronizer
# within one clk_core period, the fastest clock.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_core_n rst_mon*_n}]
# A release may fall anywhere in the cycle, so removal is not checked.
set_false_path -hold -from [get_ports {rst_core_n rst_mon*_n}]

# ------------------------------------------------------------------
# Crossings between hclk and clk_core
# ------------------------------------------------------------------

# The bridge's request and acknowledge toggles cross through two-flop
# synchronizers, and address, write data and read data are held under
# them. One clk_core period bounds each path, so held data settles
# before the receiving side's second stage samples the toggle.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks hclk]     -to [get_clocks clk_core]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
# hresetn is also synchronized into clk_core as the bridge's partner
# reset. Its release comes up to 13.75 ns after the hclk edge, so it gets
# that plus one clk_core period.
set_max_delay 21.25 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk_core]
# The clocks have no phase relation, so hold between them is not checked.
set_false_path -hold -from [get_clocks hclk]     -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
