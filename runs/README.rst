.. ============================================================================
.. README.rst : table of the implementation runs
.. ============================================================================

=============
Ebro-GDM runs
=============

1. Runs
=======

Each run that decided something has a record in this folder, named in the
last column. The runs are listed in the following table. Slack is at the
slow corner. For a synthesis it is the synthesis estimate of the layout,
and hold, overflow and DRC are not measured there. Area is the standard
cell area, with the macros' area apart.

====================  ==========  ==========  ========  ========  ======  ========  ====  =====================  ====================
Run                   Level       Stage       WNS (ns)  TNS (ns)  Hold    Overflow  DRC   Area (um2)             Record
====================  ==========  ==========  ========  ========  ======  ========  ====  =====================  ====================
synth-cordic-10       gdm_core    synthesis   +0.16     0         --      --        --    213,545 + 393,385      synth-cordic.rst
synth-cordic-12       gdm_core    synthesis   +0.08     0         --      --        --    223,195 + 393,385      synth-cordic.rst
synth-cordic-14       gdm_core    synthesis   +0.02     0         --      --        --    232,550 + 393,385      synth-cordic.rst
synth-gdm_core-1      gdm_core    synthesis   +0.08     0         --      --        --    223,195 + 393,385      synth-first.rst
synth-ebro_gdm-1      ebro_gdm    synthesis   +0.08     0         --      --        --    221,924 + 186,361      synth-first.rst
====================  ==========  ==========  ========  ========  ======  ========  ====  =====================  ====================
