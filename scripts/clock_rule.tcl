# ============================================================================
# clock_rule.tcl : routed width and spacing of the clock trunk
# ============================================================================

set from_database [expr {[info exists ::env(ODB_FILE)] && $::env(ODB_FILE) != ""}]
foreach name [expr {$from_database ? "ODB_FILE" : "DEF_FILE LEF_FILES"}] {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL setup: $name is not set"
    puts "clock rule: FAIL (1)"
    exit 1
  }
}
set layout [expr {$from_database ? $::env(ODB_FILE) : $::env(DEF_FILE)}]
if { ![file exists $layout] } {
  puts "FAIL no layout $layout"
  puts "clock rule: FAIL (1)"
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
set tech  [[ord::get_db] getTech]
set failures 0

proc fail { text } {
  puts "FAIL $text"
  incr ::failures
}

set dbu_per_micron [$block getDbUnitsPerMicron]

proc um { dbu } {
  return [expr {$dbu / double($::dbu_per_micron)}]
}

proc place { x0 y0 x1 y1 } {
  return [format "(%.2f, %.2f) to (%.2f, %.2f)" [um $x0] [um $y0] [um $x1] [um $y1]]
}

# A narrow piece next to a pin is a taper when its far end lies within
# this distance of the pin. The router narrows a wide net only inside a
# box of three track pitches around a cell pin's access point (1.44 um at
# the 0.48 um pitch of Metal2 and Metal4), and a taper may turn once in it.
set taper_limit [expr {[info exists ::env(TAPER_LIMIT)] ? $::env(TAPER_LIMIT) : 3.0}]
set search [ord::microns_to_dbu 5.0]
set bin_size [ord::microns_to_dbu 20.0]

# ----------------------------------------------------------------------------
# Nets: the trunk and branches, or the nets named in CLOCK_RULE_NETS
# ----------------------------------------------------------------------------

set measured [dict create]
if { [info exists ::env(CLOCK_RULE_NETS)] && $::env(CLOCK_RULE_NETS) != "" } {
  foreach name $::env(CLOCK_RULE_NETS) {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      fail "no net $name"
      continue
    }
    dict set measured $name $net
  }
  set scope "[dict size $measured] named nets"
} else {
  # The nets from the clk port to the partitions' clk pins, followed back
  # from each pin through the buffers that drive it
  set clock_port [$block findBTerm clk]
  if { $clock_port == "NULL" || [$clock_port getNet] == "NULL" } {
    fail "no clk port with a net"
    puts "clock rule: FAIL ($failures)"
    exit 1
  }
  set branches 0
  foreach inst [$block getInsts] {
    if { ![string match BLOCK* [[$inst getMaster] getType]] } {
      continue
    }
    set pin [$inst findITerm clk]
    if { $pin == "NULL" } {
      continue
    }
    incr branches
    set net [$pin getNet]
    for { set depth 0 } { $depth < 200 && $net != "NULL" } { incr depth } {
      dict set measured [$net getName] $net
      if { $net == [$clock_port getNet] } {
        break
      }
      set driver "NULL"
      foreach candidate [$net getITerms] {
        if { [$candidate isOutputSignal] } {
          set driver $candidate
        }
      }
      if { $driver == "NULL" } {
        fail "[$net getName] towards [$inst getName]/clk has no driver"
        break
      }
      set input "NULL"
      foreach candidate [[$driver getInst] getITerms] {
        if { [$candidate isInputSignal] && [$candidate getNet] != "NULL" } {
          set input $candidate
          break
        }
      }
      if { $input == "NULL" } {
        fail "[[$driver getInst] getName] on the clock path has no input"
        break
      }
      set net [$input getNet]
    }
    if { $net != [$clock_port getNet] } {
      fail "the clock path to [$inst getName]/clk does not reach the clk port"
    }
  }
  if { $branches != 4 } {
    fail "$branches partition clk pins found, expected 4"
  }
  set scope "[dict size $measured] trunk and branch nets to $branches partitions"
}

# ----------------------------------------------------------------------------
# Limits of each routing layer
# ----------------------------------------------------------------------------

