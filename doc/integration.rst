.. ============================================================================
.. integration.rst : notes for chip integration of Ebro-GDM
.. ============================================================================

==============================
Ebro-GDM integration notes
==============================

1. Design
=========

Ebro-GDM is the four-core grating phase demodulator of the shape-sensing
interrogator. It takes one 32-bit complex bin per fiber core in every cycle
of the 115.2 MHz core clock ``clk`` and sends one frame of 256 64-bit words
for every sweep of 2,048 bins. It is configured through a request and
acknowledge register port on its own 25 MHz clock ``reg_clk``. The block is
delivered as one hard macro in IHP SG13G2, which contains four copies of
the partition ``gdm_core`` and 14 SRAMs. Its ports, registers and transfer
rules are given in *Ebro-GDM interface*, and its function in *Ebro-GDM
design specification*.

2. Hand-off views
=================

The views are built by ``make handoff`` into ``build/handoff`` from the
signed-off runs of both levels in both speed grades, and ``MANIFEST.tsv``
gives each file with its level, its sign-off run, the commit and its
SHA-256 checksum. The manifest of each release is committed in ``runs/``. The target fails
where a layout differs from the one that its sign-off judged. The views
are given in the following table.

==========  ==================================================  ================================
View        Contents                                            Corners or modes
==========  ==================================================  ================================
GDS         the merged layout of the top level, with the four   one
            partitions and the 14 SRAMs, and the partition's
            own
LEF         the abstract of ``ebro_gdm``, and the partition     one
            abstract that the top level was routed with
Liberty     timing of each level's ports, with the clock        slow_1p08V_125C, typ_1p20V_25C,
            latency to the port registers                       fast_1p32V_m40C
netlist     the final netlists of ``ebro_gdm`` (with the        one for each level
            partitions as ``gdm_core`` instances) and
            ``gdm_core``, with scan, fill cells listed apart
SPEF        parasitics of the final layout of each level        maximum RC (slow), nominal
                                                                (typical), minimum RC (fast)
SDC         one standalone file for each level and mode, with   ``func``, ``scan_shift``,
            every clock, port delay, case value and exception   ``scan_capture``, ``mbist``
            resolved
SDF         delays and timing checks of each level's final      slow_1p08V_125C,
            layout, the top level's with the partitions as      fast_1p32V_m40C
            cells
spares      ``spares.tsv`` of each level: every spare cell      one for each level
            with its master, place, cluster and state (used
            or free)
masks       ``changed_masks.txt`` and ``mask_layers.tsv`` of    one
            the partition: the layers that differ from the
            partition's GDS of release 2.1 (none of 34), with
            the XOR of each
reports     setup and hold of every mode and corner, flat       as run
            timing through the hierarchy, static IR drop of
            each level and of the joined grid, current density
            of the joined grid, DRC and LVS
==========  ==================================================  ================================

The partition abstract and the SDC files also stand in ``views/`` of the
repository, where sign-off holds them to the build. The block's supply
straps use TopMetal2 over the whole die, so chip wiring does not cross the
block. Signal pins are on Metal2 to Metal5, at the edges given in
section 3.

3. Ports and timing budgets
===========================

Every interface but the register port is timed by ``clk``. The budgets of
the following table are input and output delays outside the block, counted
from the mean clock arrival at the block's port registers. The hold side of
every budget is 0 ns, so data may change from the clock edge on. The block
is timed with every port driven by sg13g2_buf_2 and loaded with 20 fF.

============  ==================================  ===========  ========  ======================  ==============
Interface     Ports                               Clock        Edge      func                    scan_shift
============  ==================================  ===========  ========  ======================  ==============
bins          ``sK_axis_tdata``,                  ``clk``      west      3.906 ns input (45%)    22.5 ns
              ``sK_axis_tvalid``,
              ``sK_axis_tlast``
stream out    ``m_axis_tdata``,                   ``clk``      east      3.472 ns output (40%)   20.0 ns
              ``m_axis_tvalid``,
              ``m_axis_tlast``
