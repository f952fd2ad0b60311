.. ============================================================================
.. release-2.0.rst : base-layer revision of the top level, both grades
.. ============================================================================

===========
Release 2.0
===========

1. Revision and build
=====================

Release 2.0 places and routes the top level from its RTL in ``rtl/``
again, with the register port fixed so that no register access is carried
out twice across a reset, without the host rule that releases 1.1 to 1.3
needed (*Ebro-GDM interface*, sections 5 and 6, *Ebro-GDM design
specification*, section 6.3). The partition's RTL and layout are those of
release 1.3. The locked limits are unchanged, and both speed grades
(115.2 MHz and 125 MHz) are signed off.

The figures below come from runs on the sources of commit 2a571aa for the
top level and a3140d5 for the partition; the commits between them change
the top level's mode SDC files, records, documents and the Fmax
configuration. The top level was built with ``make final-ebro_gdm THREADS=8`` (3 min 35 s,
layout l1). The partition was not placed or routed again: its netlist, DEF,
abstract and timing views are the files that the release 1.3 runs hashed,
and its GDS differs from the one handed off with release 1.3 only in its
date records (section 3).

2. The register port at rst_n (W13)
===================================

2.1 Failing case and cause
--------------------------

The bench run ``+test=regresets +seed=11`` asserts ``rst_n``, ``reg_rst_n``
and both together, for 80 ns, in every ``reg_clk`` cycle of a register
transfer from one edge before ``reg_req`` rises to after ``reg_ack`` falls,
including every cycle after ``reg_ack`` while the host holds ``reg_req``,
with a host that drops ``reg_req`` at ``reg_rst_n`` and one that holds it.
It makes an access in the first free cycle after each reset and compares
every register with the value that the specification gives. On release
1.3's port (commit 29b91f8) it failed with 25 errors, the first of them::

    ERROR rst_n, acknowledge 0, read 09, MET_ACKED, next access: CORE_DATA read c0de0001, which no allowed CORE_ADDR gives
    ERROR rst_n, acknowledge 0, read 09, MET_ACKED: CORE_ADDR 00000002, allowed 0001
    ERROR rst_n, acknowledge 1, write 08, MET_ACKED: CORE_ADDR 0000001f, allowed 0000
    ERROR reg_rst_n held, raise 1, read 09, MET_OUTSTANDING: a request level held through reg_rst_n was taken again

The whole log is ``runs/regresets-release-1.3.log`` (run bench-w13-1.3-1,
``--only design,bench``, 3 min). It confirms the cause read from the RTL:
in the acknowledged state the register side kept the request level high
until ``reg_req`` fell, and the core side's request synchronizer, which
resets to 0, took the held level for a new request after ``rst_n``. The
run also showed that a level held through ``reg_rst_n`` was taken again,
since that reset clears the register side's state.

2.2 Review and fix
------------------

The new text of the interface and the specification and the crossing as
first proposed went to a reviewer who read only the requirements, that
text and the port. Its seven findings, with failing cases and fixes, are
section 6 of the design review (R1 to R7). Two changed the RTL: a level
raised just before ``reg_rst_n`` and held through it was carried out
(R1), and a core reset that arrived at an edge could clear the taken-level
flag without the state leaving idle, so the request was never taken (R2).
The released port therefore:

* clears the request level at once with a core reset, in every state, by
  a reset of the request flip-flop that is the AND of the register side's
  two resets;
* records, in two flip-flops without reset on the free ``reg_clk``,
  whether ``reg_req`` has been low at an edge since the last take and
  during ``reg_rst_n``, so a level held through either reset is not taken;
* encodes the register side's states so that a reset ends a request by one
  bit, with ``reg_ack`` that bit and ``reg_rdata`` 0 while a request is
  outstanding.

2.3 Results
-----------

===========================================  ===================================  ===================================
Check                                        Release 1.3's port                   Release 2.0's port
===========================================  ===================================  ===================================
``+test=regresets +seed=11``                 FAIL, 25 errors                      PASS, 1,339 checks, 135 transfers
                                                                                  met by a reset
``+test=resets``, ``+test=registers``        PASS                                 PASS
``make mutant-proofs``, no access twice      fails (10 s)                         proved
held level not taken                         fails (5 s)                          proved
survivor ebro_gdm 23 equal at the ports      fails (54 s)                         proved, host and resets free
===========================================  ===================================  ===================================

