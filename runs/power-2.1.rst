.. ============================================================================
.. power-2.1.rst : power breakdown of release 2.0 before recovery
.. ============================================================================

=====================================
Ebro-GDM power of release 2.0, by row
=====================================

1. Runs and method
==================

The figures are those of release 2.0's sign-off runs at 115.2 MHz and the
typical corner: signoff-gdm_core-16 for the partition and
signoff-ebro_gdm-16 for the top level. Both count the activity of the
bench's workload test (``+test=workload``) in its sustained window, where
all four cores take bins at the full rate. The sign-off writes the power of
every instance into its power folder (``instances.tsv``). The tables of
sections 2 and 3 were generated from those files by
``scripts/power_breakdown.py``, which sums them by group and by unit and
gives the same totals as the runs, 15.704 mW and 72.431 mW::

    python3 scripts/power_breakdown.py build/signoff/gdm_core/power/instances.tsv \
      build/gdm_core/final/gdm_core.v --fold u_ref0=u_ref_store --fold u_ref1=u_ref_store \
      --fold u_ref0_gate=u_ref_store --fold u_ref1_gate=u_ref_store \
      --fold u_hist=u_tracker --fold u_hist_gate=u_tracker
    python3 scripts/power_breakdown.py build/signoff/ebro_gdm/power/instances.tsv \
      build/ebro_gdm/final/ebro_gdm.v --fold u_frame0=u_frame_buffer \
      --fold u_frame1=u_frame_buffer --partition-mw 15.704

Synthesis flattens the logic, so a cell without a hierarchical name is
counted in the unit whose registers take most of its fan-out cone. The top
level's sign-off counts each partition with the 15.7 mW of the partition's
own run, so the four partitions are one row of the top level's table.
The activity comes from a run without cell delays, so glitch power is not
counted.

2. Power by group
=================

The following table gives the groups of cells. Registers count their clock
pins, so the clock's power is the clock tree row plus most of the register
row.

=========================================  ==============  ==============
Group                                      gdm_core (mW)   ebro_gdm (mW)
=========================================  ==============  ==============
Clock tree buffers and inverters           2.663           3.109
Clock gates                                0.142           0.159
Registers                                  7.730           4.332
Combinational logic                        3.754           0.272
Timing repair buffers                      0.801           0.807
Hold buffers                               0.022           0.373
Port buffers                               0.025           0.289
SRAM macros                                0.566           0.273
Partitions, four at 15.704                 --              62.816
Leakage (in the rows above)                0.005           0.005
Total                                      15.704          72.431
=========================================  ==============  ==============

Half of the partition's power is in its registers, and 7.14 of their
7.73 mW is internal power, almost all of it at the clock pin. A register
of the partition's kind (``sdfrbpq_1``) draws 4.98 uW with its clock
running at every edge and its data still. The partition's 2,368 registers
are clocked at 46% of the edges on average, and the datapath's at 82%,
which is the share of cycles with a valid bin.

3. Power by unit
================

The partition's units are listed in the following table, with the SRAMs
and their clock gates in the unit that owns them.

=================  ========  ==========  ========  =======  ======  =======
Unit               mW        Registers   Logic     Repair   Gates   SRAMs
=================  ========  ==========  ========  =======  ======  =======
gdm_cordic         4.789     3.143       1.451     0.159    0.036   --
gdm_cmul           4.114     1.784       1.945     0.371    0.015   --
gdm_unwrap_fit     1.306     0.996       0.263     0.025    0.023   --
gdm_bin_in         0.973     0.914       0.003     0.044    0.012   --
gdm_ref_store      0.912     0.360       0.050     0.167    0.026   0.309
gdm_tracker        0.640     0.243       0.043     0.078    0.019   0.257
gdm_core_regs      0.300     0.291       0.000     0.000    0.009   --
gdm_mbist          0.002     0.000       0.000     0.000    0.002   --
Output ports       0.004     --          --        0.004    --      --
Clock tree         2.663     --          --        --       --      --
=================  ========  ==========  ========  =======  ======  =======

