.. ============================================================================
.. release-1.3.rst : sign-off of both speed grades of version 1.3
.. ============================================================================

=====================
Release 1.3
=====================

1. Grade and build
==================

Release 1.3 rates the release 1.2 parts, on the same masks, for a second
speed grade with ``clk`` at 125 MHz (8.000 ns), beside the 115.2 MHz
(8.680 ns) of release 1.2. The RTL, the testbench and the reference model
are those of release 1.2. The grade keeps the setup uncertainty of
0.2604 ns, the hold uncertainty of 50 ps and the port budgets as
percentages of the period (*Ebro-GDM design specification*, section 6.1).

The constraints take the grade's period from ``CLK_PERIOD_NS``. Each level
has a grade configuration beside the release's (``signoff/LEVEL_125.toml``),
with a design description at 8.000 ns written by ``scripts/grade_design.py``
and mode SDC files that differ from the release's only in the period and
the budgets that follow it. ``make signoff`` signs off the 115.2 MHz
release and ``make signoff SPEED_GRADE=125`` the grade, both levels, the
own checks and the test proofs; ``make signoff-grades`` runs both.

The constraint edit made the flow place and route both levels again (run
layouts-1.3-2, ``make signoff-layouts THREADS=8``, 6 min 13 s). The
netlists, DEF files, partition views and mode SDC files came out equal byte
for byte to those that the release 1.2 release runs hashed, and the GDS
files differ only in their date records. ``make mask-compare`` in equality
mode found all 40 layers of the top level's GDS equal to the GDS handed off
with release 1.2 (run mask-1.2-2, 233 s). The first attempt (layouts-1.3-1) stopped
at the metal-only change stage, which found no start database after the
flow had cleared its results (design review, W23).

2. Runs
=======

The runs of release 1.3 are given in the following table, in their order.
Each ran with 8 threads unless stated.

==========================  ============  =====================================  ============================================
Run                         Level         Command                                Verdict
==========================  ============  =====================================  ============================================
signoff-gdm_core_125-1      gdm_core      whole run of the grade                 SIGNOFF FAIL: 30 passed; failed: record (no
                                                                                 row of the grade yet)
power-slow-gdm_core-1       gdm_core      ``--only power``, slow corner, -j 4    PARTIAL: power PASS, 12.99 mW
power-slow-ebro_gdm-1       ebro_gdm      the same                               ERROR: the modes were named twice (W24)
power-slow-ebro_gdm-2       ebro_gdm      the same                               PARTIAL: power PASS, 7.74 mW of its own
record-gdm_core_125-1, -2   gdm_core      ``--only`` with ``--record``           PARTIAL: 7 and 2 checks passed
power-slow-gdm_core_125-1   gdm_core      ``--only power``, slow corner, -j 4    PARTIAL: power PASS, 14.09 mW
signoff-gdm_core_125-2      gdm_core      ``--release``                          SIGNOFF PASS: 31 passed; not applicable:
                                                                                 frozen, levels, faults
power-slow-ebro_gdm_125-1   ebro_gdm      ``--only power``, slow corner, -j 4    ERROR: no partition report while run
                                                                                 signoff-gdm_core_125-2 rewrote its folder
power-slow-ebro_gdm_125-2   ebro_gdm      the same                               PARTIAL: power PASS, 8.39 mW of its own
record-ebro_gdm_125-1       ebro_gdm      ``--only`` with ``--record``, -j 6     PARTIAL: 9 passed
signoff-gdm_core-15         gdm_core      ``--release``                          SIGNOFF PASS: 31 passed; not applicable:
                                                                                 frozen, levels, faults
fmax-gdm_core-1             gdm_core      ``--only slack`` at 7.346 ns, -j 4     PARTIAL: slack PASS, +0.0008 ns
fmax-ebro_gdm-1             ebro_gdm      ``--only slack`` at 7.690 ns, -j 4     PARTIAL: slack PASS, +0.0002 ns
signoff-ebro_gdm_125-1      ebro_gdm      ``--release``                          SIGNOFF PASS: 33 passed; not applicable:
                                                                                 faults
signoff-ebro_gdm-14         ebro_gdm      ``--release``                          SIGNOFF PASS: 33 passed; not applicable:
                                                                                 faults
==========================  ============  =====================================  ============================================

