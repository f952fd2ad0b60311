.. ============================================================================
.. release-1.0.rst : sign-off, own checks and release of version 1.0
.. ============================================================================

=====================
Release 1.0
=====================

1. Runs
=======

Release 1.0 is commit 19a3c4c. A clean clone of it, with an empty build
folder, was built and signed off by::

    make signoff SIGNOFF_FLAGS=--record THREADS=12

which synthesized and routed both levels, ran the sign-off command on the
partition and then on the top level, and ran the own checks and the test
proofs. The whole command took 33 min 49 s on 12 threads. Its figures were
committed to ``runs/signoff.csv`` (commit bda4e32). The release runs
(``signoff run ... --release``) then read the same layouts, which a
rebuild in the working checkout reproduced exactly (equal DEF files of both
levels). The verdicts are given in the following table.

==================  ==========  ==============================  ===========================================
Run                 Level       Command                         Verdict
==================  ==========  ==============================  ===========================================
signoff-gdm_core-5  gdm_core    ``make signoff``, ``--record``  SIGNOFF PASS: 29 passed; not applicable:
                                                                lock, frozen, levels, faults, record
signoff-ebro_gdm-4  ebro_gdm    ``make signoff``, ``--record``  SIGNOFF PASS: 30 passed; not applicable:
                                                                lock, frozen, faults, record
signoff-gdm_core-6  gdm_core    ``--release``, working          SIGNOFF PASS: 31 passed; not applicable:
                                checkout                        frozen, levels, faults
signoff-ebro_gdm-5  ebro_gdm    ``--release``, working          SIGNOFF PASS: 32 passed; not applicable:
                                checkout                        frozen, faults
==================  ==========  ==============================  ===========================================

In the clean clone ``lock`` had no locked folder to compare with and was
not applicable. The release runs in the working checkout compared it.
``frozen`` and ``faults`` have no entries in either configuration, and the
partition has no hardened block below it for ``levels``. The kit's extra
DRC rules are left out above 10,000 cells, as at every release.

2. Own checks and test proofs
=============================

``make own-checks`` and ``make test-proofs`` passed on the files of runs
signoff-gdm_core-5 and signoff-ebro_gdm-4. Their figures are given in the
following table.

==========================  ==============================================  ======================
Check                       Figure                                          Limit
==========================  ==============================================  ======================
flat timing                 setup +0.992 ns (slow), hold +0.029 ns (fast),  0
                            every mode
clock tree                  insertion 4.830 ns, skew 0.400 ns (slow);       5.1 ns, 0.7 ns
                            2.032 ns and 0.180 ns (fast)
port registers              -0.210 ns (slow), -0.113 ns (fast) from the     0.300 ns
                            mean of both levels
SRAM clock lead             1.047 to 1.090 ns (partitions), 1.139 to 1.148  about 1.1 ns
                            ns (frames), slow
clock rule                  19 nets, 103 segments at twice the minimum      twice the minimum
                            width and spacing, 121 tapers of 1.855 um at
                            most
joined grid, drop           VDD 0.361%, VSS 0.851% at the peak (0.452% and  1.6% (2.0% at 1.25 x)
                            1.063% at 1.25 x)
joined grid, density        27.0% (VDD), 23.2% (VSS) of the DC limit at     60%
                            1.25 x, worst on top-level Metal1 rails
joined grid, BIST bound     VDD 0.421%, VSS 0.990% (a frame SRAM under      1.6%
                            test)
current density, each       pass                                            60% at 1.25 x
level alone
TopMetal2 spacing           0 violations over 61 wide shapes                5 um beyond 50 um
utilization                 50.28% of the partition's free rows             52% (50% to 54%)
channels                    24.96 um                                        25 um
scan shift                  2 chains (partition), 11 chains (top level)     every chain
BIST on final netlists      short and full runs clean, 14 stuck bits and 6  each fault found
                            array faults each found in its own bit
reset simulation            200 cycles with every control output known      none unknown
==========================  ==============================================  ======================

The joined grid's partitions draw 12.87 mA each at the peak, and 4.6 to
8.2 mA of die current passes through each partition's TopMetal1 straps.
No partition strap segment carries more than 1.60 mA (4.8% of its limit
at 1.25 x), and no TopVia2 array more than 11.2 mA (9.3%), at the south
VSS tap. The taps carry 6.8 to 21.7 mA each.

3. Hand-off
===========

After the release runs, ``make own-checks`` passed again on their files
in the working checkout (104 s), and ``make handoff`` built
``build/handoff`` from them in 152 s. Its ``MANIFEST.tsv`` lists 113
files: the GDS, LEF, netlists, Liberty (three corners), SPEF (three
corners) and eight mode SDC files of both levels, and the timing, flat
timing, IR drop, joined grid, DRC and LVS reports. Both runs are given
with verdict PASS, and every SDC read back against its final netlist
without a message.

4. README table against these runs
==================================

Every line of the README's table of targets was read against these runs.
The sign-off figures are those of the report of each run (setup and hold
slack, placed and synthesized cells, IR drop, coverage, mutants, bench run
time and power), and the own figures are those of section 2. The die
outline, the throughput (2,048 a frame) and the latency (24 cycles, an RTL
assertion that the bench runs) were read from the report and the bench.
The port budgets are the sign-off's ``sdc`` check, which passed.

5. Not checked
==============

The gate-level simulations ran without timing, as no SDF was written. The
kit's extra DRC rules and metal fill were not run. The joined grid is a
resistive model at the typical corner with the LEF's resistances, with
each via array taken as one resistor and the partition's power run copied
into all four partitions. Its BIST case is a bound, not a simulation.