stream ready  ``m_axis_tready``                   ``clk``      east      3.472 ns input (40%)    20.0 ns
register in   ``reg_req``, ``reg_we``,            ``reg_clk``  south     20.0 ns input (50%)     25.0 ns
              ``reg_addr``, ``reg_wdata``
register out  ``reg_ack``, ``reg_rdata``          ``reg_clk``  south     20.0 ns output (50%)    25.0 ns
test          ``test_mode``, ``scan_en``,         ``clk``      south,    as the block's SDC      as the block's
              ``scan_in``, ``scan_out``,                       west end  states                  SDC states
              ``mbist_mode``, ``mbist_done``,
              ``mbist_fail``
============  ==================================  ===========  ========  ======================  ==============

The port registers sit within 300 ps of the mean register arrival, which is
about 4.5 ns after the ``clk`` pin at the slow corner (4.511 ns in run
signoff-ebro_gdm-19 of release 2.2) and at most 5.1 ns. The farthest from
the mean is ``g_bin[2].u_bin_port.count[6]``, 170 ps early at the slow
corner. The mean is that of all ``clk`` registers of both levels.

The smallest hold margin of the block is +0.019 ns at the fast corner, on
the bin inputs (``s1_axis_tdata[14]`` into
``g_bin[1].u_bin_port.input_data[14]``), whose capture register is clocked
0.11 ns after the mean arrival of the ``clk`` port registers. The
register port's write data inputs had the smallest margin in release 2.1
(+0.030 ns there).

The chip's registers that face the block must be clocked at that mean
arrival, which the Liberty views give as the latency of each port's clock.

The bin inputs have no TREADY, so a bin is taken in every cycle with TVALID
high. The four bin streams may be skewed by up to 32 cycles against each
other. The register port's inputs must stay stable while ``reg_req`` is
high, and the host raises the next request only after ``reg_ack`` has
fallen.

4. Clocks
=========

``clk`` enters at the southwest corner, and ``rst_n``, ``reg_clk`` and
``reg_rst_n`` lie on the south edge next to it. Inside the block ``clk``
runs as a trunk up the west margin and along the spine to a root at the die
center, with double width and spacing, and branches from there to the four
partitions and the top level's tree. The insertion delay to any register is
at most 5.1 ns and the skew over all registers 0.7 ns, at the slow corner.
``reg_clk`` has its own small tree and is asynchronous to ``clk``.

In the scan modes both clocks come from the tester. Scan shift runs at
20 MHz (50 ns) on both clocks, and scan capture and BIST at the functional
periods. The modes and their constraint files are given in the following
table. The files of ``views/`` are standalone, and those of
``constraints/`` select the mode through ``SIGNOFF_MODE``.

================  ==================================================  ==================================
Mode              Held inputs                                         SDC of the top level
================  ==================================================  ==================================
``func``          ``test_mode`` 0, ``scan_en`` 0, ``mbist_mode`` 0    ``views/ebro_gdm.func.sdc``
``scan_shift``    ``test_mode`` 1, ``scan_en`` 1, ``mbist_mode`` 0    ``views/ebro_gdm.scan_shift.sdc``
``scan_capture``  ``test_mode`` 1, ``scan_en`` 0, ``mbist_mode`` 0,   ``views/ebro_gdm.scan_capture.sdc``
                  ``rst_n`` 1, ``reg_rst_n`` 1
``mbist``         ``test_mode`` 0, ``scan_en`` 0, ``mbist_mode`` 1    ``views/ebro_gdm.mbist.sdc``
================  ==================================================  ==================================

The partition's files are ``views/gdm_core.MODE.sdc``.

5. Supply
=========

Supply enters at five taps per rail on TopMetal2. VDD has three taps on the
north edge and two on the south edge, and VSS the other way round,
staggered. Each tap is a 30 um pin on the block's 10 um TopMetal2 strap of
its rail nearest the edge. The taps and their currents at the measured
peak of release 2.1 (the sustained run, 63.35 mW, run signoff-ebro_gdm-18),
from the joined grid of both levels, are given in the following table.

======  ======  ==================  ==========  ===========================
Rail    Edge    Tap x (um)          Current     TopVia2 cuts needed at 1.25
                                                x peak (per tap)
