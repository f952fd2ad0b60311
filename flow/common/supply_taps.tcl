# ============================================================================
# supply_taps.tcl : supply taps of the top level on TopMetal2
# ============================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set layer [$tech findLayer TopMetal2]
set die   [$block getDieArea]
set width [$die dx]

# Five taps per rail, staggered: VDD three on the north edge and two on the
# south edge, VSS the other way round. Each tap is a pin on the rail's
# TopMetal2 strap nearest that edge.
set taps {
  VDD north {0.1667 0.5 0.8333}
  VDD south {0.3333 0.6667}
  VSS north {0.3333 0.6667}
  VSS south {0.1667 0.5 0.8333}
}
# Straps that the grid's channel repair runs over the die edge are cut
# back to it
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      set x0 [expr {max([$box xMin], [$die xMin])}]
      set y0 [expr {max([$box yMin], [$die yMin])}]
      set x1 [expr {min([$box xMax], [$die xMax])}]
      set y1 [expr {min([$box yMax], [$die yMax])}]
      if { $x0 == [$box xMin] && $y0 == [$box yMin] && $x1 == [$box xMax] && $y1 == [$box yMax] } {
        continue
      }
      set box_layer [$box getTechLayer]
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      if { $x1 > $x0 && $y1 > $y0 } {
        odb::dbSBox_create $swire $box_layer $x0 $y0 $x1 $y1 $shape
      }
    }
  }
}

set tap_length [ord::microns_to_dbu 30.0]
set cleared {}

foreach {name edge fractions} $taps {
  set net [$block findNet $name]

  # Strap of this rail nearest the edge
  set strap ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box getTechLayer] != $layer || [$box dx] < $width / 2 } {
        continue
      }
      if { $strap == "" ||
           ($edge == "north" && [$box yMax] > [$strap yMax]) ||
           ($edge == "south" && [$box yMin] < [$strap yMin]) } {
        set strap $box
      }
    }
  }
  if { $strap == "" } {
    utl::error FLW 961 "supply_taps: no TopMetal2 strap of $name"
  }

  # The grid's own pins at the strap ends give way to the taps, once for
  # each rail, so that the taps of its first edge stay
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
  } elseif { $name ni $cleared } {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
  lappend cleared $name
  foreach fraction $fractions {
    # on a 10 nm grid, since the kit draws on 5 nm
    set x [expr {int(round($fraction * $width / 10.0)) * 10}]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer [expr {$x - $tap_length / 2}] [$strap yMin] \
      [expr {$x + $tap_length / 2}] [$strap yMax]
    $pin setPlacementStatus FIRM
    utl::report [format "Supply tap %s %s at x %.1f um, y %.1f um" $name $edge \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {([$strap yMin] + [$strap yMax]) / 2}]]]
  }
}
