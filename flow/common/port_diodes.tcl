# ============================================================================
# port_diodes.tcl : antenna diodes beside the partition's inputs
# ============================================================================

# The partition's abstract carries no antenna values, so the top level's
# wire to an input pin reaches the gates inside unseen by the checks of
# either level. A diode on each input net, next to its pin, protects them.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set row_height [[$diode getSite] getHeight]
set die [$block getDieArea]

set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] != "INPUT" || $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {max([$die yMin], min([$pin yMin], [$die yMax] - $row_height))}]
  set name "port_diode_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]"
  set inst [odb::dbInst_create $block $diode $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr count
}
global_connect
utl::report "Port diodes: $count inputs"
