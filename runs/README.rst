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
and hold, overflow and DRC are not measured there. A GDS row gives the
sign-off's slack on the extracted layout, with hold as the worst of the
slow and fast corners. Overflow counts the global router's gcell edges over
their derated capacity. Area is the standard cell area, with the macros'
area apart.

=========================  ==========  ==============  ========  ========  ======  ========  ======  =====================  ====================
Run                        Level       Stage           WNS (ns)  TNS (ns)  Hold    Overflow  DRC     Area (um2)             Record
=========================  ==========  ==============  ========  ========  ======  ========  ======  =====================  ====================
synth-cordic-10            gdm_core    synthesis       +0.16     0         --      --        --      213,545 + 393,385      synth-cordic.rst
synth-cordic-12            gdm_core    synthesis       +0.08     0         --      --        --      223,195 + 393,385      synth-cordic.rst
synth-cordic-14            gdm_core    synthesis       +0.02     0         --      --        --      232,550 + 393,385      synth-cordic.rst
synth-gdm_core-1           gdm_core    synthesis       +0.08     0         --      --        --      223,195 + 393,385      synth-first.rst
synth-ebro_gdm-1           ebro_gdm    synthesis       +0.08     0         --      --        --      221,924 + 186,361      synth-first.rst
synth-ebro_gdm-2           ebro_gdm    synthesis       +0.12     0         --      --        --      222,469 + 186,361      synth-first.rst
place-gdm_core-1           gdm_core    placement       +0.260    0         -0.415  --        --      --                     place-gdm_core.rst
place-gdm_core-2           gdm_core    placement       +0.427    0         -0.431  1,962     --      --                     place-gdm_core.rst
place-gdm_core-3           gdm_core    placement       -1.917    -26.685   -0.480  --        --      --                     place-gdm_core.rst
place-gdm_core-4           gdm_core    placement       +0.297    0         -0.317  736       --      --                     place-gdm_core.rst
place-gdm_core-5           gdm_core    placement       +0.304    0         -0.316  29        --      276,535 + 393,385      place-gdm_core.rst
place-gdm_core-6           gdm_core    placement       +0.294    0         -0.452  3         --      287,142 + 393,385      route-gdm_core.rst
cts-gdm_core-1             gdm_core    clock tree      +1.455    0         +0.100  --        --      --                     route-gdm_core.rst
cts-gdm_core-2             gdm_core    clock tree      +1.436    0         +0.100  --        --      --                     route-gdm_core.rst
grt-gdm_core-1             gdm_core    global route    +1.384    0         --      10        --      --                     route-gdm_core.rst
grt-gdm_core-2             gdm_core    global route    +1.136    0         --      4         --      --                     route-gdm_core.rst
grt-gdm_core-3             gdm_core    global route    +1.098    0         --      5         --      --                     route-gdm_core.rst
grt-gdm_core-4             gdm_core    global route    +1.168    0         --      3         --      --                     route-gdm_core.rst
grt-gdm_core-5             gdm_core    global route    +1.206    0         --      1         --      --                     route-gdm_core.rst
grt-gdm_core-6             gdm_core    global route    +1.553    0         --      3         --      --                     route-gdm_core.rst
grt-gdm_core-7             gdm_core    global route    +1.509    0         --      3         --      --                     route-gdm_core.rst
grt-gdm_core-8             gdm_core    global route    +1.553    0         --      4         --      --                     route-gdm_core.rst
route-gdm_core-1           gdm_core    detailed route  --        --        --      3         0       --                     route-gdm_core.rst
final-gdm_core-1           gdm_core    GDS             +1.556    0         +0.084  3         0       296,374 + 393,385      route-gdm_core.rst
signoff-gdm_core-1         gdm_core    sign-off        +1.556    0         +0.084  --        0       296,373 + 393,385      signoff-gdm_core.rst
signoff-gdm_core-2         gdm_core    sign-off        +1.556    0         +0.084  --        0       296,373 + 393,385      signoff-gdm_core.rst
signoff-gdm_core-3         gdm_core    sign-off        +1.556    0         +0.084  --        0       296,373 + 393,385      signoff-gdm_core.rst
signoff-gdm_core-4         gdm_core    sign-off        +1.556    0         +0.084  --        0       296,373 + 393,385      signoff-gdm_core.rst
place-ebro_gdm-1           ebro_gdm    placement       +0.688    0         -0.153  5,690     --      --                     place-ebro_gdm.rst
place-ebro_gdm-2           ebro_gdm    placement       +1.055    0         -0.176  430       --      --                     place-ebro_gdm.rst
place-ebro_gdm-3           ebro_gdm    placement       +0.610    0         +0.048  185       --      280,143 + 186,361      place-ebro_gdm.rst
place-ebro_gdm-4           ebro_gdm    placement       +0.921    0         +0.008  262       --      279,833 + 186,361      place-ebro_gdm.rst
cts-ebro_gdm-1             ebro_gdm    clock tree      -0.771    --        +0.100  --        --      --                     route-ebro_gdm.rst
cts-ebro_gdm-2             ebro_gdm    clock tree      +0.738    0         --      --        --      --                     route-ebro_gdm.rst
grt-ebro_gdm-1             ebro_gdm    global route    --        --        --      --        --      --                     route-ebro_gdm.rst
grt-ebro_gdm-2             ebro_gdm    global route    +0.51     0         --      120       --      --                     route-ebro_gdm.rst
grt-ebro_gdm-3             ebro_gdm    global route    +1.20     0         --      9         --      --                     route-ebro_gdm.rst
grt-ebro_gdm-4             ebro_gdm    global route    +1.05     0         --      12        --      --                     route-ebro_gdm.rst
grt-ebro_gdm-5             ebro_gdm    global route    +0.78     0         --      20        --      --                     route-ebro_gdm.rst
grt-ebro_gdm-6             ebro_gdm    global route    +1.05     0         --      11        --      --                     route-ebro_gdm.rst
grt-ebro_gdm-7             ebro_gdm    global route    +1.08     0         --      0         --      --                     route-ebro_gdm.rst
grt-ebro_gdm-8             ebro_gdm    global route    +1.09     0         --      1         --      --                     route-ebro_gdm.rst
grt-ebro_gdm-9             ebro_gdm    global route    +0.97     0         --      0         --      --                     route-ebro_gdm.rst
route-ebro_gdm-1           ebro_gdm    GDS             -2.065    -121.228  -0.087  0         1       --                     route-ebro_gdm.rst
route-ebro_gdm-2           ebro_gdm    GDS             +0.633    0         -0.089  0         0       --                     route-ebro_gdm.rst
route-ebro_gdm-3           ebro_gdm    GDS             +0.882    0         +0.304  0         1       --                     route-ebro_gdm.rst
route-ebro_gdm-4           ebro_gdm    GDS             +0.670    0         +0.134  0         0       319,717 + 186,361      route-ebro_gdm.rst
route-ebro_gdm-5           ebro_gdm    GDS             --        --        --      0         0       --                     route-ebro_gdm.rst
route-ebro_gdm-6           ebro_gdm    GDS             +1.134    0         +0.041  0         0       --                     route-ebro_gdm.rst
route-ebro_gdm-7           ebro_gdm    GDS             +1.134    0         +0.041  0         --      321,350 + 186,361      route-ebro_gdm.rst
route-ebro_gdm-8           ebro_gdm    GDS             --        --        --      0         1       --                     closure.rst
route-ebro_gdm-9           ebro_gdm    GDS             --        --        --      0         0       --                     closure.rst
route-ebro_gdm-10          ebro_gdm    GDS             --        --        --      0         0       --                     closure.rst
route-ebro_gdm-11          ebro_gdm    GDS             +0.884    0         -0.004  0         0       --                     closure.rst
final-gdm_core-2           gdm_core    GDS             +1.551    0         +0.081  --        0       --                     closure.rst
route-ebro_gdm-12          ebro_gdm    GDS             +1.060    0         -0.017  0         0       --                     closure.rst
route-ebro_gdm-13          ebro_gdm    GDS             +1.060    0         +0.019  0         0       --                     closure.rst
route-ebro_gdm-14          ebro_gdm    GDS             +0.900    0         +0.038  0         0       --                     closure.rst
route-ebro_gdm-15          ebro_gdm    GDS             --        --        --      0         0       --                     closure.rst
route-ebro_gdm-16          ebro_gdm    GDS             --        --        --      0         0       --                     closure.rst
route-ebro_gdm-17          ebro_gdm    GDS             +0.992    0         +0.010  0         0       --                     closure.rst
signoff-ebro_gdm-1         ebro_gdm    sign-off        -1.094    --        -0.774  --        32      323,234 + 186,361      signoff-ebro_gdm.rst
signoff-ebro_gdm-2         ebro_gdm    sign-off        +1.134    0         +0.041  --        12,288  321,350 + 186,361      signoff-ebro_gdm.rst
signoff-ebro_gdm-3         ebro_gdm    sign-off        +1.134    0         +0.041  --        0       321,350 + 186,361      signoff-ebro_gdm.rst
signoff-gdm_core-5         gdm_core    sign-off        +1.551    0         +0.081  --        0       293,711 + 393,385      release-1.0.rst
signoff-ebro_gdm-4         ebro_gdm    sign-off        +0.992    0         +0.010  --        0       322,337 + 186,361      release-1.0.rst
signoff-gdm_core-6         gdm_core    release         +1.551    0         +0.081  --        0       293,711 + 393,385      release-1.0.rst
signoff-ebro_gdm-5         ebro_gdm    release         +0.992    0         +0.010  --        0       322,337 + 186,361      release-1.0.rst
final-gdm_core-3           gdm_core    GDS             +1.335    0         +0.085  --        0       301,479 + 393,385      layout-1.1.rst
route-ebro_gdm-18          ebro_gdm    GDS             +0.997    0         +0.030  0         0       --                     layout-1.1.rst
route-ebro_gdm-19          ebro_gdm    GDS             +1.141    0         +0.074  0         0       --                     layout-1.1.rst
route-ebro_gdm-20          ebro_gdm    GDS             +0.768    0         +0.016  0         0       --                     layout-1.1.rst
route-ebro_gdm-21          ebro_gdm    GDS             +1.001    0         +0.031  0         0       331,538 + 186,361      layout-1.1.rst
signoff-gdm_core-7         gdm_core    sign-off        +1.335    0         +0.085  --        0       301,479 + 393,385      layout-1.1.rst
signoff-ebro_gdm-7         ebro_gdm    sign-off        +1.015    0         +0.074  --        --      --                     layout-1.1.rst
eco-rehearsal-1            gdm_core    metal ECO       --        --        --      --        0       301,479 + 393,385      eco-rehearsal.rst
signoff-gdm_core-8         gdm_core    sign-off        +1.335    0         +0.085  --        0       301,479 + 393,385      release-1.1.rst
signoff-ebro_gdm-8         ebro_gdm    sign-off        +1.001    0         +0.031  --        0       331,538 + 186,361      release-1.1.rst
eco-rehearsal-2            gdm_core    metal ECO       --        --        --      --        0       301,479 + 393,385      eco-rehearsal.rst
signoff-gdm_core-9         gdm_core    sign-off        +1.335    0         +0.085  --        0       301,479 + 393,385      release-1.1.rst
signoff-ebro_gdm-9         ebro_gdm    sign-off        +1.001    0         +0.031  --        0       331,538 + 186,361      release-1.1.rst
signoff-gdm_core-10        gdm_core    release         +1.335    0         +0.085  --        0       301,479 + 393,385      release-1.1.rst
signoff-ebro_gdm-10        ebro_gdm    release         +1.001    0         +0.031  --        0       331,538 + 186,361      release-1.1.rst
drc-ebro_gdm-1             ebro_gdm    extra DRC       --        --        --      --        --      --                     release-1.1.rst
drc-ebro_gdm-2             ebro_gdm    extra DRC       --        --        --      --        12,288  --                     release-1.1.rst
signoff-gdm_core-11        gdm_core    sign-off        +1.335    0         +0.085  --        0       301,479 + 393,385      release-1.1.rst
drc-ebro_gdm-3             ebro_gdm    extra DRC       --        --        --      --        --      --                     release-1.1.rst
drc-ebro_gdm-4             ebro_gdm    extra DRC       --        --        --      --        0       --                     release-1.1.rst
drc-ebro_gdm-5             ebro_gdm    extra DRC       --        --        --      --        0       --                     release-1.1.rst
antenna-gdm_core-1         gdm_core    antenna probe   --        --        --      --        0       --                     antenna-probe.rst
antenna-ebro_gdm-1         ebro_gdm    antenna probe   --        --        --      --        0       --                     antenna-probe.rst
signoff-gdm_core-12        gdm_core    sign-off        +1.335    0         +0.085  --        0       301,479 + 393,385      release-1.2.rst
eco-framing-1              ebro_gdm    metal ECO       -0.367    -0.367    --      --        --      331,538 + 186,361      eco-framing.rst
eco-framing-2              ebro_gdm    metal ECO       +0.990    0         +0.029  --        --      331,538 + 186,361      eco-framing.rst
drc-ebro_gdm-6             ebro_gdm    extra DRC       --        --        --      --        0       --                     release-1.2.rst
mask-1.1-1                 ebro_gdm    mask compare    --        --        --      --        --      --                     release-1.2.rst
mask-1.2-1                 ebro_gdm    mask compare    --        --        --      --        --      --                     release-1.2.rst
signoff-gdm_core-13        gdm_core    sign-off        +1.335    0         +0.085  --        0       301,479 + 393,385      release-1.2.rst
signoff-ebro_gdm-11        ebro_gdm    sign-off        +0.990    0         +0.029  --        0       331,538 + 186,361      release-1.2.rst
signoff-ebro_gdm-12        ebro_gdm    sign-off        +0.990    0         +0.029  --        0       331,538 + 186,361      release-1.2.rst
signoff-gdm_core-14        gdm_core    release         +1.335    0         +0.085  --        0       301,479 + 393,385      release-1.2.rst
signoff-ebro_gdm-13        ebro_gdm    release         +0.990    0         +0.029  --        0       331,538 + 186,361      release-1.2.rst
layouts-1.3-1              both        layout          --        --        --      --        --      --                     release-1.3.rst
layouts-1.3-2              both        layout          --        --        --      --        --      --                     release-1.3.rst
signoff-gdm_core_125-1     gdm_core    sign-off        +0.655    0         +0.085  --        0       301,479 + 393,385      release-1.3.rst
power-slow-gdm_core-1      gdm_core    power, slow     --        --        --      --        --      --                     release-1.3.rst
power-slow-ebro_gdm-2      ebro_gdm    power, slow     --        --        --      --        --      --                     release-1.3.rst
power-slow-gdm_core_125-1  gdm_core    power, slow     --        --        --      --        --      --                     release-1.3.rst
signoff-gdm_core_125-2     gdm_core    release         +0.655    0         +0.085  --        0       301,479 + 393,385      release-1.3.rst
power-slow-ebro_gdm_125-2  ebro_gdm    power, slow     --        --        --      --        --      --                     release-1.3.rst
signoff-gdm_core-15        gdm_core    release         +1.335    0         +0.085  --        0       301,479 + 393,385      release-1.3.rst
fmax-gdm_core-1            gdm_core    slack 7.346     +0.001    0         +0.085  --        --      --                     fmax.rst
fmax-ebro_gdm-1            ebro_gdm    slack 7.690     +0.000    0         +0.029  --        --      --                     fmax.rst
signoff-ebro_gdm_125-1     ebro_gdm    release         +0.310    0         +0.029  --        0       331,538 + 186,361      release-1.3.rst
signoff-ebro_gdm-14        ebro_gdm    release         +0.990    0         +0.029  --        0       331,538 + 186,361      release-1.3.rst
mask-1.2-2                 ebro_gdm    mask compare    --        --        --      --        --      --                     release-1.3.rst
mask-1.3-1                 ebro_gdm    mask compare    --        --        --      --        --      --                     release-1.3.rst
mask-1.3-2                 ebro_gdm    mask compare    --        --        --      --        --      --                     release-1.3.rst
signoff-trial1-top         ebro_gdm    GDS             +0.987    0         +0.041  --        --      --                     release-2.0.rst
signoff-trial2-top         ebro_gdm    GDS             +1.218    0         +0.083  --        --      --                     release-2.0.rst
signoff-trial3-top         ebro_gdm    GDS             +0.933    0         +0.070  --        --      --                     release-2.0.rst
signoff-l1-top             ebro_gdm    GDS             +1.117    0         +0.060  --        --      --                     release-2.0.rst
drc-ebro_gdm-7             ebro_gdm    extra DRC       --        --        --      --        --      --                     release-2.0.rst
drc-ebro_gdm-8             ebro_gdm    extra DRC       --        --        --      --        0       --                     release-2.0.rst
signoff-gdm_core-16        gdm_core    release         +1.335    0         +0.085  --        0       301,479 + 393,385      release-2.0.rst
signoff-gdm_core_125-3     gdm_core    release         +0.655    0         +0.085  --        0       301,479 + 393,385      release-2.0.rst
power-slow-gdm_core-2      gdm_core    power, slow     --        --        --      --        --      --                     release-2.0.rst
power-slow-ebro_gdm-3      ebro_gdm    power, slow     --        --        --      --        --      --                     release-2.0.rst
signoff-ebro_gdm-15        ebro_gdm    sign-off        +1.117    0         +0.060  --        0       331,687 + 186,361      release-2.0.rst
fmax-ebro_gdm-2            ebro_gdm    slack 7.564     +0.001    0         +0.060  --        --      --                     fmax.rst
signoff-ebro_gdm_125-2     ebro_gdm    sign-off        +0.437    0         +0.060  --        0       331,687 + 186,361      release-2.0.rst
mask-2.0-1                 gdm_core    mask compare    --        --        --      --        --      --                     release-2.0.rst
power-slow-gdm_core_125-2  gdm_core    power, slow     --        --        --      --        --      --                     release-2.0.rst
power-slow-ebro_gdm_125-3  ebro_gdm    power, slow     --        --        --      --        --      --                     release-2.0.rst
signoff-ebro_gdm-16        ebro_gdm    release         +1.117    0         +0.060  --        0       331,687 + 186,361      release-2.0.rst
signoff-ebro_gdm_125-3     ebro_gdm    release         +0.437    0         +0.060  --        0       331,687 + 186,361      release-2.0.rst
mask-2.0-2                 gdm_core    mask compare    --        --        --      --        --      --                     release-2.0.rst
power-t1-t5                gdm_core    clock tree      --        --        --      --        --      --                     release-2.1.rst
power-t6-t12               gdm_core    GDS, power      --        --        --      --        --      --                     release-2.1.rst
signoff-gdm_core-17        gdm_core    release         +1.094    0         +0.084  --        0       --                     release-2.1.rst
signoff-gdm_core-19        gdm_core    release         +1.079    0         +0.080  --        0       302,551 + 393,385      release-2.1.rst
signoff-gdm_core_125-4     gdm_core    release         +0.583    0         +0.080  --        0       302,551 + 393,385      release-2.1.rst
drc-gdm_core-1             gdm_core    extra DRC       --        --        --      --        0       --                     release-2.1.rst
signoff-ebro_gdm-17        ebro_gdm    release         --        --        --      --        --      --                     release-2.1.rst
signoff-ebro_gdm-18        ebro_gdm    release         +0.855    0         +0.030  --        0       330,901 + 186,361      release-2.1.rst
signoff-ebro_gdm_125-4     ebro_gdm    release         +0.175    0         +0.030  --        0       330,901 + 186,361      release-2.1.rst
mask-2.1-1                 gdm_core    mask compare    --        --        --      --        --      --                     release-2.1.rst
mask-2.1-2                 ebro_gdm    mask compare    --        --        --      --        --      --                     release-2.1.rst
fmax-ebro_gdm-3            ebro_gdm    slack           +0.001    0         +0.030  --        --      --                     release-2.1.rst
drc-ebro_gdm-9             ebro_gdm    extra DRC       --        --        --      --        0       --                     release-2.1.rst
bench-2.2-1                ebro_gdm    bench           --        --        --      --        --      --                     release-2.2.rst
bench-2.2-2                ebro_gdm    bench           --        --        --      --        --      --                     release-2.2.rst
signoff-gdm_core-20        gdm_core    release         +1.079    0         +0.080  --        0       302,551 + 393,385      release-2.2.rst
signoff-ebro_gdm-19        ebro_gdm    release         +0.726    0         +0.019  --        0       332,093 + 186,361      release-2.2.rst
signoff-gdm_core_125-5     gdm_core    release         +0.583    0         +0.080  --        0       302,551 + 393,385      release-2.2.rst
signoff-ebro_gdm_125-5     ebro_gdm    release         +0.046    0         +0.019  --        0       332,093 + 186,361      release-2.2.rst
mask-2.2-1                 gdm_core    mask compare    --        --        --      --        --      --                     release-2.2.rst
mask-2.2-2                 ebro_gdm    mask compare    --        --        --      --        --      --                     release-2.2.rst
fmax-ebro_gdm-4            ebro_gdm    slack           +0.001    0         +0.019  --        --      --                     release-2.2.rst
drc-ebro_gdm-10            ebro_gdm    extra DRC       --        --        --      --        0       --                     release-2.2.rst
=========================  ==========  ==============  ========  ========  ======  ========  ======  =====================  ====================
