# ============================================================================
# route_mend.tcl : nets with routing markers routed again
# ============================================================================

# A marker left between a top-level wire and a partition's abstract near
# its pins did not close in the router's own rounds. The nets that the
# report names lose their wires and are routed again on their own.
set block [ord::get_db_block]
set report [file join $::env(REPORTS_DIR) 5_route_drc.rpt]

# Signal nets that the router's report names
proc marked_nets { report } {
  set names {}
  if { [file exists $report] } {
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
      if { [regexp {srcs:(.*)} $line -> sources] } {
        foreach source $sources {
          if { [regexp {^net:(.*)$} $source -> name] } {
            lappend names [string map {\\ ""} $name]
          }
        }
      }
    }
    close $handle
  }
  set nets {}
  foreach name [lsort -unique $names] {
    set net [[ord::get_db_block] findNet $name]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL" } {
      lappend nets $net
    }
  }
  return $nets
}

# Drivers of the marked nets, moved 8 um east along their row. A marker
# that stays at a partition pin of the spine's top row has its driver
# under the Metal2 to Metal5 pads of a strap's via stack just south of the
# pin, so the route must pass the stack and jog into the pin next to the
# partition's obstruction (runs route-ebro_gdm-8 and 9).
proc move_drivers { nets } {
  set moved {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] && ![$inst isBlock] && [$inst getPlacementStatus] ne "FIRM" } {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + [ord::microns_to_dbu 8.0]}] $y
        lappend moved $inst
      }
    }
  }
  return $moved
}

# ----------------------------------------------------------------------------
# Late repair on the extracted routes
# ----------------------------------------------------------------------------

# Detailed routing moved a few nets far enough from their global routes
# that input hold on the register port (reg_wdata[30], -0.017 ns at the
# fast corner) and the capacitance of two repair buffers (338 fF against
# 300) missed at sign-off, while the global-route repair had met them
# (route-ebro_gdm-12). The routes are extracted, both are repaired once
# more, and every net of a new, moved or resized cell is routed again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The register port's reg_rdata[24] flip-flop drove 1,346 um of wire to
# its output buffer at the south edge, 305.8 fF in sign-off against 300
# (run route-ebro_gdm-19), which this repair did not see even with 20% of
# capacitance margin. Wires longer than 1,200 um are split, by buffers of
# drive 2 at least, since a drive 1 buffer then drove 312.8 fF itself.
global_route -start_incremental
set_dont_use sg13g2_buf_1
repair_design -max_wire_length 1200
unset_dont_use sg13g2_buf_1
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0
detailed_placement

set touched {}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if { ![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne $now } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name net} $touched {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::report "Late repair: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $report -droute_end_iter 64

# The sign-off's antenna check marked 14 bin input nets on Metal5 at a
# ratio of up to 237 against 200 (run signoff-ebro_gdm-17), which the
# flow's own check passed, so the repair keeps 30% in hand.
repair_antennas -ratio_margin 30
detailed_route -output_drc $report -droute_end_iter 64

# ----------------------------------------------------------------------------
# Markers
# ----------------------------------------------------------------------------

# Up to three rounds, since a net routed again can meet another abstract.
# The second round moves the drivers of the nets that still have markers.
for { set round 0 } { $round < 3 } { incr round } {
  set nets [marked_nets $report]
  utl::report "Route mend: round $round, [llength $nets] nets with markers"
  if { [llength $nets] == 0 } {
    break
  }
  global_route -start_incremental
  if { $round == 1 } {
    set before {}
    foreach inst [[ord::get_db_block] getInsts] {
      dict set before $inst [$inst getLocation]
    }
    move_drivers $nets
    detailed_placement
    set moved {}
    dict for {inst location} $before {
      if { [$inst getLocation] ne $location } {
        lappend moved $inst
      }
    }
    foreach inst $moved {
      utl::report "Route mend: [$inst getName] moved to [lmap value [$inst getLocation] {ord::dbu_to_microns $value}]"
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL" } {
          lappend nets $net
        }
      }
    }
    set nets [lsort -unique $nets]
  }
  foreach net $nets {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report -droute_end_iter 64
}
