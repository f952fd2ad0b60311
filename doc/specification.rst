.. ============================================================================
.. specification.rst : Ebro-GDM design specification
.. ============================================================================

=============================
Ebro-GDM design specification
=============================

1. Design
=========

Ebro-GDM demodulates the grating phases of one four-core shape-sensing
fiber. It follows the range FFT, which delivers one complex bin per fiber
core in every cycle of the 115.2 MHz core clock ``clk``. Each fiber core is
processed by one hardened partition, ``gdm_core``, placed four times
(``u_core0`` to ``u_core3``). The top level, ``ebro_gdm``, frames the four
input streams, aligns the four results of each grating, removes the center
core's common mode, projects the three outer cores onto two bend axes and
streams double-buffered frames out.

The design is implemented in IHP SG13G2 with the kit's single-port SRAMs.
Setup is closed at the slow corner (1.08 V, 125 C) with 5% OCV, and hold at
the slow and the fast corner. Supply current density at a 125 C junction
over a 15-year life is signed off beside static IR drop.

The main figures are given in the following table.

=============================  ================================================
Item                           Value
=============================  ================================================
Core clock ``clk``             115.2 MHz, constrained at 8.680 ns, and
                               125 MHz (8.000 ns) in the speed grade of
                               section 6.1
Register clock ``reg_clk``     25 MHz (40 ns), asynchronous to ``clk``
Scan shift                     20 MHz (50 ns) on both clocks
Sweep                          2,048 bins, 16 bins per grating, 128 gratings
Throughput                     one bin per core per cycle, one frame every
                               2,048 cycles
Partition                      about 17,000 cells and 3 SRAMs, four instances
Top level                      about 12,000 cells of its own and 2 SRAMs
Total                          about 80,000 placed cells and 14 SRAMs
Sizing parameter               ``CORDIC_ITERATIONS``, 10 to 14, planned 12
=============================  ================================================

Cell counts are estimates. ``CORDIC_ITERATIONS`` moves the size most and
leaves the throughput unchanged.

1.1 Levels and placement
------------------------

The design has two levels. Their module names, ``gdm_core`` and
``ebro_gdm``, are also the names of their sign-off configurations. The four
partitions are placed as given in the following table.

============  ===================  ========  ===========
Instance      Fiber core           Quadrant  Orientation
============  ===================  ========  ===========
``u_core0``   center               SW        MX
``u_core1``   outer, 0 degrees     NW        R0
``u_core2``   outer, 120 degrees   NE        MY
``u_core3``   outer, 240 degrees   SE        R180
============  ===================  ========  ===========

The partitions form a 2x2 array around a central spine, which holds the top
level's logic and its two SRAMs. Bins enter on the west edge, the output
stream leaves on the east edge, and the register port and test pins are on
the south edge. The clock enters at the southwest corner. The outline, the
regions, and the macro and pin placement are given in *Ebro-GDM floorplan*.

1.2 Partition units
-------------------

The partition contains the units of the following table, in data-flow
order.

====================  ===========================================================
Unit                  Function
====================  ===========================================================
``gdm_bin_in``        input register, gate and grating from the forwarded bin
                      index, drop of an aborted gate
``gdm_ref_store``     two 512x64 reference SRAMs, one word (two bins) read in
                      every second cycle, configuration accesses in the free
                      cycles
``gdm_cmul``          bin times the conjugate of its reference, 16x16 bits,
                      three stages
``gdm_cordic``        vectoring CORDIC, phase in fractions of a turn, two
                      iterations per stage
``gdm_unwrap_fit``    unwrap across the gate (one-cycle loop), least-squares
                      sums, slope and intercept at the end of the gate
``gdm_tracker``       history in the 256x64 SRAM, unwrap of each grating across
                      sweeps, history-valid flags
``gdm_core_regs``     partition registers and the configuration port
``gdm_mbist``         BIST engine for the partition's three SRAMs
====================  ===========================================================

1.3 Top-level units
-------------------

The top level contains the units of the following table.

=========================  ======================================================
Unit                       Function
=========================  ======================================================
``gdm_bin_port`` (x4)      bin input registers at the west edge, sweep framing
                           and tags, forwarding to the partitions
``gdm_align``              result FIFOs, one per core, that align the four
                           results of each grating
``gdm_bend``               common-mode removal and projection onto the two bend
                           axes
``gdm_frame_buffer``       double-buffered frames in two 256x64 SRAMs, frame
                           commit or drop
``gdm_stream_out``         64-bit AXI4-Stream master with TREADY, skid buffer
                           after the SRAM read
``gdm_reg_port``           request and acknowledge crossing between ``reg_clk``
                           and ``clk``
``gdm_regs``               register file in the ``clk`` domain, reference and
                           history access to the partitions
``gdm_test_ctrl``          test mode decode, BIST sequencing and status
``gdm_mbist``              BIST engine for the two frame SRAMs
=========================  ======================================================

1.4 Leaf wrappers
-----------------

Cells and macros are instantiated only behind the wrappers of the following
table. Every RTL file holds one module.

=======================  ======================================================
Wrapper                  Contents
=======================  ======================================================
``gdm_clock_gate``       sg13g2_slgcp_1, test enable from ``scan_en``
``gdm_sync``             two-flop level synchronizer
``gdm_reset_sync``       reset synchronizer, asynchronous assertion, release
                         on the second edge, bypassed in test mode
``gdm_sram_512x64``      RM_IHPSG13_1P_512x64_c2_bm_bist
``gdm_sram_256x64``      RM_IHPSG13_1P_256x64_c2_bm_bist
=======================  ======================================================

2. Number formats
=================

Every value of the datapath is a two's complement integer. Phases are
counted in fractions of a turn (one turn is 2 pi). The formats are listed
in the following table.

===================  =======  ===============================  ==============
Value                Bits     Unit                             Range
===================  =======  ===============================  ==============
bin I, Q             16       input LSB                        full
reference I, Q       16       input LSB                        full
product I, Q         33       input LSB squared                full
CORDIC x, y          21       product LSB x 2^13               full
wrapped phase        16       2^-16 turn                       [-1/2, 1/2)
unwrapped phase      21       2^-16 turn                       [-16, 16)
sum of phases Sy     25       2^-16 turn                       full
weighted sum Sxy     28       2^-16 turn                       full
intercept            25       2^-20 turn                       full
slope                20       2^-20 turn per bin               saturated
tracked phase        32       2^-20 turn                       modulo 2^32
bend x, y            32       2^-20 turn                       saturated
===================  =======  ===============================  ==============

``>>>`` is an arithmetic shift right (rounding towards minus infinity).
``sat_n`` clamps to the n-bit signed range. ``wrap_n`` keeps the n low bits
and reads them as signed.

3. Datapath
===========

3.1 Conjugate multiply
----------------------

Each bin ``b`` (I in bits 15:0, Q in bits 31:16) is multiplied by the
conjugate of its stored reference ``r``::

    p_i = b_i * r_i + b_q * r_q          (33 bits)
    p_q = b_q * r_i - b_i * r_q          (33 bits)

3.2 CORDIC
----------

