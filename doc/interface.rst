.. ============================================================================
.. interface.rst : ports, registers and transfer rules of Ebro-GDM
.. ============================================================================

========================
Ebro-GDM interface
========================

1. Top-level ports
==================

The ports of ``ebro_gdm`` are listed in the following table. All
interfaces but the register port are timed by ``clk``.

=====================  =====  ======  ====================================
Port                   Dir    Width   Description
=====================  =====  ======  ====================================
``clk``                in     1       core clock, 115.2 MHz (125 MHz grade)
``rst_n``              in     1       core reset, asynchronous, active low
``reg_clk``            in     1       register clock, 25 MHz
``reg_rst_n``          in     1       register reset, asynchronous, low
``sK_axis_tdata``      in     32      bin of core K (I 15:0, Q 31:16)
``sK_axis_tvalid``     in     1       bin valid, core K
``sK_axis_tlast``      in     1       last bin of a sweep (bin 2,047)
``m_axis_tdata``       out    64      frame word
``m_axis_tvalid``      out    1       frame word valid
``m_axis_tlast``       out    1       last word of a frame (word 255)
``m_axis_tready``      in     1       sink ready
``reg_req``            in     1       register request
``reg_we``             in     1       write (1) or read (0)
``reg_addr``           in     8       register number
``reg_wdata``          in     32      write data
``reg_ack``            out    1       acknowledge
``reg_rdata``          out    32      read data, valid while ``reg_ack``
``test_mode``          in     1       scan test mode
``scan_en``            in     1       scan shift enable
``scan_in``            in     11      scan chain inputs
``scan_out``           out    11      scan chain outputs
``mbist_mode``         in     1       run memory BIST after reset release
``mbist_done``         out    1       BIST finished
``mbist_fail``         out    1       BIST found a fault
=====================  =====  ======  ====================================

K is 0 to 3. The bin inputs have no TREADY: a bin is taken in every cycle
in which TVALID is high.

2. Partition ports
==================

The ports of ``gdm_core`` are listed in the following table. Every input is
registered at the partition edge and every output comes from a register.

=====================  =====  ======  ====================================
Port                   Dir    Width   Description
=====================  =====  ======  ====================================
``clk``                in     1       core clock
``rst_n``              in     1       synchronized core reset
``test_mode``          in     1       scan test mode
``scan_en``            in     1       scan shift enable
``scan_in``            in     2       scan chain inputs
``scan_out``           out    2       scan chain outputs
``bin_valid``          in     1       bin valid
``bin_data``           in     32      bin (I 15:0, Q 31:16)
``bin_index``          in     11      bin number in the sweep, 0 to 2,047
``bin_tag``            in     8       sweep tag
``bin_abort``          in     1       with ``bin_valid``: the sweep is
                                      damaged, drop the gate of this bin
``res_valid``          out    1       result valid, one cycle
``res_grating``        out    7       grating index
``res_tag``            out    8       sweep tag
``res_phase``          out    32      tracked phase
``res_slope``          out    20      slope
``res_seed``           out    1       the result seeded the history
``cfg_enable``         in     1       core enable (level)
``cfg_ref_loaded``     out    1       the reference is marked loaded
``cfg_req``            in     1       configuration request (level)
``cfg_we``             in     1       write (1) or read (0)
``cfg_addr``           in     13      address in the core's window
``cfg_wdata``          in     32      write data
``cfg_ack``            out    1       acknowledge (level)
``cfg_rdata``          out    32      read data, valid while ``cfg_ack``
``mbist_start``        in     1       start the BIST engine (one cycle)
``mbist_short``        in     1       short setting, taken with the start
``mbist_busy``         out    1       the engine owns the macros
``mbist_done``         out    1       the last run has ended
``mbist_fail``         out    3       fault found, per macro: ref0, ref1,
                                      hist
=====================  =====  ======  ====================================

The configuration port uses a four-phase handshake. The requester raises
``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable, the
partition raises ``cfg_ack`` when the access is done, the requester drops
``cfg_req``, and the partition drops ``cfg_ack``. After ``rst_n`` the
partition takes a request only once it has seen ``cfg_req`` low.

Each request is carried out once. ``cfg_ack`` falls after ``cfg_req`` has
been seen low, and only then can a new request be taken. The top level
drives ``cfg_req`` from a register of the same reset, so ``cfg_req`` is low
while ``rst_n`` is low and at the first edge after its release.

The partition receives the bins of a sweep in order, as the top level
forwards them (section 3). Every bin taken while the core is enabled and
BIST is idle is bin 0 of a sweep or the bin after the one taken before it.
A sweep that ends early (``bin_abort``, a disable, ``rst_n`` or BIST) is
followed by bin 0 of a new sweep, so an odd bin always comes right after
its even partner.

The core window (``cfg_addr``) is mapped as in the following table.

=================  =====  ==================================================
Address            Acc    Content
=================  =====  ==================================================
0x0000 to 0x07FF   RW     reference of bin n = address (I 15:0, Q 31:16)
0x0800 to 0x09FF   RW     history: grating = address bits 8:2, word = bit 1,
                          half = bit 0 (0 is bits 31:0)
