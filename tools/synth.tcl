# ============================================================================
# synth.tcl : gatesyn synthesis of one level, flat, slow corner
# ============================================================================
# gatesyn tools/synth.tcl TOP OUT_DIR FILE_LIST SDC THREADS [NAME=VALUE ..]
# Every NAME=VALUE word becomes a define of the RTL.

lassign $argv top out_dir file_list sdc_file threads
set defines [lrange $argv 5 end]

set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner    slow_1p08V_125C
set sram_list {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

file mkdir $out_dir
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The standard cells come first because the first library sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach sram $sram_list {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$corner.lib
}

# Without the technology LEF the wire load model of the library is taken,
# which overestimates the wires of a large block by a factor of two.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

# Scan flip-flops come in after the floorplan, by swapping plain ones, so
# they stay out of mapping together with latches, tristates, delay cells
# and the plain clock gate. The RTL instantiates its own clock gates.
set_dont_use {
  sg13g2_sdf*
  sg13g2_dl*
  sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_lgcp_1 sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Registers pair by name with the RTL, never hold the complement, and stay
# even where they are constant or equal to another from reset on, so that
# the register-level proofs of sign-off follow the netlist.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Resets
if {$top eq "ebro_gdm"} {
  set_reset_inputs {rst_n reg_rst_n}
} else {
  set_reset_inputs {rst_n}
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set handle  [open $file_list]
set sources [split [string trim [read $handle]] \n]
close $handle

set options {}
foreach define $defines {
  lappend options -define $define
}

# The top takes the hardened partition as a macro.
if {$top eq "ebro_gdm"} {
  lappend options -blackbox gdm_core
}
read_rtl -top $top {*}$options {*}$sources

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff $sdc_file

# An always-enabled clock gate would be removed without this.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}
puts "clock gates kept: [llength $clock_gates]"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_netlist $out_dir/$top.v
file copy -force $sdc_file $out_dir/$top.sdc

report_results                       > $out_dir/$top.results.rpt
report_cell_usage                    > $out_dir/$top.cells.rpt
report_design_area                   > $out_dir/$top.area.rpt
report_checks -path_count 20         > $out_dir/$top.paths.rpt
report_memories                      > $out_dir/$top.memories.rpt

# ----------------------------------------------------------------------------
# Netlist checks
# ----------------------------------------------------------------------------
# Cell counts, with buffers and ties aside as sign-off counts logic cells
set count [dict create cells 0 buffers 0 ties 0 macros 0 registers 0 latches 0 clock_gates 0]
set found_macros {}
set cell_area  0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  dict incr count cells
  # a black box has no area
  set area [get_property $cell area]
  if {$area eq ""} {
    set area 0.0
  }
  if {[string match sg13g2_* $name]} {
    set cell_area [expr {$cell_area + $area}]
  } else {
    set macro_area [expr {$macro_area + $area}]
  }
  switch -glob $name {
    sg13g2_buf_*    { dict incr count buffers }
    sg13g2_dlygate* { dict incr count buffers }
    sg13g2_tie*     { dict incr count ties }
    sg13g2_df*      { dict incr count registers }
    sg13g2_sdf*     { dict incr count registers }
    sg13g2_dl*      { dict incr count latches }
    sg13g2_slgcp_1  { dict incr count clock_gates }
    sg13g2_*        { }
    default {
      dict incr count macros
      lappend found_macros [list [get_full_name $cell] $name]
    }
  }
}
set logic [expr {[dict get $count cells] - [dict get $count buffers] - [dict get $count ties] - [dict get $count macros]}]
set handle [open $out_dir/$top.counts.rpt w]
dict for {key value} $count {
  puts $handle [format "%-12s %8d" $key $value]
}
puts $handle [format "%-12s %8d" logic_cells $logic]
puts $handle [format "%-12s %10.0f" cell_area $cell_area]
puts $handle [format "%-12s %10.0f" macro_area $macro_area]
foreach macro [lsort -index 0 $found_macros] {
  puts $handle [format "macro        %-40s %s" {*}$macro]
}
close $handle

# Each macro instance of the level, by the wrapper or partition that holds it
set expected [dict create \
  gdm_core {
    u_ref0   RM_IHPSG13_1P_512x64_c2_bm_bist
    u_ref1   RM_IHPSG13_1P_512x64_c2_bm_bist
    u_hist   RM_IHPSG13_1P_256x64_c2_bm_bist
  } \
  ebro_gdm {
    u_frame0 RM_IHPSG13_1P_256x64_c2_bm_bist
    u_frame1 RM_IHPSG13_1P_256x64_c2_bm_bist
    u_core0  gdm_core
    u_core1  gdm_core
    u_core2  gdm_core
    u_core3  gdm_core
  }]

set faults {}
if {[dict get $count latches]} {
  lappend faults "[dict get $count latches] latches"
}
set wanted [dict get $expected $top]
if {[llength $found_macros] != [dict size $wanted]} {
  lappend faults "[llength $found_macros] macros, not [dict size $wanted]"
}
dict for {holder cell} $wanted {
  set matches [lsearch -all -inline -regexp $found_macros "(^|\\.)${holder}(\\.|\\s)"]
  if {[llength $matches] != 1 || [lindex $matches 0 1] ne $cell} {
    lappend faults "no single $cell in $holder"
  }
}
if {[llength $faults]} {
  puts stderr "netlist check of $top failed: [join $faults {; }]"
  exit 1
}
puts "netlist check of $top passed: no latches, [llength $found_macros] macros as planned"
