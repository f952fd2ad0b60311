.. ============================================================================
.. release-2.2.rst : frame buffer commit fix, new top-level layout
.. ============================================================================

===========
Release 2.2
===========

1. Revision and build
=====================

Release 2.2 mends the frame buffer's choice between commit and drop (W46)
and corrects one flow comment. Both change the top level only, so its
layout is built again from the RTL. The partition is unchanged: its RTL,
flow and layout are those of release 2.1, and its GDS equals release 2.1's
on every layer (run mask-2.2-1). The locked limits and vectors are
unchanged. The testbench has one new run (``+test=handover +seed=12``),
and the reference model can hold a frame until it has been read.

The release figures below come from one clean clone, built with ``make
signoff-layouts THREADS=8`` from commit f2c0a10 and signed off with
``--release``. The clone was moved to commit c1f39fc (the top level's
committed SDC views, section 3) during the partition's 115.2 MHz run, which
does not read them, to commit 033eb3a (the netlist BIST bench, section 4)
before the slow-corner power, the own checks, the test proofs and the 125
MHz grade, and to commit d8aaae1 during the grade's slow-corner power run.
The commits of the last move change the mutant proofs, records, documents
and the Fmax configuration, which no later run of the grade reads. No move
touched a layout input. The mutant proofs ran on commit 8071858, which adds
the proof of section 5, in the repository's own checkout.

2. The frame buffer (W46)
=========================

A complete frame was committed only with no send in progress, no commit
pending and no read in the read pipeline's first stage. The stream
output's read credit keeps the reads four words ahead of the sink, so a
sink that took frame N within one sweep, with its last word one to three
cycles before frame N+1 was due, still held N's last reads back when N+1's
grating 127 arrived, and N+1 was dropped although it lay whole in the
other buffer.

The decision now falls in the cycle in which the frame's word 255 is
written, where its send used to start. The send starts then if no send is
in progress or the previous frame's last read is made in that cycle, so the
first read follows that read and the latency is unchanged. Otherwise the
frame is dropped and counted in that cycle, one cycle after its grating
127, and the buffer being filled changes only with a send that starts. A
slower sink therefore loses whole frames and never a word of the frame
being sent. *Ebro-GDM design specification*, section 5.6, states the rule,
and *Ebro-GDM interface*, section 4, when such a frame is counted.

The new run takes frame N's first word at once and its words 1 to 255 in
consecutive cycles, so that its last word leaves 3, 2 and 1 cycles before
frame N+1 is due, and checks that N+1 and N+2 leave whole at the latency
of sweep 1 with ``DROPS`` at 0. It gave the following results.

=====================================  ================================  ================================
Run                                    Release 2.1 RTL                   Release 2.2 RTL
=====================================  ================================  ================================
``make bench-cordic10`` (10            FAIL: 11 errors, frame N+1 never  PASS: 1,076 checks, 0 errors,
iterations)                            sent, ``DROPS`` 1, 2 and 3        10 frames
the same at 14 iterations              FAIL: 11 errors, as above         PASS: 1,076 checks, 0 errors,
                                       (latency 36)                      10 frames
sign-off bench, 12 runs                15 of 16 items, handover failed   16 of 16 items
=====================================  ================================  ================================

On release 2.1's RTL the run ended as follows (14 iterations).

.. code-block:: text

   [1479260000] handover gap 3: frame of sweep 2 held, words 1 to 255 at L+1827 to L+2081, next frame due at L+2084
   [1499258000] cycle 172725 ERROR handover gap 3: frame of sweep 3 not sent, no first word by L+2340 (due at L+2084)
   [1517344000] cycle 174809 ERROR DROPS after handover gap 3: read 00000001, expected 00000000 (mask ffffffff)
   test handover: 811 checks, 11 errors, 7 frames, 8215 register accesses, 187602 cycles

