# ============================================================================
# drop_ports.tcl : copy of a netlist with some output ports made wires
# ============================================================================
# tclsh drop_ports.tcl IN OUT TOP PORT ..

lassign $argv source_file target_file top
set ports [lrange $argv 3 end]

set handle [open $source_file]
set text [read $handle]
close $handle

# Module header
set start [string first "module $top" $text]
if {$start < 0} {
  set start [string first "module $top " $text]
}
if {$start < 0 || ![regexp -start $start -indices {\(([^;]*)\)\s*;} $text -> names]} {
  puts stderr "drop_ports: no header of module $top in $source_file"
  exit 1
}
lassign $names first last
set kept {}
set dropped 0
foreach name [split [string range $text $first $last] ,] {
  if {[string trim $name] in $ports} {
    incr dropped
  } else {
    lappend kept [string trim $name]
  }
}
if {$dropped != [llength $ports]} {
  puts stderr "drop_ports: $dropped of [llength $ports] ports found in the header of $top"
  exit 1
}
set header [join $kept ", "]
set text [string replace $text $first $last $header]

# Declarations
set body [string range $text $first end]
foreach port $ports {
  set pattern "(\\n\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[^\\\]\]*\\\]\\s*)?)$port\\s*;"
  if {![regsub $pattern $body "\\1wire\\2$port;" body]} {
    puts stderr "drop_ports: no output declaration of $port"
    exit 1
  }
}
set text "[string range $text 0 [expr {$first - 1}]]$body"

set handle [open $target_file w]
puts -nonewline $handle $text
close $handle
