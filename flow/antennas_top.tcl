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
set dbu    [$block getDbUnitsPerMicron]
set count  0

proc add_diode {net x y} {
  upvar block block diode diode count count
  set inst [odb::dbInst_create $block $diode "partition_diode_$count"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr count
  return $inst
}

# ------------------------------------------------------------------
# Rows above the partitions' north edge
# ------------------------------------------------------------------

# The rows between the partitions and the lowest TopMetal1 strap hold
# no logic (pdn_top.tcl). A north pin's diode legalized beyond them can
# join the pin's Metal4 only through a higher metal, and the strict
# antenna deck counts a diode only from the layer that joins it. A diode
# draws no current, so each north pin's diode is fixed in those rows
# straight above its pin, and the blockage is cut down to the sites
# that the diodes leave free.
set partition_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hpd_part"} {
    set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
  }
}

set free_rows ""
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] eq "NULL" && ![$blockage isSoft]
      && [[$blockage getBBox] yMin] == $partition_top} {
    set free_rows $blockage
  }
}
if {$free_rows eq ""} {
  utl::error FLW 50 "no blockage above the partitions' north edge"
}
set free_box [$free_rows getBBox]

set band_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [$free_box yMin] && [$box yMin] < [$free_box yMax]} {
    lappend band_rows [list [$box yMin] $row]
  }
}
set band_rows [lmap entry [lsort -integer -index 0 $band_rows] { lindex $entry 1 }]
if {[llength $band_rows] == 0} {
  utl::error FLW 51 "no rows in the blockage above the partitions"
}

# Sites taken in those rows, as {row first_site last_site}
set diode_sites [expr {[$diode getWidth] / [[[lindex $band_rows 0] getSite] getWidth]}]
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach row $band_rows {
    set row_box [$row getBBox]
    set origin [lindex [$row getOrigin] 0]
    set width [[$row getSite] getWidth]
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]
        && [$box xMax] > [$row_box xMin] && [$box xMin] < [$row_box xMax]} {
      lappend taken [list $row [expr {([$box xMin] - $origin) / $width}] \
                       [expr {([$box xMax] - $origin + $width - 1) / $width - 1}]]
    }
  }
}

proc sites_free {row first last} {
  foreach entry $::taken {
    lassign $entry taken_row taken_first taken_last
    if {$taken_row eq $row && $first <= $taken_last && $last >= $taken_first} {
      return 0
    }
  }
  return 1
}

# The lowest free sites centred on the pin
proc north_diode {net pin_box} {
  set center [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  foreach row $::band_rows {
    lassign [$row getOrigin] origin row_y
    set width [[$row getSite] getWidth]
    set first [expr {int(round(double($center - $origin) / $width - $::diode_sites / 2.0))}]
    set last [expr {$first + $::diode_sites - 1}]
    if {![sites_free $row $first $last]} {
      continue
    }
    set inst [uplevel #0 [list add_diode $net [expr {$origin + $first * $width}] $row_y]]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$origin + $first * $width}] $row_y
    $inst setPlacementStatus FIRM
    lappend ::taken [list $row $first $last]
    return 1
  }
  return 0
}

# ------------------------------------------------------------------
# Diodes
# ------------------------------------------------------------------

set north 0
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
    if {[$box yMax] >= [[$partition getBBox] yMax] && [north_diode $net $box]} {
      incr north
    } else {
      add_diode $net [$box xMin] [$box yMin]
    }
    if {[$iterm isInputSignal]} {
      continue
    }
    # A gate within 100 um of the pin shares the pin's diode.
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
        lassign [[$sink getInst] getLocation] x y
        set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
        if {$distance > 100 * $dbu} {
          add_diode $net $x $y
        }
      }
    }
  }
}
puts "antennas_top: $count diodes at partition pins, $north of them fixed above north pins"

# The blockage now covers each run of free sites between the diodes.
foreach row $band_rows {
  lassign [$row getOrigin] origin row_y
  set width [[$row getSite] getWidth]
  set row_box [$row getBBox]
  set spans [lsort -integer -index 1 [lsearch -all -inline -index 0 $taken $row]]
  set next [expr {([$row_box xMin] - $origin) / $width}]
  lappend spans [list $row [expr {([$row_box xMax] - $origin) / $width}] 0]
  foreach span $spans {
    lassign $span - first last
    if {$first > $next} {
      odb::dbBlockage_create $block [expr {$origin + $next * $width}] [$row_box yMin] \
        [expr {$origin + $first * $width}] [$row_box yMax]
    }
    set next [expr {max($next, $last + 1)}]
  }
}
odb::dbBlockage_destroy $free_rows

global_connect
detailed_placement
check_placement -verbose
