.. ============================================================================
.. release-2.1.rst : power recovery at the same function, both grades
.. ============================================================================

===========
Release 2.1
===========

1. Revision and build
=====================

Release 2.1 recovers power at the same function, throughput, latency, ports
and outline as release 2.0. The partition's RTL clocks registers that hold
a rarely changing value only when a new value arrives, and both levels'
clock trees are built anew. The top level's bin input repeaters are spread
over the spine's rows and the drive-16 cells of its ``clk`` tree are
drive 8, which answers W35. The bench (``tb/``), its vectors and the reference model are those of
release 2.0, and the locked limits are unchanged.

The figures below come from runs on the sources of commits e9f3276 (top
level) and c86e680 (partition); the commits after them change records,
documents, proofs and the Fmax configuration. Both levels were built with
``make signoff-layouts THREADS=8``. The power breakdown of release 2.0,
from which every fix starts, is *Ebro-GDM power of release 2.0, by row*;
its rows P1 to P3 are named below.

2. Fixes
========

2.1 Registers that load an unchanged value (P1)
-----------------------------------------------

The sideband of a bin (first and last bin of its gate, grating and tag)
travels with the bin through 14 pipeline stages of the partition and
changes a few times in a gate of 16 bins, the held and summed tags and
gratings change at most once a gate, and the configuration command fields
follow the port in every idle cycle. These registers, with the CORDIC's
first phase register, are 323 bits that drew 1.25 mW of each partition's
15.70 mW. Each group is now behind a
``gdm_change_gate``, a clock gate whose enable is the stage's enable and
a difference between the group's input and its value. Where the input
equals the held value, loading it would leave the register as it is, so
every register holds in every cycle what it held before. The CORDIC's
first phase register, 16 bits of which 15 are always 0, holds its top bit
alone. The change adds 461 cells (14,804 synthesized), 16 of them clock
gates.

======================================  ======  ============  =============
Group                                   Bits    Gates added   Stage enable
======================================  ======  ============  =============
gdm_bin_in sideband and held tag        25      2             valid
gdm_cmul sideband, 3 stages             51      3             valid
gdm_cordic sideband, 8 stages           136     8             valid
gdm_unwrap_fit sideband, 2 stages,      49      3             valid
and the summed grating and tag
gdm_core_regs command fields            46      0 (replaced)  idle
======================================  ======  ============  =============

The held bench passes all 11 tests on the new RTL (runs bench-2.1-1 and
bench-2.1-2, the bench built as the sign-off builds it, on design.json's
plusargs), and ``make rtl-equivalence`` and
``make change-gate-proofs`` prove each changed unit against its release
2.0 copy (section 9).

2.2 The partition's clock tree (P2)
-----------------------------------

Release 2.0's tree had leaves of 8 registers at the library's slew of
84 ps, 613 cells on up to 25 levels, and drive-8 and drive-16 cells as the
delay ahead of the registers. The tree builder now makes leaves of up to
12 registers at a slew aim of 0.20 ns, of drive-2 and drive-4 cells
(``flow/gdm_core/config.mk``). The repair keeps a fifth of the SRAM read
pins' capacitance limit in hand (``CAP_MARGIN = 20``), since with the new
placement two read data nets came out at 65 to 69 fF against 64 fF on the
extracted layout of a trial.

2.3 The partition's outline
---------------------------

The outline follows from the cell area, so the 461 new cells grew it to
1.0395 mm2, over the specification's goal of 1.0201 mm2 (run
signoff-gdm_core-17 failed goals on it). The outline is now held at
1,391.04 x 733.32 um, that of releases 1.0 to 2.0, and the utilization at
the outline is 53.0% (*Ebro-GDM floorplan*, section 1.1).

2.4 The top level (P3, W35)
---------------------------

