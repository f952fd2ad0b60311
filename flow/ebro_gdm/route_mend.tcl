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

# Up to three rounds, since a net routed again can meet another abstract
for { set round 0 } { $round < 3 } { incr round } {
  set nets [marked_nets $report]
  utl::report "Route mend: round $round, [llength $nets] nets with markers"
  if { [llength $nets] == 0 } {
    break
  }
  global_route -start_incremental
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $report -droute_end_iter 64
}