The release runs took 13 min 27 s (signoff-gdm_core_125-2), 15 min 18 s
(signoff-gdm_core-15), 18 min 26 s (signoff-ebro_gdm_125-1) and 18 min 3 s
(signoff-ebro_gdm-14), one after another, with ``--only`` runs beside them.
Every file in the repository that they read is as in the release commit,
and ``record`` passed at both levels in both grades. ``signoff/pending``
was empty for all of them, and ``signoff lock`` passed. The grade's top
level ended as follows (checks in the order they ended, times in seconds
from the start)::

    PASS  frozen       4 of 4 items passed, 165 s
    PASS  slack        90 of 90 items passed, 417 s
    PASS  bench        14 of 14 items passed, 548 s
    PASS  equiv        6 of 6 items passed, 577 s
    PASS  power        4 of 4 items passed, 613 s
    PASS  lvs          11 of 11 items passed, 793 s
    PASS  ir           2 of 2 items passed, 844 s
    PASS  drc          3 of 3 items passed, 930 s
    PASS  mutants      2 of 2 items passed, 1099 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ebro_gdm_125: 33 passed; not applicable: faults

3. Same masks
=============

Both grades were signed off on the same files: the four release runs
hashed the same GDS, DEF and netlist of each level. ``make mask-compare
SPEED_GRADE=125`` compared the GDS that run signoff-ebro_gdm_125-1 checked
with the one that run signoff-ebro_gdm-14 checked, in equality mode, and
found all 34 layers equal (run mask-1.3-1, 38 s). The release layout keeps
release 1.2's change to release 1.1's base layers (metal-only mode, 9
layers differ as in release 1.2, run mask-1.3-2 in ``make own-checks``), so
a chip team that holds the release 1.2 masks orders none.

4. Removal on the reset net net4673
===================================

The change record of release 1.2 showed a removal of -0.262 ns on the
reset net ``net4673`` in the project's own session. The net drives the
reset pins of four flip-flops (``spare_c40_dff``, ``u_regs.drops[14]``,
``u_regs.drops[22]``, ``u_regs.frames[21]``) and a buffer. The sign-off's
recovery and removal slack of the four, from ``sta.tsv`` of every mode and
corner of the release runs, is given in the following table in ns. Scan
capture holds both resets by case analysis and has no such check.

=============  ==========  ==================  ==================  ==================
Mode           Corner      Recovery 115.2 MHz  Recovery 125 MHz    Removal (both)
=============  ==========  ==================  ==================  ==================
func, mbist    slow        +6.091              +5.411              +1.526
func, mbist    typical     +7.002              +6.322              +0.920
func, mbist    fast        +7.509              +6.829              +0.576
scan_shift     slow        +23.065             +23.065             +3.782
scan_shift     typical     +25.166             +25.166             +2.307
scan_shift     fast        +26.332             +26.332             +1.481
=============  ==========  ==================  ==================  ==================

The worst recovery is at ``u_regs.frames[21]`` (``u_regs.drops[22]`` at the
fast corner) and the worst removal at ``spare_c40_dff``. No removal or
recovery violation exists on the net. The own session had read the
constraints as if the clock tree were ideal, so in scan shift the reset
port's delay counted from the ideal edge, 0 ns against the registers' mean
arrival of 1.76 ns at the fast corner (design review, W21). With the tree
taken as built, ``make eco-paths`` reads +1.498 ns of removal in scan shift
at the fast corner on the release layout (+1.507 ns on the base layers)
against the sign-off's +1.481 ns, and +0.592 ns worst over the modes
against +0.576 ns. Its parasitics come from the flow, whose via resistance
is a tenth of the LEF's, so it stays within 0.11 ns of the sign-off and no
closer (W22). The base layers have no sign-off timing run.

5. Power and supply
===================

The sustained workload ran at each clock, with the power computed at the
typical corner by the release runs and at the slow corner (1.08 V, 125 C)
by ``make power-slow``. The figures are given in the following table. The
top level's slow-corner run counts the partitions by their Liberty views
alone (W25), so its total adds the partition's slow-corner run four times.

===================  ==================  ==================  ==================  ==================
Figure               115.2 MHz, typical  115.2 MHz, slow     125 MHz, typical    125 MHz, slow
===================  ==================  ==================  ==================  ==================
partition            15.70 mW            12.99 mW            17.04 mW            14.09 mW
partition leakage    0.005 mW            0.023 mW            0.005 mW            0.023 mW
top level's own      9.26 mW             7.74 mW             10.05 mW            8.39 mW
whole block          72.08 mW            59.70 mW            78.20 mW            64.76 mW
supply current       60.1 mA             55.3 mA             65.2 mA             60.0 mA
===================  ==================  ==================  ==================  ==================

