# ------------------------------------------------------------------
# antennas_top.tcl : diodes at the partitions' signal pins
# ------------------------------------------------------------------

# The partition's abstract carries no antenna areas, so the router's
# repair can't see the gates inside it or the partition's own wire to
# an output pin. Every partition signal pin gets a diode beside it, and
# each gate that a partition output drives from afar gets one beside
# its input. In run 35 the kit's antenna deck, in the stricter form that
# ignores a driver joined only by a higher metal, found 53 top gates
# within 100 um of partition output pins at ratios up to 445 (limit
# 200), all from Metal4 inside the partition.
set block  [ord::get_db_block]
set diode  [[ord::get_db] findMaster sg13g2_antennanp]
set count  0

proc add_diode {net x y} {
  upvar block block diode diode count count
  set inst [odb::dbInst_create $block $diode "partition_diode_$count"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr count
}

foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "hpd_part"} {
    continue
  }
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    add_diode $net [$box xMin] [$box yMin]
    if {[$iterm isInputSignal]} {
      continue
    }
    # A gate within 100 um of the pin shares the pin's diode.
    set pin_box [$iterm getBBox]
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
        lassign [[$sink getInst] getLocation] x y
        set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
        if {$distance > 100 * [$block getDbUnitsPerMicron]} {
          add_diode $net $x $y
        }
      }
    }
  }
}
puts "antennas_top: $count diodes at partition pins"

global_connect
detailed_placement
check_placement -verbose
