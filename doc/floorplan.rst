.. ============================================================================
.. floorplan.rst : outline, regions, macros, pins and grid of both levels
.. ============================================================================

==================
Ebro-GDM floorplan
==================

1. Partition
============

Each ``gdm_core`` partition is one hard block, placed four times at the
top level. Its master is the NW instance ``u_core1`` in orientation R0: the
SRAM column stands in the outer (NW) corner, and the logic forms an L on
the east and south sides, towards the die center. The pins lie on the
south edge, which faces the spine, near the east end, which faces the
central channel. All figures below come from the netlist at 14 CORDIC
iterations and its run place-gdm_core-6 of *Clock tree, routing and views
of the partition*, unless another run is named.

.. figure:: img/gdm_core_place.png

   Placed partition, master orientation, north up (run place-gdm_core-5)

1.1 Outline
-----------

The outline follows from the cell area. Every flip-flop is counted at the
area of its scan twin (63.5 um2 for ``sg13g2_sdfrbpq_1``), 15% is added for
the clock tree, repair and hold cells, and the result is divided by the
52% utilization. The SRAM column and its halos come on top, less the rows
of the reference channel, which count as free area.

The shape is set by the top level, whose outline must be 1.6:1. With the
regions of section 2.1 and a spine of 320 um, the die is exactly 1.6:1
when the partition width W and height H satisfy the following relation::

    W = 1.6 H + (1.6 x (2 x 15.12 + 320) - (60 + 24.96 + 40.32)) / 2
      = 1.6 H + 217.52 um

so H is the positive root of 1.6 H^2 + 217.52 H = core area. H is rounded
up to whole rows (3.78 um) and W up to whole sites (0.48 um), which keeps
pins on the routing grid in every orientation. The derivation on the
netlist at 14 CORDIC iterations is given in the following table.

=========================================  ==============
Item                                       Value
=========================================  ==============
flip-flops, each as its scan twin          2,330
cell area                                  266,417 um2
with 15% for tree, repair and hold         306,380 um2
cell area over 52%                         589,192 um2
SRAM column and halos, less the channel    430,179 um2
core area                                  1,019,372 um2
outline (W x H)                            1,391.04 x 733.32 um
utilization at the outline                 51.9%
=========================================  ==============

The core coincides with the die. The SRAM column needs at least 611.46 um
of height plus a 60 um logic strip, so H may not fall below 681.46 um. A
smaller netlist keeps that height, and the utilization then falls below
52%.

From release 2.1 the outline is held at 1,391.04 x 733.32 um
(``partition_outline`` in ``flow/common/regions.tcl``), so that the pins,
the abstract and the top level's floorplan stay as they were. The change
gates of release 2.1 add 461 cells. Its netlist has 2,315 flip-flops and
271,993 um2 of cells (312,792 um2 with the allowance), and the utilization
at the held outline is 53.0%.

1.2 SRAM column
---------------

The reference SRAMs are stacked in the NW corner with their pin edges
facing each other across the reference channel, which holds their read and
write registers. The history SRAM sits below them with its pins towards the
logic strip along the south edge. Every SRAM has a 10 um halo, inside which
no row is left. The placement is given in the following table, in the
master's coordinates.

===========  ===================================  ===========  ========================
Instance     Macro                                Orientation  Lower left (um)
===========  ===================================  ===========  ========================
``u_ref0``   RM_IHPSG13_1P_512x64_c2_bm_bist      R0           (0.42, 541.98)
``u_ref1``   RM_IHPSG13_1P_512x64_c2_bm_bist      MX           (0.42, 250.64)
``u_hist``   RM_IHPSG13_1P_256x64_c2_bm_bist      R0           (0.42, 121.86)
===========  ===================================  ===========  ========================

The column is flush with the north edge and 0.42 um off the west edge,
where the macro placer snaps the pins towards the tracks. The reference
channel is 100 um high, with 80 um of rows between the halos. The channel
carries the buses of both reference SRAMs to its east end, and at 60 um it
overflowed the global route (section 5 of *First placements of the
partition*). The gap between ``u_ref1`` and ``u_hist`` is 10 um, all of it
halo.