Leakage is about five times higher at the slow corner, but it is a small
part of the total, and the dynamic power falls with the supply, so the
block draws 8% less current at the slow corner than at the typical one.
This answers review row W16 from runs rather than by argument.

The joined supply grid takes the larger of each instance's typical and
slow-corner currents in both cases, with the LEF's resistances and again
with them raised to 125 C. Its figures are given in the following table,
at the measured peak and at 1.25 x.

==========================  ================  ================  ================  ================
Case                        VDD 115.2 MHz     VSS 115.2 MHz     VDD 125 MHz       VSS 125 MHz
==========================  ================  ================  ================  ================
drop, typical metal, 1.2 V  0.335%, 0.418%    0.825%, 1.031%    0.363%, 0.454%    0.895%, 1.118%
drop, 125 C metal, 1.08 V   0.512%, 0.640%    1.263%, 1.579%    0.555%, 0.694%    1.371%, 1.713%
current density, typical    15.3%             21.5%             16.6%             23.3%
current density, 125 C      15.2%             22.3%             16.5%             24.2%
==========================  ================  ================  ================  ================

The limits are 2% of the supply at 1.25 x and 60% of the LEF's current
limit at 1.25 x. At 115.2 MHz the figures moved by at most 0.001 points
from release 1.2's, which used the typical currents alone. The sign-off's
own drop of the top level is 0.815% at 115.2 MHz and 0.885% at 125 MHz
(limit 1.0%), and of the partition 0.046% and 0.050% (limit 0.6%).

6. Fmax
=======

``scripts/fmax.py`` projects the shortest ``clk`` period from the setup
reports of the 115.2 MHz release runs, with every margin kept
(``runs/fmax.rst``). The top level allows 7.690 ns (130.0 MHz), limited in
``func``, ``scan_capture`` and ``mbist`` by the alignment FIFO path from
``u_align.g_fifo[0].entry[0][8]`` to ``u_align.g_fifo[3].entry[0][1]``,
0.0099 ns ahead of the next path. The partition allows 7.346 ns
(136.1 MHz), limited by the CORDIC path from stage 3 to stage 4 of
``y_stage[20]``. Paths that the reports do not print cannot limit, and the
max-delay crossings need 7.50 ns. One ``--only slack`` run at each period
confirmed it: +0.0002 ns at 7.690 ns (fmax-ebro_gdm-1) and +0.0008 ns at
7.346 ns (fmax-gdm_core-1), in every mode and corner. The block's figure is
130.0 MHz, for the datasheet and not as a grade.

7. Worst paths
==============

``make timing-excerpts`` writes the worst setup path at the slow corner and
the worst hold path at the fast corner of every mode, with their clock
arrivals and largest stages, to ``runs/paths-gdm_core.rst``,
``runs/paths-ebro_gdm.rst``, ``runs/paths-gdm_core_125.rst`` and
``runs/paths-ebro_gdm_125.rst``, from the four release runs. The worst
paths are given in the following table.

============  ==========  ==============================================  =========  =========
Level         Clock       Worst setup (slow)                              Setup      Hold
============  ==========  ==============================================  =========  =========
gdm_core      115.2 MHz   ``u_cordic`` stage 3 to stage 4, ``y_stage``    +1.3348    +0.0847
gdm_core      125 MHz     the same                                        +0.6548    +0.0847
ebro_gdm      115.2 MHz   ``u_align.g_fifo[0].entry[0][8]`` to            +0.9902    +0.0287
                          ``g_fifo[3].entry[0][1]``
ebro_gdm      125 MHz     the same                                        +0.3102    +0.0287
============  ==========  ==============================================  =========  =========

The top level's worst hold path runs from ``s1_axis_tlast`` to
``g_bin[1].u_bin_port.input_last`` in every mode, at both clocks, since
hold does not depend on the period. The worst recovery at 125 MHz is
+2.584 ns and the worst max-delay crossing +0.502 ns.

8. Own checks and proofs
========================

The own checks ran with ``make own-checks THREADS=8`` on the files of the
115.2 MHz release runs (8 min 3 s) and with ``SPEED_GRADE=125`` on the
grade's (2 min 24 s, the grade's mask comparison apart, section 3). Every
one passed. Their figures are given in the following table.