0x1000             RW     CORE_CTRL: bit 0 reference loaded (write 1 marks
                          it loaded, 0 marks it not loaded)
0x1001             RO     CORE_STATUS: bit 0 reference loaded, bit 1
                          enabled, bits 15:8 seeded gratings / 2 (count of
                          set history-valid flags, bits 7:1)
other              RO     reads 0, writes are ignored and acknowledged
=================  =====  ==================================================

A write of history word 0 of a grating also sets its history-valid flag.

3. Input framing and sweep tags
===============================

Each bin port counts the bins of its stream. A core is either in step
(forwarding bins with their index and tag) or waiting for a sweep
boundary.

* After ``rst_n``, and whenever its core is disabled or its enable is set,
  a core waits. It discards bins until it receives a bin with TLAST, and
  joins with the next bin.
* A core that joins takes the sweep tag of the lowest-numbered core in
  step, plus one if that core's bin count is 1,024 or more (it has not yet
  passed the boundary). With no core in step it takes the last tag issued
  plus one. A tag is issued when bin 0 of a sweep is forwarded with it.
  ``rst_n`` sets the last tag issued to 0, so the first sweep after it has
  tag 1. Cores that join in the same cycle take the same tag.
* TLAST on a bin other than bin 2,047 (early TLAST), or bin 2,047 without
  TLAST (missing TLAST), is a framing error. The bin is forwarded with
  ``bin_abort``, the core's error bit is set (register FRAMING) and the core
  waits for the next TLAST. An early TLAST loses the damaged sweep, and
  also the next one where the source starts a new sweep right after it. A
  missing TLAST loses the damaged sweep and the next one.
* The four streams may be skewed by up to 32 cycles against each other.

The result FIFOs of the alignment hold four results per core. A group of
four heads with equal tag and grating is passed on. Otherwise the head that
is oldest (by tag, then grating) is dropped, and the alignment drop bit of
its core is set in register FRAMING (bits 11:8). Where several heads are
equally old, each of them is dropped in the same cycle and each of their
cores' bits is set. Two other losses leave these bits alone: a result that
arrives at a full FIFO pushes out the FIFO's oldest entry, and once every
core is disabled and no bin has been forwarded for 64 cycles, heads that
can no longer meet their partners are flushed.

A core that is disabled while its FIFO holds results keeps them. Its heads
still take part in the alignment, so they can be passed on or dropped, and
a drop sets its bit as above. Once its FIFO is empty, no group is complete,
and the other FIFOs wait until the flush.

4. Registers
============

Registers are 32 bits wide and addressed by number (``reg_addr``). The
register map is given in the following table. Unused bits read 0.

=======  ============  ====  ================================================
Number   Name          Acc   Content
=======  ============  ====  ================================================
0x00     ID            RO    0x4744_4D01
0x01     CTRL          RW    bits 3:0 core enable (a 1 is refused for a core
                             whose reference is not loaded and for every
                             core while BIST runs, and the bit is cleared
                             when the reference is marked not loaded);
                             bit 8 BIST start (write 1, reads 0, section 7);
                             bit 9 BIST short setting
0x02     STATUS        RO    bits 3:0 reference loaded; bits 7:4 core in
                             step; bit 8 BIST busy; bit 9 BIST done; bit 10
                             BIST fail; bit 11 BIST start refused (cleared by
                             the next accepted start); bit 12 drained
0x03     BIST_FAIL     RO    bits 13:0 fault per macro: 3k to 3k+2 are ref0,
                             ref1 and hist of core k, 12 and 13 the frames
0x04     FRAMING       W1C   bits 3:0 early TLAST, bits 7:4 missing TLAST,
                             bits 11:8 alignment drop, per core, sticky
0x05     FRAMES        RO    frames sent, modulo 2^32
0x06     DROPS         RO    frames dropped (incomplete or overrun)
0x08     CORE_ADDR     RW    bits 14:13 core, bits 12:0 address in its window;
                             after every CORE_DATA access bits 12:0
                             increment and wrap from 0x1FFF to 0x0000, and
                             the core field stays
0x09     CORE_DATA     RW    reads or writes the core location at CORE_ADDR;
                             the acknowledge waits for the partition
other                  RO    reads 0, writes are ignored
=======  ============  ====  ================================================

Each frame that is not sent is counted once in DROPS: when its grating 127
is passed on (section 3), or one cycle later for a complete frame that
finds the previous frame still being read (*Ebro-GDM design specification*,
section 5.6). A frame that never gets to grating 127 is counted when a
group of another tag is passed on or the BIST engine of the frame buffers
starts (the last engine of a run, section 7).

4.1 Register FRAMING
--------------------

Bit k of each field of FRAMING belongs to core k. A bit is set in the
cycle after its event and stays set until it is cleared by a write of 1 to
it or by ``rst_n``. The cases where a set and another request meet are
given in the following table.