1.3 Pins
--------

The signal pins lie on the south edge, in groups by interface, on Metal2
and Metal4 with one pin every 1.92 um of edge. The groups run westwards
from 10 um off the SE corner, ordered by their distance to the logic they
serve in the spine, with a gap of two pitches between groups. The groups
are given in the following table, from east to west.

=====================================================  =====  ====================
Group                                                  Pins   Edge
=====================================================  =====  ====================
``clk``, ``rst_n``                                     2      south, east end
``res_*``                                              69     south
``cfg_*``                                              82     south
``bin_*``                                              53     south
``mbist_*``                                            7      south
``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``  6      south, west end
=====================================================  =====  ====================

``clk`` is the pin nearest the corner, at x = 1,378.08 um, so that the four
branches from the die center are of equal length (section 2.5).

1.4 Power grid
--------------

The partition's grid has its rails on Metal1, TopMetal1 straps north-south
over the whole block, and Metal5 straps over each SRAM across the macro's
upright Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``). The
TopMetal1 straps are the partition's supply pins, which the top level's
TopMetal2 straps join where they cross. Signals route on Metal2 to Metal5.
The straps are given in the following table.

==============  ========  ==========  ==============  ========================================
Layer           Width     Pitch       Offset (VDD)    Use
==============  ========  ==========  ==============  ========================================
Metal1          0.44 um   row         rails           standard-cell rails
Metal5          2.0 um    20 um pair  5 um in macro   over each SRAM, VSS 10 um after VDD
TopMetal1       2.8 um    50.4 um     10 um           block supply pins, VSS 25.2 um after VDD
==============  ========  ==========  ==============  ========================================

``VDD!`` covers only the 38.8 um next to a macro's pin edge, so the 20 um
pitch puts two VDD straps across it in either orientation. Metal1 joins
TopMetal1 through via stacks at every crossing, and Metal4 joins Metal5
and Metal5 joins TopMetal1 over the SRAMs.

1.5 Placement settings
----------------------

Routing tracks are set on the cells' grid, 0.48 um in x and 0.42 um in y on
Metal1 to Metal5. The global router takes 0.6 of the capacity off Metal2,
0.45 off Metal3 and 0.05 off Metal4 and Metal5, and the placer reads the
same figures (run grt-gdm_core-6 of *Clock tree, routing and views of the
partition*). Fill cells are
``sg13g2_fill_1`` and ``sg13g2_fill_2`` only, without decap cells. The
flow reads the kit's own Liberty of the SRAMs, as synthesis does.

1.6 Scan chains
---------------

The flip-flops are replaced by their scan twins after the floorplan and
stitched by location after the first global placement: a serpentine over
bands 30 um high, cut into two chains of equal length. A synchronizer's
first stage never ends a chain. The partition has two chains of 1,165
flip-flops each.

1.7 Clock tree
--------------

The partition's tree is built from its ``clk`` pin. From release 2.1 its
leaves drive 12 registers at most, the tree builder aims at a slew of
0.20 ns at the registers' clock pins (0.12 to 0.15 ns at the typical
corner, against the sign-off's 0.15 ns), and the tree is built of drive-2
and drive-4 buffers and inverters. Up to release 2.0 the leaves drove 8
pins at the library's slew of 84 ps, which took 613 cells on up to 25
levels, with drive-8 and drive-16 cells as the delay ahead of the
registers. The sign-off's fanout limit of 8 applies to the data nets.

Each SRAM's ``A_CLK`` and ``A_BIST_CLK`` are scheduled ahead of the
registers that face the macro. The flow reads copies of the SRAMs' slow
and fast Liberty views in which these pins carry a clock insertion delay
of 1.15 ns and 0.48 ns, and the tree builder balances each pin that much
early. Sign-off reads the kit's own views. The results on the extracted
layout are given in the following table, for release 2.0 (run
final-gdm_core-1) and release 2.1.

