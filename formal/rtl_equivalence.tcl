# ============================================================================
# rtl_equivalence.tcl : unit against its release 2.0 copy, by induction
# ============================================================================
set root [file normalize [file join [file dirname [info script]] ..]]

# unit, its source, the change gate's source, work folder, then options:
# iterations=N (the CORDIC's build option) or without_z
lassign $argv unit unit_rtl gate_rtl work
set release gdm_${unit}_2_0
set design  gdm_${unit}

set defines   {}
set without_z 0

foreach option [lrange $argv 4 end] {
  if {[regexp {^iterations=([0-9]+)$} $option -> iterations]} {
    lappend defines -D GDM_CORDIC_ITERATIONS=$iterations
  } elseif {$option eq "without_z"} {
    set without_z 1
  } else {
    error "rtl_equivalence: unknown option $option"
  }
}

# ============================================================================
# Both versions
# ============================================================================
yosys read_slang --top $release --top $design --ignore-timing {*}$defines \
  $root/rtl/gdm_pkg.sv \
  $root/tb/sg13g2_slgcp_1_model.v \
  $root/rtl/gdm_clock_gate.sv \
  $gate_rtl \
  $unit_rtl \
  $root/tests/cases/gdm_${unit}_2.0.sv

yosys setattr -mod -unset top
yosys proc
yosys flatten
yosys opt_clean

# ============================================================================
# Clock gates
# ============================================================================
# The gate model's latch is open while clk is low, so a register behind it
# takes its input at a rising edge of clk exactly when enable or test enable
# was high before that edge. Each gate becomes that enable on clk, and the
# latch's undefined value while clk is high is dropped. The induction below
# takes one step for one clk cycle, so no latch may remain and clk may drive
# nothing but clock pins.
yosys formalff -declockgate
yosys opt_expr -mux_undef
yosys opt_clean
yosys select -assert-none {t:$dlatch*}
yosys select -assert-min 1 {t:$*dff*}
yosys select -assert-none {t:$*dff*} {%ci1:+[CLK]} {w:*} %i w:clk %d
yosys select -assert-none w:clk {%co1:-[CLK]} {c:*} %i

# rst_n acts at once on the registers and on what they drive
yosys async2sync

# ============================================================================
# Correspondence
# ============================================================================
# Signals of the same name are paired: the ports and every register. Both
# versions start from one arbitrary state in which each pair agrees, and
# the induction shows that every pair then agrees at every later cycle. The
# release's z_quadrant is paired with the present {z_left, 15'b0}, so it
# starts at 0 or 16'h8000.
#
# without_z leaves every z signal and out_phase unpaired, so they are free
# in both versions. The remaining pairs (valid, x, y, side, out_valid and
# out_side) must then hold whatever z holds.
set match_options {}

if {$without_z} {
  set blacklist [file join $work blacklist.txt]
  set names [list z z_quadrant z_left out_phase]
  for {set stage 1} {$stage <= 8} {incr stage} {
    lappend names "g_stage\[$stage\].z_stage"
    lappend names "g_stage\[$stage\].g_inner.z_mid"
    lappend names "g_stage\[$stage\].g_last_pair.z_mid"
  }
  set channel [open $blacklist w]
  puts $channel [join $names "\n"]
  close $channel
  set match_options [list -blacklist $blacklist]
}

yosys equiv_make {*}$match_options $release $design equiv
yosys hierarchy -top equiv

# a pair keeps the plain name, an unpaired signal only its _gold and _gate
if {$without_z} {
  yosys select -assert-none equiv/w:out_phase equiv/w:z equiv/w:z_quadrant
  foreach name {valid x y side out_valid out_side} {
    yosys select -assert-count 1 equiv/w:$name
  }
}

yosys equiv_simple
yosys equiv_struct
yosys equiv_induct -seq 1
yosys equiv_status -assert