======  ======  ==================  ==========  ===========================
VDD     north   484.7               8.14 mA     2
VDD     north   1,453.7             11.57 mA    3
VDD     north   2,422.7             8.07 mA     2
VDD     south   969.0               12.54 mA    3
VDD     south   1,938.3             12.53 mA    3
VSS     north   969.0               10.58 mA    3
VSS     north   1,938.3             10.90 mA    3
VSS     south   484.7               6.04 mA     2
VSS     south   1,453.7             19.32 mA    5
VSS     south   2,422.7             6.02 mA     2
======  ======  ==================  ==========  ===========================

The chip's grid must reach every tap with wires and vias sized for its
current at 1.25 times the peak within 60% of the LEF's DC limit. On
TopMetal2 (16 mA/um) the 19.32 mA tap needs about 2.5 um of strap width,
and the block's own straps behind it are 10 um wide. The block's static IR
drop from the taps down is 0.33% on VDD and 0.78% on VSS at the peak,
against 1.6% (2% at 1.25 times the peak). The drop of the chip's grid up to
the taps comes on top of it.

6. Reset sequence
=================

Both resets are asserted asynchronously and released inside the block
through synchronizers. The host resets the block as follows.

#. With both clocks running and ``reg_req`` low, assert ``rst_n`` and
   ``reg_rst_n`` low for at least 80 ns.
#. Release both. The register port takes requests at once, and one made
   before the ``clk`` domain is released waits for it.
#. Keep ``mbist_mode`` low, unless a BIST run is wanted (section 7).

After the reset every core is disabled, every reference is marked not
loaded, the history-valid flags are clear and ``m_axis_tvalid`` is low.
The SRAMs keep their content, but a reset during a write can damage a
reference word, so the host writes every reference again before marking it
loaded. Either reset can also be asserted alone, with the effects given in
*Ebro-GDM design specification*, section 6.2. From release 2.0 the host
needs no rule for a register access that a reset meets: a request level
that it still holds after either reset is never carried out again, and the
outcome of each case is given in *Ebro-GDM design specification*,
section 6.3. An access that a reset cut may have been done, so a host that
repeats a ``CORE_DATA`` access reads ``CORE_ADDR`` first. A reset while a frame is being
sent cuts the frame off without TLAST, so the sink discards a frame that
has not ended with TLAST. In test mode (``test_mode`` high) the
synchronizers are bypassed, and the reset pins act on the flip-flops
directly.

7. BIST sequence
================

Memory BIST tests all 14 SRAMs with March C- over eight data backgrounds,
one macro at a time. A full run takes about 450,560 cycles (3.9 ms at
115.2 MHz). At power-up the host holds ``mbist_mode`` high through the
release of ``rst_n``. One full run then starts, ``mbist_done`` rises at its
end and ``mbist_fail`` is high if any macro failed.

In operation the host starts BIST through the registers as given in the
following table.

=====  ==================================================  ============================================
Step   Action                                              Check
=====  ==================================================  ============================================
1      write ``CTRL`` with bits 3:0 at 0                   every core disabled
2      read ``STATUS`` until bit 12 is set                 the design has drained
3      write ``CTRL`` with bit 8 set (and bit 9 for the    ``STATUS`` bit 11 clear, else the start was
       short setting)                                      refused
4      read ``STATUS`` until bit 9 is set                  bit 10 clear, else ``BIST_FAIL`` gives the
                                                           macro
5      load and mark every reference again (section 8)     ``STATUS`` bits 3:0
=====  ==================================================  ============================================

During BIST, ``CORE_DATA`` accesses wait until the run ends, and the other
registers are served. Each partition's engine marks its core's reference
not loaded when it ends, because the SRAMs then hold the last test pattern
(*Ebro-GDM interface*, section 7).

8. Register programming sequence
================================

After every reset and every BIST run, the host loads the four references,
marks them loaded, enables the cores and reads frames. The register writes
are given in the following table, with steps 1 to 4 repeated for each core
k = 0 to 3.