The top level's own units are listed in the following table. The row of
partition inputs holds the repeaters and hold buffers on the nets into the
partitions.

=================  ========  ==========  ========  =======  ======  =======
Unit               mW        Registers   Logic     Repair   Gates   SRAMs
=================  ========  ==========  ========  =======  ======  =======
gdm_bin_port 2     1.171     0.803       0.006     0.344    0.018   --
gdm_bin_port 3     1.031     0.691       0.006     0.316    0.019   --
gdm_bin_port 0     1.009     0.821       0.005     0.163    0.020   --
gdm_bin_port 1     0.960     0.821       0.005     0.111    0.023   --
gdm_align          0.849     0.650       0.107     0.078    0.015   --
gdm_frame_buffer   0.677     0.238       0.031     0.113    0.021   0.273
Partition inputs   0.284     --          --        0.284    --      --
gdm_bend           0.237     0.152       0.069     0.004    0.012   --
gdm_stream_out     0.139     0.098       0.024     0.006    0.011   --
Output ports       0.051     --          --        0.051    --      --
Other units        0.096     0.057       0.018     0.000    0.020   --
Clock tree         3.109     --          --        --       --      --
=================  ========  ==========  ========  =======  ======  =======

The bin ports' repair column is mostly repeaters on the bin input buses,
whose data changes with almost every bin. Other units are gdm_test_ctrl,
gdm_sweep_tag, gdm_reg_port, gdm_regs and the reset synchronizers.

4. Cells by kind
================

``make cell-counts`` gave the placed cells of release 2.0 against
synthesis. Spare cells are counted by their names (``spare_*``), and most
tie cells hold the spares' inputs.

=========================  ====================  ====================
Kind                       gdm_core              ebro_gdm
=========================  ====================  ====================
Logic from synthesis       14,293 (2,368 flops)  12,527 (2,740 flops)
Clock gates (in logic)     38                    54
Buffers from synthesis     38                    46
Timing repair              2,036                 2,073
Hold buffers               134                   1,361
Port buffers               217                   287
Clock tree                 613                   1,388
Antenna diodes             109                   1,371
Tie cells                  632                   767
Spare cells                646                   782
Fill                       79,805                135,061
Tap                        0                     0
=========================  ====================  ====================

At the top level the flow adds 7,245 cells to the netlist: repair 2,073,
clock tree 1,388, antenna diodes 1,371, hold buffers 1,361, tie cells 765
and port buffers 287. The clock tree's cells include 538 ``buf_2`` and 126
delay cells that the clock balance step puts before the top level's
registers, so that they are clocked with the partitions' registers.

5. Clock tree
=============

The partition's tree has 25 levels from its clock pin. The pin stands at
the east end of the partition's south edge and the SRAM column at its west
edge, so the first 12 levels are a chain across the partition, 1,390 um
long, which reaches the SRAMs at 0.96 ns (slow corner). The tree then
clocks the registers 1.06 ns after the SRAMs, the SRAM clock lead of the
flow (*Ebro-GDM floorplan*, section 1.7), which takes another six levels of
drive-8 buffers. The leaves drive eight registers each (the tree builder's
cluster size was 8), so 341 of its 613 cells are leaves. The registers'
mean latency is 2.02 ns at the slow corner and 0.87 ns at the fast one.

The top level's tree has up to 41 levels. Its clock enters at the die's
south-west corner, and a trunk of nine buffers over 2,343 um reaches the
root in the middle of the spine. Four branches reach the partitions' clock
pins at 2.59 ns. Inside, the partitions clock their registers 2.02 ns
later, so they are clocked at 4.57 ns. The top level's own registers are
balanced to them (*Ebro-GDM floorplan*, section 2.5), so their leaves
carry the delay cells of section 4. The 4.774 ns insertion delay of
signoff-ebro_gdm-16 is therefore the trunk and branch (2.59 ns), the
partition's own chain to its SRAM column (0.96 ns) and the SRAM lead
(1.06 ns), with the spread of the leaves.

