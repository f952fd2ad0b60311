.. ============================================================================
.. design_review.rst : findings of the design reviews and their fixes
.. ============================================================================

=======================
Ebro-GDM design review
=======================

1. Review of the plan
=====================

The plan of Ebro-GDM was reviewed before design work by reviewers who had
no part in it and read only the requirements, the plan and the kit's public
files. They worked concrete cases through it and reported only faults that
they could show with a failing case. Findings L are limits, errors and mode
changes, O ordinary operation and B the budgets. The plan carries every
fix. Sections are those of *Ebro-GDM design specification* unless another
document is named.

The findings are given in the following table.

======  ====================================  =========  ========================================  ====================================
ID      Failing case                          Severity   Fix or reason for none                    Covered by
======  ====================================  =========  ========================================  ====================================
L1      A TVALID gap of 7 cycles after TLAST  serious    Valid bits on every stage and no stall.   +test=framing (TVALID gaps of 1 to
        (6 at 14 iterations) moves the                   The tracker's read and write-back follow  15 cycles in gates and after TLAST),
        write-back of grating 127 past 28                each result at fixed cycles and have      the partition's P0+26 assertion
        cycles, and a source that stops                  priority on the history port (sections
        never writes gratings 126 and 127.               4.1 and 5.4).
L2      The first sweep after power-up, BIST  serious    A history-valid flag per grating,         +test=bist (first and second frames
        or enable unwraps against random or              cleared by rst_n, the end of BIST and     after BIST, re-enable and rst_n),
        March content, and every later sweep             enable. The first result of a grating     +test=history (seeds)
        keeps the offset.                                with its flag clear seeds the history
                                                         (section 5.5).
L3      With a predicted read-ahead, rst_n    serious    The word is addressed from the            +test=framing (early and late
        released at bin 700 makes word 674               registered index of a bin already seen,   TLAST), +test=resets (rst_n released
        serve bin 0 of the next whole sweep.             for 2 cycles more latency (sections 4.1   in mid-sweep), checking the next
                                                         and 4.2).                                 sweep exactly
L4      A register-started BIST lands beside  serious    BIST owns its macros for the whole run,   +test=bist (start refused while
        streaming reads against the                      with guard cycles. A register start       streaming, accepted after draining,
        A_BIST_EN guard rule, overwrites                 needs every core disabled and the design  CORE_DATA access during BIST)
        live history and loses configuration             drained, and CORE_DATA waits for the end
        writes.                                          of BIST (section 9.3).
L5      At 71.4 pJ (512x64) and 58.3 pJ       minor      The engines run one after another, one    make proof-bist (short and full BIST
        (256x64) an access, all 14 macros at             macro at a time, at most 7.6 mA (section  on the final netlists, one macro at
        once draw about 98 mA against about              9.3).                                     a time), joined grid with each SRAM
        23 mA for the SRAMs at the                                                                 in turn at its datasheet current
        functional peak.                                                                           (a bound, make own-joined-grid)
O1      Grating g+1's history reads           minor      Covered by the fix of L1. The read is     +test=workload (every grating's
        overwrite the capture register                   issued a fixed number of cycles before    tracked phase compared exactly)
        before grating g's words are used.               each result.
O2      A configuration write between a       minor      The write is held until after the         +test=history (a history write in
        grating's read (edge 83) and                     write-back, so the configuration write    each cycle of a grating's flight)
        write-back (edge 117) is                         wins (section 5.4).
        acknowledged and overwritten, about
        1.6% of writes during streaming.
O3      At 10 iterations a fixed write-back   minor      Covered by the fix of L1, whose cycles    +test=workload on builds at 10, 12
        slot collides with the read-ahead of             follow each result at any iteration       and 14 iterations
        gate g+2.                                        count.
O4/B3   A lead sized from the 0.85 ns         minor      The SRAM clock lead is about 1.1 ns,      sign-off slack (hold on every SRAM
        address hold leaves 3,584 data and               sized from the data and mask hold,        input at slow and fast), clock tree
        mask pins (1.02 to 1.05 ns hold)                 checked at the fast corner and reported   script (SRAM leads)
        0.15 to 0.2 ns short.                            beside the skew (section 7.2).
O5      A configuration read in an idle       minor      The streaming capture register loads      +test=registers (reference reads
        cycle replaces the reference word                only after a streaming read, and          during a sustained run)
        that bin 2w+1 still needs.                       configuration reads have their own
                                                         (section 5.3).
B1      The regions add up to 3,125 um        serious    Regions of 3,055 x 1,910 um (1.600:1),    floorplan and scan script in CI
        against a 3,105 um outline                       and the outline derived from them         (outline, ratio, margins, channels)
        (1.611:1).                                       (Ebro-GDM floorplan).
B2      Output flops at 4.2 ns of insertion   rejected   Port budgets count from the mean clock    sign-off sdc, clocks and slack, in
        delay leave -0.93 ns of the 40%                  arrival at the registers, so shared       every mode and corner
        output budget, and the inputs need               insertion delay is not part of a port
        about 950 hold cells.                            path. The port registers sit within 300
                                                         ps of that mean (section 7.2).