foreach layer [$tech getLayers] {
  if { [$layer getType] != "ROUTING" } {
    continue
  }
  set name [$layer getName]
  set width_limit($name)   [expr {2 * [$layer getWidth]}]
  set spacing_limit($name) [expr {2 * [$layer getSpacing]}]
}

# ----------------------------------------------------------------------------
# Segments and pins of the measured nets
# ----------------------------------------------------------------------------

proc bins { x0 y0 x1 y1 } {
  set found {}
  for { set bx [expr {$x0 / $::bin_size}] } { $bx <= $x1 / $::bin_size } { incr bx } {
    for { set by [expr {$y0 / $::bin_size}] } { $by <= $y1 / $::bin_size } { incr by } {
      lappend found $bx,$by
    }
  }
  return $found
}

# Distance a point lies outside a box, along both axes
proc reach { x y box } {
  lassign $box x0 y0 x1 y1
  return [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
}

# Metal boxes of a via, relative to its origin
proc via_metal { via } {
  set key [$via getName]
  if { ![info exists ::via_boxes($key)] } {
    set ::via_boxes($key) {}
    foreach box [$via getBoxes] {
      if { [[$box getTechLayer] getType] == "ROUTING" } {
        lappend ::via_boxes($key) [list [[$box getTechLayer] getName] \
                                     [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $::via_boxes($key)
}

proc shape_via { shape } {
  set via [$shape getTechVia]
  if { $via == "NULL" } {
    set via [$shape getVia]
  }
  return $via
}

# Length of a narrow box's center line over which the net's metal on the
# layer, counted across the line, stays below the limit, and the least
# width found there
proc narrowed { box boxes limit } {
  lassign $box x0 y0 x1 y1
  set along_x [expr {$x1 - $x0 >= $y1 - $y0}]
  if { $along_x } {
    lassign [list $x0 $x1 [expr {($y0 + $y1) / 2.0}]] start end across
  } else {
    lassign [list $y0 $y1 [expr {($x0 + $x1) / 2.0}]] start end across
  }
  set cuts [list $start $end]
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    foreach edge [expr {$along_x ? [list $a0 $a1] : [list $b0 $b1]}] {
      if { $edge > $start && $edge < $end } {
        lappend cuts $edge
      }
    }
  }
  set cuts [lsort -integer -unique $cuts]
  set open 0
  set least ""
  foreach from [lrange $cuts 0 end-1] to [lrange $cuts 1 end] {
    set middle [expr {($from + $to) / 2.0}]
    set spans {}
    foreach other $boxes {
      lassign $other a0 b0 a1 b1
      if { $along_x && $a0 <= $middle && $middle <= $a1 } {
        lappend spans [list $b0 $b1]
      } elseif { !$along_x && $b0 <= $middle && $middle <= $b1 } {
        lappend spans [list $a0 $a1]
      }
    }
    set low ""
    set high ""
    foreach span [lsort -real -index 0 $spans] {
      lassign $span lower upper
      if { $high == "" || $lower > $high } {
        if { $high != "" && $low <= $across && $across <= $high } {
          break
        }
        set low $lower
        set high $upper
      } else {
        set high [expr {max($high, $upper)}]
      }
    }
    set width [expr {$high == "" ? 0 : $high - $low}]
    if { $width < $limit } {
      incr open [expr {$to - $from}]
      set least [expr {$least == "" ? $width : min($least, $width)}]
    }
  }
  return [list $open $least]
}

proc touches { box boxes } {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if { $a0 <= $x1 && $x0 <= $a1 && $b0 <= $y1 && $y0 <= $b1 } {
      return 1
    }
  }
  return 0
}

# A narrow piece is a taper when its far end stays within the taper
# length of a pin, or when it is a patch on a via's landing no longer than
# that. A narrow piece within the wide wire, and any other patch, which
# only adds metal beside the wire's path, are judged for spacing only.
set segments {}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
dict for {name net} $measured {
  set pins {}
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
                      [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list "port [$bterm getName]" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }

  set wire [$net getWire]
  if { $wire == "NULL" } {
    fail "$name is not routed"
    continue
  }
  set own {}
  array unset net_boxes
  array unset via_pads
  $iterator begin $wire
  while { [$iterator next $shape] } {
    if { [$shape isVia] } {
      lassign [$shape getViaXY] x y
      foreach metal [via_metal [shape_via $shape]] {
        lassign $metal layer x0 y0 x1 y1
        set pad [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
        lappend via_pads($layer) $pad
        lappend net_boxes($layer) $pad
      }
      continue
    }
    set layer [[$shape getTechLayer] getName]
    set box [$shape getBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set id [llength $segments]
    lappend segments $id
    lappend own $id
    set segment($id,net)      $name
    set segment($id,layer)    $layer
    set segment($id,box)      [list $x0 $y0 $x1 $y1]
    set segment($id,width)    [expr {min($x1 - $x0, $y1 - $y0)}]
    set segment($id,length)   [expr {max($x1 - $x0, $y1 - $y0)}]
    set segment($id,narrowed) 0
    set segment($id,least)    ""
    set segment($id,patch)    [$iterator isPatch]
    set segment($id,gap)      ""
    set segment($id,near)     ""
    set segment($id,taper)    ""
    lappend net_boxes($layer) $segment($id,box)

    foreach bin [bins [expr {$x0 - $search}] [expr {$y0 - $search}] \
                   [expr {$x1 + $search}] [expr {$y1 + $search}]] {
      lappend window($layer,$bin) $id
      set occupied($bin) 1
    }
  }

  # Narrow pieces
  foreach id $own {
    set layer $segment($id,layer)
    if { $segment($id,width) >= $width_limit($layer) } {
      continue
    }
    lassign $segment($id,box) x0 y0 x1 y1
    lassign [narrowed $segment($id,box) $net_boxes($layer) $width_limit($layer)] \
      segment($id,narrowed) segment($id,least)
    set best ""
    foreach pin $pins {
      lassign $pin pin_name pin_box
      set far 0
      foreach {x y} [list $x0 $y0 $x0 $y1 $x1 $y0 $x1 $y1] {
        set far [expr {max($far, [reach $x $y $pin_box])}]
      }
      if { $best == "" || $far < $best } {
        set best $far
        set segment($id,pin) $pin_name
      }
    }
    set segment($id,reach) $best
    if { $best != "" && [um $best] <= $taper_limit } {
      set segment($id,taper) pin
    } elseif { $segment($id,patch) && $segment($id,narrowed) > 0 && [um $segment($id,narrowed)] <= $taper_limit
               && [info exists via_pads($layer)] && [touches $segment($id,box) $via_pads($layer)] } {
      set segment($id,taper) via
    }
  }
}

# ----------------------------------------------------------------------------
# Neighbours on the same layer, of any other net or of no net
# ----------------------------------------------------------------------------

proc near_window { x0 y0 x1 y1 } {
  foreach bin [bins $x0 $y0 $x1 $y1] {
    if { [info exists ::occupied($bin)] } {
      return 1
    }
  }
  return 0
}

proc neighbour { layer x0 y0 x1 y1 owner description } {
  set seen {}
  foreach bin [bins $x0 $y0 $x1 $y1] {
    if { ![info exists ::window($layer,$bin)] } {
      continue
    }
    foreach id $::window($layer,$bin) {
      if { $::segment($id,net) == $owner || $id in $seen } {
        continue
      }
      lappend seen $id
      lassign $::segment($id,box) a0 b0 a1 b1
      set dx [expr {max(0, $x0 - $a1, $a0 - $x1)}]
      set dy [expr {max(0, $y0 - $b1, $b0 - $y1)}]
      set gap [expr {hypot($dx, $dy)}]
      if { $::segment($id,gap) == "" || $gap < $::segment($id,gap) } {
        set ::segment($id,gap)  $gap
        set ::segment($id,near) $description
      }
    }
  }
}

# Routed wires and vias of every net
foreach net [$block getNets] {
  set name [$net getName]
  set wire [$net getWire]
  if { $wire != "NULL" } {
    set box [$wire getBBox]
    if { [near_window [$box xMin] [$box yMin] [$box xMax] [$box yMax]] } {
      $iterator begin $wire
      while { [$iterator next $shape] } {
        if { [$shape isVia] } {
          lassign [$shape getViaXY] x y
          foreach metal [via_metal [shape_via $shape]] {
            lassign $metal layer x0 y0 x1 y1
            neighbour $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] \
              $name "net $name"
          }
        } else {
          set box [$shape getBox]
          neighbour [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            $name "net $name"
        }
      }
    }
  }

  # Special wiring: straps, rails and via arrays
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![near_window [$box xMin] [$box yMin] [$box xMax] [$box yMax]] } {
        continue
      }
      if { [$box isVia] } {
        foreach part [$box getViaBoxes] {
          set layer [$part getTechLayer]
          if { [$layer getType] == "ROUTING" } {
            set rect [$part getBox]
            neighbour [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] \
              $name "net $name"
          }
        }
      } else {
        neighbour [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          $name "net $name"
      }
    }
  }
}

# Cell and macro pins and obstructions
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { ![near_window [$box xMin] [$box yMin] [$box xMax] [$box yMax]] } {
    continue
  }
  set transform [$inst getTransform]
  set inst_name [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set owner [expr {$net == "NULL" ? "" : [$net getName]}]
    set pin_name "pin $inst_name/[[$iterm getMTerm] getName]"
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if { [$layer getType] == "ROUTING" } {
        neighbour [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $owner $pin_name
      }
    }
  }
  foreach obstruction [[$inst getMaster] getObstructions] {
    set layer [$obstruction getTechLayer]
    if { $layer == "NULL" || [$layer getType] != "ROUTING" } {
      continue
    }
    set rect [$obstruction getBox]
    $transform apply $rect
    neighbour [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] "" \
      "obstruction of $inst_name"
  }
}

# Ports, routing blockages and metal fill
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set owner [expr {$net == "NULL" ? "" : [$net getName]}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      neighbour [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        $owner "port [$bterm getName]"
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box getTechLayer] != "NULL" } {
    neighbour [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] "" \
      "routing blockage"
  }
}
foreach fill [$block getFills] {
  set rect [$fill getRect]
  neighbour [[$fill getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] "" \
    "metal fill"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc spacing_text { id } {
  if { $::segment($id,gap) == "" } {
    return [format "over %.2f" [um $::search]]
  }
  return [format "%.3f" [um $::segment($id,gap)]]
}

proc kind { id } {
  if { $::segment($id,taper) != "" } {
    return "taper at $::segment($id,taper)"
  }
  if { $::segment($id,width) >= $::width_limit($::segment($id,layer)) } {
    return segment
  }
  if { $::segment($id,narrowed) == 0 } {
    return inside
  }
  return [expr {$::segment($id,patch) ? "patch" : "narrow"}]
}

set used_layers {}
foreach id $segments {
  if { $segment($id,taper) == "" && $segment($id,layer) ni $used_layers } {
    lappend used_layers $segment($id,layer)
  }
}
puts [format "%-10s %11s %13s" layer "width limit" "spacing limit"]
foreach layer [lsort $used_layers] {
  puts [format "%-10s %11.3f %13.3f" $layer [um $width_limit($layer)] [um $spacing_limit($layer)]]
}
puts ""

if { [info exists ::env(REPORT_FILE)] && $::env(REPORT_FILE) != "" } {
  set report [open $::env(REPORT_FILE) w]
  puts $report [join {net layer kind x0 y0 x1 y1 width length narrowed spacing neighbour} \t]
}

# Narrow pieces within the wide wire and patches count at the wire's width
puts [format "%-28s %8s %6s %-27s %7s %8s  %s" net segments tapers layers width spacing "worst segment"]
set tapers {}
set segment_count 0
dict for {name net} $measured {
  set count 0
  set taper_count 0
  set layers {}
  set worst ""
  set worst_margin ""
  set narrowest ""
  set closest ""
  foreach id $segments {
    if { $segment($id,net) != $name } {
      continue
    }
    set layer $segment($id,layer)
    set kind [kind $id]
    if { [info exists report] } {
      puts $report [join [list $name $layer $kind \
                            {*}[lmap value $segment($id,box) {format %.3f [um $value]}] \
                            [format %.3f [um $segment($id,width)]] [format %.3f [um $segment($id,length)]] \
                            [format %.3f [um $segment($id,narrowed)]] [spacing_text $id] $segment($id,near)] \t]
    }
    if { $segment($id,taper) != "" } {
      incr taper_count
      lappend tapers $id
      continue
    }
    incr count
    if { $layer ni $layers } {
      lappend layers $layer
    }
    set width $segment($id,width)
    if { $kind in {inside patch} } {
      set width $width_limit($layer)
    } elseif { $kind == "narrow" } {
      set width $segment($id,least)
    }
    set gap [expr {$segment($id,gap) == "" ? $search : $segment($id,gap)}]
    set spacing_margin [expr {$gap / $spacing_limit($layer)}]
    set margin [list [expr {min(double($width) / $width_limit($layer), $spacing_margin)}] $spacing_margin]
    if { $worst == "" || [lindex $margin 0] < [lindex $worst_margin 0]
         || ([lindex $margin 0] == [lindex $worst_margin 0] && $spacing_margin < [lindex $worst_margin 1]) } {
      set worst $id
      set worst_margin $margin
    }
    set narrowest [expr {$narrowest == "" ? $width : min($narrowest, $width)}]
    set closest   [expr {$closest == "" ? $gap : min($closest, $gap)}]

    set text "$name $layer [place {*}$segment($id,box)]"
    if { $kind == "narrow" } {
      set detail [format "width %.3f below %.3f over %.3f um" [um $segment($id,least)] \
                    [um $width_limit($layer)] [um $segment($id,narrowed)]]
      if { [info exists segment($id,pin)] } {
        append detail [format ", %.2f um from %s" [um $segment($id,reach)] $segment($id,pin)]
      }
      fail "$text: $detail"
    }
    # Spacing is compared to within half a database unit, which corner
    # distances need
    if { $gap < $spacing_limit($layer) - 0.5 } {
      fail [format "%s: spacing %.3f below %.3f to %s" $text [um $gap] [um $spacing_limit($layer)] \
              $segment($id,near)]
    }
  }
  incr segment_count $count
  if { $count == 0 } {
    puts [format "%-28s %8d %6d %-27s %7s %8s  %s" $name 0 $taper_count - - - -]
    fail "$name has no segment beyond its tapers"
    continue
  }
  set near [expr {$segment($worst,near) == "" ? "" : " to $segment($worst,near)"}]
  set closest_text [format %.3f [um $closest]]
  if { $closest >= $search } {
    set closest_text [format "over %.2f" [um $search]]
  }
  puts [format "%-28s %8d %6d %-27s %7.3f %8s  %s %s %s, width %.3f, spacing %s%s" $name $count $taper_count \
          [join [lsort $layers] ,] [um $narrowest] $closest_text [kind $worst] \
          $segment($worst,layer) [place {*}$segment($worst,box)] \
          [um [expr {[kind $worst] == "narrow" ? $segment($worst,least) : $segment($worst,width)}]] \
          [spacing_text $worst] $near]
}
if { [info exists report] } {
  close $report
}

# Tapers, with the far end's distance from the pin or the narrowed length
# of a via's landing
puts ""
set longest 0
foreach id $tapers {
  if { $segment($id,taper) == "pin" } {
    set taper_length $segment($id,reach)
    set where [format "end %.3f um from %s" [um $taper_length] $segment($id,pin)]
  } else {
    set taper_length $segment($id,narrowed)
    set where [format "landing %.3f um narrow" [um $taper_length]]
  }
  set longest [expr {max($longest, $taper_length)}]
  puts [format "TAPER %-28s %-9s width %.3f length %.3f, %s, spacing %s, at %s" \
          $segment($id,net) $segment($id,layer) [um $segment($id,width)] [um $segment($id,length)] \
          $where [spacing_text $id] [place {*}$segment($id,box)]]
}

puts [format "clock rule: %s, %d segments, %d tapers of at most %.3f um, %.1f um allowed" \
        $scope $segment_count [llength $tapers] [um $longest] $taper_limit]
if { $failures > 0 } {
  puts "clock rule: FAIL ($failures)"
  exit 1
}
puts "clock rule: PASS"
exit 0
