.. ============================================================================
.. route-ebro_gdm.rst : clock tree and routing of the top level
.. ============================================================================

========================================
Clock tree and routing of the top level
========================================

1. Runs
=======

The top level was taken from placement to a merged GDS with the flow's
``cts``, ``grt``, ``route`` and ``finish`` stages (``make cts-ebro_gdm
grt-ebro_gdm final-ebro_gdm``) on four threads. The netlist is the top
level's synthesis of run synth-ebro_gdm-2. The first runs read the abstract
of the placed partition, which gives no latency inside the partition, and
a copy of it with 2.2 ns of latency added to every clock arc, which stood
in for the routed partition. The last runs read the hand-off views of the
routed partition at 14 CORDIC iterations (record *Clock tree, routing and
views of the partition*), with the abstract written again from its final
database as described in section 4. Slack is at the slow corner in the
functional mode of the flow's constraints unless a mode is named. Overflow
is the global router's total over Metal2 to TopMetal1.

The runs are given in the following table, in the order of their numbers
in the table of runs. WNS of a route run is the worst over the four modes.

================  ====================================  ========  ========  ========  ========  ======
Run               Change                                WNS (ns)  Hold      Overflow  Skew      DRC
================  ====================================  ========  ========  ========  ========  ======
cts-ebro_gdm-1    trunk, branches, tree; placed         -0.771    +0.100    --        --        --
                  abstract
cts-ebro_gdm-2    partition latency stand-in, scan_en   +0.738    --        --        1.141     --
                  paths cut in the flow
grt-ebro_gdm-1    partition diodes                      --        --        --        --        --
grt-ebro_gdm-2    leaf delays, pin access opened        +0.51     --        120       0.449     --
grt-ebro_gdm-3    pins 0.6 um, adjustments 0.15 and 0   +1.20     --        9         0.936     --
grt-ebro_gdm-4    clock on Metal4 and Metal5            +1.05     --        12        0.673     --
grt-ebro_gdm-5    rows cut at the channel mouth         +0.78     --        20        0.418     --
grt-ebro_gdm-6    rows cut in the spine too             +1.05     --        11        --        --
grt-ebro_gdm-7    routed partition's views              +1.08     --        0         0.845     --
grt-ebro_gdm-8    tree balanced on global routes        +1.09     --        1         0.434     --
grt-ebro_gdm-9    margin rows cut 200 um, adjustment    +0.97     --        0         0.359     --
                  0.1, branch delay line off the root
route-ebro_gdm-1  detailed route, GDS                   -2.065    -0.087    0         0.562     1
route-ebro_gdm-2  aims for the extracted tree, nets     +0.633    -0.089    0         0.489     0
                  with markers routed again, resets
                  in test mode without the bound
route-ebro_gdm-3  hold margin 0.25 ns                   +0.882    +0.304    0         --        1
route-ebro_gdm-4  hold margin 0.2 ns, three rounds of   +0.670    +0.134    0         0.473     0
                  routing again
route-ebro_gdm-6  reg_clk leaves balanced, input        +1.134    +0.041    0         0.424     0
                  buffers kept, resets held in capture
================  ====================================  ========  ========  ========  ========  ======

Skew is the spread of the top level's own register arrivals at the slow
corner, on global routes up to grt-ebro_gdm-9 and on the extracted
parasitics from route-ebro_gdm-1 on. The route runs are timed on the
extracted parasitics in the sign-off constraints. Grt-ebro_gdm-1 failed in
pin access (section 4), and grt-ebro_gdm-2 to grt-ebro_gdm-6 ran on the
latency stand-in.

2. Clock
========

The trunk is built by ``flow/ebro_gdm/clock_trunk.tcl`` before the tree
builder runs. It finds the partitions' ``clk`` pins on the port's net,
puts the root at their center and places nine ``sg13g2_buf_8`` at equal
steps of about 290 um along the way from the port up the west margin and
along the spine. Four branch buffers and the top tree's root buffer stand
at the root. Trunk and branch nets get a non-default rule of double width
and double spacing (``create_ndr``, ``assign_ndr``) and are kept from
repair. The tree builder then works only on the tree root's net, on
``reg_clk`` and on the nets behind their clock gates.

In the first run the partitions' abstract gave no latency inside, so the
top level's registers came 1.9 ns after the partitions' pins, and the hold
repair added 1,774 buffers on paths out of the partitions. The same run
failed setup at 85 ``SCE`` pins of ``reg_clk`` registers by 0.77 ns,
because ``scan_en``, left free in the flow, reached them through the
crossing bound. Its own paths are never timed at sign-off, where every mode
holds it, so the flow's constraints now cut them.

