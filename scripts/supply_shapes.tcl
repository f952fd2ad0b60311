# ============================================================================
# supply_shapes.tcl : wires, vias and pins of every supply net
# ============================================================================

foreach name {DEF_FILE LEF_FILES SHAPES_FILE} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL setup: $name is not set"
    exit 1
  }
}
if { ![file exists $::env(DEF_FILE)] } {
  puts "FAIL no layout $::env(DEF_FILE)"
  exit 1
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set out [open $::env(SHAPES_FILE) w]
puts $out "dbu\t[$block getDbUnitsPerMicron]"

proc line { args } {
  puts $::out [join $args \t]
}

# Cut centers, metal layers and enclosures of a via placed at x, y
proc via_parts { boxes x y } {
  set centers {}
  set metals {}
  set enclosures {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    if { [$layer getType] == "CUT" } {
      lappend centers [expr {$x + ([$box xMin] + [$box xMax]) / 2}] \
                      [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    } elseif { [$layer getType] == "ROUTING" } {
      if { [$layer getName] ni $metals } {
        lappend metals [$layer getName]
      }
      lappend enclosures [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return [list $centers $metals $enclosures]
}

set counts [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  line net $name [$net getSigType]

  # Special wiring: straps, rails and via arrays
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
      lassign [via_parts [$via getBoxes] $x $y] centers metals enclosures
      set cuts [expr {[llength $centers] / 2}]
      if { $cuts == 0 || [llength $metals] != 2 } {
        puts "FAIL via [$via getName] of $name: $cuts cuts between $metals"
        exit 1
      }
      line via $name {*}$metals $cuts [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      line cuts {*}$centers
      foreach enclosure $enclosures {
        line wire $name {*}$enclosure
      }
      dict incr counts via
    }
  }

  # Block pins, which the supply analysis turns into wires
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        line wire $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        dict incr counts port
      }
    }
  }

  # Supply pins of macros and partitions count as wires; those of
  # standard cells are kept apart, since the cell's own rules cover them.
  foreach pin [$net getITerms] {
    set kind [expr {[[[$pin getInst] getMaster] isBlock] ? "wire" : "cell"}]
    foreach shape [$pin getGeometries] {
      lassign $shape layer rect
      if { [$layer getType] != "ROUTING" } {
        continue
      }
      line $kind $name [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
      dict incr counts [expr {$kind == "wire" ? "macro" : "cell"}]
    }
  }
}
close $out

puts "supply shapes: [dict get $counts wire] wires, [dict get $counts via] vias,\
      [expr {[dict exists $counts port] ? [dict get $counts port] : 0}] port shapes,\
      [expr {[dict exists $counts macro] ? [dict get $counts macro] : 0}] macro pin shapes,\
      [expr {[dict exists $counts cell] ? [dict get $counts cell] : 0}] cell pin shapes"
exit 0