=====  ==============  ==============================  ==============================================
Step   Register        Value                           Effect
=====  ==============  ==============================  ==============================================
1      ``CORE_ADDR``   0x0000 + 0x2000 x k             points at bin 0 of core k
2      ``CORE_DATA``   bin n (I 15:0, Q 31:16), 2,048  writes the reference, and the address
                       writes for n = 0 to 2,047       increments after each access
3      ``CORE_ADDR``   0x1000 + 0x2000 x k             points at ``CORE_CTRL`` of core k
4      ``CORE_DATA``   0x0000_0001                     marks the reference of core k loaded
5      ``STATUS``      read                            bits 3:0 show the loaded references
6      ``CTRL``        0x0000_000F                     enables the four cores, and a bit of a core
                                                       whose reference is not loaded is refused and
                                                       reads 0
7      ``STATUS``      read                            bits 7:4 show the cores in step, each after
                                                       its next TLAST
=====  ==============  ==============================  ==============================================

The first frame after an enable has every seed flag set (word 2g+1, bits
11:8), and its tracked phases start from the intercepts of that sweep.
Frames from the second on carry phases tracked across sweeps. Each frame is
256 words in grating order with TLAST on word 255, as laid out in *Ebro-GDM
design specification*, section 3.7. A sink that takes each frame within one
sweep (2,048 cycles) causes no drop. ``FRAMES`` counts the frames sent,
``DROPS`` the frames dropped, and ``FRAMING`` records early and missing
TLAST per core until it is written with ones. From release 1.2, FRAMING
bits 11:8 also record, per core, a result dropped by the alignment because
its head was the oldest of four that did not match (*Ebro-GDM interface*,
section 4.1). A bit that is set again and again points at the core whose
results run ahead of or behind the others'.

A reference can be rewritten while its core runs, and a new value is used
from the next read of its word. To change a reference cleanly, the host
disables the core, writes the reference, and enables the core again, which
seeds every grating afresh.

9. Placement of the partition
=============================

The partition ``gdm_core`` is placed only inside ``ebro_gdm``, which is
delivered whole. Its abstract is the one that the top level was routed
with. The rules that the top level follows, and that any reuse must keep,
are the following.

* The four instances stand in orientations R0 (``u_core1``, NW), MY
  (``u_core2``, NE), MX (``u_core0``, SW) and R180 (``u_core3``, SE), with
  their pin edges towards the spine. The outline is on whole rows
  (3.78 um) and sites (0.48 um), so the pins stay on the routing tracks in
  every orientation.
* The partitions keep a 2 um halo, and the top level's rows next to a
  partition's pin edge are removed, so that every Metal1 rail of the spine
  meets a strap via.
* The partition's supply pins are its TopMetal1 straps (2.8 um, 50.4 um
  pitch). Every TopMetal2 strap that crosses them joins them with a
  TopVia2 array.
* ``clk`` reaches each partition on its pin nearest the central channel,
  by branches of equal length from the root (*Ebro-GDM floorplan*,
  section 2.5).

10. Scan chains
===============

The scan chains of the final netlists are given in the following table.
Each chain runs from ``scan_in[k]`` to ``scan_out[k]`` without inversion
and ends on a flip-flop with a reset, so ``scan_out`` is known after
reset. Chains 0 to 7 pass 28 flip-flops of the top level and then enter
the partition at its ``scan_in`` pin. The load time is at 20 MHz.

=====  ===========  ================================  =====  =========  ======  =========
Chain  Clock        Order from ``scan_in``            Top    Partition  Total   Load (us)
=====  ===========  ================================  =====  =========  ======  =========
0      ``clk``      top, ``u_core0`` chain 0          28     1,165      1,193   59.7
1      ``clk``      top, ``u_core0`` chain 1          28     1,165      1,193   59.7
2      ``clk``      top, ``u_core1`` chain 0          28     1,165      1,193   59.7
3      ``clk``      top, ``u_core1`` chain 1          28     1,165      1,193   59.7
4      ``clk``      top, ``u_core2`` chain 0          28     1,165      1,193   59.7
5      ``clk``      top, ``u_core2`` chain 1          28     1,165      1,193   59.7
6      ``clk``      top, ``u_core3`` chain 0          28     1,165      1,193   59.7
7      ``clk``      top, ``u_core3`` chain 1          28     1,165      1,193   59.7
8      ``clk``      top                               1,191  --         1,191   59.6
9      ``clk``      top                               1,195  --         1,195   59.8
10     ``reg_clk``  top (register port)               83     --         83      4.2
=====  ===========  ================================  =====  =========  ======  =========

