.. ============================================================================
.. route-gdm_core.rst : clock tree, routing and views of the partition
.. ============================================================================

=================================================
Clock tree, routing and views of the partition
=================================================

1. Netlist and placement
========================

The partition was synthesized again at 14 CORDIC iterations (14,346 cells,
2,330 registers, 232,550 um2 of cells and 393,385 um2 of SRAMs) and taken
from placement to GDS with ``make place-gdm_core cts-gdm_core grt-gdm_core
route-gdm_core final-gdm_core views-gdm_core``. Every stage of this record
ran on 8 threads, and the whole flow takes about two minutes. Slack is at
the slow corner unless a corner is named. The placement on the final
settings (run place-gdm_core-6) is given in the following table, with ideal
clocks and wires estimated from the placement.

==================  ========  ========  ========  ========  ===============
Mode                Period    WNS (ns)  TNS (ns)  Hold      Slack / period
==================  ========  ========  ========  ========  ===============
``func``            8.680     +0.294    0         -0.452    +3.4 %
``scan_shift``      50.000    +17.231   0         -0.452    +34.5 %
==================  ========  ========  ========  ========  ===============

The hold misses are the SRAM data and mask inputs before the tree exists.

2. Clock tree and SRAM clock lead
=================================

The tree builder takes a clock pin's ``max_clock_tree_path`` from Liberty
as time spent inside a macro, and balances the pin that much ahead of the
registers, also behind the SRAMs' own clock gates. The kit's SRAM views
carry none, so the flow reads run-time copies of the slow and fast views
with that arc added on ``A_CLK`` and ``A_BIST_CLK``
(``flow/common/sram_lead.tcl``). Sign-off and the partition's views read
the kit's files, so the arc touches nothing but the tree and the flow's
ideal-clock timing before it. This was preferred to an earlier tap for the
three SRAM clock gates or to delay cells behind the tree, since the tree
builder then balances the lead itself at every later change of the tree,
and the registers stay on one balanced tree.

Leaves drive 8 pins at most (``CTS_CLUSTER_SIZE``), as the kit's fanout
limit asks. The tree builder raised ``CTS_BUF_DISTANCE`` from 100 to its least
value, 151.2 um (40 rows). Timing repair runs in ``POST_CTS_TCL`` after the
constraints are read again with the tree built, so that every port delay
counts from the mean register arrival, with a hold margin of 0.1 ns. The
same hook puts an ``sg13g2_antennanp`` on each of the 109 input nets, next
to its pin.

The lead is the mean clock arrival of the registers that drive an SRAM's
inputs or capture its read data, less the arrival at its clock pin
(``flow/common/clock_report.tcl``). The lead asked of the tree builder and
the lead measured are given in the following table.

==========================  ==========  ==================  ==================
Run                         Lead asked  Lead, slow (ns)     Lead, fast (ns)
==========================  ==========  ==================  ==================
cts-gdm_core-1, placement   1.10        1.042 to 1.059      0.454 to 0.459
cts-gdm_core-2, placement   1.15        1.120 to 1.134      0.486 to 0.495
final-gdm_core-1, SPEF      1.15        1.088 to 1.121      0.470 to 0.483
==========================  ==========  ==================  ==================

The lead shrinks by about 40 ps once the tree is routed. The last row is
measured on the extracted layout, where the worst hold slack on any SRAM
input is +0.568 ns at the slow corner and +0.252 ns at the fast corner
(both on ``u_hist``). The skew over the 2,330 registers is 0.111 ns at the
slow corner, around a mean insertion delay of 2.00 ns::

    CLOCK slow  registers  2330  mean  2.002  min  1.961  max  2.072  skew  0.111 ns
    LEAD  slow  u_ref0.u_macro/A_CLK   215 facing  arrival 0.901  lead 1.121  hold 1.001 ns
    LEAD  fast  u_hist.u_macro/A_CLK   368 facing  arrival 0.413  lead 0.470  hold 0.252 ns

The fast copy of the SRAM views carries 0.48 ns, the lead that the tree
gives there, so that ideal-clock timing at the fast corner agrees with it.

3. Global route
===============

