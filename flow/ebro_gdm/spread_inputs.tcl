# ============================================================================
# spread_inputs.tcl : bin input repeaters spread over spine rows
# ============================================================================

# The repeaters that repair puts on the bin input buses land side by side
# in the spine's edge row at its west end, where the supply taps are
# furthest, and their rail carried the level's worst drop in release 2.0.
# Each repeater moves towards the spine's middle by up to seven rows, by
# its bit, and detailed placement legalizes it there.
set block      [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set middle     [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set rows_apart 8

set moved 0
foreach inst [$block getInsts] {
  if { ![regexp {^(max_length|input)[0-9]+$} [$inst getName]] } {
    continue
  }
  set port ""
  foreach term [$inst getITerms] {
    if { [$term isInputSignal] && [$term getNet] != "NULL" } {
      foreach bterm [[$term getNet] getBTerms] {
        set port [$bterm getName]
      }
    }
  }
  if { ![regexp {^s[0-9]_axis_tdata\[([0-9]+)\]$} $port -> bit] } {
    continue
  }
  lassign [$inst getLocation] x y
  set shift [expr {($bit % $rows_apart) * $row_height}]
  if { $y > $middle } {
    set shift [expr {-$shift}]
  }
  $inst setLocation $x [expr {$y + $shift}]
  incr moved
}
utl::report "Bin input repeaters spread over $rows_apart rows: $moved moved"