The top level's bench, coverage and mutants passed on the new port (run
bench-w13-2.0-1, 29 of 30 and 20 of 20 mutants caught), and ``make
mutant-proofs`` passed with every bad case failing as it must (run
mutant-proofs-2.0-1, 10 min 8 s). The proof also passes with resets of one
step (4.3 ns), so it does not rest on the 80 ns minimum. It needs
``reg_req`` low at the first ``reg_clk`` edge after power-up (W30).

3. Layout
=========

The top level was placed and routed from ``rtl/`` with the floorplan,
grid, clock and repair scripts of release 1.1, as ``TOP_LAYOUT=full`` did
before and as the default now does. The spare clusters were placed afresh
and all are free: 46 clusters of 17 cells in the spine, every logic cell
within 94.6 um of one (limit 100 um, ``make own-spares``). The FRAMING
flip-flops of release 1.2 are ordinary flip-flops under their own names
(``u_regs.framing[11:8]``), and full scan holds: 12,014 of 12,014 scan
flip-flops of the top level are on the 11 chains, and no spare flip-flop
is on one (``make test-proofs``, scan shift). The top level's
configuration has no ``frozen`` section any more, and the sign-off judged
``frozen`` not applicable.

The partition's RTL did not change, so its layout, abstract and timing
views stay as released with 1.3. ``make mask-compare`` in equality mode
found its GDS equal to the one handed off with release 1.3 on all 34
layers (run mask-2.0-1, 65 s)::

    mask compare: 34 layers, 0 differ, 0 outside the equality mode
    mask compare: PASS

Each timing view of the partition is written in a session of its own, one
corner at a time (``flow/common/abstract.tcl``), as it was for release
1.3, so the fast view carries the fast corner's clock-to-output.

The figures of the top level's layout beside release 1.3's are given in the
following table (115.2 MHz, own checks and sign-off).

==============================  ===============  ===============  ===========================================
Figure                          Release 1.3      Release 2.0      Cause of a change
==============================  ===============  ===============  ===========================================
setup slack, slow               +0.990 ns        +1.117 ns        a new placement
hold slack, fast                +0.029 ns        +0.060 ns        a new placement (section 4)
flat timing                     +0.989, +0.041   +1.115, +0.059
insertion delay, all levels     4.801 ns         4.774 ns
skew, all levels                0.430 ns         0.379 ns
port registers to the mean      287 ps           223 ps
synthesized cells               12,364           12,448           the register port's new flip-flops and
                                                                  FRAMING bits in the RTL
placed cells                    20,025           19,820
wire length                     1.642 m          1.662 m
top level's IR drop (sign-off)  0.815%           0.884%           see below
joined grid, VSS at 1.25 x      1.031%           1.115%           see below
joined grid, VSS slow, 1.25 x   1.579%           1.708%           see below
current density, VDD            15.3%            30.8%            see below
power, sustained workload       72.08 mW         72.43 mW         0.5% more, with the added cells and wire
==============================  ===============  ===============  ===========================================

The worst drop of both the sign-off and the joined grid is at the west end
of the spine, where the bins of ``s1_axis`` and ``s2_axis`` come in and
the VSS taps are furthest, as in release 1.3. The new placement puts more
there: 27 ``max_length`` buffers of the bin inputs and a clock buffer of
drive 16 (``clkbuf_7_1__f__00576_``) of the bin ports' gated tree, at
(253.9, 1054.6) um. The Metal1 rail beside that buffer carries the worst
current density of VDD, 30.8% of the limit at 1.25 x (limit 60%), where
release 1.3's worst was 15.3%. Every limit is met, but the top level's own
IR drop at 125 MHz is 0.960% against 1.0% (0.885% in release 1.3), the
thinnest margin of the release.


4. Bin-input hold
=================

