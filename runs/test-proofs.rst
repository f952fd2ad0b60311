.. ============================================================================
.. test-proofs.rst : BIST, scan and reset simulations on final netlists
.. ============================================================================

=====================================
Test proofs on the final netlists
=====================================

1. Runs
=======

The memory BIST, the scan shift and the reset were simulated on the final
netlists of both levels, with the top level's netlist and four instances of
the partition's netlist. The partition's netlist is that of run
final-gdm_core-1 (*Clock tree, routing and sign-off of the partition*). The
top level was rebuilt twice after route-ebro_gdm-7 while these runs were
made, with only the supply grid and the clock balance changed. The figures
below are those of the second rebuild. The first gave the same cycles,
chains and results, before the runs with the testbench's SRAM models
existed. The files are given in the following table.

===================================  ================================  ===========================
Netlist                              MD5                               Flow run
===================================  ================================  ===========================
``build/gdm_core/final/gdm_core.v``  f46853aa0c5c447821fa269596ddc0f5  final-gdm_core-1
``build/ebro_gdm/final/ebro_gdm.v``  df3cba090c6f08fa2a1af04927928869  second rebuild after
                                                                       route-ebro_gdm-7
``build/ebro_gdm/final/ebro_gdm.v``  d0adbcad0b31e51506a2cd6475f46d4e  first rebuild after
                                                                       route-ebro_gdm-7
===================================  ================================  ===========================

Every run used the simulator in four states with the kit's Verilog cell
models, without timing, and the kit's functional SRAM models except where
the testbench's SRAM models with injected faults are named. Every flip-flop
starts unknown. The netlists are named by the flow's make variables, so
``make test-proofs`` repeats the runs on the next layout. Each run writes
the MD5 of the netlists it read beside its log in ``build/proofs``. The
results are given in the following table. Run times include compilation,
with 4 threads, on a machine shared with a sign-off run.

==========================  ==============================================  ========  ======
Proof (make target)         Figure                                          Time (s)  Result
==========================  ==============================================  ========  ======
BIST, short setting         14 of 14 macros, ``mbist_done`` after 22,614    3.2       pass
(``proof-bist``)            cycles, ``BIST_FAIL`` 0
BIST, full setting          14 of 14 macros, ``mbist_done`` after 450,639   35.9      pass
(``proof-bist``)            cycles, ``BIST_FAIL`` 0
BIST, stuck read bits       14 runs, each fault reported in its own bit     2.8-3.8   pass
(``proof-bist-faults``)                                                     each
BIST, faults in the arrays  2 clean runs and 6 faults, each fault reported  2.4-39.2  pass
(``proof-bist-array``)      in its own bit                                  each
scan shift, partition       2 chains of 1,165 flip-flops                    0.5       pass
(``proof-scan``)
scan shift, top level       11 chains, 12,009 flip-flops                    1.5       pass
(``proof-scan``)
reset (``proof-xcheck``)    ``scan_out[10:0]`` unknown in 200 of 200        0.3       FAIL
                            cycles, other control outputs known
==========================  ==============================================  ========  ======

``make test-proofs`` took 273 s and ended with ``test proofs failed:
proof-xcheck``.

2. Memory BIST
==============

The testbench drives only the top level's ports. The short setting is
started as *Ebro-GDM integration notes*, section 7, gives: ``CTRL`` is
written 0, ``STATUS`` is read until the design has drained, and ``CTRL`` is
written 0x300. The full setting is started by ``mbist_mode`` held high
through the release of ``rst_n``. The run ends at the rise of ``mbist_done``,
after which ``STATUS`` and ``BIST_FAIL`` are read. A monitor is bound into
every SRAM macro. It counts the BIST reads and writes and the addresses
they reach, and checks that ``A_MEN`` is low while ``A_BIST_EN`` is high,
that ``A_BIST_MEN`` is low in the first and last cycle of ``A_BIST_EN``,
that ``A_DLY`` is high and ``A_BIST_BM`` all ones, and that no two macros
have ``A_BIST_EN`` high at once.

The engines are given in the following table, in cycles of ``clk`` from
the register request (short) or the release of ``rst_n`` (full). The
specification's run lengths, which leave out the guard cycles, are 22,528
and 450,560 cycles.