The repeaters that repair puts on the bin input buses stood side by side in
one row at the spine's west end, and the worst IR drop of release 2.0 lay
on that row's rail. ``flow/ebro_gdm/spread_inputs.tcl`` moves each of them
towards the spine's middle by its bit, over eight rows, before detailed
placement. After the tree is built, the balance step turns the ``clk``
tree's drive-16 cells (102) into drive 8 and balances the tree again, so
no drive-16 cell of the ``clk`` tree stands on a Metal1 rail; the
``reg_clk`` tree keeps the tree builder's cells. The antenna repair after
routing keeps 30% of the ratio in hand, since the spread gave 14 bin input
nets on Metal5 a ratio up to 237 against 200 in the sign-off's check.
Section 4 gives W35 before and after.

3. Trials and attempts not kept
===============================

Each idea was judged on a partition layout of its own, in a worktree of
the commit with its own build folder. The clock tree trials on release
2.0's RTL were judged at the clock tree stage with
``scripts/power_estimate.tcl``, which applies the activity of release
2.0's workload run to a placed database with estimated parasitics (it
reads 15.86 mW on release 2.0's own tree stage, against 15.70 mW signed
off). The trials on the new RTL were routed and judged by the sign-off's
power check (``--only power``) and, where they came near, its slack,
clocks and electrical checks at 125 MHz. The trials are given in the
following table. Latency is the registers' mean clock arrival at the slow
corner.

=====  ========  ==============================================  =========  =========  ============================================
Trial  RTL       Clock tree settings                             Power      Latency    Result
=====  ========  ==============================================  =========  =========  ============================================
t1     2.0       leaves without a size limit                     15.89 est  2.09 ns    more leaves (431) and cells (687); not kept
t2     2.0       slew aim 0.15 ns                                15.41 est  2.55 ns    superseded by t3
t3     2.0       slew aim 0.20 ns                                15.13 est  2.45 ns    tree 2.29 mW against 2.93 (estimates)
t4     2.0       leaves of 12, drive 2 and 4                     15.24 est  2.45 ns    tree 2.37 mW
t5     2.0       leaves of 16, slew 0.12 ns, drive 2 to 8        15.51 est  2.32 ns    more repair cells; not kept
t7     2.1       release 2.0's                                   14.633     2.01 ns    P1 alone; two SRAM read nets over 64 fF
t10    2.1       slew aim 0.20 ns                                14.608     2.85 ns    latency; not kept
t11    2.1       leaves of 12, drive 2 and 4                     14.311     2.04 ns    not kept for t6's settings
t6     2.1       leaves of 12, slew 0.20 ns, drive 2 and 4       13.813     2.27 ns    register skew 0.405 ns, 125 MHz setup +0.281
t8     2.1       t6 with skew limit 0.10 ns                      14.353     2.74 ns    the limit deepened the tree; not kept
t9     2.1       slew 0.20 ns, skew limit 0.10 ns                14.384     3.44 ns    not kept
t12    2.1       t6, command fields gated, CAP_MARGIN 20         13.571     2.45 ns    kept, but its outline had grown (2.3)
=====  ========  ==============================================  =========  =========  ============================================

Trial t12's settings are release 2.1's. With the outline held (2.3) the
same settings gave 13.419 mW at 2.02 ns latency and 0.231 ns skew.

At the top level, a first build held the whole tree (``clk`` and
``reg_clk``) to drive-8 cells through the tree builder's cell list. It
lowered the insertion delay on release 2.0's partition (4.28 ns, trial
tt1), but on release 2.1's partition it gave 4.90 ns, and it made the
``reg_clk`` tree 0.39 ns faster (latest leaf 2.58 ns against 2.97 ns).
The held bench drives the register port's inputs at the ``reg_clk`` pin
edge, so with the faster tree a falling ``reg_req`` reached
``u_reg_port.reg_rdata[8]`` 233 ps before its clock, inside its 326 ps
setup window, and the timed BIST run at the slow corner failed with one
timing check violation (W38). That build was replaced: the
tree builder chooses its cells as in release 2.0, and the balance step
turns the ``clk`` tree's drive-16 cells into drive 8.

A trial of the top level with release 2.1's partition before its outline
was held (tt2) gave 5.08 ns of insertion delay and 1,469 leaf delay cells,
since the larger partitions moved the spine; it was not used.

Sizing recovery (``repair_timing -recover_power``) was not tried: the
layouts are built at 115.2 MHz, and recovery at that period would spend
the slack that the 125 MHz grade needs on the same masks.

