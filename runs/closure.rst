.. ============================================================================
.. closure.rst : rebuilds of both levels for the last misses
.. ============================================================================

=================================
Closure rebuilds of both levels
=================================

1. Runs
=======

The third whole sign-off of the top level (run signoff-ebro_gdm-3) failed
only the VSS drop, and the project's own checks found the port registers
of ``u_core1``'s bin port 0.350 ns from the mean clock arrival. The
rebuilds that followed are given in the following table. Each was judged
by partial sign-off runs (``signoff run ... --only``) before the whole
runs of section 7. Slack and hold are the sign-off's, at the slow and fast
corner.

========================  ==========  ==================================  ==============  ==============
Run                       Level       Change                              Setup (ns)      Hold (ns)
========================  ==========  ==================================  ==============  ==============
route-ebro_gdm-8          ebro_gdm    spine rows, mean of both levels     not run         not run
route-ebro_gdm-9          ebro_gdm    driver of a hemmed-in pin moved     not run         not run
route-ebro_gdm-10         ebro_gdm    branch delay cells in a column      not run         not run
route-ebro_gdm-11         ebro_gdm    a buffer after each delay cell      +0.884          -0.004
final-gdm_core-2          gdm_core    chains end on reset flip-flops      +1.551          +0.081
route-ebro_gdm-12         ebro_gdm    on final-gdm_core-2                 +1.060          -0.017
route-ebro_gdm-13         ebro_gdm    late repair on extracted routes     +1.060          +0.019
route-ebro_gdm-14         ebro_gdm    register port change (section 7)    +0.900          +0.038
route-ebro_gdm-15         ebro_gdm    buffer list for the tree builder    not run         not run
route-ebro_gdm-16         ebro_gdm    weak tree buffers resized           not run         not run
route-ebro_gdm-17         ebro_gdm    partitions 0.40 ns behind the mean  +0.992          +0.010
========================  ==========  ==================================  ==============  ==============

2. Static IR drop of the top level
==================================

The worst VSS drop of run 3 lay at a cell of the spine's top row beside
``u_core1``. The spine's TopMetal1 straps stop short of the partitions, and
the grid generator reported that every via above two Metal1 rails had
failed::

    [WARNING PDN-0110] No via inserted between Metal1 and TopMetal1 at (1756.6200, 752.3000) - (1766.6200, 752.4400) on VDD
    [WARNING PDN-0242] Every via above the rail VDD (1476.0000, 752.0000) - (2072.6400, 752.4400) on Metal1 failed ...

The VSS rail of the spine's last row (y = 1,065.96 um) and the VDD rail of
its first row (y = 752.22 um) reached the grid only along Metal1 from the
margins. The first and last rows of the spine are now removed in the
floorplan (``flow/common/tapcell.tcl``), so every rail of the spine meets
a strap via. A larger halo on the spine side was tried first and stopped
the grid generator, which could not repair the channel between ``u_core3``
and the frame SRAM (PDN-0179). The warnings are gone, and the top level's
VSS drop fell from 1.08% to 0.19% in run signoff-ebro_gdm-10's partial
``ir`` check, with the partitions' power taken from their Liberty only.

3. Port registers
=================

The own clock check took each register's late, nominal arrival and the
mean of both levels, while the flow's report took the midpoint of early
and late under the derates and the top level's mean. Both now use the
definition of the port budgets: each register at the midpoint of its early
and late arrival under the constraints' derates, against the mean over the
registers of both levels (*Ebro-GDM design specification*, section 10.2).

The late registers lie at the far west end of the spine, which the root
at the die center reaches last, and their arrival grew by 0.30 ns from
the global routes to sign-off's parasitics. They cannot come earlier, so
the mean is drawn towards them. The partitions, which hold four fifths of
the registers, aim 0.25 ns behind the top level's mean instead of 0.15 ns,
and the top level's leaves aim within 0.15 ns of the latest leaf instead
of 0.2 ns. Five delay cells on the branches now stand in a column north of
the root, because five at one spot routed a jog 0.38 um from a supply
strap (the measured clock rule, on run route-ebro_gdm-8). A delay cell
never drives registers itself: a dlygate4sd1_1 that drove six registers
gave them 262 ps of clock slew at the typical corner against 150 ps
(run route-ebro_gdm-10), so a buffer follows every delay cell.

4. Routing markers
==================

In run route-ebro_gdm-8 one Metal4 spacing marker stayed at ``u_core2``'s
``bin_data[4]`` pin, which stands above the via stack of a spine strap.
Its driver sat under the stack's pads, so the route passed the stack and
jogged into the pin next to the partition's obstruction. Routing the
neighbours again made it two markers. The route stage now moves the
driver of a net whose marker survives the first round 8 um along its row
and routes its nets again, after which no marker is left.

5. Scan chain ends
==================

