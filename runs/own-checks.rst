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
partition*) and on the top level's whole sign-off while it ran
(``build/signoff/ebro_gdm``): its netlist, DEF and parasitics were read once
they were written, and its supply analysis was not yet there. The top
level's GDS is that of route-ebro_gdm-4 (*Clock tree and routing of the top
level*). The results are given in the following table.

==================  ========  ====================================  ==================  ======
Check               Level     Figure                                Limit               Result
==================  ========  ====================================  ==================  ======
flat timing, setup  both      +1.178 ns (``func``, slow)            0                   pass
flat timing, hold   both      -1.002 ns (slow) and -0.423 ns        0                   FAIL
                              (fast) on ``reg_rdata``; +0.06 ns on
                              ``clk``
insertion delay     both      4.686 ns (slow)                       5.1 ns              pass
skew                both      0.548 ns (slow), 0.155 ns (fast),     0.7 ns              pass
                              over 11,926 registers
port registers      top       +0.372 ns from the mean (slow)        0.3 ns              FAIL
clock rule          top       15 trunk and branch nets routed with  double width and    pass
                              ``clock_double``                      spacing
current density     gdm_core  9.6% of the DC limit at 1.25 times    60%                 pass
                              the peak (Metal1 rail)
current density     ebro_gdm  not run, no supply analysis yet       60%                 open
TopMetal2 spacing   top       0 violations over 61 lines            5 um beyond 50 um   pass
scan shift          gdm_core  2 chains of 1,165                     every chain         pass
scan shift          top       11 chains, 12,009 flip-flops          every chain         pass
==================  ========  ====================================  ==================  ======

The flat timing read 11 tie-cell nets without parasitics and no other net
without them, so the partitions' parasitics joined the top level's at every
port. Every path on ``clk`` meets hold, the closest by 0.06 ns at the fast
corner, and setup is met by 1.178 ns.

2. Misses
=========

The hold misses are all on the outputs of the register port, which launch
from ``u_reg_port``'s registers on an early gated branch of ``reg_clk``
(1.65 ns at the slow corner). Their budget counts from the register nearest
the mean arrival of ``reg_clk``, ``u_reg_port.access_addr[5]``, which lies
on a late gated branch (3.33 ns), so the output changes before that
reference arrives::

    reg_rdata[31] (output)                  3.61    2.61   -1.00 (VIOLATED)

The sign-off's own timing of the top level reports the same path at
-0.774 ns. The flat figure is 0.23 ns worse, because the timer of the flat
run derates the clock path to the reference pin, which the sign-off's timer
does not.

The bin input registers of core 1 arrive latest, beyond 300 ps from the
mean arrival over the registers of both levels::

    CLOCK slow  registers  11926  insertion  4.686 ns  skew  0.548 ns  mean  4.314 ns
    PORTS slow  registers    225  farthest +0.372 ns from the mean at g_bin[1].u_bin_port.input_data[21]$_DFF_P_/CLK

Sign-off allows 500 ps beside macros, and the target of 300 ps is that of
*Ebro-GDM design specification*, section 7.2.

3. SRAM clock lead
==================

The lead is the mean arrival of the registers that face a macro less the
macro's own clock arrival. It is given in the following table.

====================  ============  ============
Macros                Slow          Fast
====================  ============  ============
partitions' SRAMs     1.115-1.143   0.480-0.491
frame SRAMs           1.017-1.022   0.419-0.422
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

    FAIL setup slack -58.561 ns
    FAIL insertion delay 10.686 ns over 5.100 ns at g_bin[1].u_bin_port.input_data[21]$_DFF_P_/CLK
    FAIL clock_branch_u_core0_out has no non-default rule
    FAIL 1 items over 60% of their limit
    FAIL tests/cases/current_density/unreadable/VDD.current.csv:3: cannot read 'Metal1,50.0000,3.7800,Metal1,90.0000,3.7800,n/a'
      violation at (47.000, 110.000) to (133.000, 114.000) um: spacing 4.000 um over 80.0 um
    [71150000] %Fatal: gdm_scan_shift_tb.sv:114: Assertion failed in gdm_scan_shift_tb.unnamedblk1: scan shift failed on 1 of 2 chains

6. Rebuilt top level
====================

The top level was rebuilt in route-ebro_gdm-7, with the register clock
balanced again and the port inputs buffered. Its sign-off files were lost
when a second sign-off of both levels was started in the same folders, so
the timing checks ran on the flow's own extraction, one file for both
corners, and the figures below are estimates. The results are given in the
following table.

==========================  ==============================  ======
Check                       Figure                          Result
==========================  ==============================  ======
flat timing                 setup +1.316 ns, hold +0.228    pass
                            ns (slow), +0.082 ns (fast)
insertion delay and skew    4.460 ns and 0.424 ns (slow)    pass
port registers              +0.217 ns from the mean         pass
clock rule                  15 nets with ``clock_double``   pass
TopMetal2 spacing           0 violations over 61 lines      pass
scan shift                  11 chains, 12,009 flip-flops    pass
==========================  ==============================  ======

7. On the top level's third sign-off
====================================

``make own-checks`` ran on the sign-off files of runs signoff-gdm_core-4
(repeated on the same GDS) and signoff-ebro_gdm-3, the layout of
route-ebro_gdm-7. The results are given in the following table.

==========================  ==============================  ======
Check                       Figure                          Result
==========================  ==============================  ======
flat timing                 setup +1.133 ns, hold +0.123    pass
                            ns (slow), +0.041 ns (fast)
insertion delay and skew    4.650 ns and 0.529 ns (slow),   pass
                            11,926 registers
port registers              +0.350 ns from the mean (34     fail
                            bin input registers of core 1)
SRAM clock lead             1.115 to 1.143 ns               listed
                            (partitions), 1.003 to 1.006
                            ns (frames)
clock rule                  15 nets with ``clock_double``   pass
current density, partition  9.6% of the limit (Metal1)      pass
current density, top level  37.1% of the limit (Metal1      pass
                            rail at the die's south edge)
TopMetal2 spacing           0 violations                    pass
scan shift                  2 chains of 1,165; 11 chains,   pass
                            12,009 flip-flops
==========================  ==============================  ======

The make target ended with ``own checks failed: own-clock-tree``. The
port-register miss stands in ``signoff/pending``. The current density is
judged on each level alone, with the partitions fed at their own pins; the
joined grids stay open.

8. Open and not checked
=======================

The top level's current density waits for the supply analysis of its
sign-off, and its GDS was that of the flow, not a rebuilt one. The current
density is judged on each level alone, not on both grids solved as one
network, so the partition's TopMetal1 straps are judged only where the top
level's analysis reaches them as the partition's pins. The clock rule
checks that each trunk and branch net carries the rule and is routed, not
the width of each routed segment, and the router tapers the wires at the
pins.

9. On the release sign-off
==========================

The own checks ran as part of ``make signoff`` from a clean checkout of
commit 19a3c4c, on the files of runs signoff-gdm_core-5 and
signoff-ebro_gdm-4, and all passed (``own checks passed``). The clock rule
now measures the routed segments, the clock check counts the port
registers as the port budgets do, and the joined grid and utilization
checks were added. Their figures are given in *Release 1.0*, section 2.
The misses of section 8 are closed: the port registers lie 0.210 ns from
the mean (0.350 ns before), and the joined grid passes with a worst drop of
0.851% on VSS and 27.0% of the current density limit.