B4      A 1,500 x 790 um partition at 52%     minor      The outline is derived from cell area     utilization script on the routed
        needs 22.4 um2 a cell, and real                  (scan flip-flops at 63.5 um2,             partition (make own-utilization)
        mixes of 9 to 12 um2 give 40 to 46%.             combinational area, 15% for tree and
                                                         repair) and again at the first
                                                         synthesis.
======  ====================================  =========  ========================================  ====================================

2. Later review of the plan
===========================

A later review of the plan, made in the same way, found the cases given in
the following table.

======  ====================================  =========  ========================================  ====================================
Case    Failing case                          Severity   Fix or reason for none                    Covered by
======  ====================================  =========  ========================================  ====================================
1       A core started in mid-sweep seeds     serious    Every core waits for a TLAST before it    +test=framing (enable in mid-sweep),
        its history from the wrong gratings.             joins (Ebro-GDM interface, section 3),    +test=history (seed flags of the
                                                         and enabling a core clears its            first frames)
                                                         history-valid flags.
2       Electromigration sign-off misses the  serious    The top and partition grids are solved    joined grid script (make
        die current that flows through the               as one network per rail, fed at the ten   own-joined-grid) on the release
        partitions' TopMetal1 straps.                    taps (section 8.3).                       sign-off runs
3       One false TLAST on one core           serious    Tags are issued in the top level by the   +test=framing (early and missing
        misaligns its sweep tag for good.                join rule of Ebro-GDM interface, section  TLAST on one core, then whole
                                                         3.                                        frames)
4       An asynchronous reset can damage the  serious    rst_n marks the reference not loaded,     +test=resets (enable refused after
        stored reference while it is still               and the enable is refused until it is     rst_n), +test=registers (an unmarked
        treated as loaded.                               marked loaded again (section 6.2).        reference clears the enable)
5       After a register-domain reset an old  serious    The clk side cancels a request when its   +test=resets (reg_rst_n in each
        held request can answer a new one.               level falls, and the reg_clk side waits   cycle of a transfer, then a request
                                                         for the clk side's acknowledge to fall    right after release)
                                                         (section 6.2).
======  ====================================  =========  ========================================  ====================================

The bench's ``+test=resets`` later found a case next to case 5: an access
ended by ``rst_n`` was carried out after the release, because its request
level stayed high until the host dropped ``reg_req``. The register port now
lowers the level at once, as given in *Ebro-GDM design specification*,
section 11.

3. Weaknesses found in release 1.1
==================================

The work on release 1.1 found the weaknesses given in the following table.
They are listed here in the same form as the review's cases.

======  ====================================  =========  ========================================  ====================================
Case    Failing case                          Severity   Fix or reason for none                    Covered by
======  ====================================  =========  ========================================  ====================================
W1      The flow's final report read 2.93%    minor      The final report's grid solver gets the   flow's final report of both levels,
        of VDD drop at the top level, where              kit's layer resistances; the platform's   *IR drop of the final report and
        sign-off read 0.34%.                             RC file gives Metal1 ten times the kit's  sign-off*
                                                         sheet resistance.
W2      The south margin's bottom row of the  minor      None. The sign-off of release 1.0 read    sign-off ir at the top level
        top level reaches TopMetal1 only at              2.6 mV along it, within the top level's
        the west and east margins.                       share, and the corrected flow report
                                                         of the 1.1 layout reads 6.3 mV (0.52%)
                                                         as its worst VDD drop.
W3      A testbench SRAM model wrote a word   minor      The model skips a write at an unknown     make sram-compare (both macro types,
        at an unknown address, where the                 address and gives the kit's read data,    both ports, four and two states)
        kit's model writes none.                         as the kit's model does.
W4      The bin inputs keep about 0.03 ns     minor      None. A clock root of their own at the    sign-off slack at the fast corner,
        of hold, behind the deep gated tree              spine's west end gained 0.13 ns of hold,  own clock check (*Layouts of release
        of the bin port.                                 but its registers then lay 0.30 to 0.34   1.1*, section 2)
                                                         ns after the port registers' mean in
                                                         sign-off's parasitics.
W5      The spares take 3.7% (partition) and  minor      None. The 100 um reach over narrow        make own-spares
        4.4% (spine) of the placed logic                 regions sets the amount, and a smaller
        cells, not 2%.                                   cluster would drop a kind of the mix.
W6      A spare flip-flop joins no scan       minor      Fixed in release 1.2. A used spare        make own-scan-shift, make
        chain and no clock tree, so a change             flip-flop is stitched into the nearest    test-proofs (chain 9 with 1,195
        that uses it adds an unscanned                   chain in the metal layers, and its clock  flip-flops), runs/eco-framing.rst
        flip-flop.                                       comes from a spare buffer beside the
                                                         last leaf buffer of its register's gated
                                                         clock. The scan trace wants every used
                                                         spare flip-flop on a chain and every
                                                         free one off.
W7      The kit's flip-flop model checks      minor      The scan shift bench pulses reg_clk a     make proof-timed (scan shift at
        setup at its functional input during             quarter period ahead of clk. The silicon  both corners)
        shift, where reg_clk data meets a                takes the scan input then.
        clk flip-flop.
