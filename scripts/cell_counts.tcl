# ============================================================================
# cell_counts.tcl : placed cells by kind against synthesis
# ============================================================================

foreach name {ODB_FILE NETLIST_FILE REPORT_FILE} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL setup: $name is not set"
    exit 1
  }
}
foreach name {ODB_FILE NETLIST_FILE} {
  if { ![file exists $::env($name)] } {
    puts "FAIL no file $::env($name)"
    exit 1
  }
}
read_db $::env(ODB_FILE)

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Kinds
# ----------------------------------------------------------------------------

# Instance names of the flow's steps, matched in order after the masters'
# own classes. Cells without a match come from the netlist, or are listed
# as other inserted cells.
set name_kinds {
  hold*                 hold
  input_port*           port
  {input[0-9]*}         port
  {output[0-9]*}        port
  clkbuf_*              clock
  clkload*              clock
  clock_trunk_*         clock
  clock_branch_*        clock
  clock_tree_root       clock
  clock_leaf_delay*     clock
  rebuffer*             repair
  split*                repair
  max_cap*              repair
  max_length*           repair
  load_slew*            repair
  fanout*               repair
  {wire[0-9]*}          repair
  remap*                repair
  clone*                repair
  gate_clone*           repair
}

set kind_titles {
  logic     "logic from synthesis"
  buffer    "buffers from synthesis"
  hold      "hold buffers"
  repair    "timing repair"
  clock     "clock tree"
  port      "port buffers"
  antenna   "antenna diodes"
  tie       "tie cells"
  other     "other inserted cells"
  macro     "macros"
  fill      "fill"
  tap       "tap"
  decap     "decap"
}
set physical_kinds {fill tap decap}

proc master_kind { master } {
  set type [$master getType]
  set name [$master getName]
  if { [string match BLOCK* $type] } {
    return macro
  }
  if { $type == "CORE_SPACER" } {
    return [expr {[string match *decap* $name] ? "decap" : "fill"}]
  }
  if { $type == "CORE_WELLTAP" || [string match *tap* $name] } {
    return tap
  }
  if { $type == "CORE_ANTENNACELL" } {
    return antenna
  }
  if { [string match -nocase *tie* $name] || [string match CORE_TIE* $type] } {
    return tie
  }
  return ""
}

proc is_buffer { master } {
  return [regexp {_buf_[0-9]+$} [$master getName]]
}

proc is_register { master } {
  return [regexp {_s?df[a-z]*_[0-9]+$|_dl[a-z]*_[0-9]+$} [$master getName]]
}

proc is_clock_gate { master } {
  return [regexp {_s?lgcp_[0-9]+$} [$master getName]]
}

# ----------------------------------------------------------------------------
# Synthesized netlist
# ----------------------------------------------------------------------------

set synthesized [dict create]
set synthesized_names {}
set masters [dict create]
set unknown [dict create]
set netlist [open $::env(NETLIST_FILE)]
while { [gets $netlist line] >= 0 } {
  if { ![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> cell name] } {
    continue
  }
  if { ![dict exists $masters $cell] } {
    dict set masters $cell [$db findMaster $cell]
  }
  set master [dict get $masters $cell]
  if { $master == "NULL" } {
    if { $cell != "module" } {
      dict incr unknown $cell
    }
    continue
  }
  set kind [master_kind $master]
  if { $kind == "" } {
    set kind [expr {[is_buffer $master] ? "buffer" : "logic"}]
  }
  dict incr synthesized $kind
  if { $kind == "logic" } {
    dict incr synthesized registers   [is_register $master]
    dict incr synthesized clock_gates [is_clock_gate $master]
  }
  lappend synthesized_names $name
}
close $netlist
if { [dict size $unknown] > 0 } {
  puts "FAIL cells of the netlist without a master: [dict keys $unknown]"
  exit 1
}
if { [llength $synthesized_names] == 0 } {
  puts "FAIL no cell instances read from $::env(NETLIST_FILE)"
  exit 1
}

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

