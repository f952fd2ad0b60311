# ============================================================================
# utilization.tcl : row utilization and channels between partitions
# ============================================================================

set from_database [expr {[info exists ::env(ODB_FILE)] && $::env(ODB_FILE) != ""}]
foreach name [expr {$from_database ? "ODB_FILE" : "DEF_FILE LEF_FILES"}] {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL setup: $name is not set"
    puts "utilization: FAIL (1)"
    exit 1
  }
}
set layout [expr {$from_database ? $::env(ODB_FILE) : $::env(DEF_FILE)}]
if { ![file exists $layout] } {
  puts "FAIL no layout $layout"
  puts "utilization: FAIL (1)"
  exit 1
}
if { $from_database } {
  read_db $layout
} else {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $layout
}

set block [ord::get_db_block]
set failures 0
set measured {}

proc result { ok item detail } {
  puts [format "%s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if { !$ok } {
    incr ::failures
  }
}

proc um { dbu } {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc area_um2 { dx dy } {
  return [expr {[um $dx] * [um $dy]}]
}

proc is_physical { master } {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {fill|decap|tap} [$master getName]]}]
}

# ----------------------------------------------------------------------------
# Utilization: standard-cell area over the free rows
# ----------------------------------------------------------------------------

# Cells count with antenna diodes, which hold row sites like logic; fill,
# decap and tap cells do not count.
if { [info exists ::env(UTILIZATION_TARGET)] && $::env(UTILIZATION_TARGET) != "" } {
  lappend measured utilization
  set target $::env(UTILIZATION_TARGET)
  set band [expr {[info exists ::env(UTILIZATION_BAND)] ? $::env(UTILIZATION_BAND) : 0.0}]

  set cell_area 0.0
  set cell_count 0
  set physical_area 0.0
  set blocked_boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [string match BLOCK* [$master getType]] } {
      set box [$inst getBBox]
      set halo [$inst getHalo]
      if { $halo == "NULL" } {
        lappend blocked_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lappend blocked_boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                                 [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
      }
      continue
    }
    if { [is_physical $master] } {
      set physical_area [expr {$physical_area + [area_um2 [$master getWidth] [$master getHeight]]}]
      continue
    }
    set cell_area [expr {$cell_area + [area_um2 [$master getWidth] [$master getHeight]]}]
    incr cell_count
  }
  foreach blockage [$block getBlockages] {
    if { ![$blockage isSoft] } {
      set box [$blockage getBBox]
      lappend blocked_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Each row less the stretches that a macro, its halo or a hard blockage
  # covers over any part of the row's height
  set row_area 0.0
  set lost_area 0.0
  set row_count 0
  foreach row [$block getRows] {
    incr row_count
    set box [$row getBBox]
    set row_area [expr {$row_area + [area_um2 [$box dx] [$box dy]]}]
    set stretches {}
    foreach blocked $blocked_boxes {
      lassign $blocked x0 y0 x1 y1
      if { $y1 <= [$box yMin] || $y0 >= [$box yMax] || $x1 <= [$box xMin] || $x0 >= [$box xMax] } {
        continue
      }
      lappend stretches [list [expr {max($x0, [$box xMin])}] [expr {min($x1, [$box xMax])}]]
    }
    set end ""
    foreach stretch [lsort -integer -index 0 $stretches] {
      lassign $stretch x0 x1
      if { $end != "" } {
        set x0 [expr {max($x0, $end)}]
      }
      if { $x1 > $x0 } {
        set lost_area [expr {$lost_area + [area_um2 [expr {$x1 - $x0}] [$box dy]]}]
      }
      set end [expr {$end == "" ? $x1 : max($end, $x1)}]
    }
  }
  set free_area [expr {$row_area - $lost_area}]

  # Core less macros and halos, for comparison with the floorplan's sizing.
  # Halos overlap between neighbouring macros and reach past the core, so
  # the covered area is taken as a union within the core.
  set core [$block getCoreArea]
  set clipped {}
  foreach blocked $blocked_boxes {
    lassign $blocked x0 y0 x1 y1
    set x0 [expr {max($x0, [$core xMin])}]
    set y0 [expr {max($y0, [$core yMin])}]
    set x1 [expr {min($x1, [$core xMax])}]
    set y1 [expr {min($y1, [$core yMax])}]
    if { $x1 > $x0 && $y1 > $y0 } {
      lappend clipped [list $x0 $y0 $x1 $y1]
    }
  }
  set edges [lsort -integer -unique [concat {*}[lmap box $clipped {list [lindex $box 0] [lindex $box 2]}]]]
  set covered 0.0
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach box $clipped {
      lassign $box x0 y0 x1 y1
      if { $x0 <= $left && $x1 >= $right } {
        lappend spans [list $y0 $y1]
      }
    }
    set top ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if { $top != "" } {
        set y0 [expr {max($y0, $top)}]
      }
      if { $y1 > $y0 } {
        set covered [expr {$covered + [area_um2 [expr {$right - $left}] [expr {$y1 - $y0}]]}]
      }
      set top [expr {$top == "" ? $y1 : max($top, $y1)}]
    }
  }
  set open_area [expr {[area_um2 [$core dx] [$core dy]] - $covered}]

  puts "utilization of [$block getName]"
  puts [format "  cells                        %12.1f um2, %d cells" $cell_area $cell_count]
  puts [format "  fill, decap and tap          %12.1f um2, not counted" $physical_area]
  puts [format "  rows                         %12.1f um2, %d rows" $row_area $row_count]
  puts [format "  rows blocked                 %12.1f um2, under macros, halos or hard blockages" $lost_area]
  puts [format "  free rows                    %12.1f um2" $free_area]
  puts [format "  core less macros and halos   %12.1f um2" $open_area]
  if { $free_area <= 0 } {
    result 0 utilization "no free row area"
  } else {
    set utilization [expr {100.0 * $cell_area / $free_area}]
    set low  [expr {$target - $band}]
    set high [expr {$target + $band}]
    result [expr {$utilization >= $low && $utilization <= $high}] utilization \
      [format "%.2f %% of the free rows (%.2f %% of the core less macros and halos), target %.1f %% within %.1f points" \
         $utilization [expr {100.0 * $cell_area / $open_area}] $target $band]
  }
}

