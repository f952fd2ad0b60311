.. ============================================================================
.. place-ebro_gdm.rst : first placement of the top level
.. ============================================================================

==================================
First placement of the top level
==================================

1. Runs
=======

The top level was taken through placement with ``make place-ebro_gdm`` on
its first synthesized netlist, with the four partitions as hard blocks. The
partitions enter through the abstract of the placed partition of *First
placements of the partition* (LEF, and one timing view per corner written
from the placement), so every top-level slack here is an estimate. Slack is
at the slow corner with ideal clocks, in the functional mode of
``constraints/ebro_gdm.sdc`` unless a mode is named. Overflow is the global
router's total over Metal2 to TopMetal1 on the placed database.

The runs are given in the following table, in the order of their numbers
(place-ebro_gdm-1 onwards) in the table of runs.

=============================================  ========  ========  ========  ========
Run                                            WNS (ns)  TNS (ns)  Hold      Overflow
=============================================  ========  ========  ========  ========
rows in the channels, partition's adjustments  +0.688    0         -0.153    5,690
channels without rows, lighter adjustments     +1.055    0         -0.176    430
east margin without rows beside partitions     +0.610    0         +0.048    185
the same, on the top level synthesized again   +0.921    0         +0.008    262
=============================================  ========  ========  ========  ========

The last two rows are the committed floorplan. The last run took a netlist
of the top level synthesized again after RTL changes (2,689 registers in
place of 2,686).

2. Central channels
===================

In the first run the south central channel overflowed along its whole
height, and the router led register-port wires across ``u_core3``, where
the abstract leaves no capacity::

    Metal2    71538    25755    36.00%    0 / 10 / 3349
    Metal4   208335    41006    19.68%    0 /  3 / 2082
    net:reg_wdata[17]   capacity:0 usage:2   (1742.4, 302.4) um

The register port's 75 wires climb the 24.96 um channel to the spine. The
channel's supply straps joined the rows between them through via stacks
down to Metal1, which took about a quarter of its vertical tracks, and the
partition's capacity adjustments (0.65 on Metal2) took most of the rest.
The rows of both central channels were removed, so the straps there now
join only TopMetal2, and the top level takes 0.3 off Metal2 and Metal3 and
0.1 off the layers above, since its rows are sparse. The overflow fell to
430.

3. East margin
==============

The output stream's registers were then placed partly in the east margin
beside ``u_core2`` and ``u_core3``, up to 190 um from the spine, and their
wires ran along the margin to the pins::

    m_axis_tdata[]   372 congested gcell edges, x 2,844 to 2,880 um,
                     y 550 to 750 um and 1,050 to 1,100 um

With the margin's rows beside the partitions removed, the output logic
stays in the spine next to its pins and the overflow fell to 185, most of
it (136) on Metal2 in the south channel.

4. Result
=========

The top level is 2,883.36 x 1,803.06 um (1.5991:1) with a 321.30 um spine.
The placement reached detailed placement (stage 3) with the results of the
following table.

==================  ========  ========  ========  ========  ===============
Mode                Period    WNS (ns)  TNS (ns)  Hold      Slack / period
==================  ========  ========  ========  ========  ===============
``func``            8.680     +0.921    0         +0.008    +10.6 %
``scan_shift``      50.000    +20.885   0         +0.008    +41.8 %
``scan_capture``    8.680     +0.921    0         +0.008    +10.6 %
``mbist``           8.680     +0.921    0         +0.008    +10.6 %
==================  ========  ========  ========  ========  ===============

The figures are those of the last run. The worst setup path ends in the
alignment FIFO of core 0 (``u_align.g_fifo[0].entry[0][23]``). The top
level holds 14,772 cells (279,833 um2, 33.8% of its rows). The overflow of
262 lies mostly on Metal2 (224) in the south channel. The eleven scan
chains hold 1,163 flip-flops each for chains 0 to 9 (for chains 0 to 7,
35 of the top level's and 1,128 of a partition's) and 83 for chain 10 on
``reg_clk``. The floorplan check passed every item at the top level,
outline, margins and channels included.

5. Open and not checked
=======================

The flow's constraint check lists the four partitions' ``rst_n`` pins as
unconstrained endpoints in ``scan_shift``, where the reset synchronizer is
bypassed and the path starts at the ``rst_n`` port, which has a maximum
delay but no input delay::

    Warning: There are 4 unconstrained endpoints.
      u_core0/rst_n

The functional mode has none. The early sign-off on the placed DEF
(``make early-ebro_gdm``) passed lock, sdc, constrained and exceptions, but
could not judge the paths through the partitions, since it reads their
timing views from the partition's hand-off views, which do not exist yet::

    note: there is no Liberty yet for gdm_core
    (build/gdm_core/views/gdm_core_slow.lib), so its paths, unconstrained
    endpoints and unclocked registers were not judged

No clock tree was built, so hold, the fast
corner, skew and the SRAM clock lead were not judged, and the partitions'
views come from a placement without a tree. Detailed routing was not run.
