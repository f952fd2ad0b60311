# ============================================================================
# supply_network.tcl : supply wires, vias, pins and instances of a layout
# ============================================================================

foreach name {LAYOUT_FILE NETWORK_FILE} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL setup: $name is not set"
    exit 1
  }
}
if { ![file exists $::env(LAYOUT_FILE)] } {
  puts "FAIL no layout $::env(LAYOUT_FILE)"
  exit 1
}

# Database, or LEFs and DEF
if { [file extension $::env(LAYOUT_FILE)] == ".odb" } {
  read_db $::env(LAYOUT_FILE)
} else {
  if { ![info exists ::env(LEF_FILES)] || $::env(LEF_FILES) == "" } {
    puts "FAIL setup: LEF_FILES is not set for $::env(LAYOUT_FILE)"
    exit 1
  }
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(LAYOUT_FILE)
}

set block [ord::get_db_block]
set out [open $::env(NETWORK_FILE) w]
set die [$block getDieArea]
puts $out "dbu\t[$block getDbUnitsPerMicron]"
puts $out "design\t[$block getName]\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"

proc line { args } {
  puts $::out [join $args \t]
}

set counts [dict create wire 0 via 0 pin 0 macro 0 inst 0]
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  line net $name [$net getSigType]

  # Special wiring
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        line wire $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        dict incr counts wire
        continue
      }
      set via [$box getBlockVia]
      if { $via == "NULL" } {
        set via [$box getTechVia]
      }
      lassign [$box getViaXY] x y
      set cuts 0
      set cut_layer ""
      set metals {}
      foreach part [$via getBoxes] {
        set layer [$part getTechLayer]
        if { [$layer getType] == "CUT" } {
          incr cuts
          set cut_layer [$layer getName]
        } elseif { [$layer getType] == "ROUTING" } {
          lappend metals [$layer getName] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
                         [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]
        }
      }
      if { $cuts == 0 || [llength $metals] != 10 } {
        puts "FAIL via [$via getName] of $name at $x $y: $cuts cuts, [expr {[llength $metals] / 5}] metal shapes"
        exit 1
      }
      line via $name $cut_layer $cuts {*}$metals
      dict incr counts via
    }
  }

  # Block pins
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        line pin $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        dict incr counts pin
      }
    }
  }

  # Supply pins of macros and partitions
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach shape [$term getGeometries] {
      lassign $shape layer rect
      if { [$layer getType] != "ROUTING" } {
        continue
      }
      line macro $inst_name [[$term getMTerm] getName] $name [$layer getName] \
        [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
      dict incr counts macro
    }
  }
}

# Placed instances
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    puts "FAIL instance [$inst getName] is not placed"
    exit 1
  }
  set box [$inst getBBox]
  set master [$inst getMaster]
  line inst [string map {\\ {}} [$inst getName]] [$master getName] [$inst getOrient] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr {[$master isBlock] ? "block" : "cell"}]
  dict incr counts inst
}
close $out

puts "supply network [$block getName]: [dict get $counts wire] wires, [dict get $counts via] vias,\
      [dict get $counts pin] pin shapes, [dict get $counts macro] macro pin shapes, [dict get $counts inst] instances"
exit 0