4. The top level's supply margin (W35)
======================================

In release 2.0 the top level's worst VSS drop lay at the west end of the
spine, on the rail of a row of 27 ``max_length`` repeaters of the bin
input buses, and the worst VDD current density on the Metal1 rail beside
a drive-16 cell of the bin ports' gated tree. Release 2.1 spreads the
repeaters over eight rows (105 moved) and turns the ``clk`` tree's 102
drive-16 cells into drive 8. The hot spots before and after are given in
the following table (the sign-off's static analysis of the top level).

=======================  =================================================  =================================================
Figure                   Release 2.0 (signoff-ebro_gdm-16, _125-3)          Release 2.1 (signoff-ebro_gdm-18, _125-4)
=======================  =================================================  =================================================
VSS drop, 115.2 MHz      0.884% (10.6 mV) at ``max_length8064``,            0.747% (8.97 mV) at ``rebuffer2982``,
                         (230.1, 1058.7) um                                 (426.1, 1050.5) um
VSS drop, 125 MHz        0.960% (11.5 mV), same place                       0.811% (9.73 mV), same place
VSS at the old place     10.6 mV (115.2 MHz)                                8.92 mV at ``clkbuf_6_1__f__00576_``,
                                                                            (253.4, 1050.6) um (115.2 MHz)
VDD drop, 125 MHz        0.415% at ``max_length8080``                       0.349% at ``rebuffer3200``
Worst VDD current        30.8% of the limit at 1.25 x, Metal1 at            16.9%, Metal1 at (220.6, 1047.1) um
density, joined grid,    (220.5, 1062.2) um, beside
115.2 MHz                ``clkbuf_7_1__f__00576_`` (drive 16)
Worst VSS current        27.5%                                              24.0%, Metal1 at (670.5, 771.1) um
density, joined grid
=======================  =================================================  =================================================

The worst point is no longer on a row of repeaters, and the IR drop at
125 MHz is below release 1.3's 0.885%. The top level's drop is mostly the
partitions' current on its grid, so the lower power of the partitions
lowers the whole spine as well; the sign-off cannot separate the two
parts, and no run of release 2.0's layout with release 2.1's partitions
was made.

5. Runs
=======

Every run used 8 threads unless the table says otherwise. The runs are
given in the following table.

==========================  ============  =====================================  ============================================
Run                         Level         Command                                Verdict and time
==========================  ============  =====================================  ============================================
drc-ebro_gdm-8              ebro_gdm      ``signoff/ebro_gdm_drc.toml --only     drc PASS, 1 h 7 min (release 2.0's layout;
                                          drc`` (release 2.0)                    ``runs/release-2.0.rst``, section 10)
bench-2.1-1, bench-2.1-2    ebro_gdm      the held bench, all 11 plusargs, on    11 passed each, about 2 min 20 s
                                          the new RTL without and with the
                                          command fields' gate
power-t1 to power-t12       gdm_core      trials of section 3                    as in section 3
signoff-gdm_core-17         gdm_core      ``--release``                          FAIL: goals (outline 1.0395 mm2), record;
                                                                                 13 min 25 s
record-gdm_core-21-1        gdm_core      ``--only`` with ``--record``, -j 6     PARTIAL: 7 passed, 13.42 mW
signoff-gdm_core-18         gdm_core      ``--release``                          FAIL: rebuilt (committed views were
                                                                                 release 2.0's); stopped
signoff-gdm_core-19         gdm_core      ``--release``, -j 6                    SIGNOFF PASS: 31 passed, 16 min 27 s
record-gdm_core_125-21-1    gdm_core      ``--only`` with ``--record``, -j 3     PARTIAL: 7 passed, 14.56 mW
signoff-gdm_core_125-4      gdm_core      ``--release``, -j 6                    SIGNOFF PASS: 31 passed, 17 min 47 s
drc-gdm_core-1              gdm_core      ``signoff/gdm_core_drc.toml --only     drc PASS, 25 min 33 s, 1.7 GB
                                          drc``, -j 4
record-ebro_gdm-21-1        ebro_gdm      ``--only`` with ``--record``, -j 5     PARTIAL: 9 passed, 63.35 mW (on the first
                                                                                 top-level build)
signoff-ebro_gdm-17         ebro_gdm      ``--release``                          FAIL: antenna (14 bin input nets); stopped
signoff-ebro_gdm-18         ebro_gdm      ``--release``                          SIGNOFF PASS: 32 passed, 17 min 20 s
record-ebro_gdm_125-21-1    ebro_gdm      ``--only`` with ``--record``, -j 5     PARTIAL: 9 passed, 68.73 mW
signoff-ebro_gdm_125-4      ebro_gdm      ``--release``                          SIGNOFF PASS: 32 passed, 17 min 42 s
drc-ebro_gdm-9              ebro_gdm      ``signoff/ebro_gdm_drc.toml --only     running at the time of this record
                                          drc``, -j 6, at low priority
==========================  ============  =====================================  ============================================

6. Power before and after
=========================

The breakdown of release 2.1's release runs (signoff-gdm_core-19 and
signoff-ebro_gdm-18, 115.2 MHz, typical corner) beside release 2.0's is
given in the following table, generated as in *Ebro-GDM power of release
2.0, by row*, section 1, with ``--partition-mw 13.419``. Each fix is named
by the row that it answers.

=========================================  =========  =========  =========  =========  ================
Group                                      gdm_core   gdm_core   ebro_gdm   ebro_gdm   Fix
                                           2.0 (mW)   2.1 (mW)   2.0 (mW)   2.1 (mW)
=========================================  =========  =========  =========  =========  ================
Clock tree buffers and inverters           2.663      1.494      3.109      3.114      P2; P3 (W35)
Clock gates                                0.142      0.167      0.159      0.170      P1
Registers                                  7.730      6.686      4.332      4.549      P1
Combinational logic                        3.754      3.624      0.272      0.256      P1
Timing repair buffers                      0.801      0.835      0.807      0.777      --
Hold buffers                               0.022      0.014      0.373      0.285      --
Port buffers                               0.025      0.033      0.289      0.247      --
SRAM macros                                0.566      0.566      0.273      0.274      --
Partitions                                 --         --         62.816     53.676     P1, P2
Total                                      15.704     13.419     72.431     63.347
=========================================  =========  =========  =========  =========  ================

In the partition, the CORDIC fell from 4.789 to 4.315 mW, the complex
multiplier from 4.114 to 3.932 mW, the unwrap and fit from 1.306 to
1.165 mW, the bin input from 0.973 to 0.893 mW and the configuration
registers from 0.300 to 0.064 mW. The clock gates' row rose by 0.025 mW with
the 16 new gates. The top level's own cells drew 9.67 mW against
9.62 mW: its tree is the same power with drive-8 cells in place of drive
16, and its registers drew 0.22 mW more, since their clock edges are
slower (140.7 ps of slew at the typical corner).

The placed cells by kind (``make cell-counts``) changed as follows: the
partition's clock tree has 582 cells (613) of 4,656 um2 (7,499), its
timing repair 2,261 cells (2,036) and its hold buffers 112 (134); the top
level has 1,399 tree cells (1,388), 2,224 repair cells (2,073) and 1,442
hold buffers (1,361).

7. Figures of both grades
=========================

The figures of both grades beside release 2.0's are given in the
following table. Setup is at the slow corner, hold the worst of the slow
and fast corners, and the joined grid at 1.25 times the peak.

===================================  ================  ================  ================  ================
Figure                               2.0, 115.2 MHz    2.1, 115.2 MHz    2.0, 125 MHz      2.1, 125 MHz
===================================  ================  ================  ================  ================
power, typical                       72.43 mW          63.35 mW          78.58 mW          68.73 mW
partition power, typical             15.70 mW          13.42 mW          17.04 mW          14.56 mW
power, slow corner                   59.99 mW          52.71 mW          65.08 mW          57.17 mW
partition setup                      +1.335 ns         +1.079 ns         +0.655 ns         +0.583 ns
top level setup                      +1.117 ns         +0.855 ns         +0.437 ns         +0.175 ns
hold (partition, top)                +0.085, +0.060    +0.080, +0.030    +0.085, +0.060    +0.080, +0.030
flat timing, setup and hold          +1.115, +0.059    +0.812, +0.030    +0.435, +0.059    +0.174, +0.030
insertion delay, skew                4.774, 0.379 ns   4.656, 0.460 ns   as 115.2 MHz      as 115.2 MHz
port registers to the mean           223 ps            241 ps            as 115.2 MHz      as 115.2 MHz
IR drop, partition and top level     0.046%, 0.884%    0.035%, 0.747%    0.050%, 0.960%    0.038%, 0.811%
joined grid VDD, VSS (typical)       0.476%, 1.115%    0.408%, 0.973%    0.516%, 1.210%    0.442%, 1.056%
joined grid VDD, VSS (125 C)         0.726%, 1.708%    0.624%, 1.491%    0.787%, 1.853%    0.677%, 1.618%
current density VDD, VSS (joined)    30.8%, 27.5%      16.9%, 24.0%      33.4%, 29.9%      18.3%, 26.1%
coverage, partition (lines, branch)  98.8%, 97.3%      98.8%, 97.3%      98.8%, 97.3%      98.8%, 97.3%
coverage, top (lines, branches)      98.8%, 98.0%      98.8%, 98.0%      98.8%, 98.0%      98.8%, 98.0%
mutants, partition (all, control)    29, 16            29, 15            29, 16            29, 15
mutants, top (all, control)          29, 20            28, 20            29, 20            28, 20
bench run time, top                  31.8 s            34.4 s            28.9 s            31.9 s
spares' reach, partition and spine   99.3, 94.6 um     99.6, 93.8 um     as 115.2 MHz      as 115.2 MHz
SRAM clock lead, slow corner         1.09 to 1.13 ns   0.99 to 1.12 ns   as 115.2 MHz      as 115.2 MHz
utilization, channels                51.61%, 24.96 um  51.79%, 24.96 um  as 115.2 MHz      as 115.2 MHz
timed runs, violations               0                 0                 0, and at six     0, and at six
                                                                         offsets           offsets
DRC and LVS (release runs)           clean             clean             clean             clean
Fmax                                 132.2 MHz         127.8 MHz         as 115.2 MHz      as 115.2 MHz
===================================  ================  ================  ================  ================

Power fell by 12.5% at both clocks, 14.5% in each partition. The figures
that got worse and their causes are the following.

* Top-level setup (-0.262 ns at both clocks) and Fmax: the worst path,
  ``u_align.group_phase[96]`` to ``u_bend.difference[3][31]``, lost to
  the skew of all levels (0.460 ns against 0.379 ns), which rose when the
  102 drive-16 cells of the ``clk`` tree became drive 8 for W35.
* Partition setup (-0.256 ns at 115.2 MHz, -0.072 ns at 125 MHz): the
  register skew rose from 0.111 to 0.231 ns with the tree's slower edges
  and larger leaves (P2).
* Top-level hold (+0.030 ns against +0.060 ns): the worst end moved from
  the bin inputs to ``reg_wdata[5]`` into ``u_reg_port.access_wdata[5]``,
  whose clock comes 0.059 ns after the register port's mean arrival at the
  fast corner in the new ``reg_clk`` tree.
* Port registers to the mean (241 ps against 223 ps, limit 300 ps) and
  the top level's register clock power: the drive-8 cells give slower
  edges.
* Control mutants of the partition (15 of 20 against 16): the new draw
  holds survivor 91, which is equal at the ports (section 8).

8. Extra-rule DRC of both releases
==================================

The kit's extra rules ran on both releases' layouts, each with the machine
given to it (no other run of more than 2 GB beside it, the top level's at
low priority beside the release runs), as given in the following table.

==================  ==========  ============================================  ===========================
Run                 Layout      Result                                        Time and memory
==================  ==========  ============================================  ===========================
drc-ebro_gdm-8      2.0 top     drc PASS, every part finished; 4 minimum-     1 h 7 min, 3.7 GB
                                area markers, pieces of whole partition-
                                edge shapes (``make edge-shapes``)
drc-gdm_core-1      2.1         drc PASS, 0 markers                           25 min 33 s, 1.7 GB
                    partition
drc-ebro_gdm-9      2.1 top     drc PASS, every part finished; 2 minimum-     1 h 26 min at low priority,
                                area markers (M2.d, M3.d), pieces of whole    3.8 GB
                                partition-edge shapes (``make edge-shapes``)
==================  ==========  ============================================  ===========================

The antenna probe (``make antenna-probe``, the kit's antenna deck made
stricter) gave 0 markers at both levels over 31 rule categories, and its bad case was marked (14 markers).

9. Checks and hand-off
======================

The own checks passed at both periods: flat timing, the clock tree and its
rule, the current density of each level and of the joined grid, TopMetal2
spacing, scan shift through all 11 chains, utilization and the spares. The
test proofs passed at 115.2 MHz (14 min): BIST short and full, the fault
runs, scan shift, the four-state reset run and the timed BIST, scan shift
and reset runs at the slow and fast corners, with 0 timing violations. At
8.000 ns: the test proofs passed (18 min 55 s), the timed BIST and reset
runs also at ``reg_clk`` offsets of 0 to 7.5 ns in 1.5 ns steps (24 runs),
with 0 timing violations. ``make mutant-proofs`` passed (11 min 27 s): the
five property proofs of the earlier survivors, the register port's proofs
and ``make rtl-equivalence`` (12 runs proven, 16 bad cases failed). ``make
change-gate-proofs``, now part of it, proves the configuration registers
against their release 2.0 copy at every port in every cycle and survivor
gdm_core 91 against the CORDIC whenever ``out_valid`` is high; its four bad
cases fail (1 min 48 s).

``make handoff`` gave 139 files from the four release runs in 7 min 43 s.
Eighteen of them were confirmed equal to the files that the runs hashed.
Against release 2.0's manifest 123 files differ and 16 are equal: the empty
DRC marker files and their summaries, the SDC read logs and the spare cell
lists, since the spares stand on the same grid and all are free. The
manifest is ``runs/handoff-2.1.manifest.tsv``.

``make mask-compare`` against release 2.0's GDS (equality mode, so each
differing layer is listed) found 23 of the partition's 34 layers different
(run mask-2.1-1); equal are the SRAM and cell boundary layers, Metal3's
pins and texts, TopVia1, TopMetal1 and the resistor marker layers. At the
top level 29 of 40 layers differ (run mask-2.1-2); equal are TopVia2 and
TopMetal2 with their pins and texts, TopMetal1's pins and texts, and the
same boundary and marker layers. Every base layer is new at both levels.

