.. ============================================================================
.. signoff-ebro_gdm.rst : whole sign-off of the routed top level
.. ============================================================================

=================================
Sign-off of the top level
=================================

1. Run
======

The routed top level of run route-ebro_gdm-5 (record *Clock tree and
routing of the top level*), with the four partitions of run
signoff-gdm_core-4, was signed off with ``signoff run signoff/ebro_gdm.toml
-j 12 --record`` (run signoff-ebro_gdm-1, 18 minutes). The partition had
passed its own whole sign-off on the same GDS and RTL, so the check
``levels`` passed. The verdict was::

    SIGNOFF FAIL ebro_gdm (not signed off): 21 passed; failed: equiv, rtl, power, ir, drc, slack, clocks, electrical; open: mutants; not applicable: frozen, rebuilt, faults, record

Bench, gate-level simulation, coverage (98.6% of lines, 97.7% of
branches), crossings, structure, placement, grid, routing, antenna, LVS,
sdc, constrained, exceptions and goals (``bench_sweep_cycles`` 2,048)
passed. Mutants are open under their pending row (24 of 30 in the general
draw, 19 of 20 in control).

2. Failing items
================

The failing items, their diagnosis and the fix that followed are given
below.

**Output hold of the register port.** Every mode and corner failed on 33
of 112 output endpoints::

    fail output_hold/func/slow_1p08V_125C: -0.77447 ns (at least 0), u_reg_port.reg_rdata[31]$_DFFE_PP0P_/Q to reg_rdata[31]

The ``reg_clk`` tree is unbalanced. Its port registers arrive from 1.24 ns
against a mean of 2.64 ns, so the read data registers launch about 1.4 ns
before the mean arrival that the port budget counts from, and the output
budget's hold side is 0%. Fix: the ``reg_clk`` tree balanced in the flow,
and the flow's hold repair held to these outputs.

**Reset setup in scan_capture.** ``rst_n`` reached the register port's
read data registers through the bypassed reset synchronizer::

    fail setup/scan_capture/slow_1p08V_125C: -1.0944 ns (at least 0), rst_n to u_reg_port.reg_rdata[8]$_DFFE_PP0P_/D

The same mode failed the port skew of ``reg_clk`` (1.397 ns against 1.2)
at ``u_reset_reg.stage2``, a port register only because ``reg_rst_n`` is a
clocked input there. Fix: at-speed capture runs with both resets held
inactive by case analysis, and the reset paths are shifted and captured in
``scan_shift``.

**Input buffer.** ``m_axis_tready`` met logic with no buffer between port
and logic (``electrical``). Fix: an input buffer inserted in the flow.

**Scan inputs of the partitions.** ``equiv`` and ``rtl`` found 8 of 1,000
macro inputs different from the synthesized netlist and the RTL, the
partitions' ``scan_in`` pins, which the chains rewire after synthesis. The
rtl check also left 55 registers of ``u_bend`` undecided with those
differences in place. Fix: the rewired partition scan inputs listed with
the inserted scan ports.

**Power and IR drop.** The workload loads the references with ``reg_clk``
at 9.3 ns, faster than the 40 ns that ``func`` signs off, so the power
check refused it and the IR drop had no power to work from. Fix: the power
run is given ``+bulk_period_ns=40``.

**DRC.** 32 TopMetal2 pin shapes of the supply taps lay off the kit's 5 nm
drawing grid (``rule/topmetal2_pin_Offgrid``). The taps were placed at a
fraction of the die width rounded to 1 nm. Fix: tap centers rounded to
10 nm.

3. Second run
=============

Run signoff-ebro_gdm-2 (``-j 12 --record``, 43 minutes) read the top level
rebuilt with these fixes (run route-ebro_gdm-7: the rebalanced register
clock, the resets held in capture, the input buffers and the taps on the
drawing grid). Slack, clocks, electrical, equiv, rtl, power and IR drop
now passed::

    SIGNOFF FAIL ebro_gdm (not signed off): 26 passed; failed: drc, lvs, levels; open: mutants; not applicable: frozen, rebuilt, faults, record

The three failures have one cause. A second whole sign-off of the
partition was started in the same folder while this run was going, which
emptied the partition's passing report, so ``levels`` found no run that had
judged the partition's GDS::

    fail gdm_core: no run of its own has judged this GDS; see 'signoff help levels'
    error inside/gdm_core: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

Without that report the DRC read the partitions' insides as well, and
found 12,288 Metal1 pin shapes off the 5 nm grid (``rule/metal1_pin_Offgrid``,
first at (2,864.55, 1,645.32), inside the mirrored ``u_core2``), which the
partition's own DRC had passed in its own orientation. The off-grid
TopMetal2 taps of the first run were gone. The power of the partitions
came from their Liberty alone in this run, so the top level's IR drop is an
estimate. The verdict of a run with the partition's report in place is
given in section 5.

4. Figures
==========

The main figures of the run are given in the following table.

==================================  ==================  ==================
Figure                              signoff-ebro_gdm-1  signoff-ebro_gdm-2
==================================  ==================  ==================
worst setup slack                   -1.094 ns           +1.134 ns
worst hold slack                    -0.774 ns           +0.041 ns
power on the sustained window       not computed        9.07 mW (top's own
                                                        cells, estimate)
standard-cell area                  323,234 um2         321,350 um2
die                                 2,907.36 x          2,907.36 x
                                    1,818.18 um         1,818.18 um
DRC markers                         32 (one rule)       12,288 (partition
                                                        insides, see above)
router markers                      0                   0
==================================  ==================  ==================

5. Third run
============

Run signoff-ebro_gdm-3 (``-j 12 --record``, 15 minutes) read the same
layout as run 2, with the partition's passing report in place (a whole
partition run on the same GDS, which gave SIGNOFF PASS). DRC, LVS and
levels now passed, and the partitions' power counted with the 16.15 mW of
their own run (73.66 mW in all on the sustained window)::

    SIGNOFF FAIL ebro_gdm (not signed off): 28 passed; failed: ir; open: mutants; not applicable: frozen, rebuilt, faults, record
    fail drop/VSS: 1.0825 % (at most 1), 13 mV at rebuffer3137 (749.725, 1065.75)

VDD stays within 1.0%. The worst VSS drop lies at a spine cell beside the
north-west partition, far from the two VSS taps of the north edge, where
the spine's cells reach VSS only through their Metal1 rails and the
TopMetal1 straps of their rail every 201.6 um. The miss stands in
``signoff/pending`` with this figure. A denser VSS strap set in the spine,
or a TopMetal2 strap nearer the spine's north edge, is the next change to
try; it was not run.

6. Not checked
==============

Run 1 stopped before power and IR drop. Runs 2 and 3 computed both: power
on the sustained window (73.66 mW in run 3 with the partitions' own run
counted) and the static IR drop of each rail (VDD within 1.0%, VSS 1.0825%
in run 3). The command does not judge current density, which is left to
the project's own script (*Ebro-GDM design specification*, section 10.2).
The kit's extra DRC rules and the density rules were not run. Flat timing
through the partitions is not part of the command and is left to the
project's own script.
