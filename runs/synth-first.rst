.. ============================================================================
.. synth-first.rst : first synthesis, equivalence and early sign-off
.. ============================================================================

=====================================================
First synthesis, equivalence and early sign-off
=====================================================

1. Run
======

Both levels were synthesized from the RTL at commit 17c578f with
``make synth``, proved against their RTL with ``make equiv`` and their
constraints were judged with the early sign-off on the synthesized
netlists. The design descriptions were not yet in the repository, so the
runs were given descriptions with the RTL file lists under ``build/``. The
partition was synthesized at the RTL default of 12 CORDIC iterations.

2. Synthesis
============

The counts of both levels are given in the following table, against the
specification's planned sizes. The top level's count is of its own logic,
with the four partitions as black boxes.

=============  ===========  ========  =========  ===========  ===============  ================  =========
Level          Logic cells  Planned   Registers  Clock gates  Cell area (um2)  Macro area (um2)  Slack
=============  ===========  ========  =========  ===========  ===============  ================  =========
``gdm_core``   13,448       17,000    2,256      37           223,195          393,385           +0.08 ns
``ebro_gdm``   12,055       12,000    2,686      52           221,924          186,361           +0.08 ns
=============  ===========  ========  =========  ===========  ===============  ================  =========

Both netlists hold no latch and exactly the planned macros: two 512x64
SRAMs in ``u_ref0`` and ``u_ref1`` and one 256x64 in ``u_hist`` in the
partition, two 256x64 SRAMs in ``u_frame0`` and ``u_frame1`` and the four
partitions ``u_core0`` to ``u_core3`` at the top. The sign-off's own size
check counted the same 13,448 logic cells in the partition. The slack is
the synthesis estimate of the layout at the slow corner, with hold not
timed.

3. Equivalence
==============

The results are given in the following table.

=============  ==============================  ==========
Level          Verdict                         Time
=============  ==============================  ==========
``gdm_core``   equivalent                      7 s
``ebro_gdm``   no answer, without a reset      3 min 32 s
``ebro_gdm``   equivalent, from both resets    5 s
=============  ==============================  ==========

The first proof of the top level ended without an answer::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the
    registers was found; name the reset, which may be reg_rst_n=0, rst_n=0

The register port holds its request words in registers without a reset,
so the netlist may start in states that the RTL lacks. The top level's job
now starts from ``rst_n`` and ``reg_rst_n`` held low, and the proof took
5 s. The partition's proof needs no reset.

The reference of the top level shows three reads that can pass the end of
an array (``gdm_stream_out.sv`` line 109, ``gdm_test_ctrl.sv`` lines 96 and
97). Simulation gives x there, and the proof holds for any value the netlist
takes.

4. Early sign-off
=================

Both levels reached SIGNOFF PARTIAL with no failure. Two versions of the
constraints failed first, as given in the following table.

=============================================  =============================================  ================================
Constraint                                     Failure                                        Fix
=============================================  =============================================  ================================
setup false paths through the scan ports in    ``exceptions``, 2 of 4 exceptions match no     a budget of 5% of the period at
the at-speed modes                             path in any mode (unstitched chains)           speed, and no exception
scan port budget of 0% at speed                ``sdc``, [0, 0] ns as written (max above 0)    the same 5% budget
=============================================  =============================================  ================================

5. Checks on scratch layouts
============================

The crossing and register checks of sign-off need a database, so they were
run with ``--only`` on two scratch databases under ``build/``: the
partition after the flow's global placement and legalization, with its
scan chains stitched, and the synthesized top level on an empty floorplan,
with timing views written from that placed partition. The results are
given in the following table.

=============  =============  ========================================================
Level          Check          Result
=============  =============  ========================================================
``gdm_core``   ``structure``  pass, once ``test_mode`` was listed as an unread input
``gdm_core``   ``crossings``  pass, no crossing
``gdm_core``   ``equiv``      pass, placed netlist against the synthesized one, 6 s
``gdm_core``   ``rtl``        pass, 104 of 7,720 points (multiplier products) on
                              20,000 random cycles, 114 s
``ebro_gdm``   ``crossings``  pass, 1,203 crossings under the five entries
``ebro_gdm``   ``structure``  fails on ``scan_in[10:8]`` and ``scan_out[10:8]``, which
                              the top's chains will use once they are stitched
=============  =============  ========================================================

The equivalence check of the placed partition's netlist against the RTL
(``make equiv-netlist``) passed in 7 s.

6. Rerun with the design descriptions
=====================================

Once ``design.json`` and ``designs/gdm_core.json`` were committed, both
levels were synthesized again from them at commit 093b9e9. The partition's
netlist was unchanged (13,448 logic cells). The top level had 12,118 logic
cells, 2,689 registers and 54 clock gates (222,469 um2) and met the clock
with 0.12 ns to spare by the estimate. Both proved equal to their RTL, and
the early sign-off gave SIGNOFF PARTIAL with no failure on four inputs:
the two synthesized netlists and the two placed DEFs of the flow. With the
timing views of the placed partition (``-D core_views``) the early run of
the top level also judged the paths into and out of the partitions, and
passed them.

7. Not checked
==============

The views used for the top level's early run were written from the placed
partition, not from a routed one. Hold is not timed by the synthesis.