The other 11 runs pass on the new RTL. The ``output`` run, which releases
each frame near the next one's commit, sends 22 frames, each at its
latency. The model's three new tests hold frames until they are
read: a frame that is never read drops the three after it, frames read
within a sweep are all sent, and a frame read after the next one has
completed loses that one alone.

3. The top level's layout
=========================

The fix removed 27 cells (12,421 synthesized), and the corrected comment in
``flow/ebro_gdm/clock_balance.tcl`` (the partitions aim 0.40 ns behind the
top level's mean, the value set) redoes the clock tree stage and those
after it. No setting changed, so the layout is release 2.1's flow on the
new netlist, and every base layer of the top level is new (run mask-2.2-2,
section 7). No ECO was needed. The new placement gives the standalone SDC
files other reference pins at the mean arrival; their clocks, port delays,
case values and exceptions are as before, and ``views/ebro_gdm*.sdc`` were
written again by ``make views``.

The tree builder made a different ``reg_clk`` tree on the new placement:
the balance step reports its latest leaf at 1.68 ns at the slow corner,
against 2.99 ns in release 2.1. The ``clk`` tree has 85 drive-16 cells made drive 8 by the
balance step (102 in release 2.1).

4. The netlist BIST bench (W38)
===============================

The first test proofs on the new layout failed: the timed BIST run at the
fast corner reported 6 setup violations at ``u_reg_port.reg_rdata[12]``,
``[8]`` and ``[9]``, 19 to 32 ps short. The bench changed the register
inputs at the ``reg_clk`` pin edge, and with the faster tree the change
reached these registers' data pins 107 ps ahead of their clock, inside the
131 ps setup window. *Ebro-GDM
integration notes*, section 3, counts the port's budgets from the mean
arrival at the port's registers, so the bench now changes its inputs that
much after the edge (``+reg_input_ns``). The timed runs take the mean from
the top level's sign-off run of the same layout (0.7332 ns fast, 1.771 ns
slow) and fail without it (case timed-clock-report). The timed BIST runs
then passed at both corners with 0 violations.

5. Mutant survivor ebro_gdm 9
=============================

The top level's draw holds one new survivor, ebro_gdm 9, ``sending``
stuck at 0 in the frame buffer's ``idle``. The frame buffer's idle feeds
only the drain condition (STATUS bit 12 and the acceptance of a register
BIST start), which also needs the stream output idle and 64 cycles with no
bin forwarded. ``formal/frame_idle.sby`` proves by k-induction, on the
frame buffer and the stream output with BIST idle, that with the stream
output idle the mutant's idle differs only in the cycle after a send
starts. A send starts only in the cycle after grating 127, which arrives
about 30 cycles after the sweep's last bin, so the drain condition is false
there. That last step rests on the fixed latency that the bench checks in
every frame, not on a proof (W47). The bad case without the stream
output's idle fails, and the reach case finds a difference at step 260.

6. Runs
=======

Every run used 8 threads unless the table says otherwise. The runs are
given in the following table.

==========================  ============  =====================================  ============================================
Run                         Level         Command                                Verdict and time
==========================  ============  =====================================  ============================================
bench-2.2-1                 ebro_gdm      ``--only design,bench`` on a first     FAIL: output, frame 18 left 38 cycles after
                                          fix, -j 4                              its sweep (37 expected); that fix let a
                                                                                 frame wait for the previous one's reads,
                                                                                 and was not kept
bench-2.2-2                 ebro_gdm      ``--only design,bench`` on the fix,    PASS, 11 runs, 3 min 2 s
                                          -j 4
bench-cordic10              ebro_gdm      ``make bench-cordic10``, 10 and 14     as in section 2, 6.4 s and 6.6 s
                                          iterations, 4 threads
mask-2.2-1                  gdm_core      ``make mask-compare``, equality,       PASS: 34 layers, 0 differ
                                          against release 2.1's partition