================================  ============================================
Case                              Outcome
================================  ============================================
write of 1 in the cycle of an     the bit is set: a new event or drop wins
event or drop on the same bit     over the clear
write of 1 to one bit, event on   the written bit is cleared and the other is
another bit in the same cycle     set
drops of several cores in one     every dropped core's bit 8+k is set
cycle
flush of the result FIFOs         bits 11:8 are not set, and no bit changes
result pushed out of a full FIFO  bits 11:8 are not set
``rst_n`` alone                   every bit reads 0 from the first access
                                  after the release
``reg_rst_n`` alone               the bits keep their values; a write to
                                  FRAMING that the reset cancelled is not
                                  carried out, and one already carried out
                                  stays done
BIST                              the bits keep their values, and FRAMING is
                                  read and written while BIST runs; BIST
                                  starts only when the alignment is empty, so
                                  no drop occurs during it
core disabled with results in     its heads can still be dropped and set its
its FIFO                          bit (section 3)
================================  ============================================

The register file takes one access at a time, so a read and a write of
FRAMING never meet. A read returns the value from before the cycle in which
the access is carried out, so an event in that cycle is seen by the next
read.

5. Register port
================

The register port uses a four-phase handshake on ``reg_clk``: the host
raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable,
``reg_ack`` rises when the access is done (``reg_rdata`` is valid while it
is high), the host drops ``reg_req`` and ``reg_ack`` falls. The host raises
the next request only after ``reg_ack`` has fallen. The port takes a
request only when ``reg_req`` has been low at a ``reg_clk`` edge since the
last request that it took, so a request level that the host still holds
after a reset is never carried out a second time. ``reg_rdata`` is 0 while
``reg_ack`` is low.

A request is taken at the first ``reg_clk`` edge at which ``reg_req`` is
high, from the edge given in the following table. Edges are counted from
the edge at which ``reg_ack`` fell (edge 0), or from the rise of a reset
pin (the first edge after it is edge 1).

==========================================  ==================================
Event                                       First edge that takes a request
==========================================  ==================================
``reg_ack`` falls at edge 0                 edge 3
``rst_n`` rises                             edge 3, or edge 4 when the pin
                                            rises close to edge 1
``reg_rst_n``, or both resets, rise         edge 5, or edge 6 when the pin
                                            rises close to edge 1
==========================================  ==================================

The counts hold with ``reg_clk`` at 25 MHz or slower and ``clk`` at
115.2 MHz or 125 MHz. The outcome of a transfer that a reset meets is given
in *Ebro-GDM design specification*, section 6.3.

6. Resets
=========

Both resets are asserted asynchronously and released through a
synchronizer. The minimum assertion of either reset is 80 ns (two
``reg_clk`` periods, nine ``clk`` periods at 115.2 MHz and ten at
125 MHz).

* ``rst_n`` alone clears the ``clk`` domain: framing, partitions, result
  FIFOs, frame buffer, stream output (``m_axis_tvalid`` low), register file
  (enables off, reference marked not loaded, history-valid flags clear).
  A register request that the port has taken and not yet acknowledged is
  ended with ``reg_ack`` and ``reg_rdata`` 0, and a write may or may not
  have been done. An acknowledged request keeps ``reg_ack`` and
  ``reg_rdata`` until the host drops ``reg_req``, and is not carried out
  again. A request that is not yet taken (section 5) when ``rst_n`` is
  asserted, or that is made during the reset, waits until the ``clk``
  domain is released. The edge at which the assertion arrives counts as
  part of the reset or not, depending on the phase.
* ``reg_rst_n`` alone clears the ``reg_clk`` side of the register port.
  ``reg_ack`` falls, an outstanding request is cancelled in the ``clk``
  domain and its reply is discarded. A write that has started may or may
  not be done, and a request held back by BIST is dropped only if BIST is
  still running when the cancel reaches the ``clk`` domain. A request level
  that stays high through the reset is not taken: the host drops
  ``reg_req`` and raises it again for a new access. A request raised during
  the reset waits until the ``clk`` side's acknowledge has fallen, and is
  then carried out.
* Both together clear everything, and a register request behaves as under
  ``reg_rst_n``.

Both resets are asserted at power-up, and the host holds ``reg_req`` low
until they are released, since a level that is high throughout the
power-up reset may be taken. An access that a reset cut may have been
done, so a host that repeats a ``CORE_DATA`` access reads ``CORE_ADDR``
first.

7. Memory BIST
==============

BIST starts from ``mbist_mode`` (held high through a reset release: one
full run) or from CTRL bit 8. A register start is accepted only when every
core is disabled and the design has drained (no bin forwarded to a core for
64 cycles, alignment and frame buffer empty, no frame being sent). Bins
that a waiting or disabled core discards do not count, and the count starts
at the release of ``rst_n``. The frame buffer counts as empty while it
holds a partly written frame, and that frame is counted in DROPS (section
4). A start is judged with the enables that its own write leaves, so it is
refused when that write enables a core. A refused start sets STATUS bit 11.
During BIST, CORE_DATA accesses wait until BIST ends; other registers are
served. The engines run one after another (core 0 to 3, then the frame
buffers), one macro at a time. Each partition's engine, when it ends,
clears its core's history-valid flags and marks its reference not loaded,
so STATUS bits 3:0 clear one core at a time during the run.