==============================  ================  ================  ================  ================
Item                            2.0 slow          2.0 fast          2.1 slow          2.1 fast
==============================  ================  ================  ================  ================
mean register insertion delay   2.00 ns           0.88 ns           2.02 ns           0.85 ns
register skew                   0.111 ns          0.046 ns          0.231 ns          0.099 ns
SRAM clock lead                 1.09 to 1.12 ns   0.47 to 0.48 ns   0.97 to 0.98 ns   0.41 ns
worst hold slack at an SRAM     +0.568 ns         +0.252 ns         +0.560 ns         +0.231 ns
==============================  ================  ================  ================  ================

1.8 Spare cells
---------------

The partition's spare clusters (section 12 of *Ebro-GDM design
specification*) stand on the staggered grid over the whole standard-cell
area: the logic region east of the SRAM column, the strip along the south
edge and the reference channel. The grid starts 20 um from the west edge
and 55 um from the south edge. Grid points over the SRAM column are
dropped, since no row lies within half a pitch of them, and the channel
and strip take their clusters from the grid rows that cross them or from
the extra clusters that close the gaps at their ends and along the north
and east edges.

2. Top level
============

The top level holds the four partitions in a 2x2 array around the spine,
which carries the top level's own logic and, at its east end, the two
frame SRAMs. The figures below come from the run place-ebro_gdm-4 of
*First placement of the top level*, on the abstract of the placed
partition.

.. figure:: img/ebro_gdm_place.png

   Placed top level, TopMetal2 straps hidden (run place-ebro_gdm-4)

2.1 Outline
-----------

The outline is the sum of the regions. Across the die, the west margin,
two partitions, the central channel and the east margin add to the width.
Up the die, the south margin, two partitions, the spine and the north
margin add to the height. The spine is then set so that the die is 1.6:1
and rounded up to whole rows; it must hold the two facing frame SRAMs with
their 60 um pin channel and a 10 um halo on each side (317.56 um). The
regions are given in the following table.

====================  ==========  ===================================================
Region                Size (um)   Contents
====================  ==========  ===================================================
west margin           60          clock trunk, test wiring, TopMetal1 supply pair
partition             1,391.04    ``u_core0`` and ``u_core1``, then ``u_core3`` and
                                  ``u_core2``
central channel       24.96       wiring and a TopMetal1 supply pair, no rows
east margin           40.32       TopMetal1 supply pair, rows only beside the spine
south margin          15.12       keeps the partitions off the die edge
partition             733.32      ``u_core0`` and ``u_core3``, then ``u_core1`` and
                                  ``u_core2``
spine                 321.30      top-level logic, frame SRAMs at its east end
north margin          15.12       keeps the partitions off the die edge
die                   2,907.36 x  1.5990:1
                      1,818.18
====================  ==========  ===================================================

The central channel is one site short of 25 um, the requirement's limit,
so that the east partitions stay on the site grid.

2.2 Macros
----------

The partitions and the frame SRAMs are placed by query, the partitions by
their master and instance number, the SRAMs by master and name. The
partitions keep a 2 um halo, so that the central channels keep rows for
their supply straps at the spine. The frame SRAMs face each other across a
63.7 um channel, which holds the output logic. The placement is given in
the following table.

======================  ===========  ========================  ======
Instance                Orientation  Lower left (um)           Halo
======================  ===========  ========================  ======
``u_core1`` (NW)        R0           (60.00, 1,069.74)         2 um
``u_core2`` (NE)        MY           (1,476.00, 1,069.74)      2 um
``u_core0`` (SW)        MX           (60.00, 15.12)            2 um
``u_core3`` (SE)        R180         (1,476.00, 15.12)         2 um
``u_frame1``            R0           (2,082.66, 940.96)        10 um
``u_frame0``            MX           (2,082.66, 758.44)        10 um
======================  ===========  ========================  ======

