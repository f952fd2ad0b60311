# ============================================================================
# sram_lead.tcl : SRAM Liberty copy with a clock insertion delay
# ============================================================================
# tclsh sram_lead.tcl SOURCE TARGET LEAD_NS

# The tree builder takes a clock pin's max_clock_tree_path as time spent
# inside the macro and balances the pin that much ahead of the registers.
# The kit's views have none, so the flow reads this copy. Sign-off and the
# partition's views read the kit's own files.
lassign $argv source target lead
if { $lead eq "" || ![string is double $lead] } {
  puts stderr "sram_lead: give SOURCE TARGET LEAD_NS"
  exit 1
}

set handle [open $source]
set lines [split [read $handle] "\n"]
close $handle

set clock_pins {A_CLK A_BIST_CLK}
set found {}
set pin ""
set output {}
foreach line $lines {
  lappend output $line
  if { [regexp {^\s*pin\s*\(\s*(\w+)\s*\)} $line -> name] } {
    set pin $name
  }
  if { $pin in $clock_pins && [regexp {^\s*clock\s*:\s*"?true"?\s*;} $line] } {
    foreach type {max_clock_tree_path min_clock_tree_path} {
      lappend output \
        "\t   timing () \{" \
        "\t\t timing_type  : $type ;" \
        "\t\t timing_sense : positive_unate ;" \
        "\t\t cell_rise(scalar) \{ values(\"$lead\") ; \}" \
        "\t\t cell_fall(scalar) \{ values(\"$lead\") ; \}" \
        "\t   \}"
    }
    lappend found $pin
    set pin ""
  }
}

if { [lsort $found] ne [lsort $clock_pins] } {
  puts stderr "sram_lead: clock pins found in $source: $found, expected $clock_pins"
  exit 1
}

file mkdir [file dirname $target]
set handle [open $target.tmp w]
puts -nonewline $handle [join $output "\n"]
close $handle
file rename -force $target.tmp $target