The thinnest hold margin of release 1.3 was +0.029 ns at the fast corner,
from ``s1_axis_tlast`` to ``g_bin[1].u_bin_port.input_last``. The capture
register's clock came 0.243 ns after the port delay's reference at the
mean register arrival. Read on the first full layout of the top level
(layout trial1, the RTL of release 1.3 without the port's change), the
clock of the bin ports' input registers passes the input gate
``u_gate_input`` and then ten inverters in a row before 34 registers, nine
of them with a fanout of one: the tree builder had padded the gated branch
to the far leaves of the spine. Those registers were the latest of the top
level, 0.203 ns after the mean at the slow corner, and held the worst hold
path (+0.041 ns, ``s1_axis_tvalid``).

One change was tried: after the tree, inverters of such a chain are taken
out in pairs, which keeps the polarity, while a gated branch's registers
arrive more than 0.1 ns after the mean. The first form took the two
inverters next to the gate (trial2), the second kept the first inverter,
because the gate itself is weak (trial3). Each layout was judged with
``--only slack,clocks,electrical`` (runs signoff-trial1-top to
signoff-trial3-top, 4 min each). The results are given in the following
table, at the slow corner unless stated.

==========================  ===========  ===========  ===========
Figure                      trial1       trial2       trial3
==========================  ===========  ===========  ===========
inverter pairs taken out    --           10           8
setup slack                 +0.987 ns    +1.218 ns    +0.933 ns
hold slack, fast corner     +0.041 ns    +0.083 ns    +0.070 ns
clock skew                  0.341 ns     0.424 ns     0.374 ns
port registers to the mean  0.203 ns     0.288 ns     0.250 ns
clock latency               3.917 ns     4.063 ns     3.815 ns
==========================  ===========  ===========  ===========

Both forms widened the hold margin at the bin inputs, but each made skew
and the port registers' spread worse, and the second also setup, so the
change was not kept (design review, W33). Taking the pairs next to the gate
left it driving the rest of the chain over a longer wire, and the latest
leaf then came later. The release layout l1 has no such change; its hold
margin is +0.060 ns at the fast corner, from ``s1_axis_tdata[24]`` to ``g_bin[1].u_bin_port.input_data[24]``, whose capture clock comes 0.258 ns after the port delay's reference (``runs/paths-ebro_gdm.rst``).

5. Runs
=======

The runs of release 2.0 are given in the following table, in their order.
Sign-off runs used 8 threads unless stated; layouts used ``THREADS=8``.

==========================  ============  =====================================  ============================================
Run                         Level         Command                                Verdict
==========================  ============  =====================================  ============================================
layout trial1               ebro_gdm      ``make final-ebro_gdm``                routed, 3 min 0 s (release 1.3's RTL,
                                          ``TOP_LAYOUT=full``                    first full layout)
signoff-trial1-top          ebro_gdm      ``--only slack,clocks,electrical``,    PARTIAL: 3 passed, 3 min 41 s
                                          -j 4
layout trial2, trial3       ebro_gdm      the same with the bin-input change     routed, 2 min 17 s and 2 min 20 s
                                          (section 4)
signoff-trial2-top, -3      ebro_gdm      ``--only slack,clocks,electrical``     PARTIAL: 3 passed each
bench-w13-1.3-1             ebro_gdm      ``--only design,bench`` on release     FAIL: +test=regresets, 25 errors
                                          1.3's port
bench-w13-2.0-1             ebro_gdm      ``--only design,bench,coverage,        PARTIAL: 4 passed, 10 min 51 s; mutants 29
                                          mutants`` on the new port              of 30 and 20 of 20
layout l1                   ebro_gdm      ``make final-ebro_gdm``                routed, 3 min 35 s (the release layout)
signoff-l1-top              ebro_gdm      ``--only slack,clocks,electrical``,    PARTIAL: 3 passed
                                          -j 4
drc-ebro_gdm-7              ebro_gdm      ``signoff/ebro_gdm_drc.toml --only     ERROR, 4 h 21 min: part extra0 stopped by
                                          drc``, -j 6                            the kernel for memory; see section 9
bench-w13-core-1            gdm_core      ``--only design,bench,coverage,        PARTIAL: 4 passed, 9 min 29 s; mutants 29
                                          mutants`` with the partition BIST      of 30 and 17 of 20 (104 caught)
                                          bench, -j 5
record-ebro_gdm-20-1        ebro_gdm      ``--only`` with ``--record``, -j 6     PARTIAL: 8 passed, 7 min 25 s
record-ebro_gdm-20-2        ebro_gdm      ``--only power,levels,placement,       FAIL: levels, the partition's GDS (rewritten
                                          grid --record``                        with new dates) judged by no run of its own
