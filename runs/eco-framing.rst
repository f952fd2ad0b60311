.. ============================================================================
.. eco-framing.rst : metal-only change of release 1.2 at the top level
.. ============================================================================

=========================================
Metal-only change of release 1.2
=========================================

1. Change
=========

Release 1.2 adds FRAMING bits 11:8, the alignment drop flag of each core
(*Ebro-GDM interface*, sections 3 and 4.1). The change is made in the metal
layers of the top level's release 1.1 layout with spare cells of the
spine. The partition is unchanged. The flow builds the release 1.1 layout
from the RTL of release 1.1 (``base/rtl-1.1``, design description
``designs/ebro_gdm_base.json``) into ``build/ebro_gdm/base``, and the stage
``flow/common/metal_eco.tcl`` applies the change file
``eco/framing_drop.tcl`` to its routed database and writes the release
layout into ``build/ebro_gdm/final``.

The new RTL was synthesized, and its netlist was compared with the one of
release 1.1 to find the cones that differ: the four new register bits with
their next state, the FRAMING clock gate's enable, the read multiplexer of
``access_rdata`` bits 11:8 and the drop signal of each core. The new
synthesis builds the drop signals from the key comparators of the
alignment, which release 1.1 computes already. Each signal that a cone
needs was therefore looked for in the release 1.1 netlist by random-pattern
signatures of both netlists with the registers as free inputs (8,192
patterns, with the heads' keys made equal in half of them), and each
match was taken as a candidate only. The sign-off's ``equiv`` is the proof.
The signals found are given in the following table.

=========================  ========================  ============================================
Signal of the new RTL      Net of 1.1                Found by the change file as
=========================  ========================  ============================================
``pop[0]`` to ``pop[3]``   ``_01632_``,              the inverted input of the nand3b that drives
                           ``net6381``,              each FIFO's clock gate enable
                           ``net3925``, ``net6683``
``!pass``                  ``net6549``               the input of the inverter that drives the
                                                     group register's clock gate enable
``!(|align_drop)``         ``_01302_``               the nand2 that reads the input of the nor2
                                                     making ``pass``
``!framing_write``         ``_01015_``               the input of the inverter whose output
                                                     clears bit 1 with ``access_wdata[1]``
read select of FRAMING     ``_02706_``               the partner of bit 7 in its read a22oi
old FRAMING gate enable    ``_01018_``               the gate's ``GATE`` pin
FRAMING clock, last leaf   ``clk_leaf_delay6115``    the input of the leaf buffer that clocks
                                                     ``framing[0]``
=========================  ========================  ============================================

A head is dropped by the oldest-head rule exactly when its FIFO pops and
the group does not pass, so ``head_drop[k]`` is made as ``pop[k] &&
!pass``. The enable of the FRAMING clock gate takes ``framing_write |
(|early_last) | (|missing_last) | (|align_drop)``, which is the old enable
or the inverse of ``_01302_``.

2. Spares and edits
===================

The change uses 28 spare cells of 11 clusters, as given in the following
table. Each bit has its flip-flop, its next-state gates and its read
multiplexer in clusters beside the FRAMING register and the read data
register, and each drop gate stands in a cluster beside the pop logic of its
core. No cell was added, removed, moved or resized.

=======  ============================================  ==================================================
Cluster  Spares used (place in um)                     RTL statement served
=======  ============================================  ==================================================
18       and2 (816.48, 884.52)                         head_drop[0], which is pop[0] && !pass
36       and2 (736.32, 1,024.38)                       head_drop[1]
19       and2 (976.32, 884.52), buf4 (972.48, 888.30)  head_drop[2]; a copy of the inverted drop flag for the
                                                       FRAMING clock gate
20       and2 (1,136.16, 884.52)                       head_drop[3]
21       dff (1,285.92, 880.74), nand2, aoi21, inv_0,  framing[8] and its next state; framing_write for
         inv_1, mux2, buf4                             bits 11:8; the FRAMING clock gate's enable; the
                                                       clock of bits 11:8
40       dff (1,365.60, 1,020.60), nand2, aoi21,       framing[9] and its next state
         inv_0
22       dff (1,445.76, 880.74), nand2, aoi21, inv_0,  framing[10] and its next state; the read of bit 8
         mux2
08       dff (1,365.60, 763.56), nand2, aoi21, inv_0   framing[11] and its next state
09       mux2 (1,545.12, 756.00)                       the read of bit 9
23       mux2 (1,624.80, 884.52)                       the read of bit 10
41       mux2 (1,545.12, 1,024.38)                     the read of bit 11
=======  ============================================  ==================================================

The next state of bit 8+k is ``framing <= (framing & ~(framing_write ?
access_wdata[11:0] : 12'd0)) | {align_drop, missing_last, early_last}``,
made as a NAND2 of ``framing_write`` and ``access_wdata[8+k]``, an AOI21 with
the bit and the drop, and an inverter. The read is ``read_value =
{20'd0, framing}``, made as a multiplexer on the read select of FRAMING
ahead of the read data register, whose bits 11:8 read 0 at that address in
release 1.1.

Each flip-flop takes its clock from a spare buffer driven by the net ahead
of the last leaf buffer of the FRAMING register's gated clock, because
that leaf already drives eight flip-flops, the kit's fanout limit. Its
reset comes from a net of the same reset tree as bits 7:0 with room under
the limit, and its scan enable from a net of the scan enable tree. The
four flip-flops join scan chain 9 between ``framing[7]`` and ``framing[0]``
in the order of the bits, so chain 9 grows from 1,191 to 1,195 flip-flops
and the design keeps full scan. The stage writes the grown lengths into
``scan_chains.txt`` of the final layout, and the scan trace and the scan
shift simulation read them.

The stage routed 79 touched nets anew and shifted 7 other nets. The
router started with one violation and ended its second pass with none, and
``check_antennas`` found no violation. The longest rerouted nets were the
drop signal of core 1 (678 um), ``!pass`` (604 um), the read select (570
um) and the new gated clock (528 um). The stage took about 16 s of the
18 s of ``make final-ebro_gdm`` after the base layers, against about 4 min
for a whole layout of both levels on this machine.

3. First attempt
================

The first version joined the four drop signals in a tree of drive-1 spares
(two NOR2, a NAND2 and an OR2) ahead of the gate. The sign-off's slack
check failed setup at the slow corner in the functional, capture and BIST
modes::

    fail setup/func/slow_1p08V_125C: -0.36683 ns (at least 0),
      u_align.g_fifo[0].entry[0][8]$_DFFE_PP_/Q to u_regs.u_gate_framing.u_cell/GATE

The path spent 2.5 ns in the four spares, each driving 40 to 110 fF of wire
between the alignment and the register file. The alignment already holds
``!(|align_drop)``, so the second version carries that net with a spare
buffer of drive 4 and adds it to the old enable with one multiplexer beside
the gate. It passed.

4. Checks
=========

The checks of the change are given in the following table. Each ran with
``--only`` on the layout of ``make final-ebro_gdm``, with its own output
folder.

==============  =======  ====================================================================
Check           Verdict  Report
==============  =======  ====================================================================
``frozen``      PASS     base_layers, pins, outline and ports with 0 changes each;
                         cells_added, cells_removed, cells_moved and cells_resized 0;
                         nets_rerouted 86
``equiv``       PASS     2,693 of 2,693 registers' next states, clocks and resets, 101
                         outputs and 1,000 macro inputs proved equal to the new RTL's netlist
``rtl``         PASS     the final netlist against the new RTL
``structure``   PASS     no latch, loop, constant output or badly driven net
``slack``       PASS     90 of 90 items; setup +0.990 ns, hold +0.029 ns
==============  =======  ====================================================================

The register pairs of ``equiv`` are found by function, so the four spare
flip-flops stand for ``u_regs.framing[8]`` to ``[11]`` of the new netlist
(2,689 registers of release 1.1 and these four make 2,693). This was shown
once on a scratch copy of the change in which bits 8 and 9 read each
other's flip-flop: ``equiv`` failed with ``2 of 2693 registers' next states
differ from the synthesised netlist: u_regs.access_rdata[8],
u_regs.access_rdata[9]``. The scratch change file was not kept.

5. Timing of the changed paths
==============================

``make eco-paths`` times every rerouted net and every moved pin on the
base layers and on the release layout, in the four modes at the slow and
fast corner, with the flow's own parasitics. Its figures are its own and
are not the sign-off's. The worst slack of the changed paths is given in
the following table (setup at the slow corner, hold at the fast corner,
worst mode).

========================================  =========  =========  ========  ========
Path                                      Setup 1.1  Setup 1.2  Hold 1.1  Hold 1.2
========================================  =========  =========  ========  ========
FRAMING clock gate enable (``GATE``)      +4.619     +3.044     +0.551    +0.660
``access_rdata[8]`` to ``[11]`` (``D``)   +2.319     +1.684     +0.294    +0.403
new bits' next state (``D``)              --         +2.099     --        +0.368
new bits in the read multiplexer          --         +6.592     --        +0.296
scan link into ``framing[0]`` (``SCD``)   +7.655     +7.126     +0.202    +0.344
``pop[0]`` to ``pop[3]``                  +1.129     +1.073     +0.624    +0.600
``!pass``                                 +2.054     +1.692     +0.454    +0.576
read select of FRAMING                    +3.183     +2.573     +0.814    +0.859
========================================  =========  =========  ========  ========

The new loads of the FRAMING clock were read in the same session at the
slow corner. The spare buffer that clocks bits 11:8 hangs on the net ahead
of the last leaf buffer of bits 7:0, whose clock pins now see the clock
at 4.661 ns against 4.593 ns on the base layers (+68 ps, with a slew of
114 ps). Bits 11:8 see it at 4.724 to 4.728 ns with a slew of 156 ps, so
they are clocked 63 to 67 ps after bits 7:0, which the shift path from
``framing[7]`` into bit 8 and from bit 11 into ``framing[0]`` meets with the
hold slack of the table above. The clock gate's own clock pin moved by 3 ps
(3.618 to 3.621 ns), and its enable is the row of the table. The sign-off's
``clocks`` and ``electrical`` checks passed on the release layout.

The reset net ``net4673``, which took one new flip-flop, first read a
removal slack of -0.249 ns on the base layers and -0.262 ns on the release
layout in this session. The session had read the constraints as if the
clock tree were ideal, so in scan shift the reset port's delay counted from
the ideal clock edge rather than from the registers' mean clock arrival.
With the tree taken as built, as the sign-off takes it, the net's worst
removal is +0.604 ns on the base layers and +0.592 ns on the release layout
(functional mode, fast corner), and the sign-off gives +0.576 ns for the
release layout. The sign-off's recovery and removal of the net's flip-flops
in every mode are given in *Release 1.3*, section 4.