========  ======  ===================  =======  ===================  =======  ==========  ======
Engine    Macros  Short: from, to      Cycles   Full: from, to       Cycles   BIST_FAIL   Result
========  ======  ===================  =======  ===================  =======  ==========  ======
core 0    3       15, 5,143            5,128    9, 102,417           102,408  000         pass
core 1    3       5,151, 10,279        5,128    102,425, 204,833     102,408  000         pass
core 2    3       10,287, 15,415       5,128    204,841, 307,249     102,408  000         pass
core 3    3       15,423, 20,551       5,128    307,257, 409,665     102,408  000         pass
frames    2       20,558, 22,611       2,053    409,672, 450,637     40,965   00          pass
========  ======  ===================  =======  ===================  =======  ==========  ======

Every macro was visited once, in the order of its ``BIST_FAIL`` bit, and
each held ``A_BIST_EN`` for its accesses plus two cycles. The accesses seen
at each macro type are given in the following table. Every address was
written and read in both settings.

========  =========  ==============  ==============  ======================
Macro     Instances  Short: writes,  Full: writes,   ``A_BIST_EN`` cycles
                     reads           reads           (short, full)
========  =========  ==============  ==============  ======================
512x64    8          1,024, 1,024    20,480, 20,480  2,050, 40,962
256x64    6          512, 512        10,240, 10,240  1,026, 20,482
========  =========  ==============  ==============  ======================

``proof-bist-faults`` holds one bit of ``A_DOUT`` of one macro at 0 or 1
(plusargs ``+stuck_macro``, ``+stuck_bit`` and ``+stuck_value``) and
expects exactly that macro's bit in ``BIST_FAIL`` and ``mbist_fail`` high.
All 14 macros, both types, were found in the short setting.

``proof-bist-array`` replaces the kit's SRAM models by the testbench's
models, which take faults inside the array by plusarg
(``+sram_faultN``) and flag a functional access next to a change of
``A_BIST_EN``. Both settings passed clean with these models. The faults and
their outcome are given in the following table.

========  =============================  ====================================  ==========  =========
Setting   Macro (type)                   Fault                                 BIST_FAIL   Result
========  =============================  ====================================  ==========  =========
short     core 0 ``u_ref0`` (512x64)     word 17 bit 5 stuck at 1              0x0001      found
short     core 1 ``u_hist`` (256x64)     word 200 bit 63 stuck at 0            0x0020      found
short     ``u_frame1`` (256x64)          word 255 bit 0 stuck at 1             0x2000      found
full      core 2 ``u_ref1`` (512x64)     word 40 bit 3 rising sets word 300    0x0080      found
                                         bit 3 to 1
full      core 3 ``u_hist`` (256x64)     word 250 bit 33 falling sets word 3   0x0800      found
                                         bit 34 to 1
full      ``u_frame0`` (256x64)          word 200 bit 10 falling sets word 20  0x1000      found
                                         bit 11 to 0
========  =============================  ====================================  ==========  =========

Each fault was found in its own macro's bit alone, with ``mbist_fail`` high
and every macro still visited once.

The same runs with cell models written from the kit's typical Liberty and
the clock gate's own model (``PROOF_CELLS="build/own-checks/scan/cells.v
tb/sg13g2_slgcp_1_model.v"``) gave the same cycles and results, in 3.6 s
and 7.6 s.

3. Scan chains
==============

``scripts/scan_chains.py`` traced every chain through both netlists and
held the traced lengths to the flow's chain reports. A pattern was then
shifted through every chain at 20 MHz on both clocks, with ``test_mode``
and ``scan_en`` high, from unknown flip-flops. The chains are given in the
following table. Each runs from ``scan_in[k]`` to ``scan_out[k]`` without
inversion, and chains 0 to 7 pass 28 flip-flops of the top level before
they enter the partition.

=====  ===========  ===================================  =====  =========  ======  ========  ==========
Chain  Clock        Order                                Top    Partition  Total   Compared  Mismatched
=====  ===========  ===================================  =====  =========  ======  ========  ==========
0      ``clk``      top, ``u_core0`` chain 0             28     1,165      1,193   258       0
1      ``clk``      top, ``u_core0`` chain 1             28     1,165      1,193   258       0
2      ``clk``      top, ``u_core1`` chain 0             28     1,165      1,193   258       0
3      ``clk``      top, ``u_core1`` chain 1             28     1,165      1,193   258       0
4      ``clk``      top, ``u_core2`` chain 0             28     1,165      1,193   258       0
5      ``clk``      top, ``u_core2`` chain 1             28     1,165      1,193   258       0
6      ``clk``      top, ``u_core3`` chain 0             28     1,165      1,193   258       0
7      ``clk``      top, ``u_core3`` chain 1             28     1,165      1,193   258       0
8      ``clk``      top                                  1,191  --         1,191   260       0
9      ``clk``      top                                  1,191  --         1,191   260       0
10     ``reg_clk``  top (register port)                  83     --         83      1,368     0
=====  ===========  ===================================  =====  =========  ======  ========  ==========

