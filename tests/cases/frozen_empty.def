# ============================================================================
# frozen_empty.def : floorplan without macros or supply wiring
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frozen_empty ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2160 ) ;
ROW ROW_0 asap7sc7p5t 0 540 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 810 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 540 ) N ;
END COMPONENTS
PINS 1 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -16 -144 ) ( 16 144 )
        + FIXED ( 2700 1080 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER ;
END SPECIALNETS
END DESIGN