The chains hold all 12,013 scan flip-flops, 2,693 of the top level and
2,330 in each partition. Chain 9 holds the four spare flip-flops that carry
FRAMING bits 11:8 in release 1.2, between ``framing[7]`` and ``framing[0]``.
Release 1.1 had 1,191 flip-flops in chain 9 and 12,009 in all. A pattern is shifted with ``test_mode`` and
``scan_en`` high, and captured with ``scan_en`` low and both resets
inactive. The BIST procedure is given in section 7.

11. Spare cells and metal-only changes
======================================

Both levels hold clusters of spare cells on a staggered grid, 38 in each
partition and 46 in the spine, so that a functional change can be made in
the metal layers alone. Each cluster has 17 cells: NAND2, NOR2, two
inverters, AND2, OR2, XOR2, MUX2, AOI21, OAI21, a buffer of drive 4, a
delay cell, one scan flip-flop with reset, and one tie-high and three
tie-low cells that hold every spare input. Outputs are open. Every logic
cell of a partition and of the spine has a cluster within 100 um. The
spare cells are named ``spare_c<cluster>_<kind>`` and listed with master
and place in ``spares.tsv`` of each level. Section 12 of *Ebro-GDM design
specification* gives the mix and the rules.

A metal-only change is a script on the routed database of the level. It
connects spare cells of the nearest cluster, cuts their inputs from the tie
nets, destroys the wires of every touched net, routes those nets again,
and writes the GDS. Base layers, pins and outline must stay as they were,
which the sign-off's ``frozen`` check holds to the start database, with the
other checks that the change touches (``equiv``, ``routing``, ``drc``,
``lvs``, and the timing checks). The stage and one rehearsal on a scratch
copy of the partition are recorded in *Metal-only change rehearsal*. A
change inside a partition changes all four instances, since they share one
layout.

A free spare flip-flop is in no scan chain and on no clock tree. A change
that uses one stitches it into the nearest chain in the metal layers, so
the design keeps full scan, and takes its clock from a spare buffer beside
a leaf buffer of the register's own gated clock, which the change must
time. ``spares.tsv`` marks each spare used or free, and the own spare check
judges the amount and the reach of the free ones only.

Release 1.2 was such a change at the top level (*Metal-only change of
release 1.2*). Release 2.0 places and routes the top level from its RTL
again, so its spares are placed afresh and every spare of both levels is
free, as given in the following table (``make own-spares`` on the release
layouts).

==================  =========  ========  ======  =====  ==========  ===========
Level               Clusters   Gates     Flip-   Ties   Used        Largest
                                         flops                      reach (um)
==================  =========  ========  ======  =====  ==========  ===========
``gdm_core``        38         456       38      152    0           99.3
``ebro_gdm`` spine  46         552       46      184    0           94.6
==================  =========  ========  ======  =====  ==========  ===========

12. Releases and their masks
============================

Release 2.2 mends the frame buffer, which dropped the frame that followed
one taken by the sink in the last cycles of its sweep (*Ebro-GDM design
specification*, section 5.6). Its ports, pin places, outline, supply taps,
timing budgets and frame latency are those of release 2.1. The top level is
placed and routed again, so 29 of its 40 layers differ from release 2.1's
and every base layer is new (run mask-2.2-2). A chip team that holds
release 2.1 takes the top level's views of section 2 again: its GDS,
abstract, Liberty views, netlist, SPEF, SDF and SDC files and spare cell
list. The partition is unchanged. Its GDS equals release 2.1's on every
layer (run mask-2.2-1), and its abstract, Liberty views, netlist and SDF
are the same files as release 2.1's (``runs/handoff-2.2.manifest.tsv``).
The register ID stays 0x4744_4D01. A release 2.2 part is told from a
release 2.1 part by its mask set, and in the system by a frame that a sink
taking each frame within one sweep receives where release 2.1 counted it in
DROPS.