The phase of ``p`` is found by a vectoring CORDIC with ``N =
CORDIC_ITERATIONS`` iterations on 21-bit x and y and a 16-bit angle ``z``,
which wraps modulo 2^16::

    x0 = p_i >>> 13 ;  y0 = p_q >>> 13
    quadrant step:  if x0 < 0 then (x, y, z) = (-x0, -y0, 0x8000)
                    else           (x, y, z) = ( x0,  y0, 0x0000)
    iteration k = 0 .. N-1:
        if y >= 0:  (x, y, z) = (x + (y >>> k), y - (x >>> k), z + A_k)
        else:       (x, y, z) = (x - (y >>> k), y + (x >>> k), z - A_k)
    phase = z  (16 bits, read as signed)

with ``A_k = round(65536 * atan(2^-k) / (2 pi))`` (8192, 4836, 2555, 1297,
651, 326, 163, 81, 41, 20, 10, 5, 3, 1 for k = 0 to 13). All additions
are 21 bits wide and wrap. The quadrant step is one pipeline stage and two
iterations make each further stage.

3.3 Unwrap within a gate
------------------------

Bin ``n`` of a sweep belongs to grating ``g = n >> 4`` at position ``x = n
mod 16``. The wrapped phase difference and the unwrapped phase are::

    d(x) = wrap_16(phase(x) - phase(x-1))
    u(0) = sext_21(phase(0))
    u(x) = u(x-1) + sext_21(d(x))        for x = 1 .. 15

The addition is the one-cycle loop of the design.

3.4 Least-squares fit
---------------------

With x = 0 to 15 the denominator of the fit is the constant 340 x 16, so
the fit needs no divider::

    Sy    = sum u(x)                     (25 bits)
    Sxy   = sum x * u(x)                 (28 bits)
    num   = 2 * Sxy - 15 * Sy            (30 bits)
    slope = sat_20((num * 771) >>> 15)   (2^-20 turn per bin)
    intercept = Sy                       (2^-20 turn, at the gate's center)

The intercept is the fitted line's value at the center of the gate (x =
7.5), which is the mean of ``u``. 771 is round(2^19 / 680).

3.5 Tracker
-----------

Each grating keeps two history words and one history-valid flag. History
word 0 holds the tracked phase in bits 63:32 and the last intercept,
sign-extended, in bits 31:0. History word 1 holds the number of updates
since the grating was seeded in bits 63:32, the last slope in bits 27:8 and
the last sweep tag in bits 7:0 (bits 31:28 are zero).

For a result with intercept ``c``, slope ``s`` and tag ``t``:

* flag clear (seed): ``tracked = sext_32(c)``, ``updates = 0``, the flag is
  set and the result is flagged as a seed;
* flag set: ``delta = wrap_20(c - last_c)`` and ``tracked = tracked +
  sext_32(delta)`` modulo 2^32, ``updates = updates + 1``.

Word 0 and word 1 are written back with the new values. The partition's
result carries ``tracked``, ``s``, ``t``, the grating index and the seed
flag.

3.6 Common mode and bend projection
-----------------------------------

Core 0 is the center core. Cores 1, 2 and 3 are the outer cores at 0, 120
and 240 degrees. For one grating with tracked phases ``P0`` to ``P3``::

    d_k    = wrap_32(P_k - P0)                        k = 1, 2, 3
    bend_x = sat_32(((2*d1 - d2 - d3) * 21845) >>> 16)
    bend_y = sat_32(((d2 - d3) * 37837) >>> 16)
    common = P0

21845 is round(2^16 / 3) and 37837 is round(2^16 / sqrt(3)).

3.7 Frame
---------

A frame holds the 128 gratings of one sweep tag, two 64-bit words each, in
grating order. Word ``2g`` and word ``2g+1`` are laid out as follows.

========  ========  =====================================================
Word      Bits      Content
========  ========  =====================================================
2g        63:32     bend_x
2g        31:0      bend_y
2g+1      63:32     common (tracked phase of the center core)
2g+1      31:12     slope of the center core
2g+1      11:8      seed flags, bit 8+k for core k
2g+1      7:0       sweep tag
========  ========  =====================================================

A frame is sent only when all 128 gratings of its tag arrived from all four
cores.

4. Pipeline and latency
=======================

4.1 Pipeline
------------

The pipeline advances on every clock cycle and carries a valid bit with
each stage. It never stalls, so a gap in TVALID delays no result that is
already inside it. The reference word of a bin is addressed from the
registered index of a bin that has been seen, never predicted from a
counter, so a restart of the bin count (framing error, reset release in
mid-sweep) cannot fetch a wrong word.

The wrapped phase difference is formed in the stage before the unwrap, so
that the one-cycle loop holds a single 21-bit adder. The least-squares sums
are accumulators of the same kind, and the fit needs constant multipliers
only (section 3.4).

The tracker reads the two history words of a grating a fixed number of
cycles before the grating's fit result arrives, and writes both back in the
cycle in which the new values are ready. Its read and write-back cycles
follow each result at any iteration count and any TVALID pattern.

4.2 Latency
-----------

Let T1 be the edge at which the top level's input register samples a bin at
the ``sK_axis`` ports. The top's forwarding register samples the bin at
T1+1 and drives the partition's ``bin_*`` inputs, and the partition's input
register samples it at P0 = T1+2. The stages from T1 to the history write of
a gate's last bin are listed in the following table, with the edge at which
each step's last register samples at 12 iterations. N is
``CORDIC_ITERATIONS``.

==========================================  ==================  ==========
Step                                        Stages              Last edge
==========================================  ==================  ==========
top input register                          1                   T1
top forwarding register                     1                   T1+1
partition input register                    1                   P0
reference word read and capture             2                   P0+2
conjugate multiply                          3                   P0+5
CORDIC quadrant step and iterations         1 + N/2 (rounded    P0+12
                                            up)
wrapped difference and unwrap               2                   P0+14
last least-squares accumulation             1                   P0+15
slope and intercept                         3                   P0+18
tracker unwrap and history write            3                   P0+21
==========================================  ==================  ==========

The history of a grating must be written at most 28 cycles after T1 of its
gate's last bin, which is P0+26 inside the partition. The partition holds
an RTL assertion of the P0+26 bound. The write edge and the margin at the
ends of the accepted range are given in the following table.

==============  ===============  ===============  ======================
Iterations N    CORDIC stages    History write    Margin to P0+26
==============  ===============  ===============  ======================
10              6                P0+20 (T1+22)    6 cycles
12              7                P0+21 (T1+23)    5 cycles
14              8                P0+22 (T1+24)    4 cycles
==============  ===============  ===============  ======================

Results leave the partition from registers. The top level has no latency
bound on results.

5. Memories
===========

5.1 Macros
----------

All 14 memories are the kit's single-port macros with a BIST port. They are
listed in the following table.

=======================  ===============================  ===============  ==========================================
Instance                 Macro                            Size (um)        Use
=======================  ===============================  ===============  ==========================================
``u_coreK/u_ref0``       RM_IHPSG13_1P_512x64_c2_bm_bist  784.48 x 191.34  reference of bins 0 to 1023, two bins a
                                                                           word
``u_coreK/u_ref1``       RM_IHPSG13_1P_512x64_c2_bm_bist  784.48 x 191.34  reference of bins 1024 to 2047
``u_coreK/u_hist``       RM_IHPSG13_1P_256x64_c2_bm_bist  784.48 x 118.78  two history words for each of 128
                                                                           gratings
