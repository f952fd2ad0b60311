# ============================================================================
# clock_rule.tcl : non-default rule on the clock trunk and branches
# ============================================================================

foreach name {DEF_FILE LEF_FILES} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL setup: $name is not set"
    exit 1
  }
}
if { ![file exists $::env(DEF_FILE)] } {
  puts "FAIL no layout $::env(DEF_FILE)"
  puts "clock rule: FAIL (1)"
  exit 1
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set failures 0

proc fail { text } {
  puts "FAIL $text"
  incr ::failures
}

proc um { dbu } {
  return [ord::dbu_to_microns $dbu]
}

# ----------------------------------------------------------------------------
# Trunk and branch nets
# ----------------------------------------------------------------------------

# The nets from the clk port to the partitions' clk pins, followed back
# from each pin through the buffers and inverters that drive it
set clock_port [$block findBTerm clk]
if { $clock_port == "NULL" || [$clock_port getNet] == "NULL" } {
  fail "no clk port with a net"
  puts "clock rule: FAIL ($failures)"
  exit 1
}

set trunk_nets [dict create]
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
    dict set trunk_nets [$net getName] $net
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

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

proc rule_misses { rule } {
  set misses {}
  set layers 0
  foreach layer_rule [$rule getLayerRules] {
    set layer [$layer_rule getLayer]
    if { [$layer getType] != "ROUTING" } {
      continue
    }
    incr layers
    set width   [$layer_rule getWidth]
    set spacing [$layer_rule getSpacing]
    if { $width < 2 * [$layer getWidth] || $spacing < 2 * [$layer getSpacing] } {
      lappend misses [format "%s width %.3f spacing %.3f, default %.3f and %.3f" [$layer getName] \
                        [um $width] [um $spacing] [um [$layer getWidth]] [um [$layer getSpacing]]]
    }
  }
  if { $layers == 0 } {
    lappend misses "no routing layer"
  }
  return $misses
}

puts [format "%-40s %-24s %s" net rule routed]
set checked_rules [dict create]
dict for {name net} $trunk_nets {
  set rule [$net getNonDefaultRule]
  set routed [expr {[$net getWire] != "NULL" ? "yes" : "no"}]
  if { $rule == "NULL" } {
    puts [format "%-40s %-24s %s" $name - $routed]
    fail "$name has no non-default rule"
    continue
  }
  puts [format "%-40s %-24s %s" $name [$rule getName] $routed]
  if { $routed == "no" } {
    fail "$name is not routed"
  }
  if { ![dict exists $checked_rules [$rule getName]] } {
    dict set checked_rules [$rule getName] [rule_misses $rule]
    foreach miss [dict get $checked_rules [$rule getName]] {
      fail "rule [$rule getName]: $miss"
    }
  }
}

puts "clock rule: [dict size $trunk_nets] trunk and branch nets to $branches partitions"
if { $failures > 0 } {
  puts "clock rule: FAIL ($failures)"
  exit 1
}
puts "clock rule: PASS"
exit 0
