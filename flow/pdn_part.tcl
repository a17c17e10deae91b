# ------------------------------------------------------------------
# pdn_part.tcl : partition grid and supply checks
# ------------------------------------------------------------------

read_db $::env(STAGE_IN)

# ------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Core: rails and TopMetal1 straps, which are the supply pins
# ------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 50.40 -offset 12.60
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------
# SRAMs: Metal5 across their Metal4 supply pins
# ------------------------------------------------------------------

# The SRAM supply pins run upright on Metal4, with VDD! in the
# periphery rows and VDDARRAY! over the array, so the Metal5 pitch is
# kept well below the shorter of the two (19 um on the 64x64).
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 12.00 -offset 3.00
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ------------------------------------------------------------------
# Supply checks
# ------------------------------------------------------------------

set floating {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating] > 0} {
  utl::error FLW 3 "[llength $floating] supply pin(s) on no net: [lrange $floating 0 9]"
}

# Every instance's supply pins must reach the grid's pins.
check_power_grid -net VDD -error_file $::env(LEVEL_DIR)/reports/pdn_vdd.rpt
check_power_grid -net VSS -error_file $::env(LEVEL_DIR)/reports/pdn_vss.rpt

write_db $::env(STAGE_OUT)