W8      No committed step installed the       minor      requirements.txt, make deps (CI too),     make signoff, make own-checks, make
        Python packages that make signoff                and a check that stops make signoff at    test-proofs (the package check)
        needs.                                           once when one is missing.
W9      The kit's SRAM layout holds 256       minor      None in the design: the layout is the     make kit-macros (SRAM cells against
        Metal1 pin shapes 1 nm off the 5 nm              kit's. The top level's extra-rule DRC     the kit's files, markers inside them);
        grid in each macro, which the top                runs after the partition's sign-off,      run drc-ebro_gdm-2; runs
        level's extra-rule DRC marks inside              with the partitions as black boxes, and   drc-ebro_gdm-4 and drc-ebro_gdm-5
        the partitions' GDS when it checks               passes.
        them whole.
W10     The merged GDS lacks the boundary     minor      None. No DRC or LVS rule reads the        make kit-macros (reported apart)
        shape (layer 189/4) of both SRAM                 layer.
        cells.
W11     The stricter antenna probe's bad      minor      None: no marker on either level. The      make antenna-probe (bad case: a plate
        case has no diode, so it shows that              stricter counting of a diode joined by    without diode)
        the deck marks a plain antenna, not              a higher metal has no bad case of its
        that its stricter counting applies.              own.
W12     With the partitions as black boxes,   minor      None in the design: each whole shape in   make edge-shapes (whole shapes of the
        the deck's report of the top level's             the merged GDS is 0.1449 um2, above the   merged GDS, a good and two bad cases);
        extra-rule DRC holds 8 minimum-area              rule's 0.144 um2. The sign-off counts     runs drc-ebro_gdm-4 and drc-ebro_gdm-5
        markers on partition wires kept                  the markers as the black boxes' own.
        without their via pads.
======  ====================================  =========  ========================================  ====================================

4. Weaknesses found in release 1.2
==================================

The work on release 1.2 found the weaknesses given in the following table,
in the same form.