With the latency stand-in the two levels met within 0.05 ns, but the
top level's registers spread over 1.14 ns::

    CLOCK slow  top registers  2606  mean  3.786  min  2.986  max  4.127  skew  1.141 ns
    EARLY slow   2.986 u_reset_core.stage2$_DFF_PN0_

The registers that hang on the tree directly came early against those
behind clock gates, and the frame SRAMs, which the builder placed 1.1 ns
ahead of those early registers, led the mean by 1.9 ns. The balance step
(``flow/ebro_gdm/clock_balance.tcl``) now puts delay cells in front of
every early leaf net, then a delay line at the root that brings the two
levels together, then delay cells in front of each SRAM clock pin.

At global route the far ends of the spine came out about 0.5 ns later than
the placement estimate had them. The top level's clock nets were moved to
Metal4 and Metal5, and the balance now runs on global routes. Once
extracted, the top tree still arrived about 0.19 ns later than on global
routes, against 0.02 ns on the branches::

    route-ebro_gdm-1, extracted
    CLOCK slow  top registers  2606  mean  4.277  min  4.113  max  4.675  skew  0.562 ns
    CLOCK slow  partition u_core0  pin  2.045  registers  4.062  to top mean -0.216 ns
    CLOCK slow  port registers  227  farthest from mean +0.397 ns

The leaves now aim at 0.2 ns behind the latest leaf, and the partitions
and the SRAM lead aim 0.15 ns behind the top level's mean.

3. Routing
==========

The global route first failed in pin access on all 816 pins of the
partitions, because the abstract closed every occupied layer over the whole
block, its own pins included (section 4). With the pins open, the south
channel overflowed at its mouth, where the register port's 75 wires and
their port buffers meet the channel's supply straps::

    Metal2    159654   29620   18.55%   0 / 5 / 219
    bbox = (1432.8000, 0.0000) - (1440.0000, 7.2000)

The layer adjustments were swept on the same placement. The lower the
derating, the lower the overflow, as the following table shows.

===================  ================  ========
Metal2 and Metal3    Metal4 and above  Overflow
===================  ================  ========
0.30                 0.10              248
0.20                 0.10              34
0.15                 0.10              32
0.10                 0.10              25
0.15                 0                 18
0.10                 0                 14
===================  ================  ========

The top level's rows are sparse (34% used), so it now derates Metal2 and
Metal3 by 0.1 and nothing above. The register pins stand 0.6 um apart, the
closest pitch at which the pin placer takes them on every second track.
Placing them on every track at 0.36 um raised the overflow to 48. The rows
that the channel's straps reach by via stacks were cut at the channel, in
the spine's first 20 um and in the south margin for 200 um either side,
which also keeps the port buffers out of the mouth. The last overflow sat
at the root, where the wide nets of the branch delay line met, and went
once that line stood 12 um north of the root.

The detailed route left one spacing marker between a top-level wire and a
partition's abstract near the pins. The nets that the router's report
names now lose their wires and are routed again
(``flow/ebro_gdm/route_mend.tcl``). The antenna repair after routing found
209 violations on nets into the partitions, whose views now carry antenna
figures, and cleared them with jumpers and 21 diodes, beside the 1,447
diodes that the flow puts at the partitions' edges before global routing.

4. Partition abstract
=====================

The partition's views came with an abstract written with every occupied
layer closed over the whole block. The obstruction then covers the
partition's own pins, and the router finds no access to any of them::

    [ERROR DRT-0073] No access point for u_core0/cfg_ref_loaded (gdm_core).
    816 pins have none

``flow/common/abstract.tcl`` now writes the abstract with merged shapes
(``-bloat_factor 10``). The routed runs read such an abstract written from
the partition's final database by the same command, in
``build/ebro_gdm/partition``, with the views' Liberty files. The views
themselves still hold the old abstract until they are written again.

5. Result
=========

The result of route-ebro_gdm-4 is given in the following table, from the
extracted parasitics in the sign-off constraints, with the routed
partition's Liberty views. It holds 19,058 cells (319,717 um2) and the two
frame SRAMs (186,361 um2), among them 1,363 hold buffers and 633 clock
cells of the trunk, branches and balance.

==================  ========  ========  ========  ========  ========
Mode                Corner    WNS (ns)  TNS (ns)  Hold      Period
==================  ========  ========  ========  ========  ========
``func``            slow      +0.946    0         +0.134    8.680
``scan_shift``      slow      +20.903   0         +0.134    50.000
``scan_capture``    slow      +0.670    0         +0.134    8.680
``mbist``           slow      +0.946    0         +0.134    8.680
every mode          fast      +3.191    0         +0.040
==================  ========  ========  ========  ========  ========