The chains hold all 12,009 scan flip-flops, 2,689 of the top level and
2,330 in each partition, each on one chain. The flow's reports give 1,165
for both chains of the partition and 1,191, 1,191 and 83 for the top
level's own chains, as traced. The partition was also shifted alone, with
the same result on its two chains.

The own check ``own-scan-shift`` runs the same testbench, two-state, on the
netlists that the sign-off exports from the final DEF of each level, so it
reads the layout of the last sign-off and not a later rebuild. On
route-ebro_gdm-7 and final-gdm_core-1 those exports differed from the
flow's netlists only by antenna diodes (1,469 in the top level, 109 in the
partition).

4. Reset
========

Both resets were held low for their minimum 80 ns from time zero and
released, and the control outputs were read in the following 200 cycles of
``clk``. ``m_axis_tvalid``, ``m_axis_tlast``, ``reg_ack``, ``mbist_done`` and
``mbist_fail`` were 0 in every cycle. Every bit of ``scan_out`` was unknown
in every cycle::

    [382000] unknown control output: tvalid 0 tlast 0 ack 0 done 0 fail 0 scan_out xxxxxxxxxxx
    scan_out unknown in 200 of 200 cycles

Each chain ends on a flip-flop without reset, which holds its start value
in functional mode: chains 0 to 7 on CORDIC stages of the partition, chain
8 on an entry of the alignment FIFO, chain 9 on a bin input register of
core 1, and chain 10 on ``u_reg_port.access_addr[5]``. The RTL ties ``scan_out`` to 0, since the
chains are stitched after placement, so ``make xcheck`` on the RTL cannot
see this. The miss was not fixed. Either the chains end on flip-flops with
reset, or ``scan_out`` is gated with ``test_mode``, or the specification
excludes ``scan_out`` from the control outputs in functional mode.

The reset testbench first gave the reset pins their 0 where they were
declared. On the netlist the kit's flip-flop models took that value at
time zero as a reset, so ``+skip_reset`` did not fail. The pins are now set
in the first statement of the run, from unknown.

5. Failing inputs
=================

``make proof-cases`` ran each proof on its failing input (*Ebro-GDM
generated test vectors*, section 6), on the same netlists, in 15.5 s. Each
was rejected for its own reason, as the following lines show::

    [198143300] FAIL BIST_FAIL 00000080, expected 00000000
    [198143300] FAIL BIST_FAIL 00001000, expected 00000000
    FATAL: tb/gdm_scan_shift_tb.sv:114: scan shift failed on 1 of 2 chains
    m_axis_tvalid unknown in 200 of 200 cycles

6. Not run
==========

The simulations have no timing. No SDF was written from the final layouts,
so setup, hold and the guard cycles around ``A_BIST_EN`` are judged by the
sign-off's timing, not here. Address decoder faults and faults of several
cells at once were not injected. BIST was not started during traffic,
after a reset in mid-run, or while ``CORE_DATA`` accesses wait. Capture cycles of
scan were not simulated. The reset run covers both resets together, not
each alone.

7. Release netlists
===================

``make test-proofs`` ran again as part of ``make signoff`` from a clean
checkout of commit 19a3c4c, on the final netlists of runs
signoff-gdm_core-5 and signoff-ebro_gdm-4, after the scan chains were
made to end on flip-flops with a reset (*Closure rebuilds of both
levels*, section 5). Every proof passed, as given in the following table.

==========================  ==============================================  ========  ======
Proof (make target)         Figure                                          Time (s)  Result
==========================  ==============================================  ========  ======
BIST, short setting         14 of 14 macros, ``mbist_done`` after 22,614    1.7       pass
                            cycles, ``BIST_FAIL`` 0
BIST, full setting          14 of 14 macros, ``BIST_FAIL`` 0                17.5      pass
BIST, stuck read bits       14 runs, each fault in its own bit              1.9-2.5   pass
BIST, faults in the arrays  3 stuck cells and 3 coupling pairs, each in     1.5-16.6  pass
                            its own bit
scan shift                  2 chains (partition), 11 chains and 12,009      0.3, 0.9  pass
                            flip-flops (top level)
reset (``proof-xcheck``)    200 cycles with every control output known,     0.2       pass
                            ``scan_out`` included
==========================  ==============================================  ========  ======

The reset miss of section 4 is closed by the new chain ends.
