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

The main figures are given in the following table.

=============================  ================================================
Item                           Value
=============================  ================================================
Core clock ``clk``             115.2 MHz, constrained at 8.680 ns
Register clock ``reg_clk``     25 MHz (40 ns), asynchronous to ``clk``
Scan shift                     20 MHz (50 ns) on both clocks
Sweep                          2,048 bins, 16 bins per grating, 128 gratings
Throughput                     one bin per core per cycle, one frame every
                               2,048 cycles
Partition                      about 17,000 cells and 3 SRAMs, four instances
Top level                      about 12,000 cells of its own and 2 SRAMs
Sizing parameter               ``CORDIC_ITERATIONS``, 10 to 14, planned 12
=============================  ================================================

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