mask-2.2-2                  ebro_gdm      ``make mask-compare``, equality,       29 of 40 layers differ
                                          against release 2.1's top level
signoff-gdm_core-20         gdm_core      ``--release``                          SIGNOFF PASS: 30 passed, about 21 min
signoff-ebro_gdm-19         ebro_gdm      ``--release``                          SIGNOFF PASS: 31 passed, about 24 min
power-slow-gdm_core-4,      both          ``make power-slow``                    11.151 and 8.131 mW
power-slow-ebro_gdm-5
own-checks-2.2              both          ``make own-checks``                    passed, 2 min
test-proofs-2.2-1           both          ``make test-proofs``, held bench       FAIL: timed BIST at the fast corner,
                                                                                 6 violations (section 4)
test-proofs-2.2-2           both          ``make test-proofs``                   passed, 10 min 16 s
signoff-gdm_core_125-5      gdm_core      ``--release``                          SIGNOFF PASS: 30 passed, about 17 min
signoff-ebro_gdm_125-5      ebro_gdm      ``--release``                          SIGNOFF PASS: 31 passed, about 23 min
power-slow-gdm_core_125-5,  both          ``make power-slow SPEED_GRADE=125``    12.097 and 8.817 mW
power-slow-ebro_gdm_125-5
own-checks-2.2-125          both          ``make own-checks SPEED_GRADE=125``    passed
test-proofs-2.2-125         both          ``make test-proofs SPEED_GRADE=125``   passed, with the 24 reg_clk offset runs
mutant-proofs-2.2           both          ``make mutant-proofs``, commit         passed, 15 min
                                          8071858, in the repository's checkout
fmax-ebro_gdm-4             ebro_gdm      ``signoff/ebro_gdm_fmax.toml --only    PARTIAL: slack passed, +0.0008 ns, 69 s
                                          slack`` at 7.955 ns
handoff-2.2                 both          ``make handoff``, 4 threads            139 files, 8 min 3 s; 58 equal to release 2.1's
drc-ebro_gdm-10             ebro_gdm      ``signoff/ebro_gdm_drc.toml --only     drc PASS, 2 h 41 min, 3.8 GB; 7 minimum-area markers, pieces of whole partition-edge shapes
                                          drc``, -j 2, at low priority
==========================  ============  =====================================  ============================================

The lock check reads N/A in the clone, which has no lock folder beside it.
``signoff lock`` passes in the repository's own checkout.

7. Figures of both grades
=========================

The figures of both grades beside release 2.1's are given in the
following table. Setup is at the slow corner, hold the worst of the slow
and fast corners, and the joined grid at 1.25 times the peak.