# ----------------------------------------------------------------------------
# Channels between partitions
# ----------------------------------------------------------------------------

# The gap between partitions side by side is a channel. The gap between
# the south and north pairs is the spine, which the top level's logic and
# frame SRAMs fill, so it is listed and not judged.
if { [info exists ::env(CHANNEL_LIMIT)] && $::env(CHANNEL_LIMIT) != "" } {
  lappend measured channels
  set limit $::env(CHANNEL_LIMIT)
  set partition_master [expr {[info exists ::env(PARTITION)] ? $::env(PARTITION) : "gdm_core"}]
  set partitions {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $partition_master } {
      lappend partitions $inst
    }
  }
  puts "channels between the partitions of [$block getName]"
  if { [llength $partitions] < 2 } {
    result 0 channels "[llength $partitions] instances of $partition_master, at least 2 expected"
  }

  set channels 0
  set widest 0.0
  foreach first $partitions {
    set a [$first getBBox]
    foreach second $partitions {
      set b [$second getBBox]
      if { $first == $second } {
        continue
      }
      set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
      set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]

      # Nearest partition to the east of this one, rows facing
      if { $overlap_y > 0 && [$b xMin] >= [$a xMax] } {
        set nearest 1
        foreach other $partitions {
          set c [$other getBBox]
          if { $other != $first && $other != $second && [$c xMin] >= [$a xMax] && [$c xMin] < [$b xMin]
               && min([$a yMax], [$c yMax]) > max([$a yMin], [$c yMin]) } {
            set nearest 0
          }
        }
        if { $nearest } {
          set width [um [expr {[$b xMin] - [$a xMax]}]]
          incr channels
          set widest [expr {max($widest, $width)}]
          result [expr {$width <= $limit}] channel \
            [format "%s to %s, %.2f um wide over %.2f um, limit %.2f um" [$first getName] [$second getName] \
               $width [um $overlap_y] $limit]
        }
      }

      # Nearest partition to the north, listed only
      if { $overlap_x > 0 && [$b yMin] >= [$a yMax] } {
        set nearest 1
        foreach other $partitions {
          set c [$other getBBox]
          if { $other != $first && $other != $second && [$c yMin] >= [$a yMax] && [$c yMin] < [$b yMin]
               && min([$a xMax], [$c xMax]) > max([$a xMin], [$c xMin]) } {
            set nearest 0
          }
        }
        if { $nearest } {
          puts [format "     %-12s %s to %s, %.2f um high over %.2f um, not judged" spine \
                  [$first getName] [$second getName] [um [expr {[$b yMin] - [$a yMax]}]] [um $overlap_x]]
        }
      }
    }
  }
  if { [llength $partitions] >= 2 && $channels == 0 } {
    result 0 channels "no two partitions side by side"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if { [llength $measured] == 0 } {
  puts "FAIL setup: neither UTILIZATION_TARGET nor CHANNEL_LIMIT is set"
  puts "utilization: FAIL (1)"
  exit 1
}
if { $failures > 0 } {
  puts "[join $measured { and }]: FAIL ($failures)"
  exit 1
}
puts "[join $measured { and }]: PASS"
exit 0