The global router derates each layer's capacity. With the floorplan's
settings (0.65 on Metal2, 0.5 on Metal3, 0.15 above) it ended with 10 gcell
edges one track over the derated capacity. Every overflow lay on the east
edge of the SRAM column, at the mouth of the reference channel and at the
lower corner of ``u_hist``, where the read buses and the shared BIST data
bus of the three SRAMs turn round the column::

    violation type: Vertical congestion
        comment: capacity:18 usage:19 congestion:1
        bbox = (784.8000, 115.2000) - (792.0000, 122.4000) on Layer -

The runs of the following table were judged at global route. The
adjustments are given for Metal2, Metal3 and the layers above, once as the
placer read them and once for the global route. Overflow is counted after
the router's repairs.

==============  ================  ================  ========  ========
Run             Placement         Global route      Overflow  WNS (ns)
==============  ================  ================  ========  ========
grt-gdm_core-1  0.65, 0.5, 0.15   0.65, 0.5, 0.15   10        +1.384
grt-gdm_core-2  0.6, 0.45, 0.15   0.6, 0.45, 0.15   4         +1.136
grt-gdm_core-3  0.6, 0.45, 0.15   0.55, 0.4, 0.15   5         +1.098
grt-gdm_core-4  0.6, 0.45, 0.15   0.6, 0.45, 0.1    3         +1.168
grt-gdm_core-5  0.6, 0.45, 0.15   0.6, 0.45, 0.05   1         +1.206
grt-gdm_core-6  0.6, 0.45, 0.05   0.6, 0.45, 0.05   3         +1.553
grt-gdm_core-7  as run 6          as run 6          3         +1.509
grt-gdm_core-8  as run 6          as run 6          4         +1.553
==============  ================  ================  ========  ========

Run 7 added half-density blockages beside both corners of the SRAM column,
and run 8 a region adjustment of 0.2 along the column's edge.

Lower derating moved the count by a few edges either way but never to
zero, and the same few gcells stayed over. The blockages changed nothing,
since the crowded gcells lie in the macros' halos, and a region adjustment
only lowers capacity further. Run 6, with one setting for both steps, is
committed. Its three edges are one track over the derated capacity, and
the router reports free tracks on all of them::

    [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.

4. Detailed route and final files
=================================

Detailed routing of run 6 (route-gdm_core-1) took 3.5 s. It left 261 violations after the
first pass, 4 after the fourth and none after the fifth. Antenna repair
then put 33 jumpers on 33 nets, and the check after routing found no
antenna violation. Fill uses ``sg13g2_fill_1`` and ``sg13g2_fill_2``
only. The GDS carries the pin shapes on the kit's pin datatype 2 with
their labels on 25, so they need no copy for the DRC. The results are
given in the following table.

=================================  ===================================
Item                               Value
=================================  ===================================
WNS, slow, flow's extraction       +1.57 ns
hold violations, flow              0
router violations                  0
standard-cell area                 296,374 um2 (50.6 % of the rows)
clock buffers                      652
SRAM lead, slow / fast             1.088 to 1.121 / 0.470 to 0.483 ns
=================================  ===================================

The floorplan check passed on the routed DEF, with both chains of 1,165
flip-flops. It had stopped on every routed DEF at its wire-layer test and
lost the chains at the hold cells of the shift paths. Both were mended,
and the wire-layer test was seen to fail on a copy of the DEF with one
segment moved to TopMetal1::

    FAIL wire_layers            1 signal nets above Metal5

5. Views
========

``make views-gdm_core`` writes the abstract LEF and the slow, typical and
fast Liberty views from the final database and its SPEF into
``build/gdm_core/views``, each corner in a session of its own, from
``constraints/gdm_core_views.sdc``, with the constraints read on the built
tree. The GDS of the final layout is copied beside them. The clock to
``res_valid`` at 20 fF reads 2.79 ns slow, 1.77 ns typical and 1.21 ns
fast, so no view took another corner's delays.

6. Not checked
==============

The views of all three corners rest on the one extraction of the flow,
not on the sign-off's maximum and minimum RC. The global route kept three
edges one track over its derated capacity (section 3).
