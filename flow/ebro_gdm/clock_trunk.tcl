# ============================================================================
# clock_trunk.tcl : clk trunk, partition branches and tree roots
# ============================================================================

source [file join $::env(COMMON_DIR) regions.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

# Trunk and branch cells
set trunk_cell  sg13g2_buf_8
set branch_cell sg13g2_buf_8
set trunk_step  300.0

proc um { value } {
  return [ord::microns_to_dbu $value]
}

# A buffer placed at x, y (um) on the input net, driving a new net
proc add_buffer { name cell x y input } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# ----------------------------------------------------------------------------
# Clock port and sinks
# ----------------------------------------------------------------------------

set port [$block findBTerm clk]
set port_net [$port getNet]

# The partitions' clk pins are the branch ends; all other loads of the
# port are the top level's own tree
set branch_pins {}
set tree_pins   {}
foreach iterm [$port_net getITerms] {
  if { [[[$iterm getInst] getMaster] getName] == "gdm_core" } {
    lappend branch_pins $iterm
  } else {
    lappend tree_pins $iterm
  }
}
if { [llength $branch_pins] != 4 } {
  utl::error FLW 971 "clock_trunk: [llength $branch_pins] partition clk pins on clk, expected 4"
}

# Root at the center of the four pins, which lie symmetrically about the
# central channel and the spine, so the four branches are of equal length
set sum_x 0
set sum_y 0
foreach iterm $branch_pins {
  lassign [$iterm getAvgXY] found x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set root_x [ord::dbu_to_microns [expr {$sum_x / 4}]]
set root_y [ord::dbu_to_microns [expr {$sum_y / 4}]]

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# From the port up the middle of the west margin, between its supply
# straps, to the spine's center line and along it to the root. Buffers
# stand at equal steps along the way, the first next to the port and the
# last at the root.
set margin_x [expr {$::west_margin / 2}]
set start_y  10.0
set rise     [expr {$root_y - $start_y}]
set run      [expr {$root_x - $margin_x}]
set length   [expr {$rise + $run}]
set steps    [expr {int(ceil($length / $trunk_step))}]

for { set index 0 } { $index <= $steps } { incr index } {
  set along [expr {$length * $index / $steps}]
  if { $along <= $rise } {
    set x $margin_x
    set y [expr {$start_y + $along}]
  } else {
    set x [expr {$margin_x + $along - $rise}]
    set y $root_y
  }
  lappend trunk_points [list $x $y]
}

# The port's loads are taken off before the trunk is hung on it
foreach iterm [concat $branch_pins $tree_pins] {
  $iterm disconnect
}

set net $port_net
set trunk_nets {}
set index 0
foreach point $trunk_points {
  lassign $point x y
  set net [add_buffer clock_trunk_$index $trunk_cell $x $y $net]
  lappend trunk_nets $net
  incr index
}
set root_net $net
utl::report [format "Clock trunk: %d buffers over %.0f um, root at (%.1f, %.1f) um" \
               [llength $trunk_points] $length $root_x $root_y]

# ----------------------------------------------------------------------------
# Branches and the top level's tree
# ----------------------------------------------------------------------------

set branch_nets {}
foreach iterm $branch_pins {
  set core [[$iterm getInst] getName]
  set net [add_buffer clock_branch_$core $branch_cell $root_x $root_y $root_net]
  $iterm connect $net
  lappend branch_nets $net
}

set tree_net [add_buffer clock_tree_root $branch_cell $root_x $root_y $root_net]
foreach iterm $tree_pins {
  $iterm connect $tree_net
}

# ----------------------------------------------------------------------------
# Non-default rule and protection
# ----------------------------------------------------------------------------

# Trunk and branches at double width and spacing. Their buffers are placed
# by hand, so resizing and repair leave them alone.
create_ndr -name clock_double -width *2 -spacing *2
foreach net [concat $port_net $trunk_nets $branch_nets] {
  assign_ndr -ndr clock_double -net [$net getName]
  set_dont_touch [get_nets [$net getName]]
}
foreach inst [$block getInsts] {
  if { [string match clock_trunk_* [$inst getName]] || [string match clock_branch_* [$inst getName]] } {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# ----------------------------------------------------------------------------
# Trees of the top level's registers
# ----------------------------------------------------------------------------

# The tree builder works only on the listed nets and keeps what drives
# them, so the list holds the tree root, reg_clk and every net behind a
# clock gate of either.
proc gated_nets { net } {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] != "CLK" || [$inst findITerm GCLK] == "NULL" } {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if { $gated != "NULL" } {
      lappend found [$gated getName] {*}[gated_nets $gated]
    }
  }
  return $found
}

set register_net [[$block findBTerm reg_clk] getNet]
set tree_nets [list [$tree_net getName] {*}[gated_nets $tree_net] \
                 [$register_net getName] {*}[gated_nets $register_net]]
utl::report "Clock trees on [llength $tree_nets] nets"

set ::env(CTS_ARGS) [list -sink_clustering_enable \
                       -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
                       -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
                       -repair_clock_nets \
                       -clk_nets $tree_nets]
