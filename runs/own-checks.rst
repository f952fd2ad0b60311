.. ============================================================================
.. own-checks.rst : first runs of the own sign-off checks
.. ============================================================================

===================================
First runs of the own checks
===================================

1. Runs
=======

The own checks of ``tools/checks.mk`` ran on the partition's whole sign-off
that gave SIGNOFF PASS (``build/signoff/gdm_core``, *Sign-off of the routed
partition*) and on the top level's final files of route-ebro_gdm-4
(*Clock tree and routing of the top level*). The top level had no
sign-off run yet, so its netlist, DEF and GDS were taken from the flow, and
the flow's own extraction stood in for the sign-off's parasitics, one file
for both corners. The top level's figures below are therefore estimates,
and its current density was not run. The results are given in the
following table.

==================  ========  ====================================  ==================  ======
Check               Level     Figure                                Limit               Result
==================  ========  ====================================  ==================  ======
flat timing, setup  both      +0.705 ns (``scan_capture``, slow)    0                   pass
flat timing, hold   both      +0.068 ns (fast)                      0                   pass
insertion delay     both      4.642 ns (slow)                       5.1 ns              pass
skew                both      0.473 ns (slow), 0.165 ns (fast),     0.7 ns              pass
                              over 11,926 registers
port registers      top       +0.338 ns from the mean (slow)        0.3 ns              FAIL
clock rule          top       18 trunk and branch nets routed with  double width and    pass
                              ``clock_double``                      spacing
current density     gdm_core  9.6% of the DC limit at 1.25 times    60%                 pass
                              the peak (Metal1 rail)
current density     ebro_gdm  not run, no supply analysis           60%                 open
TopMetal2 spacing   top       0 violations over 61 lines            5 um beyond 50 um   pass
scan shift          gdm_core  2 chains of 1,165                     every chain         pass
scan shift          top       11 chains, 12,009 flip-flops          every chain         pass
==================  ========  ====================================  ==================  ======

The flat timing read 11 tie-cell nets without parasitics and no other net
without them, so the partitions' parasitics joined the top level's at every
port. The flat figures agree with those of route-ebro_gdm-4, which counted
the partitions' registers through their Liberty latency: the same
insertion delay and skew, and the same latest register.

2. Port registers
=================

The bin input registers of core 0, at the west end of the spine, arrive
latest::

    CLOCK slow  registers  11926  insertion  4.642 ns  skew  0.473 ns  mean  4.304 ns
    PORTS slow  registers    225  farthest +0.338 ns from the mean at g_bin[0].u_bin_port.input_data[20]$_DFF_P_/CLK

Over the registers of both levels the mean lies 34 ps earlier than over the
top level's own, so the miss is 38 ps beyond the 300 ps target, against
4 ps in the top level's own count. Sign-off allows 500 ps beside macros,
and the target of 300 ps is that of *Ebro-GDM design specification*,
section 7.2.

3. SRAM clock lead
==================

The lead is the mean arrival of the registers that face a macro less the
macro's own clock arrival. It is given in the following table.

====================  ============  ============
Macros                Slow          Fast
====================  ============  ============
partitions' SRAMs     1.115-1.143   0.480-0.491
frame SRAMs           1.005-1.029   0.416-0.424
====================  ============  ============

4. Current density
==================

The partition's supply analysis, at the 16.1 mW of the sign-off's
sustained window, gave 191,460 wires, vias and via arrays. The worst item
is a Metal1 rail at 0.034 mA, and every via array lies below 2% of its
limit with the cut limit read as mA a cut. The partition's TopMetal1 straps
carry no current in this analysis, since it feeds them as its pins. The
links into standard-cell supply pins are left to the cells' own rules, the
largest at 0.024 mA. The top level's routed layout was matched in a
scratch supply analysis with an arbitrary power on every cell: each of its
258,070 wires and via arrays found its shape, and 15,515 via arrays that
the analysis splits into several links were judged whole.

5. Failing inputs
=================

``make own-checks-cases`` ran every check on its failing input, on the same
files. Each case was rejected for its own reason, as the following lines
show::

    FAIL setup slack -58.794 ns
    FAIL insertion delay 10.642 ns over 5.100 ns at g_bin[0].u_bin_port.input_data[20]$_DFF_P_/CLK
    FAIL clock_branch_u_core0_out has no non-default rule
    FAIL 1 items over 60% of their limit
    FAIL tests/cases/current_density/unreadable/VDD.current.csv:3: cannot read 'Metal1,50.0000,3.7800,Metal1,90.0000,3.7800,n/a'
      violation at (47.000, 110.000) to (133.000, 114.000) um: spacing 4.000 um over 80.0 um
    [71150000] %Fatal: gdm_scan_shift_tb.sv:114: Assertion failed in gdm_scan_shift_tb.unnamedblk1: scan shift failed on 1 of 2 chains

6. Open and not checked
=======================

The top level's checks must run again on its sign-off files, and its
current density needs that run's supply analysis. The current density is
judged on each level alone, not on both grids solved as one network. The
clock rule checks that each trunk and branch net carries the rule and is
routed, not the width of each routed segment, and the router tapers the
wires at the pins.