Run route-ebro_gdm-2 had missed hold by 0.089 ns on ``s0_axis_tlast`` and
``s0_axis_tvalid`` into the input registers of core 0, at the far west end
of the spine, whose clock the extraction made 0.2 ns later than the
global routes. A margin of 0.25 ns cleared it with 2,782 hold buffers but
left one routing marker, and 0.2 ns cleared both. The clock figures are
given in the following table.

=============================================  ==========  ==========
Item                                           Slow        Fast
=============================================  ==========  ==========
insertion delay, ``clk`` port to any register  4.642 ns    1.925 ns
top-level registers, spread                    0.473 ns    0.165 ns
partitions' registers against the top mean     -0.085 ns   +0.020 ns
port registers, farthest from the mean         +0.304 ns   +0.106 ns
frame SRAM clock lead, to facing registers     1.01-1.03   0.42
frame SRAM clock lead, to the mean             1.13-1.15   0.45
=============================================  ==========  ==========

The partitions' registers are counted at their pin's arrival plus the
latency of their Liberty (2.016 ns slow, 0.884 ns fast). Their own spread
of 0.111 ns lies within the top level's range, so the skew over all
registers of both levels is the top level's 0.473 ns. The latest register
is a bin input register of core 0. Global route ended without overflow and
the detailed route without markers, after two nets were routed again. The
supply grid passes the grid check on both nets, and TopMetal2 keeps its
spacing (0 violations of the 5 um rule over 61 shapes). ``scan_en`` drives
2,751 pins through a buffer tree of 614 cells, with a fanout of 8 at most.

.. figure:: ../doc/img/ebro_gdm_route.png

   Routed top level, Metal1 and TopMetal2 hidden (run route-ebro_gdm-4)

6. Rebuild on the rewritten views
=================================

Run route-ebro_gdm-5 rebuilt the top level from a new synthesis of its RTL
(12,118 logic cells) on the partition's views written again with the
corrected abstract of section 4 (``make views-gdm_core final-ebro_gdm``,
four minutes in all). The global route had no overflow and the detailed
route no marker. The clock report of the final database reads::

    CLOCK slow  all levels  insertion  4.496  skew  0.442 ns (partitions at their mean)
    CLOCK slow  port registers  227  farthest from mean +0.277 ns
    LEAD  slow  u_frame0.u_macro/A_CLK   lead to 155 facing  0.955  to top mean  1.030 ns
    CLOCK fast  all levels  insertion  1.885  skew  0.156 ns (partitions at their mean)

The port registers now lie within 300 ps of the mean, where run 4 had
them 4 ps beyond it. The layout of this run is the one given to the whole
sign-off of the top level (record *Sign-off of the top level*).

7. Sign-off fixes
=================

The whole sign-off of route-ebro_gdm-5 failed on the top level's output
hold, on setup and port skew in ``scan_capture``, on one port buffer and
on the equivalence of the partitions' scan inputs. Run route-ebro_gdm-6
rebuilt the layout from the clock tree on with the changes below
(``make final-ebro_gdm``, six threads, about five minutes).

Output hold of the register port
--------------------------------

33 of the 112 output endpoints missed hold in every mode and corner::

    output_hold/func/slow_1p08V_125C: -0.77447 ns (at least 0),
      u_reg_port.reg_rdata[31]$_DFFE_PP0P_/Q to reg_rdata[31]; 33 of 112 endpoints miss

The ``reg_clk`` tree clocked its registers in two groups. Those behind the
capture gate (the held access words) arrived at 3.30 to 3.46 ns at the slow
corner, and those behind the host gate (read data, acknowledge, host
state) or on the tree directly (reply synchronizer, reset register) at
1.17 to 1.65 ns. The output budget counts from the register nearest the
mean arrival, which at sign-off was an access register at 3.33 ns, so the
read data left 1.7 ns early. The flow had picked a host register as that
reference when it read the constraints after the tree, and its hold repair
saw no miss. The balance step now delays the early ``reg_clk`` leaves as it
does those of ``clk``, aiming 0.2 ns behind the latest leaf. Six leaf nets
took 34 delay cells, and the 83 registers of ``reg_clk`` now arrive within
0.34 ns of each other.

Resets in scan capture
----------------------

