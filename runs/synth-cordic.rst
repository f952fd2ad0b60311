.. ============================================================================
.. synth-cordic.rst : partition synthesis at 10, 12 and 14 CORDIC iterations
.. ============================================================================

=====================================
Partition size by CORDIC iterations
=====================================

1. Run
======

The partition ``gdm_core`` was synthesized three times from its RTL at
commit 5fea836, with ``GDM_CORDIC_ITERATIONS`` set to 10, 12 and 14
(``make synth-cordic``). Everything else was as in the regular synthesis:
slow corner, flat, registers kept by name, the constraints of the ``func``
mode. The specification plans about 17,000 placed cells for the partition
and accepts 10 to 14 iterations. Function was neither padded nor cut.

2. Results
==========

The counts of the three runs are given in the following table. Logic cells
leave buffers and tie cells aside, as the sign-off counts them, and the
cell area leaves out the three SRAMs (393,385 um2).

==========  ===========  =========  ===========  ===============  ============
Iterations  Logic cells  Registers  Clock gates  Cell area (um2)  To 17,000
==========  ===========  =========  ===========  ===============  ============
10          12,794       2,182      36           213,545          -4,206
12          13,448       2,256      37           223,195          -3,552
14          14,078       2,330      38           232,550          -2,922
==========  ===========  =========  ===========  ===============  ============

Each pair of iterations adds one CORDIC stage of 21-bit x and y and a 16-bit
angle, about 74 registers and 640 logic cells. The synthesis estimate met
the 8.680 ns clock in all three runs (0.16, 0.08 and 0.02 ns to spare),
since the synthesis spends any spare time on area. The latest path lies in
a CORDIC stage in every run::

    the latest path runs from u_cordic.g_stage[2].g_inner.y_stage[20]$_DFF_P_/Q
    to u_cordic.g_stage[3].g_inner.x_stage[20]$_DFF_P_/D

3. Decision
===========

14 iterations come nearest 17,000 cells. The clock tree, timing repair and
hold buffers have added 15 to 20% to synthesized cells on this kit, which
gives about 16,200 to 16,900 placed cells at 14 iterations against 15,500
to 16,100 at 12. 14 iterations cost one more pipeline stage, which the
plan's latency budget allows (25 cycles against the limit of 28, and the
partition's assertion of P0+26 at the history write).

The RTL default is still 12 (``gdm_pkg.sv``). The iteration count is set by
the RTL default or by the ``defines`` of the design description, and
neither was changed by this run.

4. Not checked
==============

The bench was not run at 10 or 14 iterations in this run, and no layout
was made of them. The placed count is an estimate from other blocks on this
kit.