The rows of the central channels and of the east margin beside the
partitions are removed. Their supply straps then need no via stacks down
to Metal1, and the output logic stays in the spine next to its pins. The
rows of the spine's first 20 um above the south partitions are cut where
they cross the south channel, and those of the south margin for 200 um on
either side of it. This keeps the channel's vertical tracks open at both
ends for the register port, and its port buffers out of the margin.

2.3 Pins
--------

The top level's pins are placed by interface and edge, as given in the
following table. Bins enter next to the rows of their own partitions,
nearest the spine.

=================================================  ======  ===========================================
Interface                                          Edge    Place
=================================================  ======  ===========================================
``s1_axis_*``, then ``s2_axis_*``                  west    upwards from the spine's north side
``s0_axis_*``, then ``s3_axis_*``                  west    downwards from the spine's south side
``m_axis_*``                                       east    centered on the spine
register port (``reg_req`` to ``reg_rdata``)       south   centered on the south channel, 0.6 um
``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``     south   from 2 um off the SW corner
test and BIST pins                                 south   after the clocks, within the west margin
=================================================  ======  ===========================================

Pins are on Metal3 and Metal5 on the west and east edges and on Metal2 and
Metal4 on the south edge.

2.4 Power grid
--------------

Supply enters at five taps per rail on TopMetal2: VDD at three points on
the north edge and two on the south edge, VSS the other way round. TopMetal2
straps run east-west across the whole die and TopMetal1 straps north-south
in the margins, the central channels and the spine. Each partition's
TopMetal1 pins join every TopMetal2 strap that crosses them. The straps are
given in the following table.

==========  =========  ==========  ====================================================
Layer       Width      Pitch       Place
==========  =========  ==========  ====================================================
Metal1      0.44 um    row         rails of the top level's rows
TopMetal1   10 um      one pair    west and east margins, VDD nearer the west
TopMetal1   6 um       one pair    each central channel, 4 um between them
TopMetal1   6 um       100.8 um    spine, VDD and VSS alternating, cut by the partitions
TopMetal2   10 um      60 um       whole die, 20 um between VDD and VSS
Metal5      2 um       20 um       over the frame SRAMs, as in the partition
==========  =========  ==========  ====================================================

The 10 um TopMetal2 straps stand 20 um apart, over the 5 um that the kit
asks between lines wider than 5 um running side by side for more than
50 um. The taps are pins on the TopMetal2 strap of their rail nearest the
edge, 30 um long, as given in the following table.

======  ======  ==========================  ====================
Rail    Edge    x (um)                      Strap center y (um)
======  ======  ==========================  ====================
VDD     north   484.7, 1,453.7, 2,422.7     1,780.0
VDD     south   969.0, 1,938.3              40.0
VSS     north   969.0, 1,938.3              1,810.0
VSS     south   484.7, 1,453.7, 2,422.7     10.0
======  ======  ==========================  ====================

From release 2.1 the repeaters that repair puts on the bin input buses
are moved towards the spine's middle before detailed placement, each by
its bit modulo 8 rows (``flow/ebro_gdm/spread_inputs.tcl``). In release
2.0 they stood side by side in the spine's edge row at its west end, where
the VSS taps are furthest, and that row's rail carried the top level's
worst IR drop. The antenna repair after routing keeps 30% of the ratio in
hand, since the sign-off's antenna check marked 14 of these nets that the
flow's own check passed.

2.5 Clock routes
----------------

``clk`` enters on the south edge 9 um from the SW corner and runs as a
trunk up the middle of the west margin (x = 30 um), between its supply
straps, to the spine's center line, then along the spine to the root. The
root is the center of the four partitions' ``clk`` pins, which lies on the
central channel's axis, 9.8 um east of the die center because the west
margin is wider than the east one. Each ``clk`` pin lies 25.4 um west or
east of the root and 161.0 um above or below it, so the four branches are
of equal length (186.5 um in Manhattan distance). With the partition of 14
CORDIC iterations (1,391.04 x 733.32 um) the root is at (1,463.5, 909.1 um)
and the trunk is 2.33 mm long.