signoff-gdm_core-16         gdm_core      ``--release``                          SIGNOFF PASS: 31 passed, 14 min 8 s
record-ebro_gdm-20-3        ebro_gdm      ``--only power,levels --record``       PARTIAL: 2 passed, 72.43 mW
mutant-proofs-2.0-1         both          ``make mutant-proofs``                 passed, every bad case failed, 10 min 8 s
signoff-gdm_core_125-3      gdm_core      ``--release``                          SIGNOFF PASS: 31 passed, 14 min 19 s
record-ebro_gdm_125-20-1    ebro_gdm      ``--only`` with ``--record``, -j 3     PARTIAL: 10 passed
power-slow-gdm_core-2,      both          ``make power-slow``, -j 3              PARTIAL: power PASS, 12.99 and 8.03 mW
power-slow-ebro_gdm-3
signoff-ebro_gdm-15         ebro_gdm      ``--release``                          SIGNOFF PASS: 32 passed, 20 min 22 s
own-checks-2.0-1            both          ``make own-checks``                    passed (every check)
test-proofs-2.0-1           both          ``make test-proofs``                   passed, 9 min 16 s
fmax-ebro_gdm-2             ebro_gdm      ``--only slack`` at 7.564 ns, -j 4     PARTIAL: slack PASS, +0.0008 ns
signoff-ebro_gdm_125-2      ebro_gdm      ``--release``                          SIGNOFF PASS: 32 passed, 19 min 56 s
own-checks_125-2.0-1        both          ``make own-checks SPEED_GRADE=125``    failed: the joined grid, on release 1.3's
                                                                                 slow-corner power run (2,598 instances not
                                                                                 in the layout); every other check passed
mask-2.0-1                  gdm_core      ``make mask-compare`` in equality      PASS: 34 layers, 0 differ, 65 s
                                          mode against release 1.3's GDS
test-proofs_125-2.0-1       both          ``make test-proofs SPEED_GRADE=125``   passed, with 24 offset runs, 15 min 5 s
power-slow-gdm_core_125-2,  both          ``make power-slow SPEED_GRADE=125``    PARTIAL: power PASS, 14.09 and 8.71 mW
power-slow-ebro_gdm_125-3
own-joined-grid_125-2.0-2   both          ``make own-joined-grid                 passed
                                          SPEED_GRADE=125``
handoff-2.0-1               both          ``make handoff``                       139 files; took release 1.3's spares.tsv of
                                                                                 the top level (section 8)