6. Activity
===========

In the sustained window a valid bin arrives in 81.8% of the cycles. The
registers' data toggle at these rates (toggles per clock cycle, mean of
each unit's registers): gdm_cmul 0.318, gdm_bin_in 0.275, gdm_cordic 0.253,
gdm_unwrap_fit 0.104, gdm_ref_store 0.054, gdm_tracker 0.012; at the top
level the bin ports 0.285 and the other units under 0.03. The most active
registers are the low bin index bits, at 0.818. The bin input buses toggle
at about 0.2 a cycle per bit.

The SRAMs are not accessed without need. A reference SRAM word holds two
bins, and the odd bin takes its reference from the word that the even bin
read (``word_held``), so each reference SRAM is clocked in 20.4% of the
cycles, and the history SRAM is clocked only for the tracker's reads and
writes, also 20.4%. Their 0.566 mW is 3.6% of the partition.

Registers that load while their value does not change were found by their
clock and data rates. The partition holds 1.59 mW of registers that are
clocked in over 30% of the cycles and whose data changes in under 3% of
their clock edges:

==========================================  ======  ==========  =========
Registers                                   Bits    Clocked     mW
==========================================  ======  ==========  =========
gdm_cordic sideband, 8 stages               136     81.8%       0.494
gdm_cmul sideband, 3 stages                 51      81.8%       0.186
gdm_unwrap_fit sideband, 2 stages           34      81.8%       0.123
gdm_bin_in sideband                         17      81.8%       0.064
gdm_core_regs command fields                46      100%        0.228
gdm_cordic first phase register             16      81.8%       0.073
Held tag, sum tag and grating               23      81.8%       0.086
gdm_bin_in input tag                        8       81.8%       0.031
==========================================  ======  ==========  =========

The sideband rows toggle at 1.1% of their clock edges and the command
fields at none. The rest of the 1.59 mW are valid chains, control flags
and high bits of wide data words that stay still in this workload.

The sideband of a bin (first and last bin of a gate, grating and tag)
travels with each bin through 14 pipeline stages, and changes only a few
times in a gate of 16 bins. The command fields of gdm_core_regs follow the
configuration port in every idle cycle, while a command arrives a few
times a frame. Fifteen bits of the CORDIC's first phase register hold a
constant 0. The input tag is loaded from the partition's ports, whose
budget leaves no room for a compare before its clock gate.

7. The three largest recoverable consumers
==========================================

The following table gives the three largest rows that can be recovered,
with their cause and the fix that answers each.

====  ==============================  ====================================  ==========================================
No.   Row                             Cause                                 Fix
====  ==============================  ====================================  ==========================================
P1    Partition registers, 7.73 mW    Pipeline sideband, tags and command   Clock each such group only when its new
                                      fields load at every enabled edge     value differs from the one held, and hold
                                      while their value changes a few       the constant phase bits as one bit (RTL,
                                      times a gate; 1.25 mW a partition     behaviour unchanged at every register)
P2    Partition clock tree, 2.66 mW   Leaves limited to 8 registers and     Leaves of up to 12 registers, a slew aim of
                                      a slew aim of 84 ps, so 341 leaves    0.20 ns and the tree built of drive 2 and 4
                                      and 25 levels, drive-8 and drive-16   cells (flow)
                                      cells as delay before the registers
P3    Top level clock tree, 3.11 mW   Delay cells before the top level's    Follows P2 in part; drive-16 cells kept out
      and its leaf delays             registers balance them to the         of the top level's tree, and the bin input
                                      partitions' 4.57 ns; drive-16 cells   repeaters spread over rows (flow)
                                      at the spine's west end
====  ==============================  ====================================  ==========================================

P1 and P2 act four times, once in each partition. *Release 2.1*,
sections 2 and 6, gives what each fix gained.