=============================  ===============================  ===============================
Check                          115.2 MHz                        125 MHz
=============================  ===============================  ===============================
flat timing, setup and hold    +0.989 ns, +0.041 ns             +0.309 ns, +0.041 ns
clock tree                     insertion 4.801 ns, skew 0.430   the same
                               ns; port registers 287 ps
                               (slow), 137 ps (fast)
clock rule, TopMetal2,         pass                             pass
utilization, spares
current density, each level    pass                             pass
joined grid                    section 5                        section 5
scan shift                     11 chains, 12,013 flip-flops     the same
=============================  ===============================  ===============================

The test proofs passed at both clocks. At 8.000 ns, ``make test-proofs
THREADS=8 SPEED_GRADE=125`` ran the timed BIST short setting over the 14
macros, the reset and the scan shift at 20 MHz at the slow and fast corners
with 0 timing-check violations, from copies of the held benches with their
clock constant replaced (7 min 29 s). Its cases failed as they must: a
bench copy whose constant was edited, one with the old period left in, and
BIST at 4.000 ns, which gave 34,314 setup violations on the SRAM macros.
``make test-proofs THREADS=8`` at 8.680 ns passed in 8 min 0 s, and ``make
mutant-proofs`` in 5 min 31 s, with every bad case failing. In one-off
runs outside make, BIST and the reset at 8.000 ns with ``reg_clk`` offset
by 0 to 7.5 ns also gave no violation (W26).

``make eco-paths`` (19 s) tabled the change's nets again with the
corrected session (section 4).

9. Figures of the 125 MHz grade beside 115.2 MHz
================================================

The figures of both grades are given in the following table, from the
release runs of release 1.3 and the own checks on them.

===================================  ====================  ====================
Figure                               115.2 MHz             125 MHz
===================================  ====================  ====================
top setup slack, slow corner         +0.990 ns             +0.310 ns
top hold slack, fast corner          +0.029 ns             +0.029 ns
partition setup and hold             +1.335, +0.085 ns     +0.655, +0.085 ns
flat timing, setup and hold          +0.989, +0.041 ns     +0.309, +0.041 ns
top power, typical corner            72.08 mW              78.20 mW
top IR drop (sign-off)               0.815%                0.885%
partition IR drop (sign-off)         0.046%                0.050%
joined grid, worst at 1.25 x, slow   1.579% (VSS)          1.713% (VSS)
current density, worst at 1.25 x     22.3%                 24.2%
worst recovery                       +3.264 ns             +2.584 ns
top mutants, all and control         28 of 30, 20 of 20    28 of 30, 20 of 20
partition mutants, all and control   29 of 30, 16 of 20    29 of 30, 16 of 20
coverage, lines and branches (top)   98.8%, 98.0%          98.8%, 98.0%
===================================  ====================  ====================

10. Released files
==================

``make handoff THREADS=8`` built ``build/handoff`` from the four release
runs in 405 s: 139 files, with both grades' mode SDC files read back clean
against the final netlists and the summaries of all four runs. From this
release, the record commits the hand-off manifest with each file's SHA-256
(``runs/handoff-1.3.manifest.tsv``, generated by ``make handoff``), so that
the next release is compared with the released files themselves.
``scripts/handoff.py confirm`` finds 22 of its files to be the content that
the release runs judged and none that differs; the other 117 are files
that no run reads. Release 1.2's manifest is committed as
``runs/handoff-1.2.manifest.tsv``, and the inputs that its release runs
hashed as ``runs/release-1.2.inputs.tsv``. ``scripts/handoff.py confirm``
compared the two: 14 of the 121 files, among them both GDS files, the
partition's LEF and Liberty views and the eight mode SDC files, carry the
content that the release runs judged, none differs, and 107 are files that
no run reads (reports, SPEF, SDF, netlists as handed off), which the
reports cannot confirm.

11. Not run
===========

The kit's extra DRC rules were not run again at the top level; run
drc-ebro_gdm-6 passed them on release 1.2's GDS, to which the release GDS
is equal on every layer. Metal fill and density were not run. The top
level's slow-corner power counts the partitions from the partition's run,
not in one run. The timed runs keep one phase of ``reg_clk`` to ``clk`` at
8.000 ns. Fmax was confirmed by the slack check alone at its period. No
part has been tested at either clock. The hold-margin and spare-cell
limitations of release 1.2 stand (*Ebro-GDM integration notes*, section 15),
as do W13 and partition survivor 104, which wait for the next functional
release.