handoff-2.0-2               both          ``make handoff``                       139 files, 513 s
clean-signoff-2.0-1         both          ``make signoff`` with ``--release``    layouts byte-equal to the release's (DEF of
                                          and ``THREADS=8`` in a clean clone     both levels); gdm_core SIGNOFF PASS (30
                                          of 3087dcb                             passed, lock not applicable outside the
                                                                                 project's folder); ebro_gdm SIGNOFF FAIL:
                                                                                 rebuilt, the committed mode SDC files were
                                                                                 release 1.3's; 46 min 26 s
views-2.0-1                 both          ``make views``                         the top level's eight mode SDC files renewed,
                                                                                 equal to the clean clone's
signoff-ebro_gdm-16         ebro_gdm      ``--release``                          SIGNOFF PASS: 32 passed, 19 min 23 s
signoff-ebro_gdm_125-3      ebro_gdm      ``--release``                          SIGNOFF PASS: 32 passed, 20 min 17 s
own-checks-2.0-2            both          ``make own-flat-timing                 flat timing and joined grid passed, the
                                          own-joined-grid``                      same figures
mask-2.0-2                  gdm_core      ``make mask-compare``, as mask-2.0-1   PASS: 34 layers, 0 differ
antenna-probe-2.0-1         both          ``make antenna-probe``                 PASS: 0 markers at both levels, the bad
                                                                                 case marked (14), 31 min 11 s
handoff-2.0-3               both          ``make handoff``                       139 files, 436 s (the release hand-off)
==========================  ============  =====================================  ============================================

The clean clone's run found that the committed mode SDC files of the top
level (``views/ebro_gdm*.sdc``) were still release 1.3's: the release
layout had been built with ``make final-ebro_gdm``, which leaves the views
to ``make signoff-layouts``, so the build's views and the committed ones
were both stale and the sign-off's ``rebuilt`` check passed in runs
signoff-ebro_gdm-15 and signoff-ebro_gdm_125-2. Their port delays name
reference pins of release 1.3's tree. The sign-off times the layout with
``constraints/ebro_gdm.sdc``, not with these files, so no figure of those
runs changes, but they were not release runs of the files that the
release commits. ``make views`` renewed the eight files from the same
layout, and the top level's release runs were repeated
(signoff-ebro_gdm-16 and signoff-ebro_gdm_125-3), with the flat timing,
joined grid, mask comparison and hand-off after them.

The release runs (signoff-gdm_core-16, signoff-gdm_core_125-3,
signoff-ebro_gdm-16 and signoff-ebro_gdm_125-3) ended with SIGNOFF PASS,
``signoff/pending`` empty and ``record`` passed against
``runs/signoff.csv``. The partition's runs found ``frozen``, ``levels`` and
``faults`` not applicable, and the top level's ``frozen`` and ``faults``,
since release 2.0 has no frozen layout and lists no fault run.
``signoff lock`` passed. The top level's 115.2 MHz release run (signoff-ebro_gdm-16)
ended as follows (checks in the order they ended, times in seconds from the
start)::

    PASS  power        4 of 4 items passed, 785 s
    PASS  lvs          11 of 11 items passed, 811 s
    PASS  ir           2 of 2 items passed, 867 s
    PASS  gatesim      22 of 22 items passed, 871 s
    PASS  drc          3 of 3 items passed, 938 s
    PASS  mutants      2 of 2 items passed, 1158 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ebro_gdm: 32 passed; not applicable: frozen, faults


6. Figures of both grades
=========================

The figures of both grades beside release 1.3's are given in the following
table. Setup is at the slow corner, hold the worst of the slow and fast
corners, and the joined grid at 1.25 times the peak.

===================================  ================  ================  ================  ================
Figure                               1.3, 115.2 MHz    2.0, 115.2 MHz    1.3, 125 MHz      2.0, 125 MHz
===================================  ================  ================  ================  ================
partition setup                      +1.335 ns         +1.335 ns         +0.655 ns         +0.655 ns
top level setup                      +0.990 ns         +1.117 ns         +0.310 ns         +0.437 ns
hold (partition, top)                +0.085, +0.029    +0.085, +0.060    +0.085, +0.029    +0.085, +0.060
flat timing, setup and hold          +0.989, +0.041    +1.115, +0.059    +0.309, +0.041    +0.435, +0.059
insertion delay, skew                4.801, 0.430 ns   4.774, 0.379 ns   as 115.2 MHz      as 115.2 MHz
port registers to the mean           287 ps            223 ps            as 115.2 MHz      as 115.2 MHz
IR drop, partition and top level     0.046%, 0.815%    0.046%, 0.884%    0.050%, 0.885%    0.050%, 0.960%
joined grid VDD, VSS (typical)       0.418%, 1.031%    0.476%, 1.115%    0.454%, 1.118%    0.516%, 1.210%
joined grid VDD, VSS (125 C)         0.640%, 1.579%    0.726%, 1.708%    0.694%, 1.713%    0.787%, 1.853%
current density VDD, VSS (typical)   15.3%, 21.5%      30.8%, 27.5%      16.6%, 23.3%      33.4%, 29.9%
power, typical                       72.08 mW          72.43 mW          78.20 mW          78.58 mW
power, slow corner                   59.70 mW          59.99 mW          64.76 mW          65.08 mW
coverage, top (lines, branches)      98.8%, 98.0%      98.8%, 98.0%      98.8%, 98.0%      98.8%, 98.0%
mutants, top (all, control)          28, 20            29, 20            28, 20            29, 20
bench run time, top                  25.9 s            31.8 s            --                28.9 s
spares' reach, partition and spine   99.3, 94.8 um     99.3, 94.6 um     as 115.2 MHz      as 115.2 MHz
SRAM clock lead, slow corner         1.09 to 1.13 ns   1.09 to 1.13 ns   as 115.2 MHz      as 115.2 MHz
utilization, channels                51.61%, 24.96 um  51.61%, 24.96 um  as 115.2 MHz      as 115.2 MHz
timed runs, violations               0                 0                 0                 0, and at six
                                                                                           offsets
DRC and LVS (release runs)           clean             clean             clean             clean
Fmax                                 130.0 MHz         132.2 MHz         as 115.2 MHz      as 115.2 MHz
===================================  ================  ================  ================  ================

Every timing margin is wider than release 1.3's, from the new placement and
its repair. The supply figures are the margins given away: the top level's
own IR drop at 125 MHz rose from 0.885% to 0.960% (limit 1.0%), the joined
grid's VSS drop at 125 C and 125 MHz from 1.713% to 1.853% (limit 2%), and
the current density from 24.2% to 33.4% (limit 60%). Their cause is the
placement at the west end of the spine (section 3). The power rose by 0.5%,
with 84 more synthesized cells and 1.2% more wire. The bench run time
includes the new run ``+test=regresets`` (about 1.5 s).

The own checks passed at both periods, among them flat timing, the clock
tree and its rule, current density of each level and of the joined grid,
TopMetal2 spacing, scan shift through all 11 chains, utilization and the
spares. At 8.000 ns the joined grid first failed, because the slow-corner
power run of the top level was still release 1.3's (2,598 of its
instances are not in the new layout), and passed after ``make power-slow
SPEED_GRADE=125``. The test proofs passed at both periods: BIST short and
full, the fault runs, scan shift, the four-state reset run and the timed
BIST, scan shift and reset runs at the slow and fast corners, with 0 timing
violations. At 8.000 ns the timed BIST and reset runs also passed at
``reg_clk`` offsets of 0 to 7.5 ns in 1.5 ns steps (24 runs). Their bad
cases failed as they must.


