.. ============================================================================
.. release-1.1.rst : sign-off, own checks and release of version 1.1
.. ============================================================================

=====================
Release 1.1
=====================

1. Runs
=======

Release 1.1 is a base-layer revision of release 1.0 with the same RTL. It
adds spare cell clusters to both levels (*Layouts of release 1.1*). The
release is commit d8d6fc8. A clean clone of it, with an empty build
folder, was built and signed off by::

    make signoff SIGNOFF_FLAGS=--record THREADS=8

which installed nothing (the Python packages were present), synthesized
and routed both levels, ran the sign-off command on the partition and then
on the top level, and ran the own checks and the test proofs. The whole command took 55 min 35 s on 8 threads.
Its figures were committed to ``runs/signoff.csv``. The release runs
(``signoff run ... --release``) then read the same layouts in the working
checkout, where a rebuild gave DEF files equal to the clean clone's at
both levels. The verdicts are given in the following table.

==================  ==========  ==============================  ===========================================
Run                 Level       Command                         Verdict
==================  ==========  ==============================  ===========================================
signoff-gdm_core-9  gdm_core    ``make signoff``, ``--record``  SIGNOFF PASS: 29 passed; not applicable:
                                                                lock, frozen, levels, faults, record
signoff-ebro_gdm-9  ebro_gdm    ``make signoff``, ``--record``  SIGNOFF PASS: 30 passed; not applicable:
                                                                lock, frozen, faults, record
signoff-gdm_core-   gdm_core    ``--release``, working          SIGNOFF PASS: 31 passed; not applicable:
10                              checkout                        frozen, levels, faults
signoff-ebro_gdm-   ebro_gdm    ``--release``, working          SIGNOFF PASS: 32 passed; not applicable:
10                              checkout                        frozen, faults
==================  ==========  ==============================  ===========================================

The release runs took about 11 min (partition) and 15 min (top level)
on 8 and 10 threads, with the figures of ``runs/signoff.csv`` (``record``
passed). The release runs are on commit 0e306fe, which differs from
d8d6fc8 only in the recorded figures. Two later commits changed the CI's
floorplan and constraint checks of the placed partition to count the spare
flip-flops apart (``chain_cover`` and ``constraints``), which no stage of
the layout or the sign-off reads.

An earlier clean clone of commit 8663d6b (runs signoff-gdm_core-8 and
signoff-ebro_gdm-8) gave SIGNOFF PASS at the partition and failed only
``rebuilt`` at the top level: the committed mode SDC files of the top level
were still those of the bin port clock root, which *Layouts of release 1.1*
(section 2) describes and which was not kept. They were renewed in commit
035f90c.

In a clean clone ``lock`` has no locked folder to compare with and is not
applicable. The release runs in the working checkout compared it.
``frozen`` and ``faults`` have no entries, and the partition has no
hardened block below it for ``levels``.

2. DRC with the kit's extra rules
=================================

The partition's whole runs have no ``[decks]`` setting, so the kit's extra
rules ran in each of them: 862 rules in 1,190 s in run
signoff-gdm_core-8, with no marker. A release run leaves them out above
10,000 cells. The top level's configuration leaves them out, and the
configuration ``signoff/ebro_gdm_drc.toml`` runs them::

    signoff run signoff/ebro_gdm_drc.toml --only drc --out build/signoff-drc-extra-ebro_gdm -j 1

The first run, drc-ebro_gdm-1, started on the released layout at 03:51.
With ``-j 1`` the sign-off runs the kit's maximal deck flat on one core,
where ``-j 3`` splits it into six parts. After 3 h 47 min of run time (up
to 35 GB of memory) it had not ended when the time for release 1.1 ran
out, and it was stopped with the session.

The second run, drc-ebro_gdm-2, ran the same configuration with ``-j 3``
on a machine with nothing else of weight running::

    signoff run signoff/ebro_gdm_drc.toml --only drc --out build/signoff-drc-extra-ebro_gdm -j 3