===================================  ================  ================  ================  ================
Figure                               2.1, 115.2 MHz    2.2, 115.2 MHz    2.1, 125 MHz      2.2, 125 MHz
===================================  ================  ================  ================  ================
power, typical                       63.35 mW          63.39 mW          68.73 mW          68.77 mW
partition power, typical             13.42 mW          13.42 mW          14.56 mW          14.56 mW
power, slow corner                   52.71 mW          52.74 mW          57.17 mW          57.21 mW
partition setup                      +1.079 ns         +1.079 ns         +0.583 ns         +0.583 ns
top level setup                      +0.855 ns         +0.726 ns         +0.175 ns         +0.046 ns
hold (partition, top)                +0.080, +0.030    +0.080, +0.019    +0.080, +0.030    +0.080, +0.019
flat timing, setup and hold          +0.812, +0.030    +0.725, +0.042    +0.174, +0.030    +0.045, +0.042
insertion delay, skew                4.656, 0.460 ns   4.692, 0.370 ns   as 115.2 MHz      as 115.2 MHz
port registers to the mean           241 ps            170 ps            as 115.2 MHz      as 115.2 MHz
IR drop, partition and top level     0.035%, 0.747%    0.035%, 0.738%    0.038%, 0.811%    0.038%, 0.800%
joined grid VDD, VSS (typical)       0.408%, 0.973%    0.405%, 0.934%    0.442%, 1.056%    0.440%, 1.014%
joined grid VDD, VSS (125 C)         0.624%, 1.491%    0.621%, 1.432%    0.677%, 1.618%    0.674%, 1.554%
current density VDD, VSS (joined)    16.9%, 24.0%      16.0%, 20.7%      18.3%, 26.1%      17.4%, 22.5%
coverage, partition (lines, branch)  98.8%, 97.3%      98.8%, 97.3%      98.8%, 97.3%      98.8%, 97.3%
coverage, top (lines, branches)      98.8%, 98.0%      98.8%, 98.0%      98.8%, 98.0%      98.8%, 98.0%
mutants, partition (all, control)    29, 15            29, 15            29, 15            29, 15
mutants, top (all, control)          28, 20            27, 20            28, 20            27, 20
bench run time, top                  34.4 s            52.9 s            31.9 s            45.2 s
spares' reach, partition and spine   99.6, 93.8 um     99.6, 96.9 um     as 115.2 MHz      as 115.2 MHz
SRAM clock lead, slow corner         0.99 to 1.12 ns   0.99 to 1.02 ns   as 115.2 MHz      as 115.2 MHz
utilization, channels                51.79%, 24.96 um  51.79%, 24.96 um  as 115.2 MHz      as 115.2 MHz
timed runs, violations               0                 0                 0, and at six     0, and at six
                                                                         offsets           offsets
DRC and LVS (release runs)           clean             clean             clean             clean
Fmax                                 127.8 MHz         125.7 MHz         as 115.2 MHz      as 115.2 MHz
===================================  ================  ================  ================  ================

The partition's figures are those of release 2.1, since its layout is the
same. The figures of the top level that got worse and their causes are the
following (W48).

* Top-level setup (-0.129 ns at both clocks) and Fmax: the worst path is
  now in the alignment, from ``u_align.g_fifo[1].entry[0][9]`` to
  ``u_align.g_fifo[3].entry[2][42]``. The placer put these two registers
  845 um apart (675 um in x and 170 um in y), against 258 um in release
  2.1, and the path has a repair buffer on the way. The launch and capture
  clocks are 0.556 ns apart with the derating, against 0.604 ns on release
  2.1's worst path.
* Top-level hold (+0.019 ns against +0.030 ns): the worst end moved from
  the register port's write data inputs to the bin input
  ``s1_axis_tdata[14]`` into ``g_bin[1].u_bin_port.input_data[14]``, whose
  register is clocked 0.11 ns after the mean arrival at the fast corner,
  behind an input buffer.
* Bench run time: the handover run adds about 7 s, and the release runs
  shared the machine (W49). The partition's 125 MHz run, with less beside
  it, took 42.1 s.

The skew of all levels (0.370 ns), the port registers' spread (170 ps),
the top level's IR drop and the joined grid's drop and current density are
better than release 2.1's.

8. Checks and hand-off
======================

The own checks passed at both periods: flat timing, the clock tree and its
rule, the current density of each level and of the joined grid, TopMetal2
spacing, scan shift through all 11 chains, utilization and the spares. The
test proofs passed at 115.2 MHz (10 min 16 s): BIST short and full, the
fault runs, scan shift, the four-state reset run and the timed BIST, scan
shift and reset runs at the slow and fast corners, with 0 timing
violations. At 8.000 ns the test proofs passed as well, with the timed BIST
and reset runs also at ``reg_clk`` offsets of 0 to 7.5 ns in 1.5 ns steps
(24 runs) and 0 timing violations. ``make mutant-proofs`` passed on commit
8071858 (15 min): the six property proofs of the survivors, frame_idle
among them, with their bad cases, the register port's proofs, ``make
rtl-equivalence`` (12 runs proven, 16 bad cases failed) and ``make
change-gate-proofs``.