7. Worst paths and Fmax
=======================

``make timing-excerpts`` wrote the worst paths of each release run into
``runs/paths-gdm_core.rst``, ``runs/paths-ebro_gdm.rst`` and their
``_125`` twins, and ``runs/fmax.rst``. The top level's worst setup path is
the alignment FIFO path from ``u_align.g_fifo[0].entry[0][8]`` to
``u_align.g_fifo[3].entry[1][28]`` (+1.117 ns at 115.2 MHz, +0.437 ns at
125 MHz). The worst hold path is the bin input ``s1_axis_tdata[24]`` to
``g_bin[1].u_bin_port.input_data[24]`` (+0.060 ns at the fast corner).

The layouts meet 7.5632 ns (132.2 MHz) at the slow corner with every
margin, set by the same FIFO path; release 1.3's layout met 7.690 ns
(130.0 MHz). The partition alone meets 7.3452 ns (136.1 MHz). One ``--only
slack`` run at 7.564 ns confirmed the top level's figure with +0.0008 ns in
every mode and corner (fmax-ebro_gdm-2). The partition's layout is
unchanged, so its confirmation stands from release 1.3 (fmax-gdm_core-1,
+0.0008 ns at 7.346 ns).


8. Hand-off
===========

``make handoff`` gave both grades' views and reports in ``build/handoff``
(run handoff-2.0-3, 139 files, 436 s, after the repeated top-level
release runs). Its manifest with each file's
SHA-256 is ``runs/handoff-2.0.manifest.tsv`` (generated by make handoff).
Against release 1.3's manifest (``runs/handoff-1.3.manifest.tsv``) the
files compare as given in the following table.

=====================================  ======  ==============================================
Files                                  Count   Against release 1.3
=====================================  ======  ==============================================
top level: GDS, LEF, Liberty,          56      differ: every top-level mask is new, and the
netlist, SPEF, SDF, SDC, spares,                views, delays and reports follow the layout
reports
top level: DRC markers and summaries,  7       equal (no marker in either release)
SDC read-back logs
flat timing and joined grid reports    11      differ, with the top level
partition: GDS                         1       differs in its date records only; equal on
                                               all 34 layers (run mask-2.0-1)
partition: SPEF of three corners       3       differ in the ``*DATE`` line only
partition: LEF, Liberty, netlist,      59      equal
SDF, SDC, spares, reports
mask comparison                        2       ``gdm_core/changed_masks.txt`` (no layer
                                               changed) and ``mask_layers.tsv`` replace the
                                               top level's files of release 1.3
=====================================  ======  ==============================================