Release 2.1 recovers power at the same function, ports, pin places,
outline, supply taps and timing budgets as release 2.0. Both levels are
placed and routed anew, so every mask of both levels is new (runs
mask-2.1-1 and mask-2.1-2), and a chip team that holds release 2.0 takes
every view of section 2 again: the GDS, both abstracts, the Liberty views
(their clock latencies and arcs changed), the netlists, the SPEF, SDF and
SDC files and the spare cell lists. The behaviour at the ports is that of
release 2.0 in every cycle, and the register ID stays 0x4744_4D01. The
power and supply currents of section 13 are new.

Release 2.0 is a base-layer revision of the top level. A chip team that
holds release 1.3 changes the following.

* The register port needs no host rule at ``rst_n`` any more. A request
  level that the host still holds after either reset is never carried out
  again, and the host sees the outcomes of *Ebro-GDM design
  specification*, section 6.3. The host holds ``reg_req`` low during the
  power-up reset, and reads ``CORE_ADDR`` before it repeats a
  ``CORE_DATA`` access that a reset cut.
* Every mask of the top level is new, since its cells are placed afresh.
  The top level's ports, pin places, outline, supply taps and timing
  budgets are those of release 1.3.
* The partition ``gdm_core`` is unchanged. Its GDS equals the one handed
  off with release 1.3 on every layer (``make mask-compare`` in equality
  mode, run mask-2.0-1), and its abstract and timing views are the same files.

The register ID stays 0x4744_4D01, since *Ebro-GDM interface* gives no
revision field in it. A release 2.0 part is told from a release 1.3 part by
its mask set, and in the system by a register access held through a
reset, which release 2.0 never repeats.

Release 1.2 kept every base layer of release 1.1 and changed eight masks,
Via1 to Via4 and Metal2 to Metal5 (run mask-1.2-1). Release 1.3 used the
masks of release 1.2. A release 1.2 part is told from a release 1.1 part
by the mask revision of its metal layers, and in the system by FRAMING
bits 11:8, which stay 0 in a release 1.1 part.

13. The 125 MHz speed grade
===========================

The parts are also rated for a 125 MHz core clock, for an
interrogator whose 250 MS/s converter hands over one bin per core every
8.000 ns. The grade uses the same masks and behaves as the 115.2 MHz part
in every cycle. Only the period of ``clk`` in ``func``, ``scan_capture``
and ``mbist`` changes, and the port budgets follow it as percentages. The
setup uncertainty stays at 0.2604 ns. The grade's SDC files are
``views/LEVEL_125.MODE.sdc``, and in the hand-off ``LEVEL/sdc/LEVEL_125.MODE.sdc``.

The port budgets at both periods are given in the following table. The
hold side stays 0 ns at both.

============================  ===========  ============  ============
Ports                         Share        115.2 MHz     125 MHz
============================  ===========  ============  ============
``clk`` period                --           8.680 ns      8.000 ns
bins, input                   45%          3.906 ns      3.600 ns
stream out, output            40%          3.472 ns      3.200 ns
``m_axis_tready``, input      40%          3.472 ns      3.200 ns
test controls and status      50%          4.340 ns      4.000 ns
scan ports outside shift      5%           0.434 ns      0.400 ns
register port                 50% of 40    20.0 ns       20.0 ns
                              ns
scan shift                    40% of 50    20.0 ns       20.0 ns
                              ns
============================  ===========  ============  ============

The power of the sustained workload and the supply current at both clocks
are given in the following table, for release 2.2 (runs signoff-ebro_gdm-19
and signoff-ebro_gdm_125-5, and the slow-corner power runs). The slow
corner is 1.08 V and 125 C, where leakage is highest. At the slow corner
the top level's run gives its own cells and SRAMs and the partition's run
is counted four times. Release 2.1 drew 63.35 mW and 68.73 mW typical.

===================  ===================  ===================  ===================  ===================
Clock                Typical power        Typical current      Slow-corner power    Slow-corner current
===================  ===================  ===================  ===================  ===================
115.2 MHz            63.39 mW             52.8 mA at 1.20 V    52.74 mW             48.8 mA at 1.08 V
125 MHz              68.77 mW             57.3 mA at 1.20 V    57.21 mW             53.0 mA at 1.08 V
===================  ===================  ===================  ===================  ===================

