.. ============================================================================
.. integration.rst : notes for chip integration of Ebro-GDM
.. ============================================================================

==============================
Ebro-GDM integration notes
==============================

1. Design
=========

Ebro-GDM is the four-core grating phase demodulator of the shape-sensing
interrogator. It takes one 32-bit complex bin per fiber core in every cycle
of the 115.2 MHz core clock ``clk`` and sends one frame of 256 64-bit words
for every sweep of 2,048 bins. It is configured through a request and
acknowledge register port on its own 25 MHz clock ``reg_clk``. The block is
delivered as one hard macro in IHP SG13G2, which contains four copies of
the partition ``gdm_core`` and 14 SRAMs. Its ports, registers and transfer
rules are given in *Ebro-GDM interface*, and its function in *Ebro-GDM
design specification*.

2. Hand-off views
=================

The views of the following table are built by ``make`` from the final
databases of both levels.

==========  ==================================================  ================================
View        Contents                                            Corners or modes
==========  ==================================================  ================================
GDS         the merged layout of the top level, with the four   one
            partitions and the 14 SRAMs
LEF         the abstract of the block: outline, pins, supply    one
            taps and obstructions
Liberty     timing of the block's ports, with the clock         slow_1p08V_125C, typ_1p20V_25C,
            latency to the port registers                       fast_1p32V_m40C
netlist     the final netlists of ``ebro_gdm`` and              one for each level
            ``gdm_core``, with scan
SPEF        parasitics of the final layout of each level        maximum RC (slow), nominal
                                                                (typical), minimum RC (fast)
SDC         the block's constraints                             ``func``, ``scan_shift``,
                                                                ``scan_capture``, ``mbist``
reports     timing, IR drop and current density of both levels  as run
==========  ==================================================  ================================

The block's supply straps use TopMetal2 over the whole die, so chip wiring
does not cross the block. Signal pins are on TopMetal1 or below, at the
edges given in section 3.

3. Ports and timing budgets
===========================

Every interface but the register port is timed by ``clk``. The budgets of
the following table are input and output delays outside the block, counted
from the mean clock arrival at the block's port registers. The hold side of
every budget is 0 ns, so data may change from the clock edge on. The block
is timed with every port driven by sg13g2_buf_2 and loaded with 20 fF.

============  ==================================  ===========  ========  ======================  ==============
Interface     Ports                               Clock        Edge      func                    scan_shift
============  ==================================  ===========  ========  ======================  ==============
bins          ``sK_axis_tdata``,                  ``clk``      west      3.906 ns input (45%)    22.5 ns
              ``sK_axis_tvalid``,
              ``sK_axis_tlast``
stream out    ``m_axis_tdata``,                   ``clk``      east      3.472 ns output (40%)   20.0 ns
              ``m_axis_tvalid``,
              ``m_axis_tlast``
stream ready  ``m_axis_tready``                   ``clk``      east      3.472 ns input (40%)    20.0 ns
register in   ``reg_req``, ``reg_we``,            ``reg_clk``  south     20.0 ns input (50%)     25.0 ns
              ``reg_addr``, ``reg_wdata``
register out  ``reg_ack``, ``reg_rdata``          ``reg_clk``  south     20.0 ns output (50%)    25.0 ns
test          ``test_mode``, ``scan_en``,         ``clk``      south,    as the block's SDC      as the block's
              ``scan_in``, ``scan_out``,                       west end  states                  SDC states
              ``mbist_mode``, ``mbist_done``,
              ``mbist_fail``
============  ==================================  ===========  ========  ======================  ==============

The port registers sit within 300 ps of the mean register arrival, which is
about 4.2 ns after the ``clk`` pin at the slow corner and at most 5.1 ns.
The chip's registers that face the block must be clocked at that mean
arrival, which the Liberty views give as the latency of each port's clock.

The bin inputs have no TREADY, so a bin is taken in every cycle with TVALID
high. The four bin streams may be skewed by up to 32 cycles against each
other. The register port's inputs must stay stable while ``reg_req`` is
high, and the host raises the next request only after ``reg_ack`` has
fallen.

4. Clocks
=========

``clk`` enters at the southwest corner, and ``rst_n``, ``reg_clk`` and
``reg_rst_n`` lie on the south edge next to it. Inside the block ``clk``
runs as a trunk up the west margin and along the spine to a root at the die
center, with double width and spacing, and branches from there to the four
partitions and the top level's tree. The insertion delay to any register is
at most 5.1 ns and the skew over all registers 0.7 ns, at the slow corner.
``reg_clk`` has its own small tree and is asynchronous to ``clk``.

In the scan modes both clocks come from the tester. Scan shift runs at
20 MHz (50 ns) on both clocks, and scan capture and BIST at the functional
periods.

