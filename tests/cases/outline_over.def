# ============================================================================
# outline_over.def : core of 20 um2 for the outline fit bad input
# ============================================================================
VERSION 5.8 ;
DESIGN outline_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 2000 ) ;
ROW ROW_0 unit 0 0 N DO 10 BY 1 STEP 1000 0 ;
ROW ROW_1 unit 0 1000 FS DO 10 BY 1 STEP 1000 0 ;
END DESIGN