The chip's supply must deliver the larger current of each clock with the
1.25 margin of the specification, and the taps of section 5 scale with it.
BIST draws about 8.3 mA at 125 MHz for a 512x64 macro under test, against
7.6 mA at 115.2 MHz.

A part is sold as 125 MHz when it passes the test program of the
115.2 MHz part with the at-speed clocks at 8.000 ns: scan capture and
memory BIST at 8.000 ns, scan shift at 20 MHz as before, and the
functional test at 8.000 ns. The sign-off times scan capture and BIST at
8.000 ns at the slow corner, and the timed simulations of BIST, the reset
and the shift pass at 8.000 ns at both corners. No part has been tested.

The shortest ``clk`` period that the layouts of release 2.2 meet at the
slow corner with every margin is 7.9542 ns (125.7 MHz), set by the top
level's path from ``u_align.g_fifo[1].entry[0][9]`` to
``u_align.g_fifo[3].entry[2][42]``. The partition alone meets 7.4169 ns
(134.8 MHz), set by the CORDIC path from stage 2 to stage 3 of ``y_stage``.
Both figures are computed from the worst setup paths of each mode
(``runs/fmax.rst``), and the top level's is confirmed by a slack run at
that period (run fmax-ebro_gdm-4, +0.0008 ns at 7.955 ns); the partition's
was not run again. They are datasheet figures, not a grade. Release 2.1's
layouts met 127.8 MHz.

14. Delay files and timed simulation
====================================

``make sdf`` writes SDF files of both levels' final layouts at the slow and
fast corners. The top level's file has the four partitions as cells, and
each partition's file is annotated into all four instances. The test
proofs run the memory BIST's short setting over all 14 macros, the scan
shift through all 11 chains and the reset sequence with these files and
the cells' timing checks at both corners (*Timed gate-level simulation*).
During shift, the bench pulses ``reg_clk`` a quarter period ahead of ``clk``,
because the cell model checks setup on the functional input even when the
scan input is selected. The tester needs no such phase, since with
``scan_en`` high a flip-flop takes its scan input, and a change of its
functional input near the clock edge is not captured.

15. Known limitations
=====================

The limitations known at release 2.2 are given in the following table.

====================================  ==========================================================
Item                                  Figure or cause
====================================  ==========================================================
hold margin of the top level          +0.019 ns at the fast corner, at the bin inputs (design
                                      review, W48); +0.030 ns in release 2.1
setup margin at 125 MHz               +0.046 ns at the top level (+0.175 ns in release 2.1), on
                                      an alignment path whose registers the new placement put
                                      845 um apart (W48)
clock insertion delay                 4.69 ns against 5.1 ns, and the port registers within 0.17
                                      ns of their mean against 0.30 ns
top level's IR drop                   0.800% against 1.0% at 125 MHz (0.738% at 115.2 MHz), off
                                      the bin input repeaters since release 2.1 (W35)
joined grid                           a resistive model with the LEF's resistances, raised to
                                      125 C for the slow case with the kit's coefficients and a
                                      handbook figure for the vias; in both cases the larger
                                      of each instance's typical and slow-corner currents;
                                      via arrays as single resistors;
                                      the partition's power run copied into all four partitions;
                                      SRAM currents from Liberty, below the datasheet's
BIST supply                           a bound (each SRAM in turn at its every-cycle current, the
                                      rest at the functional peak), not a simulation
timed simulation                      one corner per SDF file without derating; the partitions'
                                      delays with the constraints' drivers and loads; BIST full,
                                      faults, scan capture and functional traffic not timed; the
                                      flow's parasitics behind the SDF carry a tenth of the LEF's
                                      via resistance, so its delays are short; at 8.000 ns
                                      ``reg_clk`` runs at six phases to ``clk``, 1.5 ns apart;
                                      the D checks of the register port's two synchronizer
                                      first stages are taken out (W39); the netlist BIST bench
                                      drives the register port at the mean arrival of section 3
                                      that the top level's sign-off run gives (W38)