The trunk's buffers are placed by the clock script at equal steps of
about 290 um, the first beside the port and the last at the root, and
four branch buffers and the root buffer of the top level's own tree stand
at the root. The trunk and branch nets carry a non-default rule of double
width and double spacing, and the top level's clock nets route on Metal4
and Metal5. ``reg_clk`` enters beside ``clk`` and its tree stays in the
spine.

The top level's tree is built from its root buffer and balanced to the
partitions' registers in three steps, on global routes. Leaf nets whose
registers come more than 0.2 ns ahead of the latest leaf get delay cells
in front of them. A delay line at the root then brings the two levels
together: behind the tree's root buffer when the partitions' registers
come later, else in front of the four branch buffers, 12 um north of the
root, which keeps the branches equal. The latency inside a partition is
taken from its Liberty (``max_clock_tree_path``). Last, the frame SRAMs'
clock pins get delay cells until they lead the mean register arrival by
1.1 ns at the slow corner. From release 2.1 the balance step first turns
the ``clk`` tree's drive-16 cells into drive 8 (102 cells), since one of
them at the spine's west end set the worst rail current density of
release 2.0. The ``reg_clk`` tree keeps the tree builder's cells. Because the extracted top-level tree arrives
about 0.15 ns later than on global routes, the partitions and the SRAM
lead aim that much behind the top level's mean.

2.6 Scan chains
---------------

Chains 0 to 7 run through the partitions, 8 and 9 hold the top level's own
``clk`` flip-flops and 10 its ``reg_clk`` flip-flops. Each chain through a
partition takes the top level's flip-flops nearest the partition's scan
input ahead of the partition's own chain, so that every chain on ``clk``
comes out near the same length. The chain lengths are given in the
following table.

==========  =========================  ============  =====================
Chains      Path                       Top level     Length
==========  =========================  ============  =====================
0 to 7      through ``u_core0`` to     35 each       1,163 each
            ``u_core3``, two each
8, 9        top level, ``clk``         1,163 each    1,163 each
10          top level, ``reg_clk``     83            83
==========  =========================  ============  =====================

2.7 Spare cells
---------------

The top level's spare clusters serve the spine, the rows between the south
and north partitions, including the channel between the frame SRAMs. Three
grid rows cross the spine, 10 um, 137 um and 277 um above its south edge.
The margins hold port buffers, antenna diodes and the clock trunk only and
get no cluster. A port buffer is changed together with its pin, which a
metal-only change keeps.

3. Checks
=========

The placed design and the flow's settings are held to this floorplan by
the floorplan check, which ``make ci-gdm_core`` runs on the partition after
placement. It fails where any target of the following table is missed.

=====================  =======================================================
Item                   Target
=====================  =======================================================
utilization            cell area over the rows (core less macros, halos and
                       blockages): 43.2% to 54% at placement, 50% to 54% at
                       the end
keep-outs              every macro has its halo (10 um, partitions 2 um), and
                       no cell lies inside one
macro orientation      as in sections 1.2 and 2.2, fixed
pins                   every signal pin on its edge; bins beside their
                       partition's rows; no pin above the routing layers
outline                1.6:1 within 0.005, margins and channels as in
                       section 2.1, channels at most 25 um
scan chains            2 in the partition and 11 at the top, each from its
                       scan input to its scan output, at most 1,300
                       flip-flops, none ending on a synchronizer's first
                       stage, every scan flip-flop on exactly one chain
routing layers         top layer Metal5 in the partition and TopMetal1 at the
                       top, in the settings and in the wiring
fill cells             no decap cells
=====================  =======================================================

At placement the clock tree and hold cells are still to come, so the
utilization may lie as low as the 52% target less their 15% allowance.
The same target gives the band at the end of the flow.
