# ============================================================================
# power_estimate.tcl : power of a flow database with the workload's activity
# ============================================================================
#
# Reads a database of any stage from placement on, the typical corner's
# views, and the per-pin activity that the sign-off's power check counted
# from the bench's workload run (its activity.tcl). A routed database is
# judged with its SPEF; an earlier one with parasitics estimated from the
# placement, so that trials of the clock tree and of the repairs can be
# compared at the stage where they change.
#
# Pins that the activity file does not name (the cells that a later flow
# step replaced or added) are given the activity of the pin that drives
# them through buffers and inverters, so that a new clock tree below a
# clock gate runs at the gate's rate and not at the full clock's. Pins
# still without activity fall back on the timer's propagation from their
# inputs, and are counted in the report.
#
# Environment: ODB_FILE, or DEF_FILE with LEF_FILES (list), LIB_FILES (list), ACTIVITY_FILE, PORTS_SDC,
# SPEF_FILE (optional), REPORT_FILE, PARTITION_MW (optional: the power of
# each instance of a hard partition, counted by master name gdm_core).
#
# The report has one line per group and per unit, in mW; the last line is
# "total <mW>". A missing input, an unread file or a pin count of zero
# ends the script with FAIL and exit status 1.

proc fail { text } {
  puts "FAIL $text"
  exit 1
}

set layout_files {}
if { [info exists ::env(DEF_FILE)] && $::env(DEF_FILE) != "" } {
  if { ![info exists ::env(LEF_FILES)] || $::env(LEF_FILES) == "" } {
    fail "setup: DEF_FILE is read with LEF_FILES, which is not set"
  }
  set layout_files [concat $::env(LEF_FILES) $::env(DEF_FILE)]
  set layout $::env(DEF_FILE)
} elseif { [info exists ::env(ODB_FILE)] && $::env(ODB_FILE) != "" } {
  set layout_files [list $::env(ODB_FILE)]
  set layout $::env(ODB_FILE)
} else {
  fail "setup: neither ODB_FILE nor DEF_FILE is set"
}
foreach name {LIB_FILES ACTIVITY_FILE PORTS_SDC REPORT_FILE} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    fail "setup: $name is not set"
  }
}
foreach file [concat $layout_files $::env(LIB_FILES) $::env(ACTIVITY_FILE) $::env(PORTS_SDC)] {
  if { ![file exists $file] } {
    fail "no file $file"
  }
}
set partition_mw 0.0
if { [info exists ::env(PARTITION_MW)] && $::env(PARTITION_MW) != "" } {
  set partition_mw $::env(PARTITION_MW)
}

if { [catch {
  foreach lib $::env(LIB_FILES) { read_liberty $lib }
  if { [info exists ::env(DEF_FILE)] && $::env(DEF_FILE) != "" } {
    foreach lef $::env(LEF_FILES) { read_lef $lef }
    read_def $::env(DEF_FILE)
  } else {
    read_db $::env(ODB_FILE)
  }
} error] } {
  fail "reading: $error"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
set spef ""
if { [info exists ::env(SPEF_FILE)] } { set spef $::env(SPEF_FILE) }
if { $spef != "" } {
  if { ![file exists $spef] } { fail "no file $spef" }
  if { [lindex [exec grep -m1 DIVIDER $spef] 1] != "/" } {
    fail "$spef: a divider other than / is not read here"
  }
  read_spef $spef
  set parasitics "SPEF [file tail $spef]"
} else {
  # Layer values of the kit's flow platform, as its own estimates use.
  set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
  set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
  set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
  set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
  set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
  set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(PORTS_SDC)
namespace eval ::so {}
# The activity file sets pins in SI units through the timer's own calls;
# where the build lacks them, the same is set through set_power_activity,
# whose density counts per ns.
if { [info commands ::sta::set_power_pin_activity] == "" } {
  proc ::sta::set_power_pin_activity { pin density duty } {
    set_power_activity -pins [list $pin] -density [expr {$density * 1e-9}] -duty $duty
  }
}
if { [info commands ::sta::set_power_input_port_activity] == "" } {
  proc ::sta::set_power_input_port_activity { port density duty } {
    set_power_activity -input_ports [list $port] -density [expr {$density * 1e-9}] -duty $duty
  }
}
if { [catch { source $::env(ACTIVITY_FILE) } error] } {
  fail "activity: $error"
}

# ----------------------------------------------------------------------------
# Activity of pins that the file does not name
# ----------------------------------------------------------------------------
proc user_activity { pin } {
  set activity [get_property $pin activity]
  if { [lindex $activity 2] == "user" } {
    return [lrange $activity 0 1]
  }
  return ""
}

# The activity of a pin from the first named pin upstream through buffers
# and inverters; "" when there is none.
proc upstream_activity { pin depth } {
  global upstream
  set key [get_full_name $pin]
  if { [info exists upstream($key)] } { return $upstream($key) }
  set found [user_activity $pin]
  if { $found == "" && $depth < 64 } {
    if { [get_property $pin direction] == "input" } {
      set net [get_nets -quiet -of_objects $pin]
      if { $net != "" } {
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
          set found [upstream_activity $driver [expr {$depth + 1}]]
          break
        }
        if { $found == "" } {
          foreach port [get_ports -quiet -of_objects $net -filter "direction==input"] {
            set found [user_activity $port]
            break
          }
        }
      }
    } else {
      set inst [get_cells -of_objects $pin]
      set cell [get_property $inst ref_name]
      if { [regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} $cell] } {
        set inputs [get_pins -quiet -of_objects $inst -filter "direction==input"]
        if { [llength $inputs] == 1 } {
          set found [upstream_activity [lindex $inputs 0] [expr {$depth + 1}]]
          if { $found != "" && [string match *inv* $cell] } {
            set found [list [lindex $found 0] [expr {1.0 - [lindex $found 1]}]]
          }
        }
      }
    }
  }
  set upstream($key) $found
  return $found
}