The metal-only stage was rehearsed again on the new partition (``make
eco-rehearsal``, 15 s): the inverter pair of spare cluster c10 was put on
``u_regs.bist_short`` and four nets were routed. The rehearsal's
configuration (``signoff/gdm_core_eco.toml``) gave frozen, equiv, routing
and lvs PASS, and drc (with the extra rules) PASS in 1272 s.

10. Not run, or left as listed
==============================

* The clean clone's ``make signoff-grades SIGNOFF_FLAGS=--release`` was
  not run for release 2.1. Clean clones ran ``.ci/run``: commit 6c5b8ec
  (11 steps passed, 24 min 27 s, at 4 and 6 threads) and commit 5d8250b
  (11 steps passed, 15 min 54 s, at the default 8 and 12 threads).
* Metal fill and the kit's density rules were not run, as in every
  release.
* ``make eco-paths`` was not run, and the rehearsal's timing was not
  checked by the sign-off; release 2.1 has no metal-only change.
* Sizing recovery was not tried (section 3). The top level's own power did
  not fall: P3's fixes served W35.
* The power figures count no glitch power. The partition's Fmax was not
  confirmed by a slack run of its own.
* The CORDIC's first phase register of release 2.0 can start from a value
  that release 2.1's cannot hold; without a reset at power-up the two
  differ at ``out_phase`` (a counterexample of the equivalence runs), and
  with one they match whenever ``out_valid`` is high.
* No locked limit was found to misstate the requirements, and
  ``signoff/pending`` is empty.