Its layout was rebuilt from an empty build folder by ``make
signoff-layouts THREADS=12`` at commit 426034d, whose RTL, constraints and
flow scripts are those of d8d6fc8 (later commits change only the CI's
placed-partition checks, their tools note and the documents); the flow
pins its tools to 8 threads. The GDS differs from the released file in its
date records and was not compared with it shape by shape. The run took
4 h 24 min (15,833 s in ``drc``) and up to 27.7 GB in one process. It ran
862 rules. The extra rules ran in six parts of 47 min to 3 h 26 min each,
every part with no marker, and the main rules in three tiled parts. The
verdict was SIGNOFF FAIL, from one rule of the main deck's grid checks::

    FAIL  drc          3 of 4 items passed, 15833 s
            fail rule/metal1_pin_Offgrid: 12288 of '3.1 metal1_pin_Offgrid: metal1_pin
            layer is Offgrid (All features are on a drawing grid of 5 nm)' at (2864.55,
            1645.32) in ebro_gdm, ... and 12285 more
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
    SIGNOFF FAIL ebro_gdm-drc (not signed off): 0 passed; failed: drc; ...

The items ``gds/wires`` and ``gds/cells`` (the GDS against the database)
passed. The markers were traced in the merged GDS. Every one is a vertex of
a 0.6 um square Metal1 pin shape (layer 8/2) 1 nm off the 5 nm grid, at x
ending in .549 or .149 um. The shapes belong to the kit's own SRAM cell
``RM_IHPSG13_1P_BLDRV``: the kit's GDS files of both SRAM sizes hold 256
such shapes each (at x = 423.351 um in the 512x64 macro and 349.911 um in
the 256x64 macro, in the macro's own frame). The 12 SRAMs of the four
partitions give 12 x 256 x 4 = 12,288 vertices. The top level's own two
SRAMs are black boxes in the run, as the note says. The partition's own
runs with the extra rules (signoff-gdm_core-8 and -9) had no marker, since
there its SRAMs are the kit's black boxes. The sign-off takes a macro of
the project's own as a black box when it finds an earlier run in which
drc and lvs passed on the same GDS file under ``build/signoff`` (sign-off
command's help, "decks"), as a whole sign-off of the top level finds the
partition's run. This run was made in a build folder rebuilt without the
partition's sign-off, so it checked the partitions' GDS whole, and with it the kit's SRAMs inside
them, which it does not take as the kit's there. It is therefore a
stricter run than one with the partition as a black box: no rule marks any
shape of the four partitions other than the kit's SRAM pins. Runs with
the partition's sign-off in place first follow below.

No shape of the project's own layout breaks the rule, and the kit's SRAM
layout is not the project's to change. After this run the item stood in
``signoff/pending`` as a row whose reason started with 'tool:', and ``make
kit-macros`` (``scripts/kit_macros.py``) was written for the black boxes
that the run did not make inside the partitions: it holds the flattened
shapes of both SRAM macros in the merged GDS to the kit's GDS files on
every drawn layer, and places every marker of the rule inside one of the
14 SRAM instances. It
passed on the layout of run drc-ebro_gdm-2 (``runs/kit-macros.log``): both
macros equal on every drawn layer, 12,288 markers, all inside the kit's
SRAMs. It failed as it must on an SRAM with one added Metal1 shape and on a
report with a marker outside the SRAM (``make kit-macros-bad``). It found
that the merged GDS lacks the macro boundary shape (layer 189/4) of both
SRAM cells, which no DRC or LVS rule reads; the check reports this layer
apart. The recorded verdict of run drc-ebro_gdm-2 is SIGNOFF FAIL.

A third run, drc-ebro_gdm-3, followed a whole sign-off of the partition on
the same layout (run signoff-gdm_core-11, SIGNOFF PASS, 31 passed, its DRC
with the extra rules in 1,021 s, and ``record`` passed against the
figures of ``runs/signoff.csv``: setup +1.335 ns, hold +0.085 ns, 15.70 mW,
IR drop 0.046%), so that the top level's DRC takes the partitions as black
boxes::

    signoff run signoff/gdm_core.toml -j 12
    signoff run signoff/ebro_gdm_drc.toml --only drc --out build/signoff-drc-extra3-ebro_gdm -j 6

It held about 1.5 GB a part, against up to 27.7 GB with the partitions
checked whole. It was stopped with its session 40 min after its start,
before two of its six extra-rule parts had ended, and has no verdict.

The fourth run, drc-ebro_gdm-4, repeated it in the same build folder, with
the partition's signed-off run of signoff-gdm_core-11 in
``build/signoff``, at commit dc1c208 (the 'tool:' row still in
``signoff/pending``)::

    signoff run signoff/ebro_gdm_drc.toml --only drc --out build/signoff-drc-extra3-ebro_gdm -j 8

It took 57 min 21 s (3,438 s in ``drc``) and up to 3.75 GB in one process;
the longest parts, the first extra-rule part (181 rules) and the part with
``LU.c``, ran 43 and 53 min. The verdict of ``drc`` was PASS::

    PASS  drc          3 of 3 items passed, 3438 s
            note: black boxes, not checked inside: gdm_core (passed in build/signoff/gdm_core/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked
            note: nothing fails under the pending row ebro_gdm-drc:drc:rule/metal1_pin_Offgrid in signoff 1.6d: remove the row if its fault is mended
    SIGNOFF PARTIAL ebro_gdm-drc (not signed off): 1 passed; not run: lock, design, ...

With the partition's signed-off run in place, the kit's SRAMs inside the
partitions are not checked again, and the off-grid pin rule marked
nothing. The row was removed from ``signoff/pending`` (commit be60e6f),
which is empty again. ``make kit-macros`` stays as the trace of run
drc-ebro_gdm-2; it is no part of the sign-off.

The deck's report of the part with the metal rules holds 5 markers of
``M2.d`` and 3 of ``M4.d`` (minimum metal area, 0.144 um2), all within 3
um inside a partition's outline, which the sign-off counted as the black
boxes' own and left out of the verdict. They were traced in the merged GDS
and in the layout that the decks read (``checked.gds``). Each is a
partition wire of Metal2 or Metal4 near the partition's edge, which the
black box keeps as a separate piece without one or both of the via pads
over its ends: in the GDS the wire carries its net's name as a property and
the via cells' pads carry none, and the pieces were not merged. In the
merged GDS every one of these shapes is 0.1449 um2 with its pads, above the
rule's 0.144 um2, and run drc-ebro_gdm-2 on the whole layout marked none of
them. ``make edge-shapes`` (``scripts/edge_shapes.py``) measures each
marker's whole shape on the merged GDS and fails on a marker outside a
partition or on a whole shape under the rule's area; it passed on the
reports of this run and of run drc-ebro_gdm-5 (``runs/edge-shapes.log``,
from run drc-ebro_gdm-5: pieces of 0.104 to 0.136 um2, whole shapes of
0.1449 um2), and a good case passed and two bad cases
failed as they must (``make edge-shapes-bad``). It is no part of the
sign-off.

The fifth run, drc-ebro_gdm-5, repeated it at commit be60e6f, with
``signoff/pending`` empty, in the same build folder and with the same
signed-off partition run::

    signoff run signoff/ebro_gdm_drc.toml --only drc --out build/signoff-drc-extra5-ebro_gdm -j 8

It took 57 min 55 s (3,472 s in ``drc``) and up to 3.75 GB in one process,
and gave the same verdict without the note on the pending row::

    PASS  drc          3 of 3 items passed, 3472 s
            note: black boxes, not checked inside: gdm_core (passed in build/signoff/gdm_core/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL ebro_gdm-drc (not signed off): 1 passed; not run: lock, design, ...

Its deck reports hold the same 8 minimum-area markers, and ``make
edge-shapes`` passed on them (``runs/edge-shapes.log``). Runs
drc-ebro_gdm-4 and -5 are the top level's runs with the kit's extra rules
on the 1.1 layout. Their layout was rebuilt at commit 426034d, as for run
drc-ebro_gdm-2, and not compared shape by shape with the released GDS.

The top level's release run and whole runs passed the kit's main rules in
``drc``.

3. Own checks and test proofs
=============================

``make own-checks`` and ``make test-proofs`` passed on the files of runs
signoff-gdm_core-9 and signoff-ebro_gdm-9. Their figures are given in the following table.

==========================  ==============================================  ======================
Check                       Figure                                          Limit
==========================  ==============================================  ======================
flat timing                 setup +1.000 ns (slow), hold +0.041 ns (fast),  0
                            every mode
clock tree                  insertion 4.798 ns, skew 0.430 ns (slow);       5.1 ns, 0.7 ns
                            2.064 ns and 0.221 ns (fast)
port registers              -0.286 ns (slow), -0.137 ns (fast) from the     0.300 ns
                            mean of both levels
SRAM clock lead             1.092 to 1.125 ns (partitions), 1.094 and       about 1.1 ns
                            1.116 ns (frames), slow
clock rule                  19 nets, 109 segments at twice the minimum      twice the minimum
                            width and spacing, 115 tapers of 1.575 um at
                            most
joined grid, drop           VDD 0.334%, VSS 0.824% at the peak              1.6% (2.0% at 1.25 x)
joined grid, density        15.3% (VDD), 21.4% (VSS) of the DC limit at     60%
                            1.25 x
joined grid, BIST bound     0.999% at the pins of a frame SRAM under test   1.6%
current density, each       pass, worst 16.6% on a TopMetal2 strap at the   60% at 1.25 x
level alone                 south VSS tap
TopMetal2 spacing           0 violations over 61 wide shapes                5 um beyond 50 um
utilization                 51.61% of the partition's free rows             52% (50% to 54%)
channels                    24.96 um                                        25 um
spare cells                 partition 38 clusters, 646 cells (3.73%),       100 um, 50 gates and 8
                            farthest logic cell 99.3 um; spine 46           flip-flops
                            clusters, 782 cells (4.44%), 94.8 um
scan shift                  2 chains (partition), 11 chains (top level),    every chain
                            spare flip-flops off the chains
BIST on final netlists      short and full runs clean, 14 stuck bits and 6  each fault found
                            array faults each found in its own bit
reset simulation            every control output known after reset          none unknown
timed runs                  BIST short, scan shift and reset at the slow    no violation
                            and fast corners, 0 timing-check violations,
                            5 delay files annotated
==========================  ==============================================  ======================

4. Release 1.1 against release 1.0
==================================

The main figures of both releases are given in the following table. Those
of 1.0 come from runs signoff-gdm_core-5 and signoff-ebro_gdm-4 and their
own checks, those of 1.1 from the runs of section 1.

================================  ======================  ======================
Figure                            Release 1.0             Release 1.1
================================  ======================  ======================
partition setup, slow             +1.551 ns               +1.335 ns
partition hold                    +0.081 ns               +0.085 ns
top setup, slow                   +0.992 ns               +1.001 ns
top hold, fast                    +0.010 ns               +0.031 ns
flat hold, fast                   +0.029 ns               +0.041 ns
insertion delay, all levels       4.830 ns                4.798 ns
skew, all levels                  0.400 ns                0.430 ns
farthest port register, slow      -0.210 ns               -0.286 ns
partition placed cells            17,524                  18,072
top placed cells                  19,153                  20,025
partition IR drop                 0.043%                  0.046%
top IR drop, VSS                  0.829%                  0.815%
power, sustained workload         71.19 mW                72.08 mW
================================  ======================  ======================

The thinnest hold paths of the top level lie at the bin inputs, as in
release 1.0: ``s1_axis_tlast`` to ``g_bin[1].u_bin_port.input_last`` and
``s0_axis_tvalid`` to ``g_bin[0].u_bin_port.input_valid`` at the fast
corner. The bin port's input registers hang behind their clock gate and a
gated tree of eight levels that spans the spine from the west edge to the
die's center, and the port delay counts from a register near the mean.
A clock root of their own at the spine's west end gained 0.13 ns of hold
there but broke the port register rule, as *Layouts of release 1.1*,
section 2, gives.

5. How sign-off treats the spares
=================================

The runs of section 1 show the following. ``structure`` passed with no
unlisted constant output or unread input: the spare inputs are driven by
tie cells and the spare outputs have no net. ``equiv`` and ``rtl`` passed
with no note on the spares, whose open outputs are no compare point.
``power`` counts the spares' leakage and the tie cells; with every input
tied they do not switch. ``clocks`` has no note: the spare flip-flops are
on no clock. ``placement`` and ``routing`` passed with the locked clusters.
The sign-off does not trace scan chains; the project's scan proof traces
them and lists the 38 spare flip-flops of each partition and the 46 of the
spine as off every chain.

6. Hand-off
===========

After the release runs, ``make own-checks`` passed again on their files
in the working checkout (119 s), and ``make handoff`` built
``build/handoff`` from them in 207 s. Its ``MANIFEST.tsv`` lists 119
files: those of release 1.0, and ``spares.tsv`` and the slow and fast SDF
files of both levels. Both runs are given with verdict PASS, and every SDC
read back against its final netlist without a message.

7. README table against these runs
==================================

Every line of the README's table of targets was read against the runs of
section 1 and the figures of section 3: the sign-off figures from the
report of each run, the own figures from the own checks' logs, the die
outline, throughput and latency from the report and the bench.

8. Not run
==========

Metal fill and the kit's density rules were not run. The joined grid is a
resistive model at the typical corner with the LEF's resistances, with
each via array taken as one resistor and the partition's power run copied
into all four partitions; its BIST case is a bound. The timed simulations
use one corner per file without derating, and cover the BIST's short
setting, the scan shift and the reset only. The metal-only change stage was
rehearsed on the partition, not on the top level.