The four-state simulation of the final netlists found every ``scan_out``
unknown after reset, because each chain ended on a flip-flop without
reset (CORDIC stages, an alignment FIFO entry, a bin input register and a
register-port address bit). The stitching now ends every chain on the
flip-flop with a reset nearest its end, never a synchronizer's first
stage. The partition was rebuilt with it (run final-gdm_core-2), and its
partial sign-off (``build/so-core-12``) passed all 21 checks that it ran,
among them DRC, LVS, slack, clocks, power and IR drop.

6. Late repair on the extracted routes
======================================

On the top level rebuilt on that partition (run route-ebro_gdm-12),
detailed routing left two misses that the global-route repair had met::

    fail hold/func/fast_1p32V_m40C: -0.016918 ns (at least 0), reg_wdata[30] to u_reg_port.access_wdata[30]$_DFF_P_/D
    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst rebuffer2974/X 338 fF (at most 300)

The route stage now extracts its routes, repairs capacitance and hold once
more (12 cells resized, 4 buffers and 1 hold buffer in run 13), and routes
the 32 touched nets again. The partial sign-off of run 13 passed slack,
clocks and electrical in every mode and corner, with +1.060 ns of setup
and +0.019 ns of hold. The own clock check on that run's files read the
figures of the following table.

==============================  ================  ================  ==========
Figure                          Run 3             Run 13            Limit
==============================  ================  ================  ==========
insertion delay, slow           4.650 ns          4.946 ns          5.1 ns
skew over both levels, slow     0.529 ns          0.487 ns          0.7 ns
farthest port register, slow    +0.350 ns         +0.267 ns         0.300 ns
farthest port register, fast    not measured      -0.101 ns         0.300 ns
==============================  ================  ================  ==========

The insertion delay keeps 0.15 ns to its limit, against 0.45 ns before.

7. Register port change
=======================

The bench's new ``+test=resets`` cases set ``rst_n`` just after the
register port had taken an access and released it before the host dropped
``reg_req``. The ended access was then carried out against the reset
register file::

    [560917000] cycle 64622 ERROR register 08: read 00000001, expected 00000000 (mask ffffffff)
    [564197000] cycle 64999 ERROR register 09 (core 0 address 0000): read 5a5a0f0f, expected aaaaaaaa (mask ffffffff)

A first fix, the request synchronizer reset to 1, hung a request raised
while ``rst_n`` was low (``ERROR no reg_ack for register 02 after 2000
cycles``) and was dropped. The register clock side now lowers the request
level in the cycle in which a core reset ends the request, and both
levels' benches pass (*Ebro-GDM design specification*, section 11). The
top level was synthesized and routed again (run route-ebro_gdm-14). Its
partial sign-off passed slack, clocks and electrical with +0.900 ns of
setup and +0.038 ns of hold. The partition's netlist did not change.

8. Clock tree at the far west leaf
==================================

The first whole sign-off from a clean checkout (commit 535a7f6) gave
SIGNOFF PASS at both levels, but the own clock check failed on its files::

    CLOCK slow  registers  11926  insertion  5.235 ns  skew  0.608 ns  mean  4.742 ns
    FAIL insertion delay 5.235 ns over 5.100 ns at g_bin[0].u_bin_port.input_data[18]$_DFF_P_/CLK
    FAIL 34 port registers farther than 0.300 ns from the mean arrival

The tree builder had reached the bin port of ``u_core0`` at the far west
end of the spine through ten sg13g2_buf_1 stages, whose delay grew most
from the global routes to sign-off's maximum RC. A buffer list of drive 4
and up for the tree builder (run route-ebro_gdm-15) made the whole tree
deeper instead, with 6.15 ns of insertion in the flow's own report, and
was dropped. The balance script now resizes the tree's buffers of drive 1
and 2 to drive 4 (21 cells, run route-ebro_gdm-16), and the partitions aim
0.40 ns behind the top level's mean instead of 0.25 ns (run
route-ebro_gdm-17). The figures of the flow's report and of the own check
on a partial sign-off of run 17 are given in the following table.

=============================  ==================  ==================  ==================
Figure                         route-ebro_gdm-14   route-ebro_gdm-16   route-ebro_gdm-17
=============================  ==================  ==================  ==================
insertion, flow's report       5.009 ns            4.655 ns            4.647 ns
farthest port register, flow   +0.354 ns           +0.233 ns           -0.250 ns
insertion, own check           5.235 ns            not run             4.830 ns
skew, own check                0.608 ns            not run             0.400 ns
farthest port register, own    +0.493 ns           not run             -0.210 ns
setup, hold (sign-off)         +0.900, +0.038 ns   not run             +0.992, +0.010 ns
=============================  ==================  ==================  ==================

9. Whole runs
=============

A clean checkout of commit 19a3c4c was built and signed off by ``make
signoff`` (runs signoff-gdm_core-5 and signoff-ebro_gdm-4): both levels
gave SIGNOFF PASS, and every own check and test proof passed. The runs and
the release that followed are recorded in *Release 1.0*.