set pins 0
set named 0
set traced 0
set left 0
foreach inst [get_cells *] {
  if { [get_property $inst is_hierarchical] } { continue }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if { [get_property $pin direction] == "internal" } { continue }
    if { [get_nets -quiet -of_objects $pin] == "" } { continue }
    incr pins
    if { [user_activity $pin] != "" } { incr named; continue }
    # tie cells added or renamed by a later step hold their level
    set cell [get_property $inst ref_name]
    if { [regexp {^sg13g2_tie(hi|lo)$} $cell -> level] } {
      sta::set_power_pin_activity $pin 0 [expr {$level == "hi" ? 1.0 : 0.0}]
      incr traced
      continue
    }
    set found [upstream_activity $pin 0]
    if { $found != "" } {
      sta::set_power_pin_activity $pin {*}$found
      incr traced
    } else {
      incr left
    }
  }
}
if { $pins == 0 } { fail "no pins" }

# ----------------------------------------------------------------------------
# Power by group and by unit
# ----------------------------------------------------------------------------
proc group_of { name cell is_macro } {
  if { $is_macro } { return macro }
  if { [string match *lgcp* $cell] } { return clock_gate }
  if { [regexp {^(clkbuf_|clkload|clock_)} $name] } { return clock_tree }
  if { [regexp {^sg13g2_(s?dfr|dll|dlh|sdf)} $cell] } { return register }
  if { [string match hold* $name] } { return hold }
  if { [regexp {^(rebuffer|split|max_cap|max_length|load_slew|fanout|wire[0-9]|remap|clone|gate_clone)} $name] } { return repair }
  if { [regexp {^(input|output)[0-9]|^input_port} $name] } { return port }
  if { [string match spare_* $name] } { return spare }
  return logic
}

array set group {}
array set unit {}
array set kinds {}
set total 0.0
set dump ""
if { [info exists ::env(DUMP_FILE)] && $::env(DUMP_FILE) != "" } { set dump [open $::env(DUMP_FILE) w] }
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  if { [string match *fill* $cell] } { continue }
  if { $cell == "gdm_core" } {
    set power [expr {$partition_mw * 1e-3}]
    set g partition
  } else {
    set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    set g [group_of $name $cell [string match RM_* $cell]]
  }
  set u "(top level)"
  if { [regexp {^([^./]+)[./]} $name -> first] } { set u $first }
  if { [regexp {^(u_ref[01]|u_hist|u_frame[01])(_gate)?$} $name -> first] } { set u $first }
  set group($g) [expr {[info exists group($g)] ? $group($g) + $power : $power}]
  set unit($u) [expr {[info exists unit($u)] ? $unit($u) + $power : $power}]
  set k "$g $cell"
  set kinds($k) [expr {[info exists kinds($k)] ? $kinds($k) + $power : $power}]
  set total [expr {$total + $power}]
  if { $dump != "" } { puts $dump "$name\t$cell\t$g\t$power" }
}
if { $dump != "" } { close $dump }

set out [open $::env(REPORT_FILE) w]
puts $out "# power estimate of [file tail $layout], parasitics $parasitics"
puts $out "# pins $pins: $named named in the activity file, $traced traced upstream, $left propagated by the timer"
foreach g [lsort [array names group]] {
  puts $out [format "group %-14s %8.3f" $g [expr {$group($g) * 1e3}]]
}
foreach u [lsort [array names unit]] {
  puts $out [format "unit %-22s %8.3f" $u [expr {$unit($u) * 1e3}]]
}
foreach k [lsort [array names kinds]] {
  puts $out [format "kind %-40s %8.3f" $k [expr {$kinds($k) * 1e3}]]
}
puts $out [format "total %.3f" [expr {$total * 1e3}]]
close $out
puts [format "total %.3f mW ($parasitics; pins %d named, %d traced, %d left)" [expr {$total * 1e3}] $named $traced $left]
