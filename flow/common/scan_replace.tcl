# ============================================================================
# scan_replace.tcl : flip-flops swapped for scan flip-flops
# ============================================================================

source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

# Scan enable net
set scan_en [$block findBTerm scan_en]
if { $scan_en == "NULL" } {
  utl::error FLW 941 "scan_replace: no scan_en port"
}
set scan_en_net [$scan_en getNet]

# Swap each flip-flop in place; the twin keeps the instance name and the
# functional nets, and its scan enable joins scan_en. SCD stays open until
# the chains are stitched after the first global placement.
set swapped 0
set unmatched {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![dict exists $::scan_twin $master_name] } {
    set master [$inst getMaster]
    if { [$master findMTerm CLK] != "NULL" && [$master findMTerm D] != "NULL"
         && $master_name ni $::scan_masters } {
      lappend unmatched [$inst getName]
    }
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $::scan_twin $master_name]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_en_net
  incr swapped
}

utl::report "Scan replace: $swapped flip-flops swapped"
if { [llength $unmatched] > 0 } {
  utl::error FLW 942 "scan_replace: flip-flops without a scan twin: [lrange $unmatched 0 9]"
}
