# ------------------------------------------------------------------
# pdn_top.tcl : top grid and supply checks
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
# Core: rails, TopMetal1 straps over the top band and the south strip,
# TopMetal2 across the die
# ------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# TopMetal1 straps every 25.2 um: at 50.4 um the Metal1 rails between
# them gave 1.03% of drop in the top band (run 21), over the top's share.
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 25.20 -offset 12.60
# The first VDD and VSS pair of TopMetal2 straps lies in the 11 um
# strip below the partitions, so that the output buffers there reach
# the grid without crossing a partition.
add_pdn_stripe -grid core -layer TopMetal2 -width 3.00 -spacing 2.00 -pitch 40.00 -offset 0.50
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------
# Template SRAMs: Metal5 across their Metal4 supply pins
# ------------------------------------------------------------------

define_pdn_grid -name template -macro -cells {RM_IHPSG13_.*} -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid template -layer Metal5 -width 2.00 -pitch 12.00 -offset 3.00
add_pdn_connect -grid template -layers {Metal4 Metal5}
add_pdn_connect -grid template -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------
# Partitions: TopMetal2 onto their TopMetal1 supply pins
# ------------------------------------------------------------------

define_pdn_grid -name partition -macro -cells {hpd_part} -grid_over_pg_pins
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

# ------------------------------------------------------------------
# Rows below the band's straps
# ------------------------------------------------------------------

# The top band's TopMetal1 straps stop short of the partitions, so the
# Metal1 rails of the rows in between reach the grid only at the die's
# ends. Run 48 placed clock and sequencer cells in the first of those
# rows and read 1.01% of drop there against the top's 1.0%, so the rows
# below the lowest strap of either net hold no cells but the diodes of
# the partitions' north pins (flow/antennas_top.tcl).
set block [ord::get_db_block]
set partition_top ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hpd_part"} {
    set edge [[$inst getBBox] yMax]
    if {$partition_top eq "" || $edge > $partition_top} {
      set partition_top $edge
    }
  }
}
set strap_bottom ""
foreach net_name {VDD VSS} {
  set lowest ""
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1" || [$box yMin] <= $partition_top} {
        continue
      }
      if {$lowest eq "" || [$box yMin] < $lowest} {
        set lowest [$box yMin]
      }
    }
  }
  if {$lowest eq ""} {
    utl::error FLW 40 "no TopMetal1 strap of $net_name above the partitions"
  }
  if {$strap_bottom eq "" || $lowest > $strap_bottom} {
    set strap_bottom $lowest
  }
}
set core [$block getCoreArea]
odb::dbBlockage_create $block [$core xMin] $partition_top [$core xMax] $strap_bottom
set unit [$block getDbUnitsPerMicron]
utl::info FLW 41 [format "rows from %.2f to %.2f um held free of cells" \
  [expr {double($partition_top) / $unit}] [expr {double($strap_bottom) / $unit}]]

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
