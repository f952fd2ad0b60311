# ============================================================================
# gdm_core.def : partition layout that no sign-off run judged
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gdm_core ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1391040 733320 ) ;
END DESIGN