set placed [dict create]
set prefixes [dict create]
set area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set kind [master_kind $master]
  if { $kind == "" } {
    foreach {pattern pattern_kind} $name_kinds {
      if { [string match $pattern $name] } {
        set kind $pattern_kind
        break
      }
    }
  }
  if { $kind == "" } {
    if { [$inst getSourceType] == "NETLIST" || [$inst getSourceType] == "NONE" } {
      set kind [expr {[is_buffer $master] ? "buffer" : "logic"}]
    } else {
      set kind other
    }
  }
  dict incr placed $kind
  dict set area $kind [expr {([dict exists $area $kind] ? [dict get $area $kind] : 0.0) \
                               + [ord::dbu_to_microns [$master getWidth]] \
                                 * [ord::dbu_to_microns [$master getHeight]]}]
  if { $kind == "logic" } {
    dict incr placed registers   [is_register $master]
    dict incr placed clock_gates [is_clock_gate $master]
  }
  if { ![regexp {^([A-Za-z]+(?:_[A-Za-z]+)*)} $name -> prefix] || [string first . $name] >= 0 } {
    set prefix "(netlist-style names)"
  }
  dict incr prefixes "$kind\t$prefix"
}

# Netlist names that the final database still holds
set kept 0
foreach name $synthesized_names {
  if { [string index $name 0] == "\\" } {
    set name [string map {\[ \\\[ \] \\\]} [string range $name 1 end]]
  }
  if { [$block findInst $name] != "NULL" } {
    incr kept
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc count { counts key } {
  return [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
}

set report [open $::env(REPORT_FILE) w]
proc out { text } {
  puts $text
  puts $::report $text
}

out "cells of [$block getName]"
out "  final database  $::env(ODB_FILE)"
out "  synthesis       $::env(NETLIST_FILE)"
out ""
out [format "%-24s %12s %8s %8s %14s" kind synthesized placed change "area (um2)"]
set synthesized_total 0
set placed_total 0
foreach {kind title} $kind_titles {
  if { $kind in $physical_kinds } {
    continue
  }
  set before [count $synthesized $kind]
  set after  [count $placed $kind]
  incr synthesized_total $before
  incr placed_total $after
  out [format "%-24s %12d %8d %+8d %14.1f" $title $before $after [expr {$after - $before}] [count $area $kind]]
  if { $kind == "logic" } {
    foreach {part part_title} {registers "  registers" clock_gates "  clock gates"} {
      set before [count $synthesized $part]
      set after  [count $placed $part]
      out [format "%-24s %12d %8d %+8d" $part_title $before $after [expr {$after - $before}]]
    }
  }
}
out [format "%-24s %12d %8d %+8d" total $synthesized_total $placed_total \
       [expr {$placed_total - $synthesized_total}]]
out [format "%-24s %12s %8d" "netlist names kept" "" $kept]
set standard_cells [expr {$placed_total - [count $placed macro]}]
out [format "%-24s %12s %8d" "standard cells" "" $standard_cells]

# Whole design: this level and every instance of a partition counted in
# its own report
if { [info exists ::env(PARTITION_REPORT)] && $::env(PARTITION_REPORT) != "" } {
  if { ![file exists $::env(PARTITION_REPORT)] } {
    puts "FAIL no partition report $::env(PARTITION_REPORT)"
    exit 1
  }
  set handle [open $::env(PARTITION_REPORT)]
  set partition_text [read $handle]
  close $handle
  if { ![regexp {cells of (\S+)} $partition_text -> partition]
       || ![regexp {\nstandard cells\s+(\d+)} $partition_text -> partition_cells]
       || ![regexp {\nmacros\s+\d+\s+(\d+)} $partition_text -> partition_macros] } {
    puts "FAIL cannot read the partition report $::env(PARTITION_REPORT)"
    exit 1
  }
  set instances 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $partition } {
      incr instances
    }
  }
  set own_macros [expr {[count $placed macro] - $instances}]
  out [format "%-24s %12s %8d   %d x %d in %s and %d here" "design standard cells" "" \
         [expr {$instances * $partition_cells + $standard_cells}] $instances $partition_cells $partition \
         $standard_cells]
  out [format "%-24s %12s %8d   %d x %d in %s and %d here" "design SRAMs" "" \
         [expr {$instances * $partition_macros + $own_macros}] $instances $partition_macros $partition \
         $own_macros]
}
out ""
out [format "%-24s %12s %8s %8s %14s" "physical cells" "" placed "" "area (um2)"]
foreach kind $physical_kinds {
  out [format "%-24s %12s %8d %8s %14.1f" [dict get $kind_titles $kind] "" [count $placed $kind] "" \
         [count $area $kind]]
}
out ""
out "placed cells by kind and name prefix"
foreach key [lsort [dict keys $prefixes]] {
  lassign [split $key \t] kind prefix
  out [format "  %-10s %-28s %8d" $kind $prefix [dict get $prefixes $key]]
}
close $report

if { [count $placed other] > 0 } {
  puts "cell counts: [count $placed other] cells of an unknown step, see the prefixes"
}
exit 0