Setup failed in ``scan_capture`` from ``rst_n`` to the read data registers
(-1.094 ns, 37 endpoints), and the reset register ``u_reset_reg.stage2``
stood 1.397 ns from the ``reg_clk`` mean, where 1.2 ns is allowed. At-speed
capture runs with both resets held inactive, so the constraints now hold
``rst_n`` and ``reg_rst_n`` at 1 in ``scan_capture`` alone. The reset paths
stay timed in ``scan_shift``, and the resets are free in ``func``,
``mbist`` and ``scan_shift``. The reset budget of ``scan_capture`` left the
sign-off configuration. The early sign-off of the synthesized netlist
passes the constraint checks (sdc, constrained, exceptions), and crossings
passes on the routed netlist.

Port buffer and scan inputs
---------------------------

After the repair on the tree ``m_axis_tready`` drove a gate directly. The
balance step now puts a buffer next to each input pin that reaches more
than buffers and keeps it from later repair. It buffered ``m_axis_tready``,
and also ``test_mode`` and ``mbist_mode``, which the port buffering of
placement skips because they are under case analysis.

The chains reach the partitions' ``scan_in`` pins through top-level
flip-flops, while the synthesized netlist ties them to the ``scan_in``
ports, so eight macro inputs differed in the equivalence check. The
partitions read them only while ``scan_en`` is high, and the check now
holds them at 0 in its functional comparison. Listing them as inserted
ports does not serve, because the check takes top-level ports only there.

Result
------

The two runs are compared in the following table, from sign-off on the
extracted layout (slack, clocks, electrical and equiv only for run 6).

========================================  =================  =================
Item                                      route-ebro_gdm-5   route-ebro_gdm-6
========================================  =================  =================
output hold, slow                         -0.774 ns          +0.653 ns
output hold, fast                         -0.334 ns          +0.226 ns
setup, ``scan_capture``, slow             -1.094 ns          +1.134 ns
hold, worst mode and corner               -0.774 ns          +0.041 ns
``reg_clk`` registers, spread, slow       2.29 ns            0.34 ns
``reg_clk`` port skew, worst mode, slow   1.397 ns           0.277 ns
``clk`` top registers, spread, slow       0.442 ns           0.424 ns
hold buffers, tree and global route       1,702              1,563
ports without a buffer                    1                  0
macro inputs that differ                  8                  0
========================================  =================  =================

The worst output hold is now at ``scan_out[10]``, and the worst hold of all
at the bin input ``s1_axis_tdata[21]`` at the fast corner, as before.


8. Taps on the drawing grid
===========================

Run route-ebro_gdm-7 rebuilt the top level from its floorplan with the
supply taps' centers rounded to 10 nm, after the first whole sign-off found
32 TopMetal2 pin shapes off the kit's 5 nm grid. With the fixes of run
route-ebro_gdm-6 in place, the clock report reads::

    CLOCK slow  all levels  insertion  4.460  skew  0.424 ns (partitions at their mean)
    CLOCK slow  port registers  227  farthest from mean +0.270 ns
    LEAD  slow  u_frame0.u_macro/A_CLK   lead to 155 facing  0.941  to top mean  1.008 ns

Its slack and hold are those of the second whole sign-off (record *Sign-off
of the top level*).

9. Open and not checked
=======================

The farthest port register lies 4 ps beyond 300 ps from the mean at the
slow corner, within the 500 ps that sign-off allows beside macros. No
sign-off check ran on the routed top level, since the partition's whole
sign-off was running, so DRC, LVS, antennas by the kit's deck, IR drop and
current density are unjudged. The views' abstract must be written again
before the sign-off of the top level, which reads it. The top level's
netlist is that of synth-ebro_gdm-2 and was not synthesized again after
the latest RTL changes. The merged GDS reaches 0.63 um beyond the die at
its south and north edges, where the rails and via stacks of the outermost
rows lie on the die's edge. Metal fill was not added, at either level. The
clock figures rest on the partition's Liberty latency, not on flat timing
across both levels.

On route-ebro_gdm-6, routing, antenna, LVS, rtl and crossings pass. DRC
still fails on the 32 off-grid TopMetal2 pin shapes of the supply taps, as
on run 5. Power, IR drop, the bench and the remaining checks did not run
on this layout. The final target of the make file does not depend on the
flow's hook scripts, so the results of the tree, routing and finishing
stages were cleared by hand before this rebuild. The flow ran on six
threads where the make file sets eight. The port budgets' reference
register is fixed when the flow reads the constraints after the tree, and
is not taken again from the routed clock. The input buffers of
``test_mode`` and ``mbist_mode`` are not needed at sign-off, where both are
held.
