.. ============================================================================
.. antenna-probe.rst : stricter antenna probe of both final layouts
.. ============================================================================

==========================================
Antenna probe with a stricter deck
==========================================

1. Why
======

The partition's abstract, which the top level's router reads, has no
antenna values, so a net that crosses a partition's edge can break the
antenna rule in the merged GDS while the router's own antenna check
passes. The flow puts an antenna diode beside each partition input and
beside each gate that a partition drives before global routing. The kit's
antenna deck, which the sign-off's DRC runs, counts a diode that a net
reaches only through a higher metal as protection on the lower layers too,
so it passes most such nets whatever their lower layers carry.

``scripts/antenna_probe.py`` writes a stricter copy of the kit's antenna
deck into its work folder at run time, by three substitutions in the kit's
own deck (the copy counts no diode on a layer unless it protects the gate
there), runs it in the layout viewer's batch mode on a GDS, and counts the
markers of every rule category in its report. Each substitution must apply
exactly once, and a missing tool, GDS, report or report section, a failed
run or a time-out of 3 h fails the probe. ``make antenna-probe`` runs the
bad case and then both levels' final GDS. The probe is no part of the
sign-off and no limit of the specification rests on it. An antenna ratio
up to 220 against the deck's limit of 200 may stand; the probe counts any
marker as a finding.

2. Runs
=======

The runs were made on the final GDS of both levels, rebuilt with ``make
signoff-layouts THREADS=12`` at commit 426034d, whose RTL, constraints and
flow scripts are those of release 1.1 (commit d8d6fc8; the later commits
change only the CI's placed-partition checks, their tools note and the
documents). The flow pins the layout tools to 8 threads. The rebuilt GDS
differ from the released files in their date records; they were not
compared with them shape by shape. The top level's GDS holds the four
partitions' full geometry (251,411 instances inside ``gdm_core``), so its
run sees every net that crosses a partition's edge. Version: layout viewer
0.30.8.

===================  ==========  ================================  ======================  ========  ========
Run                  Level       Input                             Result                  Time      Memory
===================  ==========  ================================  ======================  ========  ========
antenna-bad-1        --          one ``sg13g2_inv_1``, 400 um2     14 markers (Ant.b on    seconds   0.4 GB
                                 Metal1 plate on its input, no     Metal1 to TopMetal2,
                                 diode (``--bad``)                 2 each): marked, as
                                                                   it must be
antenna-gdm_core-1   gdm_core    ``gdm_core.gds``                  31 rule categories,     5 min     1.4 GB
                                                                   0 markers               14 s
antenna-ebro_gdm-1   ebro_gdm    ``ebro_gdm.gds``, partitions      31 rule categories,     13 min    2.3 GB
                                 merged                            0 markers               2 s
===================  ==========  ================================  ======================  ========  ========

Time is the probe's wall time; memory is the highest figure that the
deck's own log gives. The same bad GDS run without ``--bad``, as a level would be, failed with
"14 markers, more than 0". A run with ``PDK_ROOT`` empty and a run on a
missing GDS failed as well. The deck ran on 4 threads; its ratio rules
ran mostly on one.

3. Not run
==========

The probe's stricter rule, a diode joined to the gate only through a
higher metal, was not set up as a bad case of its own: the bad case has no
diode at all, so it shows that the deck marks a plain antenna, not that
the stricter counting applies. The probe does not run in ``make signoff``
or in the CI.