======  ====================================  =========  ========================================  ====================================
Case    Failing case                          Severity   Fix or reason for none                    Covered by
======  ====================================  =========  ========================================  ====================================
W13     A register access acknowledged just   serious    Fixed in release 2.0. A core reset        +test=regresets (25 errors on
        before rst_n is carried out again                clears the request level at once in       release 1.3's port, none on
        after the release when the host                  every state, and a level held through     2.0's); make mutant-proofs
        still holds reg_req, because the                 either reset is not taken again           (reg_port_release, without the
        request synchronizer resets to 0 and             (*Ebro-GDM design specification*,         host's rule); both grades' release
        its armed check then passes.                     section 6.3). The host's rule is gone.    runs of 2.0
W14     The flow's SRAM views with clock      minor      A view is replaced only when its content  make final-ebro_gdm twice with
        lead were written again by date                  changes.                                  flow.mk touched between (no stage
        after every edit of flow.mk, which                                                         redone)
        placed and routed both levels again.
W15     The first metal-only change joined    minor      The gate's enable takes the alignment's   sign-off slack; make eco-paths
        the four drop signals in a tree of               own ``!(|align_drop)`` through a spare    (runs/eco-framing.rst)
        drive-1 spares and missed setup at               buffer of drive 4 and one multiplexer.
        the FRAMING clock gate by 0.367 ns
        at the slow corner.
W16     The joined grid's slow-corner case    minor      Fixed in release 1.3. make power-slow     make power-slow; make
        kept the typical corner's currents,              runs each level's power at 1.08 V and     own-joined-grid (both cases and the
        and its via coefficient is a                     125 C, and both cases of the joined grid  slow case's bad case)
        handbook figure for tungsten.                    take the larger of each instance's two
                                                         currents. The via coefficient stays a
                                                         handbook figure.
W17     The mutant proofs rest on rules       minor      Partly fixed in release 2.0. The host's   make mutant-proofs; sign-off mutants;
        stated at the ports (the bin order,              rule at rst_n is gone, and the register   +test=partition_bist (partition BIST
        cfg_req low at the release of rst_n,             port's proof runs with the host and both  bench)
        the host's rule at rst_n, the                    resets free. A partition BIST bench
        one-access handshake), which are                 starts the partition's engine at its own
        argued, not proven from the ports.               ports and catches the early done, but
        The partition's early engine done                the sign-off counts that bench except at
        stays a survivor of its draw.                    a release, where the done stays a
                                                         survivor with its proof. The bin order,
                                                         cfg_req at rst_n and the one-access
                                                         handshake stay argued.
W18     The release netlist keeps the spare   minor      Fixed in release 2.0, whose top level is  sign-off equiv of release 2.0's runs;
        names of the four new flip-flops                 placed and routed from its RTL: the       make own-scan-shift
        (spare_c21_dff, spare_c40_dff,                   FRAMING flip-flops carry their own
        spare_c22_dff, spare_c08_dff for                 names and stand in the scan chains, and
        framing[8] to [11]).                             every spare is free.
W19     The released GDS file of release 1.1  minor      From release 1.3 the release record       make handoff (MANIFEST.tsv);
        was not kept, so the base layers are             commits the hand-off manifest with each   scripts/handoff.py confirm
        held to a rebuild of the release                 file's SHA-256 (generated by make
        commit, not to the file that was                 handoff). Release 1.2's manifest is
        released.                                        committed as well, and its GDS files are
                                                         those that its release runs hashed.
W20     The mask comparison's hierarchical    minor      None. A flat tiled engine gave the same   make mask-compare-bad
        engine runs on one core, and it                  layers and XOR areas on the moved-cell
        compares merged shapes, shape counts             case.
        and texts, with the metal purposes
        that may change chosen by the
        project.
======  ====================================  =========  ========================================  ====================================

5. Weaknesses found in release 1.3
==================================

The work on release 1.3 found the weaknesses given in the following table,
in the same form.

======  ====================================  =========  ========================================  ====================================
Case    Failing case                          Severity   Fix or reason for none                    Covered by
======  ====================================  =========  ========================================  ====================================
W21     The slack table of the metal-only     minor      Fixed. The table's session reads the      make eco-paths against the
        change showed a removal of -0.262 ns             constraints with the tree built. The net  sign-off's sta.tsv of every mode
        on the reset net net4673, because                reads +1.498 ns in scan shift at the      and corner (runs/release-1.3.rst)
        its session read the constraints as              fast corner, and the sign-off gives
        if the clock tree were ideal, so the             +1.481 ns and +0.576 ns worst over the
        reset port's delay counted from the              net's flip-flops.
        ideal edge in scan shift.
W22     The flow's parasitics carry a tenth   minor      None in release 1.3, which keeps the      sign-off timing, from its own
        of the LEF's via resistance, so the              layouts. The sign-off extracts its own    extraction; make eco-paths (within
        flow's own timing, the slack table               parasitics, and the timed runs rest on    0.11 ns of the sign-off)
        of the metal-only change and the SDF             the sign-off's timing for margin.
        of the timed runs read short delays.
W23     After a constraint edit the           minor      Fixed. The base layers follow the flow's  make signoff-layouts after the
        metal-only build cleared the flow's              stage stamps, and the change stage        grade's constraint edit (netlists,
        results and then found no start                  follows the base layers.                  DEF and views byte-equal to release
        database for the change stage.                                                             1.2)
W24     A top-level configuration that named  minor      Fixed. Each configuration names its own   every top-level run of release 1.3
        its modes twice (in the shared part              modes, and the shared part none.
        and its own) passed ``signoff
        validate`` and stopped every run.
W25     The top level's slow-corner power     minor      None. The partition's slow-corner run is  make power-slow;
        run counts the partitions with their             counted four times in the records, and    runs/release-1.3.rst
        Liberty views alone, since their own             the joined grid reads its instances.
        slow-corner runs are partial ones.
W26     At 8.000 ns the 40 ns ``reg_clk``     minor      Fixed in release 2.0. make test-proofs    make test-proofs SPEED_GRADE=125
        keeps one phase to ``clk`` in the                SPEED_GRADE=125 repeats the timed BIST    (make proof-timed-offsets); make
        timed runs, where 8.680 ns let it                and reset runs at both corners with       proof-timed-cases SPEED_GRADE=125
        drift.                                           ``reg_clk`` rising 0 to 7.5 ns after
                                                         ``clk`` in steps of 1.5 ns (24 runs).
                                                         The offsets sample the phase, so a
                                                         violation between two steps is not ruled
                                                         out.
W27     The 125 MHz grade and Fmax rest on    minor      None. The sign-off's slow corner with     both grades' release runs; fmax runs
        timing at the slow corner and the                OCV and the setup uncertainty of 0.2604
        timed runs; Fmax was confirmed by a              ns are the margins of the specification.
        slack run alone, without the other
        checks at its period.
======  ====================================  =========  ========================================  ====================================

6. Review of the register port for release 2.0
==============================================

Before the register port's RTL was changed for release 2.0, its new reset
text and the crossing as first proposed went to a reviewer who had no part
in the design and read only the requirements, that text and the port's
RTL. The reviewer worked each reset, alone and together, through every
``reg_clk`` cycle of a transfer in a simulation of the port with a stub
partition, at both clk periods and several phases (16,848 cases a sweep).
The faults given in the following table were found. Fixes marked RTL are in
the released ``gdm_reg_port``. Metastability was modelled by one inserted
delay only, and no timed simulation was part of the review.

======  ====================================  =========  ========================================  ====================================
Case    Failing case                          Severity   Fix                                       Covered by
======  ====================================  =========  ========================================  ====================================
R1      A request raised less than a          serious    RTL. A flip-flop without reset records    +test=regresets (reg_rst_n and both
        ``reg_clk`` cycle before                         whether ``reg_req`` was low at an edge    resets with a host that holds the
        ``reg_rst_n``, not yet taken, is                 while the register side is in reset; a    level), make mutant-proofs
        carried out after the release while              level high at every such edge is not      (reg_port_release)
        the host holds it, where the text                taken (*Ebro-GDM design specification*,
        said such a level is not taken; a                section 6.3).
        host that then raised it again wrote
        ``CORE_DATA`` twice.
R2      ``rst_n`` falling 100 ps before an    serious    RTL. The state alone reads the core       +test=regresets, make mutant-proofs
        edge cleared the taken-level flag                reset as it arrives, and the flag         (reg_port_release); the reset's
        while the state stayed idle, so a                follows the state. The states are         arrival at an edge is not simulated
        request raised with the reset was                encoded so that a reset ends a request
        never taken and the host waited for              with one bit (``reg_ack`` is that bit),
        ever. The same term chose                        and ``reg_rdata`` is 0 while a request
        ``reg_rdata``, which could load a                is outstanding.
        mix of 0 and the read value.
R3      ``reg_rst_n`` asserted 0.5 ns before  serious    Text. A request held back by BIST is      none; the window is two ``clk``
        BIST ended let a held write through,             dropped only if BIST is still running     cycles (*Ebro-GDM interface*,
        which the text said was never                    when the cancel reaches the ``clk``       section 6)
        carried out, so a host wrote                     domain, and a host reads ``CORE_ADDR``
        ``CORE_DATA`` twice.                             before it repeats a ``CORE_DATA``
                                                         access.
R4      A read raised half a nanosecond       minor      Text. A request is taken when the         +test=regresets (reset one cycle
        before ``rst_n`` waited and returned             port's state has left idle; one not yet   before the request, both outcomes
        its data, where the text said                    taken waits.                              allowed)
        ``reg_rdata`` 0 for an outstanding
        request.
R5      The interface said a request raised   minor      Text. The interface takes the             +test=resets
        in ``reg_rst_n`` waits until the                 specification's wording.
        ``clk`` side is idle, while it waits
        until that side's acknowledge has
        fallen.
R6      A taken-level flag that powers up at  minor      Text. The host holds ``reg_req`` low      none (a power-up state; the
        1 lets a level held through the                  until the power-up resets are released.   sign-off's random starts hold
        power-up reset be taken.                                                                   ``reg_req`` low)
R7      A ``CORE_DATA`` write cut by          minor      Text, as R3.                              none
        ``reg_rst_n`` and done, then
        repeated by the host, wrote two
        words.
======  ====================================  =========  ========================================  ====================================

The reviewer also noted that the ``clk`` side's armed check, which waits
for the request level to be seen low after its reset, never blocks once
the request flip-flop is cleared by the core reset, and that in test mode
the synchronizers' bypass moves the window of R1.


7. Weaknesses found in release 2.0
==================================

The work on release 2.0 found the weaknesses given in the following table,
in the same form.

======  ====================================  =========  ========================================  ====================================
Case    Failing case                          Severity   Fix or reason for none                    Covered by
======  ====================================  =========  ========================================  ====================================
W28     The sign-off refuses a bench that     minor      None. +test=regresets judges a repeated   +test=regresets
        reaches inside dut, so                           access by registers with a visible side
        +test=regresets cannot count the                 effect (CORE_DATA and CORE_ADDR, the
        register file's access starts. A                 CTRL short bit) and compares every
        repeated read of a register without              register after each case; the mutant
        a side effect would not show.                    proof counts the starts.
W29     The bench waits 16 ``reg_clk`` edges  minor      None. The port's proof holds the level    make mutant-proofs
        for a level held through                         without bound.                            (reg_port_release, held level)
        ``reg_rst_n``; a port that took it
        later would pass the run.
W30     Two flip-flops of the register port   minor      None in the design. *Ebro-GDM             make mutant-proofs (the proof
        have no reset, so a level held high              interface*, section 6, asks the host to   assumes it)
        through the power-up reset may be                hold ``reg_req`` low until the power-up
        taken.                                           resets are released.
W31     A reset that arrives at a             minor      The states change one bit at each step    none; reasoned from the RTL, not
        ``reg_clk`` edge is sampled by the               that a reset can end, ``reg_ack`` is a    simulated or proved
        register side's state as it                      state bit and ``reg_rdata`` is 0 while a
        arrives, which neither the review's              request is outstanding (design review,
        simulation nor the proof models.                 R2).
W32     A register access held back by BIST   minor      Text only (*Ebro-GDM interface*, section   none
        and cancelled by ``reg_rst_n`` in                6): such a request is dropped only if
        the two ``clk`` cycles before BIST               BIST still runs when the cancel arrives,
        ends is carried out (review, R3).                and a host reads ``CORE_ADDR`` before it
                                                         repeats a ``CORE_DATA`` access.
W33     The bin inputs' hold margin rests on  minor      None. Taking inverter pairs out of the    runs/release-2.0.rst, section 4
        the gated branch behind the bin                  late gated branches raised the hold       (runs signoff-trial1-top to
        ports' input gates, which the tree               margin from +0.041 to +0.070 ns, but      signoff-trial3-top)
        builder pads with up to nine                     setup, skew and the port registers'
        inverters.                                       spread got worse, so it was not kept.
W34     After the top level was rebuilt by    minor      Fixed. The hand-off refuses a             make handoff (it failed on that
        make final-ebro_gdm, the hand-off                spares.tsv older than its level's GDS.    input, run handoff-2.0-1)
        took release 1.3's spares.tsv (28
        spares used), since only make
        signoff-layouts writes the list.
W35     The top level's supply margins        minor      Closed in release 2.1: the bin input      signoff-ebro_gdm-18 and
        thinned with the new placement: at               repeaters are spread over eight spine     signoff-ebro_gdm_125-4 (ir);
        125 MHz its IR drop is 0.960%                    rows and the clk tree's drive-16 cells    make own-current-density;
        against 1.0% (0.885% in release                  are drive 8. The IR drop at 125 MHz is    runs/release-2.1.rst, section 4
        1.3), and the joined grid's VSS                  0.811% (115.2 MHz 0.747%), its worst
        drop at 125 C is 1.853% against 2%.              point off the repeaters; the current
                                                         density is in the release record.
W36     The first top-level release runs      minor      Fixed for release 2.0: make views         make signoff from a clean clone (run
        of release 2.0 passed rebuilt on                 renewed the files, and the top level's    clean-signoff-2.0-1 failed rebuilt);
        release 1.3's mode SDC files,                    release runs were repeated. make signoff  signoff-ebro_gdm-16,
        because the layout was built with                builds the views before its runs; a run   signoff-ebro_gdm_125-3
        make final-ebro_gdm, which leaves                after make final-ebro_gdm alone does
        build/views as it was.                           not.
W37     The top level's extra-rule DRC of     minor      Closed: drc-ebro_gdm-8 ran on release     drc-ebro_gdm-8 (drc PASS, 1 h 7 min,
        release 2.0 lost one of its six                  2.0's layout after the partition's        3.7 GB); make edge-shapes on its
        parts to the kernel's memory limit               release run, with the partitions as       markers (PASS);
        when it ran beside the release runs,             black boxes and no other large run        runs/release-2.0.rst, section 10
        and it started before the                        beside it. Every part finished; the 4
        partition's run had judged the                   markers are pieces of partition-edge
        partition's GDS.                                 shapes whose whole shapes meet the rule.
======  ====================================  =========  ========================================  ====================================

8. Mutant survivors of releases 1.2 to 2.2
===========================================

The release runs of release 1.2 left the survivors given in the following
table, five of the partition's draw (run signoff-gdm_core-14) and two of
the top level's (run signoff-ebro_gdm-13). The release runs of release 1.3
left the same survivors at both clocks. The release runs of release 2.0
left the same five of the partition's draw at both clocks (runs
signoff-gdm_core-16 and signoff-gdm_core_125-3) and ebro_gdm 23 alone of
the top level's (runs signoff-ebro_gdm-15 and -16), whose own proof took ebro_gdm 10
as equal. Each is answered by a property proof with a bad case that fails.
Survivors that release 1.1 had and that new tests now catch are given in
*Ebro-GDM design specification*, section 10.3.

The release runs of release 2.1 (signoff-gdm_core-19, signoff-gdm_core_125-4,
signoff-ebro_gdm-18 and signoff-ebro_gdm_125-4) drew from the new RTL, so
the numbers moved by one: the partition's survivors are 16, 100, 105, 107
and 109 (release 2.0's 15, 99, 104, 106 and 108), and the top level's are
10 and 24 (release 2.0's 10 and 23), each the same mutant as before. The
partition's draw holds one new survivor, gdm_core 91, given last in the
table. The sign-off proved the top level's mutant 19, the compare of a
change gate stuck at 1, equal by itself.

The release runs of release 2.2 (signoff-gdm_core-20, signoff-gdm_core_125-5,
signoff-ebro_gdm-19 and signoff-ebro_gdm_125-5) left the partition's
survivors of release 2.1, whose RTL is unchanged. The top level's draw, on
the new frame buffer, holds 11 and 24 (release 2.1's 10 and 24) and one new
survivor, ebro_gdm 9, given last in the table.

=============  ==============================  ==============================================  ==============================
Survivor       Mutant                          Reason it stands                                Proof
=============  ==============================  ==============================================  ==============================
gdm_core 15    rtl/gdm_core_regs.sv:53,        no change at the ports while cfg_req is low     make mutant-proofs
               request never reset             during rst_n and at the first edge after it     (regs_request)
                                               (interface, section 2)
gdm_core 99    rtl/gdm_ref_store.sv:74,        no change at the ports under the bin order of   make mutant-proofs (ref_held)
               held_valid stuck at 1           the interface, section 2: an odd bin always
                                               finds its word held
gdm_core 108   rtl/gdm_ref_store.sv:48, word   as survivor 99                                  make mutant-proofs (ref_held)
               compare stuck at 1
gdm_core 106   rtl/gdm_mbist.sv:170, second    changes only the BIST data pins while bist_men  make mutant-proofs
               stuck at 1                      is low                                          (mbist_second)
gdm_core 104   rtl/gdm_mbist.sv:308, done      shows at the partition's own mbist_done during  make mutant-proofs
               raised early                    a run; the top level reads it only with busy    (mbist_done, with the top
                                               low, so no top-level port shows it. The         level's sequencer);
                                               partition BIST bench catches it, and a release  +test=partition_bist
                                               counts the design's own bench alone
ebro_gdm 10    rtl/gdm_ref_store.sv:95,        a second done with cfg_ack high, which the      make mutant-proofs
               cfg_read_issued also set by     register block ignores under the one-access     (cfg_read_issued)
               writes                          handshake (interface, section 2)
ebro_gdm 23    rtl/gdm_sync.sv:15, the         no change at the ports: from release 2.0 the    make mutant-proofs
               request synchronizer's first    core reset holds the request level low, so the  (reg_port_release, with the
               stage never reset               first stage takes 0 before the core side is     host and both resets free)
                                               released (releases 1.2 and 1.3 needed the
                                               host's rule)
gdm_core 91    rtl/gdm_change_gate.sv:24, the  loading an unchanged value changes nothing:     make mutant-proofs
               enable of the sideband gate of  the stage-4 sideband register then loads        (cordic_mutant91)
               CORDIC stage 4 stuck at 1       side[3] at every edge, and out_side and
                                               out_phase match the unit's whenever out_valid
                                               is high, where gdm_unwrap_fit takes them
ebro_gdm 9     rtl/gdm_frame_buffer.sv:343,    with the stream output idle, idle differs only  make mutant-proofs
               sending left out of idle        in the cycle after a send starts, two cycles    (frame_idle)
                                               after grating 127, when fewer than 64 cycles
                                               have passed since a bin was forwarded, so the
                                               drain condition is false (W47)
=============  ==============================  ==============================================  ==============================

Bench runs are named by their plusargs, sign-off checks by their names in
the ``signoff`` command, and the project's own scripts as in *Ebro-GDM
design specification*, section 10.2.

9. Weaknesses found in release 2.1
==================================

The work on release 2.1 found the weaknesses given in the following table,
in the same form as section 7.

======  ====================================  =========  ========================================  ====================================
Case    Failing case                          Severity   Fix or reason for none                    Covered by
======  ====================================  =========  ========================================  ====================================
W38     The netlist BIST bench drove the      minor      Fixed in release 2.2: the bench changes   make test-proofs (timed BIST runs);
        register port's inputs at the                    the register inputs at the mean arrival   case timed-clock-report of make
        reg_clk pin edge, where *Ebro-GDM                of reg_clk at the port's registers,       proof-timed-cases
        integration notes*, section 3,                   which the timed runs take from the top
        counts the inputs from the mean                  level's sign-off run of the same layout.
        register arrival. A top level whose              Release 2.2's top level, whose reg_clk
        reg_clk tree was 0.39 ns faster put              tree has its latest leaf at 1.68 ns,
        a falling reg_req 233 ps before the              failed the timed BIST run at the fast
        clock of u_reg_port.reg_rdata[8].                corner with the bench of release 2.1 (6
                                                         setup violations). Release 2.1 held the
                                                         bench and built its tree as release 2.0
                                                         (2.99 ns).
W39     The timed runs turned the first       minor      Fixed: the D checks of the two first      make test-proofs; the sign-off's
        stage of the register port's                     stages come out of the joined delay       crossings check
        request synchronizer to X at a                   file (8 checks), so the model's limits
        setup violation 12 ps short, which               of 0 act there. The crossing is judged
        the second stage resolves in                     by the sign-off, not by the timed run.
        silicon; release 2.0 passed by the
        phase of its edges.
W40     The change gates leave survivor       minor      None in the design. Loading an unchanged  make change-gate-proofs (see section
        gdm_core 91 (the enable of a                     value changes nothing: the mutant is      8)
        CORDIC sideband gate stuck at 1):                equal at the ports whenever out_valid
        the bench cannot tell it.                        is high. With scan_en high it loads an
                                                         invalid stage's sideband, which reaches
                                                         out_side while out_valid is low.
W41     Top-level timing margins thinned:     minor      None. The cause is written in the         sign-off slack and clocks;
        setup +0.855 ns (1.117 in 2.0) on                release record: the 102 drive-16 cells    runs/release-2.1.rst, section 7
        the alignment path and hold                      of the clk tree became drive 8 (W35),
        +0.030 ns (0.060) at the register                which raised the skew from 0.379 to
        port's write data inputs.                        0.46 ns; the reg_clk capture register
                                                         stands 0.06 ns after the port
                                                         registers' mean at the fast corner.
W42     The partition's utilization is 53.0%  minor      None. The outline is held for the top     check_floorplan (43.2 to 54.0% at
        at the held outline, over the 52% of             level and the pins; placement, routing    placement); sign-off placement and
        the outline rule.                                and timing close with it.                 routing
W43     The placement-stage power estimate    minor      None; trials are compared with release    runs/release-2.1.rst, section 3
        (scripts/power_estimate.tcl) reads               2.0's database estimated the same way,
        2% under the sign-off on the same                and every kept figure is the sign-off's.
        database, gives cells that the
        activity file does not name their
        driver's or the timer's activity,
        and ran 30 min without an end on
        one top-level trial, which was
        stopped.
W44     The change gate proofs share one      minor      None. Run one at a time; the CORDIC's     make change-gate-proofs
        folder (build/formal-21), so two                 proof is the yices k-induction, and a
        runs at once clobber each other; the             single abc pdr run outside make also
        survivor proof rests on one solver               proved it (526 s).
        (z3 did not finish), and its stage
        number is written in two files.
W45     make edge-shapes traced only the      minor      Fixed: the trace takes M2.d to M5.d, and  make edge-shapes on drc-
        rules that it was given (M2.d and                it traced both markers. It still leaves   ebro_gdm-9
        M4.d) and passed with 1 marker                   markers of rules that it is not given
        counted, where the top level's run               out of its count.
        of release 2.1 held a second one, on
        M3.d.
======  ====================================  =========  ========================================  ====================================

10. Weaknesses found in release 2.2
===================================

The work on release 2.2 found the weaknesses given in the following table,
in the same form as section 7.

======  ====================================  =========  ========================================  ====================================
Case    Failing case                          Severity   Fix or reason for none                    Covered by
======  ====================================  =========  ========================================  ====================================
W46     A frame that completes while the      major      Fixed in the frame buffer: a complete     +test=handover +seed=12 (bench, both
        previous frame's last reads are                  frame is committed in the cycle in which  sign-offs) and make bench-cordic10
        still held back by the sink was                  its last word is written if the previous  at 10 and 14 iterations; the model's
        dropped, although those reads ended              frame's last read has been made by then,  slow-sink tests
        before its own first read was due. A             and is dropped otherwise (*Ebro-GDM
        sink that took a frame within one                design specification*, section 5.6). The
        sweep, with its last word 1 to 3                 latency of every frame sent is
        cycles before the next frame was                 unchanged.
        due, lost that frame and DROPS read
        1.
W47     The top level's draw holds survivor   minor      None in the design.                       make mutant-proofs (frame_idle, with
        ebro_gdm 9, sending stuck at 0 in                formal/frame_idle.sby proves the          its bad and reach cases)
        the frame buffer's idle. No bench                difference confined to that cycle. That
        run can catch it: the mutant's idle              no bin has been forwarded for 64 cycles
        differs only in the cycle after a                there rests on the fixed latency of
        send starts, when the drain                      results, which the bench checks in every
        condition is false.                              frame, and is not proven.
W48     The rebuilt top level gives away      minor      None. The layout is release 2.1's flow    signoff-ebro_gdm-19 and signoff-
        margin: setup +0.726 ns (release                 on the fixed netlist, with no setting     ebro_gdm_125-5
        2.1: +0.855), on                                 changed, and its placement and trees
        u_align.g_fifo[1].entry[0][9] to                 differ. Both margins meet the limits at
        g_fifo[3].entry[2][42], and hold                 both grades.
        +0.019 ns (+0.030), on
        s1_axis_tdata[14] into
        g_bin[1].u_bin_port.input_data[14],
        clocked 0.11 ns after the mean at
        the fast corner.
W49     The sign-off's bench took 52.9 s      minor      None. The handover run adds about 7 s,    the bench check of each release run
        (top level) and 55.3 s (partition)               most of it the reference load of the
        in the release runs, over the 40 s               integration notes, and the release runs
        beyond which the sign-off notes that             shared the machine with other runs.
        gatesim and mutants slow down.
        Release 2.1 took 34.4 s and 33.0 s.
W50     The handover run measures the         minor      None. The output run holds the same       +test=handover +seed=12
        latency on sweep 1 and holds every               latency for 22 frames, and the
        later frame to it, so a change that              scoreboard compares every frame with its
        moved every frame's latency alike                model.
        would pass it. Only its first case
        compares the frames with the golden
        vectors, which hold five sweeps.
======  ====================================  =========  ========================================  ====================================