speed grade                           125 MHz from the sign-off's slow corner and the timed runs
                                      only; no part has been tested at either clock; Fmax is a
                                      projection confirmed by one slack run a level, without the
                                      other checks at that period
DRC                                   metal fill and density are not run; the kit's extra rules
                                      run in their own configurations (``signoff/gdm_core_drc.toml``,
                                      ``signoff/ebro_gdm_drc.toml``), the top level's only with
                                      the partition's signed-off run in the build folder, which
                                      makes the partitions black boxes; without it they mark
                                      12,288 vertices of Metal1 pin shapes 1 nm off grid inside
                                      the kit's SRAM layout (run drc-ebro_gdm-2, ``make
                                      kit-macros``)
register port at a reset              the host holds ``reg_req`` low during the power-up reset,
                                      since two flip-flops of the port have no reset; a reset
                                      that arrives at a ``reg_clk`` edge is handled by the state
                                      encoding, which no simulation or proof models; a
                                      ``CORE_DATA`` access cut by a reset may have been done
spare cells                           3.7% (partition) and 4.4% (spine) of the placed logic
                                      cells, all free; the top level's margins without clusters
metal-only change                     no new cells, no diodes, no timing repair but with spares;
                                      the stage has served one change (release 1.2), and a
                                      change on release 2.0 needs its own change file and a
                                      ``frozen`` section in the top level's configuration
mutants                               survivors whose ports show no change, answered by property
                                      proofs (``make mutant-proofs``) that rest on rules of
                                      *Ebro-GDM interface*, section 2; the partition's early
                                      engine done, caught by the partition BIST bench, which a
                                      release does not count; a change gate's enable stuck at 1,
                                      equal at the ports
power                                 from a run of the bench's workload without cell delays,
                                      so glitch power is not counted
flow stages                           files that a hook reads other than by source (the
                                      partition's scan chain report at the top level), the
                                      flow's own scripts and platform files and variables set on
                                      make's command line do not redo a stage; the synthesis
                                      redoes on a change of THREADS, and use one value
                                      throughout
====================================  ==========================================================

The mutant survivors of releases 1.2 to 2.0 and the proofs that answer
them are given in the following table. Release 2.0's own proof took
ebro_gdm 10 as equal.

=============  ==============================  ==============================================  ==============================
Survivor       Mutant                          Reason it stands                                Proof
=============  ==============================  ==============================================  ==============================
gdm_core 15    rtl/gdm_core_regs.sv:53,        no change at the ports while cfg_req is low     make mutant-proofs
               request never reset             during rst_n and at the first edge after it     (regs_request)
                                               (interface, section 2)
gdm_core 99    rtl/gdm_ref_store.sv:74,        no change at the ports under the bin order of   make mutant-proofs (ref_held)
               held_valid stuck at 1           the interface, section 2: an odd bin always
                                               finds its word held
gdm_core 108   rtl/gdm_ref_store.sv:48, word   as survivor 99                                  make mutant-proofs (ref_held)
               compare stuck at 1
gdm_core 106   rtl/gdm_mbist.sv:170, second    changes only the BIST data pins while bist_men  make mutant-proofs
               stuck at 1                      is low                                          (mbist_second)
gdm_core 104   rtl/gdm_mbist.sv:308, done      shows at the partition's own mbist_done during  make mutant-proofs
               raised early                    a run; the top level reads it only with busy    (mbist_done, with the top
                                               low, so no top-level port shows it; the         level's sequencer);
                                               partition BIST bench catches it outside a       +test=partition_bist
                                               release
ebro_gdm 10    rtl/gdm_ref_store.sv:95,        a second done with cfg_ack high, which the      make mutant-proofs
               cfg_read_issued also set by     register block ignores under the one-access     (cfg_read_issued)
               writes                          handshake (interface, section 2)
ebro_gdm 23    rtl/gdm_sync.sv:15, the         no change at the ports, since the core reset    make mutant-proofs
               request synchronizer's first    holds the request level low, so the first       (reg_port_release, with the
               stage never reset               stage takes 0 before the core side is released  host and both resets free)
=============  ==============================  ==============================================  ==============================
