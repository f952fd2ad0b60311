.. ============================================================================
.. signoff-gdm_core.rst : whole sign-off of the routed partition
.. ============================================================================

=======================================
Sign-off of the routed partition
=======================================

1. Runs
=======

The routed partition of run final-gdm_core-1 (*Clock tree, routing and
views of the partition*) was signed off with ``signoff run
signoff/gdm_core.toml -j 8``, about 21 minutes a run. Before that, runs
with ``--only`` of the timing, layout and power checks had passed on the
same files. The layout, DEF and GDS were the same in every run, while the
bench gained runs between the first and the second. The verdicts are given
in the following table.

====================  =========================================================
Run                   Verdict
====================  =========================================================
signoff-gdm_core-1    FAIL, 25 passed; failed: coverage, mutants, gatesim,
                      record
signoff-gdm_core-2    FAIL, 25 passed; failed: coverage, mutants, gatesim;
                      run with ``--record``
signoff-gdm_core-3    FAIL, 28 passed; failed: gatesim, only on its pending
                      rows
====================  =========================================================

In the second run, coverage (lines and branches) and mutants passed on the
new bench runs, and failed only on the rows that the first run had put in
``signoff/pending``, which no longer covered a miss::

    fail pending/lines: nothing fails under the pending row gdm_core:coverage:lines: remove the row

Those rows were removed. The second run wrote ``runs/signoff.csv``, and
the third run's figures lay within 2% of it (record passed). In the third
run every gate-level run passed too, on a bench mended in the meantime,
and the verdict failed only on the two gate-level rows of
``signoff/pending``, which were then removed::

    fail pending/final/*: nothing fails under the pending row gdm_core:gatesim:final/*: remove the row
    SIGNOFF FAIL gdm_core (not signed off): 28 passed; failed: gatesim; not applicable: frozen,
    rebuilt, levels, goals, faults

With no row left for the partition, its fourth run (signoff-gdm_core-4,
with ``--record``) is the first that can give SIGNOFF PASS.

2. Figures
==========

The main figures of the second run are given in the following table.

==================================  ========================================
Figure                              Value
==================================  ========================================
setup slack, slow corner            +1.556 ns
hold slack, fast corner             +0.084 ns (``rst_n`` removal)
hold slack, slow corner             +0.319 ns
clock latency, slow corner          2.088 ns
register skew                       0.104 ns
port register offset                0.043 ns
clock slew at registers             63 ps
standard-cell area                  296,373 um2
wire length                         974,597 um
power on the sustained run          3.47 mW
static IR drop                      0.018 %
router, antenna, DRC, LVS           no violation (DRC with the extra rules)
==================================  ========================================

3. Gate-level runs
==================

In the first two runs only gate-level simulation failed. The gate-level runs put the partition's
netlist into the top-level bench, whose top level stays RTL, and start the
whole design from random states and from all ones::

    fail final/test=workload: fails from seed1, seed2, seed3: BENCH FAIL, after:
         [5000] cycle 0 ERROR m_axis_tvalid is not low during rst_n

Each of the six bench runs fails from seeds 1 to 3 on the top level's
``m_axis_tvalid`` at cycle 0, during ``rst_n``. From seed 1 the runs also
send frames with wrong tags, read wrong values from registers 04 to 06 and
get no reply from register 09. All ones passes. The synthesized netlist
fails exactly as the routed one does, and the partition's netlist was
proved equal to its RTL (checks rtl and equiv), so the cause does not lie
in the layout. Both items stood in ``signoff/pending`` with these figures
until the third run passed them.

4. Sustained power window
=========================

Run signoff-gdm_core-4 (``signoff run signoff/gdm_core.toml -j 8
--record``, 20 minutes) took power from the window in which all four cores
stream at full bin rate, which the workload run marks with the figures
``sustained_from_ns`` and ``sustained_to_ns`` (1,389,570 to 1,520,020 ns).
The earlier runs took the whole run, most of which loads the references
through the register port, and gave 3.47 mW. The partition's own sign-off
then passed every check::

    SIGNOFF PASS gdm_core: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The figures that moved are given in the following table.

==================================  ==================  ==================
Figure                              signoff-gdm_core-3  signoff-gdm_core-4
==================================  ==================  ==================
power on the workload (mW)          3.47                16.15
setup slack, slow corner (ns)       +1.556              +1.556
hold slack (ns)                     +0.084              +0.084
verdict                             FAIL (stale rows)   PASS
==================================  ==================  ==================

The partition's layout was written again by the flow's last stage before
run 4, from the same routed database, when its views were rewritten with
the corrected abstract.

5. Before and after
===================

The partition's sign-off before and after routing is compared in the
following table. The earlier run is the early sign-off of the placed
partition (``make early-gdm_core``).

===========================  ========================  ========================
Check group                  Placed (early run)        Routed (signoff-gdm_core-3)
===========================  ========================  ========================
lock, sdc, constrained,      passed                    passed
exceptions
slack, clocks, electrical,   not run                   passed
corners, parasitics
placement, macros, grid,     not run                   passed
routing, antenna, power, ir
drc, lvs                     not run                   passed
design, bench, size, equiv,  not run                   passed
rtl, structure, crossings
coverage, mutants, record    not run                   passed
gatesim                      not run                   passed, with stale
                                                       pending rows
verdict                      PARTIAL, 4 passed         FAIL, 28 passed
===========================  ========================  ========================

6. Not checked
==============

``levels`` does not apply at the partition. The partition's timing views
were not compared with its layout by the command. The IR drop is that of
the partition alone, fed at its own TopMetal1 pins as ideal supplies. The
rtl check rests on random cycles for 104 of its 7,942 compare points,
products inside ``u_cmul``.
