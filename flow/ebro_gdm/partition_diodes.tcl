# ============================================================================
# partition_diodes.tcl : antenna diodes at the partitions' edges
# ============================================================================

# The partitions' abstract carries no antenna values, so the checks see
# neither the gates behind a partition's input pins nor the diffusion
# behind its outputs. A diode goes beside each input pin of a partition,
# and beside each gate input that a partition's output drives.
set block [ord::get_db_block]
set ::diode [[ord::get_db] findMaster sg13g2_antennanp]

# The clock branches are dont_touch, which is lifted while their diode is
# joined
proc add_diode { name net x y } {
  set inst [odb::dbInst_create [ord::get_db_block] $::diode $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $kept
}

set inputs 0
set gates  0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "gdm_core" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set pin_name [regsub -all {[^A-Za-z0-9_]} [[$iterm getMTerm] getName] _]

    # Inputs: one diode next to the pin
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      add_diode "partition_diode_[$inst getName]_$pin_name" $net $x $y
      incr inputs
      continue
    }

    # Outputs: one diode beside every gate input that the net reaches
    set index 0
    foreach load [$net getITerms] {
      set gate [$load getInst]
      if { ![$load isInputSignal] || [[$gate getMaster] isBlock] } {
        continue
      }
      lassign [$gate getLocation] x y
      add_diode "partition_diode_[$inst getName]_${pin_name}_$index" $net $x $y
      incr index
      incr gates
    }
  }
}

global_connect
detailed_placement
utl::report "Partition diodes: $inputs at inputs, $gates at driven gates"