A chip team therefore takes every file of the top level anew and keeps the
partition's abstract and timing views of release 1.3. The first hand-off
(run handoff-2.0-1) took release 1.3's ``spares.tsv`` of the top level,
with 28 spares used, because ``make final-ebro_gdm`` does not write the
list. The hand-off now refuses a ``spares.tsv`` older than its level's GDS
(it failed on that input), and the lists were written again from the
release layouts. ``scripts/handoff.py confirm`` against the four release
runs' reports confirmed 22 of the 139 files by the hashes that the runs
recorded, and none differed; the other 117 are files that no run names.


9. Not run, or left as listed
=============================

* Metal fill and the kit's density rules were not run, as in every
  release.
* The top level's DRC with the kit's extra rules (drc-ebro_gdm-7, started
  on layout l1) ended in ERROR after 4 h 21 min: the kernel stopped its
  part extra0 for memory (17 GB) while the release runs shared the machine.
  Parts extra1 to extra5 and the front-end and well rules gave no marker.
  The back-end part marked the 12,288 known off-grid vertices inside the
  kit's SRAM layout (W9), because at the run's start no partition run had
  judged the partition's GDS, whose date records had changed, so the
  partitions were not black boxes. The rules of part extra0 stand
  unchecked on release 2.0's top level; the sign-off's own DRC with the
  main rules passed in all release runs.
* The metal-only stage (``TOP_LAYOUT=metal``) and ``make eco-paths`` were
  not run, since release 2.0 has no metal-only change; the stage needs a
  change file and a ``frozen`` section for the next one. ``make
  eco-rehearsal`` was not run again on the partition, which is unchanged.
* The register port's behaviour when a reset arrives at a clock edge rests
  on the state encoding; the review modelled one inserted delay, and the
  proof no metastability (W31). The proof needs ``reg_req`` low at the
  first ``reg_clk`` edge after power-up (W30).
* The partition BIST bench catches survivor 104 outside a release; the
  release runs count the design's own bench, so 104 stays a survivor with
  its proof (W17).
* The bin-input hold change was tried and not kept (section 4, W33).
* Fmax was confirmed by a slack run alone, and no part has been tested at
  either clock. The partition's Fmax confirmation is release 1.3's run on
  the same layout.
* The ``reg_clk`` offsets at 8.000 ns sample the phase in 1.5 ns steps.
* No locked limit was found to misstate the requirements, and
  ``signoff/pending`` is empty.

10. Addendum: extra-rule DRC of the top level
=============================================

Run drc-ebro_gdm-8 completed the top level's DRC with the kit's extra rules
on release 2.0's layout (W37). It ran from a worktree of the release commit
600daec with a build folder that held copies of the release build's
layouts, views and the partition's release run (signoff-gdm_core-16), whose
report judged the same partition GDS, so the partitions were black boxes.
No other run of more than 2 GB ran beside it::

    signoff run signoff/ebro_gdm_drc.toml --only drc --out build/signoff-drc-extra-2.0 -j 8

It took 1 h 7 min 26 s and at most 3.7 GB in one process. The parts are
given in the following table.

=======  ==========  ==========  =======
Part     Time (s)    Memory      Markers
=======  ==========  ==========  =======
front    190         1.2 GB      0
back     181         1.1 GB      0
extra0   2,824       1.9 GB      0
extra1   553         0.8 GB      0
extra2   352         0.8 GB      0
extra3   325         1.0 GB      0
extra4   3,671       1.0 GB      0
extra5   240         1.4 GB      4
=======  ==========  ==========  =======

The check's verdict::

    PASS  drc          3 of 3 items passed, 4044 s
            note: black boxes, not checked inside: gdm_core (passed in build/signoff/gdm_core/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked

The four markers of part extra5 are minimum-area markers (three M2.d on
the partitions' south edges at y = 746.2 um and one M4.d at
(1105.9, 1072.0) um). ``make edge-shapes DRC_BOXED_OUT=build/signoff-drc-extra-2.0``
found each to be a piece, cut at a partition's outline, of a shape of the
merged GDS whose whole area (0.1449 um2) meets the limit of 0.144 um2, and
its bad cases failed as they must. Part extra0, which the kernel stopped in
drc-ebro_gdm-7, ran in 47 min and 1.9 GB with the partitions as black boxes.
Density was not checked, as in every release.