``make handoff`` gave 139 files from the four release runs in 8 min 3 s
(``runs/handoff-2.2.manifest.tsv``). Against release 2.1's manifest, 58
files are equal and 81 differ. Of the partition's files, its abstract,
Liberty views, netlist, SDF files, spare list, SDC files and timing, IR and
LVS summaries are equal. Its GDS differs in its bytes but equals release
2.1's on every layer (run mask-2.2-1), its SPEF files carry the date of
their extraction, and its DRC marker files, LVS extraction log and mask
lists are those of the new runs. Every file of the top level differs but
its spare list, its SDC read logs and its wells marker file.

``.ci/run`` on clean clones with an empty HOME gave 12 steps passed on
commit d8aaae1 (23 min 54 s) and on commit 0b50eeb (22 min 51 s), the
handover test at 10 iterations among them. The antenna probe ran beside
both, and the hand-off beside the first, for part of that time, so both
exceed the 20 minutes that CI aims at.

``make mask-compare`` in equality mode found the partition's GDS equal to
release 2.1's on all 34 layers (run mask-2.2-1, 65 s). The reference is the
partition of release 2.1 built again from its commit, whose delay files,
Liberty views and abstract have the checksums of release 2.1's manifest. At
the top level 29 of 40 layers differ from release 2.1's (run mask-2.2-2);
equal are TopVia2 and TopMetal2 with their pins and texts, TopMetal1's
pins and texts, and the boundary, SRAM and resistor marker layers. Every
base layer of the top level is new.

The kit's extra rules ran on the new top level in run drc-ebro_gdm-10
(``signoff/ebro_gdm_drc.toml --only drc``, 2 threads at low priority
beside the release runs): drc PASS in 2 h 41 min, 3.8 GB, with the
partitions as black boxes. Its report holds 7 minimum-area markers, 4 on
Metal2, 2 on Metal3 and 1 on Metal4. ``make edge-shapes`` traced each to a
piece of a whole shape of the merged GDS at a partition's edge, of at least
0.1449 um2 against the rule's 0.144 um2 (``runs/edge-shapes.log``). The
target first failed on this run, which left no copy of the deck in its
folder, and now takes the deck that the run's command line names. The
partition's extra-rule run (drc-gdm_core-1) stands, since its GDS is
release 2.1's.

The antenna probe (``make antenna-probe``, the kit's antenna deck made
stricter, 2 threads) gave 0 markers at both levels over 31 rule categories,
and its bad case was marked (14 markers; 30 min 53 s in all).

``scripts/fmax.py`` projects the shortest ``clk`` period from the release
runs' setup reports (``runs/fmax.rst``): 7.9542 ns (125.7 MHz) for the top
level, on the alignment path of section 7, and 7.4169 ns (134.8 MHz) for
the partition, as in release 2.1. The slack run at 7.955 ns
(``signoff/ebro_gdm_fmax.toml``, run fmax-ebro_gdm-4, 69 s) gave +0.0008
ns of setup and +0.019 ns of hold.

9. Not run, or left as listed
=============================

* Metal fill and the kit's density rules were not run, as in every
  release.
* The sign-off's lock check reads N/A in the clean clone; ``signoff lock``
  passes in the repository's own checkout.
* ``runs/signoff.csv`` holds release 2.1's figures. The release runs'
  record check found their main figures within 2% of it, and it was not
  written again.
* The partition's extra-rule DRC (drc-gdm_core-1) and the metal-only
  rehearsal were not run again: the partition's GDS equals release 2.1's.
* The power figures count no glitch power. The partition's Fmax was not
  confirmed by a slack run of its own.
* Survivor ebro_gdm 9 is answered by a proof on the frame buffer and the
  stream output and by the fixed latency that the bench checks, not by a
  proof of the whole top level (W47).
* No locked limit was found to misstate the requirements, and
  ``signoff/pending`` is empty.
