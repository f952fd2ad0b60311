# ============================================================================
# utilization_case.def : crowded row and wide channels
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1700000 320000 ) ;

# One row of 100 sites between the south and north pairs
ROW row_0 CoreSite 20160 150000 N DO 100 BY 1 STEP 480 0 ;

# Four SRAMs stand in for the partitions, 40 um apart across the channel.
# Three buffers fill 36 um of the 48 um row (75%), and the fill cell does
# not count.
COMPONENTS 8 ;
    - partition_sw RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 20000 20000 ) N ;
    - partition_se RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 844480 20000 ) N ;
    - partition_nw RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 20000 180000 ) N ;
    - partition_ne RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 844480 180000 ) N ;
    - crowd_0 sg13g2_buf_16 + PLACED ( 20160 150000 ) N ;
    - crowd_1 sg13g2_buf_16 + PLACED ( 32160 150000 ) N ;
    - crowd_2 sg13g2_buf_16 + PLACED ( 44160 150000 ) N ;
    - spare_fill sg13g2_fill_8 + PLACED ( 56160 150000 ) N ;
END COMPONENTS

END DESIGN
