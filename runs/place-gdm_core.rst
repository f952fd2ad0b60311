.. ============================================================================
.. place-gdm_core.rst : first placements of the partition
.. ============================================================================

=====================================
First placements of the partition
=====================================

1. Runs
=======

The partition was taken through placement with ``make place-gdm_core`` on
the first synthesized netlist (13,698 cells, 2,256 registers, 255,985 um2
of cell area with every flip-flop counted as its scan twin). Every run of
this record used that same netlist, so they differ only in the setting
named. Slack is at the slow corner with ideal clocks and wires estimated
from the placement, in the functional mode of ``constraints/gdm_core.sdc``
unless a mode is named. Overflow is the global router's total over Metal2
to Metal5, run on the placed database without a clock tree.

The runs are given in the following table, in the order of their numbers
(place-gdm_core-1 onwards) in the table of runs.

==============================  ========  ========  ========  ========  ===============
Run                             WNS (ns)  TNS (ns)  Hold      Overflow  Max. DPL move
==============================  ========  ========  ========  ========  ===============
flow platform's SRAM views      +0.260    0         -0.415    --        173 um
kit's SRAM views                +0.427    0         -0.431    1,962     178 um
read registers held in regions  -1.917    -26.685   -0.480    --        430 um
reference channel 80 um         +0.297    0         -0.317    736       --
reference channel 100 um        +0.304    0         -0.316    29        --
==============================  ========  ========  ========  ========  ===============

The last row is the committed floorplan.

2. SRAM timing views
====================

The flow platform's Liberty of both SRAMs limits ``A_DOUT`` to
``6.4e-14`` pF, where the kit's own copy under ``libs.ref`` gives 0.064 pF.
With the platform's copy every read data pin is in violation, and the
repairs at the floorplan already put a buffer on 109 of the 192 read data
nets. The flow now reads the kit's Liberty of the SRAMs, as synthesis does,
and the slack rose from +0.260 to +0.427 ns.

3. Read registers in regions
============================

The registers that capture the SRAMs' read data were put in inclusive
regions, the reference channel for both reference SRAMs and a 30 um strip
below the history SRAM. The global placement honoured them, but the
detailed placement moved the other cells out of the regions, up to 430 um,
and the buffers of the SRAM inputs went with them::

    u_ref1.u_macro/A_BM[0]   6.27   8.19   -1.92 (VIOLATED)
    u_ref0.u_macro/A_DIN[0]  slew 3.41 ns, limit 0.60 ns

The regions were dropped. Without them the read data loads lie 94 to
149 um from their pins on average, and no slew or capacitance limit is
broken.

4. Reference channel
====================

At 60 um the reference channel overflowed the global route along its east
half, where the buses of both SRAMs run to the logic::

    Metal3    92988    41133    44.23%    9 /  0 / 1549
    Metal5   228367    41306    18.09%    3 /  0 /  378
    Tightest area (748.8, 475.2) (777.6, 504.0) um: 127% of what detailed
    routing can fill; 1.5% of the die is above 100%.

A 100 um channel brought the overflow down to 29, and 80 um to 736. The
outline did not change, because the channel's rows count as free area
while the column grows by the same 40 um. The strip below the history SRAM
shrank from 144 to 104 um.

5. Result
=========

The committed floorplan gives a partition of 1,379.04 x 725.76 um. The
placement reached detailed placement (stage 3) with the results of the
following table.

==================  ========  ========  ========  ========  ===============
Mode                Period    WNS (ns)  TNS (ns)  Hold      Slack / period
==================  ========  ========  ========  ========  ===============
``func``            8.680     +0.304    0         -0.316    +3.5 %
``scan_shift``      50.000    +17.164   0         -0.316    +34.3 %
``scan_capture``    8.680     +0.304    0         -0.316    +3.5 %
``mbist``           8.680     +0.304    0         -0.316    +3.5 %
==================  ========  ========  ========  ========  ===============

The worst setup path runs from ``u_ref1.u_macro/A_DOUT`` into the
reference capture registers. Every hold miss is on an SRAM data or mask
input (``u_hist.u_macro/A_DIN[49]`` first), which the SRAM clock lead of
the clock tree is sized to meet. The utilization is 49.0% of the 564,915
um2 of rows, which is within the band from 43.2% (the 52% target less the
15% allowance for the tree and hold cells) to 54%. The two scan chains
hold 1,128 flip-flops each. ``make ci-gdm_core`` passed all checks in
69 s from an empty flow folder, and the early sign-off on the placed DEF
(``make early-gdm_core``) passed lock, sdc, constrained and exceptions in
every mode (``SIGNOFF PARTIAL``, 4 passed).

The floorplan check was seen to fail on a DEF in which ``u_ref1`` was
turned from ``FS`` to ``N``::

    FAIL orientation            u_ref1.u_macro R0 FIRM, target MX
    check_floorplan: 1 failed

and the flow's checks on an SDC with a misspelt port and no port delays,
on a DEF with ``u_ref1`` moved onto ``u_ref0``, and on the database of the
global placement, whose cells are not yet on the rails::

    [WARNING STA-0366] port 'bin_typo*' not found.
    FAIL constraints            bad: check_setup lists 2509 items
    FAIL macro                  u_ref1.u_macro MX overlaps u_ref0.u_macro
    FAIL grid                   VDD PSM-0069

The last one is why the flow's target runs on through the detailed
placement before its checks.

6. Not checked
==============

No clock tree was built, so hold and the fast corner were not judged, and
the slack still lacks the clock skew and the SRAM clock lead. The overflow
is the global router's estimate on a database without the tree; detailed
routing was not run.