``u_frame0``             RM_IHPSG13_1P_256x64_c2_bm_bist  784.48 x 118.78  one frame, 128 gratings x 2 words
``u_frame1``             RM_IHPSG13_1P_256x64_c2_bm_bist  784.48 x 118.78  one frame, 128 gratings x 2 words
=======================  ===============================  ===============  ==========================================

The pins of every macro lie on one long edge on Metal2, and the macros
block Metal1 to Metal4. ``A_DLY`` is tied high on every macro, as its
datasheet requires. ``A_BIST_CLK`` is driven by the same gated clock as
``A_CLK``, and ``A_BIST_BM`` is all ones.

5.2 Word layout
---------------

The words are laid out as given in the following table. Bin ``n`` is held
in word ``w = n[9:1]`` of ``u_ref0`` for n below 1,024 and of ``u_ref1``
otherwise.

==============  ====================  =======  ===========================================
Memory          Word address          Bits     Content
==============  ====================  =======  ===========================================
reference       ``n[9:1]``            31:0     bin 2w (I 15:0, Q 31:16)
reference       ``n[9:1]``            63:32    bin 2w+1 (I 47:32, Q 63:48)
history         ``{g, word}``         63:0     history word 0 or 1 of grating g
                                               (section 3.5)
frame           frame word 0 to 255   63:0     word 2g or 2g+1 of the frame (section 3.7)
==============  ====================  =======  ===========================================

A configuration access to the history at core window address ``a``
(0x0800 to 0x09FF) reaches macro word ``a[8:1]`` and the half word that
``a[0]`` selects.

5.3 Read timing and capture registers
-------------------------------------

The read access of a macro takes about 6.5 ns at the slow corner, so read
data are captured by flip-flops along the pin edge with no logic before
them. The SRAM clock leads the registers by about 1.1 ns (section 7.2),
which leaves about 3.0 ns of the 8.680 ns period for the wire and the
capture register's setup, after 0.26 ns of setup uncertainty.

Each capture register loads only in a cycle that follows a read of its own
kind, as given in the following table.

==========================  ========================  ========================================
Macro                       Capture register          Loads after
==========================  ========================  ========================================
``u_ref0``, ``u_ref1``      streaming                 a streaming read of that macro
``u_ref0``, ``u_ref1``      configuration and BIST    a configuration read or a BIST read of
                                                      that macro
``u_hist``                  tracker                   a tracker read
``u_hist``                  configuration and BIST    a configuration read or a BIST read
``u_frame0``, ``u_frame1``  stream output and BIST    a stream read or a BIST read of that
                                                      macro
==========================  ========================  ========================================

The streaming register therefore keeps the word of bin 2w+1 across idle
cycles and across configuration reads. BIST read data reach the engine two
cycles after the cycle in which it asserts ``bist_ren``.

The macros' fast Liberty is characterized at 1.32 V and -55 C. It is used
at the cells' fast corner (1.32 V, -40 C).

5.4 Access slots and priority
-----------------------------

Each macro has one functional user with fixed cycles, and configuration
accesses take the other cycles, as given in the following table.

==========================  ========================================  ============================================
Macro                       Functional use (priority)                 Configuration access
==========================  ========================================  ============================================
``u_ref0``, ``u_ref1``      one streaming read in every second        one bin, read or written in a cycle without
                            cycle, while the sweep is in the macro's  a streaming read of that macro, a write with
                            half                                      the bit mask of one half word
``u_hist``                  two reads and two write-backs per         one half word, read or written in any other
                            result, at fixed cycles relative to the   cycle
                            result
``u_frame0``, ``u_frame1``  one is written while the other is read,   none
                            never both at once
==========================  ========================================  ============================================

A configuration access therefore waits a few cycles at most, except during
BIST, when it waits for the end of the run (section 9.3).

A configuration write of a reference bin is used by the first streaming
read of its word after the write. A bin whose word is already in the
streaming capture register uses the old value. An odd bin reads its word
only when the streaming capture register does not hold it, which never
happens under the bin order of *Ebro-GDM interface*, section 2, because its
even partner has just read the word. A configuration read returns the
content of the memory in the cycle in which it is carried out.

A configuration write to the history of a grating between the tracker's
read of that grating and its write-back is held until after the write-back,
so it reaches the memory last. The configuration write wins, and its
acknowledge follows the write into the memory. The result in flight is
computed from the history that was read before the write. A configuration
read of a grating in flight returns the words as they stand in the memory,
which is the content before or after the write-back, depending on the cycle
in which the read is served.

The tracker's slots of one result lie at fixed cycles around the edge F
that brings the grating's fit result, as given in the following table.

=========  =====================================
Cycle      Tracker slot
=========  =====================================
F-2        read of history word 0
F-1        read of history word 1
F+2        write-back of history word 1
F+3        write-back of history word 0
=========  =====================================

A held configuration write is carried out at F+4, the first cycle after the
write-back of word 0. A configuration access to the history therefore waits
six cycles at most, and a write to the grating in flight that arrives at
F-2 waits exactly six. The wait adds to the acknowledge of the access.

5.5 History-valid flags and the reference mark
----------------------------------------------

Each partition holds a 128-bit history-valid vector, one flag for each
grating. It is cleared by ``rst_n``, when the partition's BIST engine ends
(section 9.3) and when the core is enabled. The first result of a grating
whose flag is clear seeds the history (section 3.5), sets the flag and is
flagged as a seed in the output. A configuration write of history word 0
also sets the flag.

Each partition also holds the mark that its reference is loaded
(``CORE_CTRL`` bit 0). It is cleared by ``rst_n`` and when the partition's
BIST engine ends, and set only by the host. A core can be enabled only
while its mark is set, and clearing the mark also clears the core's enable.

5.6 Frame buffers
-----------------

The results of one sweep tag are written into one frame SRAM while the
other is streamed out, so the two are never read and written at once. A
frame is complete when all 128 gratings of its tag have arrived from all
four cores. It is committed in the cycle in which its last word is written
if the previous frame's last read has been made by then, and its reads
start in the next cycle. Otherwise it is dropped, as is every incomplete
frame, and counted in ``DROPS``. A sink that takes each frame within one
sweep (2,048 cycles) causes no drop, and a slower sink loses whole frames,
never a word of a frame being sent.

While ``m_axis_tready`` is high, the first word of every frame that is sent
leaves the same number of cycles after the last bin of its sweep at the
``sK_axis`` ports. This holds also when the last words of the previous
frame leave in the cycles just before it, because the read credit of the
stream output counts those words as leaving and does not hold back the
first reads of the next frame.

5.7 Macro clocks
----------------

The clock of each partition macro (``u_ref0``, ``u_ref1`` and ``u_hist``)
passes through a ``gdm_clock_gate`` that is enabled only by the macro's own
operations. ``A_CLK`` therefore rises only in a cycle with an operation,
which is ``A_MEN`` high, or ``A_BIST_EN`` and ``A_BIST_MEN`` high during
BIST. An idle macro sees no clock edge. The frame macros run on ``clk``
without a gate, and ``A_MEN`` selects their operations.

6. Clocks, resets and modes
===========================

6.1 Clocks and modes
--------------------

Both clocks are primary inputs, and there is no generated or divided clock.
The partition has no ``reg_clk``. The four modes of the following table are
used at both levels.