5. Supply
=========

Supply enters at five taps per rail on TopMetal2. VDD has three taps on the
north edge and two on the south edge, and VSS the other way round,
staggered. The taps and the straps behind them are given in the LEF and in
*Ebro-GDM floorplan*. The chip's grid must reach every tap, and its wires
and vias at the taps carry the block's whole current.

The block's own static IR drop is within 2% per rail at 1.25 times its peak
power, which is 1.6% at the peak, from the taps down. The drop of the
chip's grid up to the taps comes on top of it. The peak power is the
figure of the block's sustained run in its power report.

6. Reset sequence
=================

Both resets are asserted asynchronously and released inside the block
through synchronizers. The host resets the block as follows.

#. With both clocks running, assert ``rst_n`` and ``reg_rst_n`` low for at
   least 80 ns.
#. Release both. The register port takes requests at once, and one made
   before the ``clk`` domain is released waits for it.
#. Keep ``mbist_mode`` low, unless a BIST run is wanted (section 7).

After the reset every core is disabled, every reference is marked not
loaded, the history-valid flags are clear and ``m_axis_tvalid`` is low.
The SRAMs keep their content, but a reset during a write can damage a
reference word, so the host writes every reference again before marking it
loaded. Either reset can also be asserted alone, with the effects given in
*Ebro-GDM design specification*, section 6.2. A reset while a frame is being
sent cuts the frame off without TLAST, so the sink discards a frame that
has not ended with TLAST. In test mode (``test_mode`` high) the
synchronizers are bypassed, and the reset pins act on the flip-flops
directly.

7. BIST sequence
================

Memory BIST tests all 14 SRAMs with March C- over eight data backgrounds,
one macro at a time. A full run takes about 450,560 cycles (3.9 ms at
115.2 MHz). At power-up the host holds ``mbist_mode`` high through the
release of ``rst_n``. One full run then starts, ``mbist_done`` rises at its
end and ``mbist_fail`` is high if any macro failed.

In operation the host starts BIST through the registers as given in the
following table.

=====  ==================================================  ============================================
Step   Action                                              Check
=====  ==================================================  ============================================
1      write ``CTRL`` with bits 3:0 at 0                   every core disabled
2      read ``STATUS`` until bit 12 is set                 the design has drained
3      write ``CTRL`` with bit 8 set (and bit 9 for the    ``STATUS`` bit 11 clear, else the start was
       short setting)                                      refused
4      read ``STATUS`` until bit 9 is set                  bit 10 clear, else ``BIST_FAIL`` gives the
                                                           macro
5      load and mark every reference again (section 8)     ``STATUS`` bits 3:0
=====  ==================================================  ============================================

During BIST, ``CORE_DATA`` accesses wait until the run ends, and the other
registers are served. The end of BIST marks every reference as not loaded,
because the SRAMs then hold the last test pattern.

8. Register programming sequence
================================

After every reset and every BIST run, the host loads the four references,
marks them loaded, enables the cores and reads frames. The register writes
are given in the following table, with steps 1 to 4 repeated for each core
k = 0 to 3.

=====  ==============  ==============================  ==============================================
Step   Register        Value                           Effect
=====  ==============  ==============================  ==============================================
1      ``CORE_ADDR``   0x0000 + 0x2000 x k             points at bin 0 of core k
2      ``CORE_DATA``   bin n (I 15:0, Q 31:16), 2,048  writes the reference, and the address
                       writes for n = 0 to 2,047       increments after each access
3      ``CORE_ADDR``   0x1000 + 0x2000 x k             points at ``CORE_CTRL`` of core k
4      ``CORE_DATA``   0x0000_0001                     marks the reference of core k loaded
5      ``STATUS``      read                            bits 3:0 show the loaded references
6      ``CTRL``        0x0000_000F                     enables the four cores, and a bit of a core
                                                       whose reference is not loaded is refused and
                                                       reads 0
7      ``STATUS``      read                            bits 7:4 show the cores in step, each after
                                                       its next TLAST
=====  ==============  ==============================  ==============================================

The first frame after an enable has every seed flag set (word 2g+1, bits
11:8), and its tracked phases start from the intercepts of that sweep.
Frames from the second on carry phases tracked across sweeps. Each frame is
256 words in grating order with TLAST on word 255, as laid out in *Ebro-GDM
design specification*, section 3.7. A sink that takes each frame within one
sweep (2,048 cycles) causes no drop. ``FRAMES`` counts the frames sent,
``DROPS`` the frames dropped, and ``FRAMING`` records early and missing
TLAST per core until it is written with ones.

A reference can be rewritten while its core runs, and a new value is used
from the next read of its word. To change a reference cleanly, the host
disables the core, writes the reference, and enables the core again, which
seeds every grating afresh.