================  ============  ============  =============  ===========  ==============
Mode              ``clk``       ``reg_clk``   ``test_mode``  ``scan_en``  ``mbist_mode``
================  ============  ============  =============  ===========  ==============
``func``          8.680 ns      40 ns         0              0            0
``scan_shift``    50 ns         50 ns         1              1            0
``scan_capture``  8.680 ns      40 ns         1              0            0
``mbist``         8.680 ns      40 ns         0              0            1
================  ============  ============  =============  ===========  ==============

Scan capture runs at speed. Setup uncertainty is 3% of each period and hold
uncertainty is 50 ps.

The same layouts are also rated for a 125 MHz speed grade, in which ``clk``
runs at 8.000 ns in ``func``, ``scan_capture`` and ``mbist``. Its setup
uncertainty stays at 0.2604 ns (3.26% of its period), the port budgets stay
the same percentages of the period, and ``reg_clk`` and scan shift keep
their periods. The constraints take the grade's period from the variable
``CLK_PERIOD_NS``. The register port is the only crossing between the
clocks. Its request and acknowledge levels pass through ``gdm_sync``, and
the address and data are held stable while the levels are synchronized.

6.2 Resets
----------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` resets the
``reg_clk`` domain. Each is asserted asynchronously and released through a
``gdm_reset_sync`` in the top level, on the second edge of its clock after
the pin rises. The released core reset is the partitions' ``rst_n``, so all
five ``clk`` domains leave reset on the same edge. In test mode both
synchronizers are bypassed, and the pins reset the flip-flops directly.

The minimum assertion of either reset is 80 ns, with both clocks running.
This is two ``reg_clk`` periods, so the ``reg_clk`` side samples a reset of
the ``clk`` domain on at least one edge whatever the phase of the clocks. It
is also nine ``clk`` periods (ten at 8.000 ns), far more than the ``clk`` side needs to see the
request level of a reset ``reg_clk`` side fall. Assertion clears every
flip-flop at once, so no pipeline needs clock edges to clear.

The effect of each reset is given in the following table.

====================  ==========================================================
Reset                 Effect
====================  ==========================================================
``rst_n`` alone       Clears the ``clk`` domain: framing, partitions, result
                      FIFOs, frame buffer, stream output (``m_axis_tvalid``
                      low), register file (enables off, references marked not
                      loaded, history-valid flags clear) and the BIST engines.
                      A register request that the port has taken and not yet
                      acknowledged is ended with ``reg_ack`` and
                      ``reg_rdata`` 0, and a write may or may not have been
                      done. An acknowledged request is not carried out
                      again. A request made while the ``clk`` domain is in
                      reset waits until it is released.
``reg_rst_n`` alone   Clears the ``reg_clk`` side of the register port.
                      ``reg_ack`` falls, an outstanding request is cancelled in
                      the ``clk`` domain and its reply is discarded. A request
                      level that stays high through the reset is not taken.
                      New requests wait until the ``clk`` side is idle.
both together         Clear everything.
====================  ==========================================================

Four rules keep the register port consistent across a reset of one side.
The ``clk`` side cancels a request when the synchronized request level
falls before the access is carried out. After its reset, the ``reg_clk``
side takes no request until the synchronized acknowledge from the ``clk``
side has fallen, so an old request can never answer a new one. A core
reset clears the request level at once, because the request flip-flop's
reset is the AND of the register side's two resets, so the ``clk`` side
never finds a level from before its reset. A flip-flop without reset
records whether ``reg_req`` has been low at an edge since the port last
took a request, and during ``reg_rst_n`` whether it has been low at an
edge of that reset, so a level that the host holds through either reset
is never taken a second time.

``rst_n`` marks every reference as not loaded, because an assertion in the
middle of an SRAM write can damage the stored word. A core can then be
enabled only after its reference has been marked loaded again.

``rst_n`` also stops a running BIST. The guard cycles around ``A_BIST_EN``
cannot be kept at an asynchronous assertion, so the content of the macro
under test is undefined afterwards. This is harmless, because the
references are marked not loaded and the history-valid flags are clear.
When ``mbist_mode`` is held high through the release of ``rst_n``, one full
BIST run starts after the release.

6.3 Transfers around a reset
----------------------------

A reset's synchronizer releases the logic on the second edge after the pin
rises, so the logic first samples its inputs at the third edge, or at the
fourth when the pin rises too close to the first. A transfer presented
earlier is treated as one during reset. The outcome at each port is given
in the following table.

======================  ==============  ==================================  ==================================
Port                    Reset           During reset                        First edge after release
======================  ==============  ==================================  ==================================
``sK_axis``             ``rst_n``       bins are ignored, TLAST too         the core waits, discards bins
                                                                            up to and including the first
                                                                            with TLAST, and joins with the
                                                                            next bin
``m_axis``              ``rst_n``       ``m_axis_tvalid`` is low, and a     ``m_axis_tvalid`` stays low until
                                        frame being sent is cut off         the first frame, which follows a
                                        without TLAST                       join and one whole sweep
register port           ``rst_n``       a taken request is ended with       a waiting or new request is
                                        ``reg_ack`` and ``reg_rdata`` 0,    carried out on the register file
                                        an acknowledged one keeps           in its reset state, and an
                                        ``reg_ack`` until ``reg_req``       acknowledged one is not carried
                                        falls, and a new one waits          out again
register port           ``reg_rst_n``   ``reg_ack`` is low, and requests    a request raised during the
                                        are not taken                       reset waits until the ``clk``
                                                                            side's acknowledge has fallen,
                                                                            and is then carried out; a level
                                                                            held through the reset is not
                                                                            taken
partition ``cfg_``      ``rst_n``       ``cfg_ack`` is low                  a request is taken only after
                                                                            ``cfg_req`` has been seen low
``mbist_mode``          ``rst_n``       no effect                           held high, it starts one full
                                                                            BIST run
======================  ==============  ==================================  ==================================

With both resets asserted together, each port behaves as under its own
reset, and a register request raised during the reset waits until both
domains are released and the ``clk`` side is idle.

A request is taken at the ``reg_clk`` edge given in *Ebro-GDM interface*,
section 5, where the port's ``reg_clk`` side leaves idle. ``reg_ack`` is
the upper bit of that side's state, and ``reg_rdata`` is 0 from the moment
``reg_ack`` falls until the next reply, so a core reset that arrives at a
clock edge ends a request whole.
Each reset affects a transfer as follows.

* ``rst_n`` while a taken request is outstanding: ``reg_ack`` rises with
  ``reg_rdata`` 0 at the first ``reg_clk`` edge of the reset, and a write
  may or may not have been done. A read whose reply arrives in the same
  ``reg_clk`` cycle as the assertion can return a mix of its value and 0.
* ``rst_n`` before the edge that takes a request: the request waits, and it
  is carried out after the release on the register file in its reset
  state. An assertion that arrives at that edge gives this outcome or the
  one above, depending on the phase.
* ``rst_n`` while ``reg_ack`` is high: the request level falls at once, and
  ``reg_ack`` and ``reg_rdata`` stay as they are until the host drops
  ``reg_req``. The access is not carried out again, and the register file
  holds its reset values after the release.
* ``reg_rst_n``: ``reg_ack`` is low during the reset. A level that is high
  at every ``reg_clk`` edge of the reset, up to the second edge after the
  pin rises, gets no ``reg_ack`` until ``reg_req`` has fallen and risen
  again. One that was low at such an edge and then raised is carried out
  once. The edge at which the assertion arrives counts as part of the
  reset or not, depending on the phase.
* Both resets: as under ``reg_rst_n``, and the register file holds its reset
  values.

An access that a reset cut may have been done. A host that repeats a
``CORE_DATA`` access, which moves ``CORE_ADDR``, reads ``CORE_ADDR`` first.

7. Clock distribution
=====================

7.1 Structure
-------------

The clock enters at the SW corner and runs as a trunk up the west margin to
the spine, and along the spine to a root point at the die center. From the
root, four branches of equal length reach the partitions' ``clk`` pins on
their spine-facing edges, and the top level's own tree starts there. Trunks
and branches use a non-default rule of double width and double spacing. On
the first outline estimate the trunk is about 2.5 mm long (about 955 um up
the west margin to the spine's center line and 1,500 um along it).
``reg_clk`` has its own small tree in the spine. The routes are given in
*Ebro-GDM floorplan*.

7.2 Budgets
-----------

The clock budgets are given in the following table, at the slow corner.

=============================================  ======================  ==========================================
Item                                           Limit                   Budget
=============================================  ======================  ==========================================
insertion delay, ``clk`` port to any register  5.1 ns                  about 2.0 ns for trunk and branches and
                                                                       2.2 ns inside a partition
skew over all registers of all levels          0.7 ns
SRAM clock lead                                about 1.1 ns            checked at the fast corner too
port registers                                 within 300 ps of the
                                               mean register arrival
=============================================  ======================  ==========================================

The insertion budget of 4.2 ns leaves about 0.9 ns to the 5.1 ns limit. The
top level's own tree is balanced to the partitions' registers, so the top
level's registers also arrive near 4.2 ns.

SRAM clock pins are scheduled earlier than the registers that face them.
The slow Liberty of the macros gives a hold time of about 0.85 ns on
``A_ADDR`` and 1.05 ns on ``A_DIN``, ``A_BM`` and their BIST twins, at sharp
edges. The lead is sized from the data and mask pins, whose 1.05 ns of
hold and the 50 ps of hold uncertainty make about 1.1 ns, so the hold is met
without delay chains. The launching register's clock-to-output delay and the wire
are left as margin, because the hold grows with the clock slew at
``A_CLK`` (1.08 ns at 0.11 ns of slew, 1.11 ns at 0.19 ns). The read path
gains the same 1.1 ns (section 5.3). The write path loses it and keeps
about 6.3 ns of the period after the address setup of at most 0.97 ns.
The lead is reported beside the skew, which covers registers only.

Port budgets count from the mean clock arrival at the registers, so the
insertion delay that the port registers share is not part of a port path.
The port registers therefore sit on the main tree within 300 ps of that
mean.

8. Power grid
=============

8.1 Structure
-------------

Supply enters at five taps per rail on TopMetal2. VDD has three taps on the
north edge and two on the south edge, and VSS the other way round,
staggered. TopMetal2 straps run east-west across the whole die, and
TopMetal1 straps run north-south in the top level's margins, channels and
spine.

Each partition carries its grid on Metal5 and TopMetal1. Its TopMetal1
straps are its supply pins, and each is joined to every TopMetal2 strap
that crosses it. The SRAM supply pins on Metal4 are crossed by Metal5
straps. TopMetal2 lines wider than 5 um keep 5 um of spacing where they run
side by side for more than 50 um (the kit's rule TM2.bR), in straps and
rings too. Strap widths and pitches are given in *Ebro-GDM floorplan*.

8.2 Static IR drop
------------------

Static IR drop must stay within 2% per rail at 1.25 times the peak power.
The drop is proportional to the current, so this is 1.6% at the measured
peak. The drops of the two levels add, and the 1.6% is shared as given in
the following table.

=============  ==============================================  ===============  =================
Level          Path                                            At the peak      At 1.25 x peak
=============  ==============================================  ===============  =================
top level      taps to the partition pins, through the         1.0%             1.25%
               TopMetal2 straps
partition      pins (where TopMetal2 crosses them) to the      0.6%             0.75%
               cells and macros
total                                                          1.6%             2.0%
=============  ==============================================  ===============  =================

The peak is the testbench's sustained run (``+test=workload``), with all
four cores at full rate.

8.3 Current density
-------------------

Supply current density must stay within 60% of the technology LEF's
``DCCURRENTDENSITY`` at 1.25 times the peak, which is the derating for
125 C and 15 years. This is 48% at the measured peak, in every wire and via
of both levels. The limits at the peak are given in the following table,
with the via values read per cut.

====================  ====================  ====================
Layer                 DCCURRENTDENSITY      48% at the peak
====================  ====================  ====================
Metal1                1 mA/um               0.48 mA/um
Metal2 to Metal5      2 mA/um               0.96 mA/um
Via1 to Via4          0.4 mA a cut          0.192 mA a cut
TopVia1               1.4 mA a cut          0.672 mA a cut
TopMetal1             15 mA/um              7.2 mA/um
TopVia2               10 mA a cut           4.8 mA a cut
TopMetal2             16 mA/um              7.68 mA/um
====================  ====================  ====================

The first limits expected are those of Via1 to Via4, at the SRAM pins and
in the partitions' strap stacks, and that of TopVia2 at the taps. A
reference macro that is read in every second cycle draws about 3.8 mA
(71.4 pJ an access at 1.08 V, from its datasheet, an estimate), so its Via4
connections need at least 20 cuts per rail. The die current enters through
TopVia2 at the five taps of each rail, so each tap needs at least its share
of that current divided by 4.8 mA in cuts.

The partitions' TopMetal1 straps carry die current that passes between
TopMetal2 straps through them, as well as the partition's own. The current
density is therefore computed on the top and partition grids solved as one
network.

9. Test
=======

9.1 Scan
--------

All flip-flops are scan flip-flops. They are stitched after placement into
11 chains of about 1,300 flip-flops at most, as given in the following
table. Shift runs at 20 MHz on both clocks, and capture at speed.

======================  ==============  ============
Scan in and out bits    Level           Clock
======================  ==============  ============
1:0                     ``u_core0``     ``clk``
3:2                     ``u_core1``     ``clk``
5:4                     ``u_core2``     ``clk``
7:6                     ``u_core3``     ``clk``
9:8                     top level       ``clk``
10                      top level       ``reg_clk``
======================  ==============  ============

Each chain holds flip-flops of one clock, so no lockup latch is needed. No
chain ends on the first stage of a synchronizer. A chain of 1,300
flip-flops takes 65 us to load at 20 MHz.

9.2 Clock gating
----------------

Every pipeline stage and register bank is clock-gated through
``gdm_clock_gate``, whose test enable is ``scan_en``. The gates are open
during shift, and in capture they follow their functional enables.

Register groups whose value changes rarely while their stage loads often
are gated through ``gdm_change_gate``, which opens only when the stage's
enable is high and the group's input differs from the value that it holds.
In the partition these are the bin sideband in each of its 14 pipeline
stages, the held and summed tags and gratings, and the configuration
command fields. Loading an equal value would leave the group as it is, so
every register holds the same value in every cycle as with the plain gate.

9.3 Memory BIST
---------------

Memory BIST covers all 14 macros through their BIST ports. Each of the five
engines (one in each partition and one for the frame SRAMs) runs March C-
over its macros::

    any(w D); up(r D, w ~D); up(r ~D, w D); down(r D, w ~D); down(r ~D, w D); any(r D)

for each of the eight data backgrounds D of the following table. Bit i of
the word at address a is given.

===============================  ==============================================
Background                       Bit i of D
===============================  ==============================================
solid                            0
checkerboard                     bit i of 0x5555_5555_5555_5555, inverted when
                                 a[0] is 1
column stripes of width w        (i / w) mod 2, for w = 1, 2, 4, 8, 16 and 32
===============================  ==============================================

The March elements write each background D and its complement ~D. A word
and its complement lie at the largest Hamming distance, 64 bits, so every
cell is read at both values, as in the complement-paired maximum-distance
test sequences of *Methods and Means of Generating Controlled Probabilistic
Test Sequences* (main content, second chapter). The six stripe backgrounds
give bit i of a word the six binary digits of i, so any two bits of a word
take opposite values in at least one background, in both orders once the
complement is counted. The checkerboard sets neighbouring words apart, and
the solid background holds the whole array at one value.

The engine issues one read or write in every cycle. The run lengths are
given in the following table, without the few guard cycles at each macro.

=============  ==========================  ============  ============  ==========================
Setting        Backgrounds and elements    512x64        256x64        Whole run
=============  ==========================  ============  ============  ==========================
full           8, March C- (10 per word)   40,960        20,480        450,560 cycles (3.9 ms)
short          checkerboard, any(w D);     2,048         1,024         22,528 cycles (0.2 ms)
               up(r D, w ~D); down(r ~D)
=============  ==========================  ============  ============  ==========================

The short setting covers every address of every macro and serves
simulation runs.

The test access controller runs the engines one after another (core 0 to
3, then the frame buffers), and each engine tests one macro at a time. The
macros' slow-corner datasheets give 71.4 pJ (512x64) and 58.3 pJ (256x64)
an access. All 14 macros at once at 115.2 MHz would draw about 98 mA
(106 mA at 125 MHz),
against about 23 mA for all SRAMs at the functional peak, and the drop at
the macros would exceed the partition's share. One macro at a time draws at
most 7.6 mA (a 512x64 accessed in every cycle, 8.3 mA at 125 MHz), against about 5.4 mA for the
SRAMs of one partition at the functional peak, while the logic around it is
idle. The BIST supply current thus stays near the functional peak.

BIST owns every macro of an engine for the whole run. While an engine is
busy, its owner holds every functional enable (``A_MEN``) of its macros low.
The engine raises a macro's ``A_BIST_EN`` only after at least one cycle of
busy with every enable low, and keeps ``A_BIST_MEN`` low in the cycle before
``A_BIST_EN`` rises and in the cycle after it falls, because the datasheet
allows no access one cycle before and after ``A_BIST_EN`` changes.

BIST starts from ``mbist_mode`` (held high through a reset release, one
full run) or from ``CTRL`` bit 8. A register start is accepted only when
every core is disabled and the design has drained (no bin forwarded to a
core for 64 cycles, alignment and frame buffer empty, no frame being sent).
Bins that a waiting or disabled core discards do not count, and the count
starts at the release of ``rst_n``. A refused start sets ``STATUS`` bit 11.
During BIST the partitions' configuration ports are held off, so
``CORE_DATA`` accesses wait until BIST ends, and the other registers are
served. Each partition's engine, when it ends, clears its core's
history-valid flags and marks its reference not loaded, because the macros
then hold the last March background. ``STATUS`` bits 3:0 therefore clear
one core at a time during the run. ``mbist_done`` and ``mbist_fail`` follow
``STATUS`` bits 9 and 10, and ``BIST_FAIL`` gives the fault of each macro.

10. Sign-off
============

10.1 Sign-off command
---------------------

Sign-off is the installed ``signoff`` command, with the configurations
``signoff/gdm_core.toml`` and ``signoff/ebro_gdm.toml``, each including its
locked limits file. The partition is hardened and signed off first, and it
enters the top level as a macro with its LEF, GDS and Liberty per corner.
The command's checks are given in the following table.

=========  =====================================  ==================================================
Group      Checks                                 What they judge here
=========  =====================================  ==================================================
function   design, bench, coverage, mutants,      every testbench run on the RTL and on the
           gatesim                                synthesized and final netlists, coverage of lines
                                                  and branches, mutants caught
logic      size, equiv, rtl, structure,           cell count against the plan, the final netlist
           crossings, frozen                      against the synthesized one and the RTL, no latch
                                                  or loop, the scheme of every crossing
timing     corners, parasitics, slack, clocks,    setup, hold, recovery and removal in every mode
           electrical, sdc, constrained,          at the slow and fast corners with extracted
           exceptions                             parasitics and 5% OCV, a built tree, port
                                                  registers near the mean arrival, slew,
                                                  capacitance and fanout, port budgets, a reason for
                                                  every exception
layout     placement, macros, grid, routing,      legal placement, macros on the grid, routing,
           antenna, power, ir                     antennas, power on the sustained run, static IR
                                                  drop within 1.0% (top level) and 0.6% (partition)
decks      drc, lvs                               the kit's DRC with no waiver, and LVS
project    lock, rebuilt, levels, goals,          locked limits, the partition's own pass under the
           faults, record                         top level, the sweep time of at most 2,048 cycles
=========  =====================================  ==================================================

The testbench prints the sweep time as ``FIGURE sweep_cycles N``, the mean
number of cycles between output frames in the sustained run.

10.2 Own scripts
----------------

The command times the top level with the partition's Liberty, counts clock
skew over the top level's own registers only, and does not judge current
density. The project's own scripts cover the rest, as given in the
following table.

======================  ==============================================  ==========================
Script                  What it measures                                Limit
======================  ==============================================  ==========================
flat timing             setup and hold across the partition boundary,   no negative slack
                        from both levels' netlists and parasitics, at
                        the slow and fast corners
clock tree              insertion delay and skew over all registers of  5.1 ns, 0.7 ns, about 1.1
                        all levels, the lead of every SRAM clock pin,   ns, 300 ps
                        and the port registers against the mean of
                        both levels (section 7.2)
clock rule              width and spacing of every routed segment of    twice the layer's minimum
                        the trunk and branches, pin tapers listed       width and spacing
                        apart
joined grid             static IR drop and current density of every     1.6% and 48% of
                        wire and via, on the top and partition grids    DCCURRENTDENSITY at the
                        solved as one network per rail and fed at the   peak; at the slow corner
                        ten taps, at the peak and with each SRAM in     2% of 1.08 V at 1.25
                        turn under BIST, and again with the metal and   times the peak
                        via resistances at 125 C
current density         every supply wire and via of each level alone,  48% of DCCURRENTDENSITY at
                        on the sign-off's own IR solution               the peak
TopMetal2 spacing       wide TopMetal2 lines side by side               5 um beyond 50 um
utilization             the partition's cell area over its free row     52% (50% to 54% at the
                        area on the routed layout, and the channels     end of the flow), 25 um
                        between partitions
floorplan and scan      keep-outs, pin sides, macro orientation,        the floorplan's rules
                        chains and routing layers of the placed
                        partition (CI)
scan shift simulation   a pattern shifted through every chain of the    every chain
                        final netlist
reset simulation        four-state simulation of the final netlists     no output unknown
                        after reset
BIST simulation         the short and the full BIST on the final        one macro at a time, no
                        netlists, and injected faults                   fault on clean memory,
                                                                        each fault found
======================  ==============================================  ==========================

The slow-corner case of the joined grid raises each layer's resistance
from the LEF's figure at 27 C to 125 C with the kit's temperature
coefficients (3,400 ppm/K for Metal1, 3,500 for Metal2 to Metal5, 3,700 for
TopMetal1 and 3,800 for TopMetal2, *SG13G2 Process Specification*, section
2.13) and every via's with that of tungsten (about 4,400 ppm/K, a handbook
figure), since the kit gives none for vias. It keeps the typical corner's
currents, because the sign-off's power runs are at the typical corner and
the cells draw less current at 1.08 V. Current density follows the currents
and hardly the resistances, so it is reported for both cases and judged
against the same limit.

The port registers are measured as the port budgets count: each register
at the midpoint of its early and late clock arrival under the constraints'
derates, against the mean of that figure over the registers of both
levels. The BIST case of the joined grid draws each SRAM's datasheet
current for an access in every cycle (7.6 mA for a 512x64, 6.2 mA for a
256x64) while every other instance keeps its current of the functional
peak, which bounds the BIST run from above.

``make signoff`` rebuilds every level from a clean checkout to GDS and runs
the command and these scripts. The design is signed off when one such run
gives SIGNOFF PASS at both levels and the scripts pass. Until then each
miss stands in ``signoff/pending`` with its figure.

10.3 Mutant survivors
---------------------

The sign-off draws mutants in the RTL and counts those that the testbench
catches. The partition's mutants are caught through the top-level
testbench, which sees ``u_core0`` only at the top level's ports. Two
survivors of the partition's draw are caught by the run ``+test=slots``,
which writes the history of core 0 in every cycle around a grating's flight
with ``reg_clk`` following ``clk``, so that the access takes a fixed number
of cycles. It checks the history against the outcomes of section 5.4 and
the longest wait of a write against the six cycles given there. The two
survivors are a request carried out a second time while ``cfg_ack`` is high
and a held write that waits two cycles too long.

Nine further survivors change nothing at the ports under the rules of
*Ebro-GDM interface*, section 2, or show only at a partition port that the
top level reads under a condition that hides them. They are answered by
eight property proofs on copies of the modules that carry the mutants, run by
``make mutant-proofs``. The proofs follow both phases of the clock with the
clock gates' latches, start in reset, and let the inputs change only at a
rising clock edge. Each has a bad case that drops its rule or asks for
more, and that must fail. The proofs are listed in the following table.

==================  ===========================  ==========================  ============================  ==========================
Module              Mutant                       Rule                        Proved                        Bad case (must fail)
==================  ===========================  ==========================  ============================  ==========================
``gdm_core_regs``   the request register is      ``cfg_req`` is low during   every output equals the       without the rule, a
                    never reset                  ``rst_n`` and at the first  original's in every cycle     request rising at the
                                                 edge after its release                                    first edge is taken
``gdm_ref_store``   the held word's valid bit    the bin order of            an odd bin read always finds  without the rule, an odd
                    stuck at 1, or its word      *Ebro-GDM interface*,       its word held and valid       first bin after reset
                    compare stuck at 1           section 2                                                 reads
``gdm_mbist``       ``second`` held at 1         a macro takes the BIST      every output equals the       the data pins asked for
                    outside ``ENTER`` and        data pins only with         original's, the data pins     in every cycle
                    ``RUN``                      ``A_BIST_MEN``              while ``bist_men`` is high
``gdm_mbist``       ``done`` raised in the       none                        with ``gdm_test_ctrl`` and    the partition's
                    cycle after the start                                    the partition's input         ``mbist_done`` asked for
                                                                             registers, every output of    as well
                                                                             the sequencer and every pin
                                                                             of the engine but ``done``
``gdm_ref_store``   ``cfg_read_issued`` also     one done for each access,   what the register block       the store's own done
                    set by writes                and no new access while     takes from the store equals   asked to be equal
                                                 ``cfg_ack`` is high         the original's
                                                 (*Ebro-GDM interface*,
                                                 section 2)
``gdm_reg_port``    the request synchronizer's   ``reg_req`` is low at the   no access is carried out      release 1.3's register
                    first stage is never reset   first ``reg_clk`` edge      twice, a level held through   port, for each of the
                                                 after power-up; the host    ``reg_rst_n`` is not taken,   three properties
                                                 and both resets are free    and every output equals the
                                                 after it                    original's
``gdm_cordic``      the enable of the stage-4    none: loading an unchanged  ``out_side`` and              equality in every cycle,
                    sideband change gate stuck   value leaves the register   ``out_phase`` equal the       and the gate stuck at 0
                    at 1                         as it is                    original's whenever
                                                                             ``out_valid`` is high
gdm_frame_buffer    ``sending`` left out of      BIST idle; the frame        with the stream output idle,  the same without the
                    ``idle``                     buffer's registers as       ``idle`` differs only in the  stream output's idle, and
                                                 outputs of a copy           cycle after a send starts     no difference reachable
                                                                             (k-induction)
==================  ===========================  ==========================  ============================  ==========================

The two mutants of ``gdm_ref_store`` that touch ``word_held`` differ from
the original only in the decision whether an odd bin reads, so the proof
that this decision is always 1 in the original covers both. The
reachability case of the reference store must reach an odd bin read under
the rule, so that its proof is not empty.

The early ``done`` of ``gdm_mbist`` does change the partition's
``mbist_done``, which it raises during the run. The top level's sequencer
reads an engine's ``done`` only while its ``busy`` is low, so no top-level
port shows it. A partition BIST bench (``+test=partition_bist``) therefore
starts the partition's engine at its own ports and checks there that
``mbist_done`` is never high together with ``mbist_busy``, never rises
without a start since ``rst_n``, and never rises sooner after
``mbist_start`` than the run lengths of section 9.3. It catches the mutant.
The sign-off counts that bench for mutants except at a release, where the
mutant stays a survivor of the partition's draw with its proof.

The register port's proof drives the port as written and a copy with the
mutant from one host and one pair of reset pins, and models the top
level's three ``gdm_reset_sync`` with ``test_mode`` low. A step is half a
``clk`` period, and a ``reg_clk`` half period is four or five steps (34.7
to 43.4 ns) at any phase. The host changes ``reg_req`` and the access
words at any ``reg_clk`` edge, whatever ``reg_ack`` and the resets do, so
it may hold a request after ``reg_ack`` for any number of edges, drop it at
any edge and raise the next one at once. Each reset pin falls at any step,
alone or with the other, and rises at any step once it has been low for 19
steps (82.5 ns). ``reg_req`` is low at the first ``reg_clk`` edge after
power-up, because ``low_seen`` and ``req_low`` have no reset. The proof
shows the following properties.

* Every ``access_start`` follows a take of the port with no other
  ``access_start`` in between, and none follows a take that a ``clk``
  domain reset has met.
* The port takes a level of ``reg_req`` once at most, so ``reg_req`` is
  low at a ``reg_clk`` edge between two takes.
* A level that is high at every ``reg_clk`` edge of a register side reset
  is not taken after it.
* The mutant's ``reg_ack``, ``reg_rdata``, ``access_start`` and
  ``access_cancel`` equal the original's at every step, and its access
  words equal the original's when an access starts.

The same proof also passes with reset pulses of one step (4.3 ns), so it
does not rest on the 80 ns minimum. Its reachability case must reach an
access acknowledged and held through ``rst_n`` alone, the same through
``reg_rst_n`` alone, a new access after it, and a level that the port had
not yet taken held through ``reg_rst_n``. Release 1.3's port must fail each
property on its own, and does. The proof does not model metastability or
the skew between two flip-flops that sample the same asynchronous reset,
scan, or stopped clocks, and it does not show that every request is
answered.

11. RTL freeze
==============

The RTL is frozen at commit 2eb44be, with 14 CORDIC iterations. The die
outlines that 52% standard-cell utilization in the partitions gives are
listed in the following table. They stand as goals on ``die_area_um2`` in
the locked limits of each level.

==============  ==============  ===============  ==================
Level           Width (um)      Height (um)      Area (um2)
==============  ==============  ===============  ==================
``gdm_core``    1,391.04        733.32           1,020,078
``ebro_gdm``    2,907.36        1,818.18         5,286,104
==============  ==============  ===============  ==================

Three changes were made to the RTL after the freeze, for the reasons given
in the following table.

========================  ====================================================
Change                    Reason
========================  ====================================================
``gdm_reg_port``: a core  The bench's ``+test=resets`` set ``rst_n`` just after
reset that ends a         the register port took an access and released it
request also lowers the   before the host dropped ``reg_req``. The request
request level at once     level stayed high until then, and the core side,
(it fell only once the    whose request synchronizer resets to 0, took that
host dropped              level for a new request after the release. The
``reg_req``)              ended access was carried out against the reset
                          register file (a read left ``CORE_ADDR`` at 1, and
                          a write landed in bin 0 of core 0). Section 6.2
                          states that such a request is ended and never
                          carried out.
``gdm_align`` and         Release 1.2. The alignment's drops were counted
``gdm_regs``: FRAMING     only as lost frames in DROPS, so a core whose
bits 11:8 flag a head     results run ahead or behind could not be found from
dropped by the oldest-    the registers (*Ebro-GDM interface*, sections 3 and
head rule, per core       4.1). The change is made in the metal layers of the
                          top level's release 1.1 layout, with spare cells
                          (section 12).
``gdm_reg_port``: a       Release 2.0. An access acknowledged just before
request level held        ``rst_n`` was carried out again after the release
through a reset is never  when the host still held ``reg_req``, because the
taken again (section      level stayed high and the core side's request
6.3)                      synchronizer resets to 0. Releases 1.1 to 1.3 asked
                          the host to drop ``reg_req`` a ``reg_clk`` period
                          before releasing ``rst_n``.
========================  ====================================================

From release 2.0 the top level is placed and routed from the RTL in
``rtl/``, as the partition always was. Release 1.2's metal-only change and
the base layers of release 1.1 that it was made on belong to releases 1.2
and 1.3, which build from their own commits. The partition's RTL and
layout are unchanged since release 1.1.

12. Spare cells
===============

Both levels carry clusters of spare cells, so that a later functional
change can be made in the metal layers alone. The clusters are added after
global placement and stay unconnected until a change uses them.

12.1 Cluster contents
---------------------

Every cluster holds the same 17 cells of the kit, as given in the following
table. The gates are the kinds that small patches are made of. The design's
flip-flops are all ``sg13g2_sdfrbpq_1``, with the reset pin on a reset net
or, for those without a reset, on a tie-high cell. One spare flip-flop of
that master therefore serves either kind, and a change chooses by the
connection of its reset pin.

=====================  ========================  =====  =====================================
Kind                   Cell                      Count  Inputs tied to
=====================  ========================  =====  =====================================
NAND2                  ``sg13g2_nand2_1``        1      tie-high
NOR2                   ``sg13g2_nor2_1``         1      tie-low
inverter               ``sg13g2_inv_1``          2      tie-low (an inverter pair)
AND2                   ``sg13g2_and2_1``         1      tie-high
OR2                    ``sg13g2_or2_1``          1      tie-low
XOR2                   ``sg13g2_xor2_1``         1      tie-low
MUX2                   ``sg13g2_mux2_1``         1      tie-low
AOI21                  ``sg13g2_a21oi_1``        1      tie-low
OAI21                  ``sg13g2_o21ai_1``        1      tie-low
buffer, drive 4        ``sg13g2_buf_4``          1      tie-low
delay cell             ``sg13g2_dlygate4sd3_1``  1      tie-low
scan flip-flop         ``sg13g2_sdfrbpq_1``      1      tie-low, reset held (Q known at 0)
tie-high               ``sg13g2_tiehi``          1      (drives 4 inputs)
tie-low                ``sg13g2_tielo``          3      (drive 8, 8 and 8 inputs)
=====================  ========================  =====  =====================================

A tie cell drives at most eight inputs, the kit's fanout limit. The spare
flip-flop's clock, data, scan and reset inputs are tied low, so it is on no
clock tree and in no scan chain, and it holds 0.

12.2 Amount and spread
----------------------

The clusters stand on a staggered grid with a pitch of 160 um (rows 138 um
apart, every other row shifted by half a pitch) over the standard-cell rows
of each level: the partition's logic region, its south strip and its
reference channel, and the top level's spine with the channel between the
frame SRAMs. A grid point is kept where rows lie within half a pitch and
logic lies near. Every point of the rows that is not within 100 um of a
grid cluster gets a cluster of its own at the nearest place. No cluster
stands under an SRAM or in its halo, and clusters keep 5 um from the die's
edges, where the level's pins are. The cells are locked in place, so that
legalization cannot spread a cluster.

The distance that sets the amount is 100 um from every logic cell to its
nearest cluster. The partition's L-shaped logic region, its strip and its
channel need 38 clusters for it, and the spine 46 (figures in
*Ebro-GDM release 1.1*). That is about 3.7% and 4.4% of the placed logic
cells rather than 2%, because a regular grid over narrow regions leaves
its edges to extra clusters, and a smaller cluster would drop a kind of
the mix. Each level holds far more than a change of 50 gates and 8
flip-flops needs, in any partition or in the spine.

The top level's margins hold only port buffers, antenna diodes and the
clock trunk, and get no clusters. Their distance to the nearest cluster
is reported apart.

12.3 Connection and names
-------------------------

Every spare input is tied to a tie cell of its own cluster, and every
output is left open. The gates and tie cells are marked not to be touched,
so that repair neither resizes nor removes them. The flip-flops stay free,
because the clock tree builder stops at a flip-flop that it may not touch.
Every spare instance is named ``spare_c<cluster>_<kind>`` (for example
``spare_c07_inv_1`` and ``spare_c07_tielo_2``). The flow writes the list of
spares of each level with master, place and cluster as ``spares.tsv``,
which is part of the hand-off.

A change connects spares in the metal layers of the routed database and
keeps its base layers, pins and outline. The stage that does so and its
checks are described in *Ebro-GDM integration notes*. A used spare
flip-flop takes its clock from its register's gated clock and joins the
nearest scan chain in the metal layers, so the design keeps full scan.
``spares.tsv`` marks each spare used or free.

Release 1.2 was the first such change. It made FRAMING bits 11:8 with 28
spares of the spine in 11 clusters, four of them flip-flops in scan chain 9
(*Metal-only change of release 1.2*). Release 2.0 builds the top level
from its RTL again, so those bits are ordinary flip-flops in the scan
chains, and every spare of both levels is free.
