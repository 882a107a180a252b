# ============================================================================
# slvt_over.def : SLVT share over the limit once fill is left out
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_over ;
UNITS DISTANCES MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 17 ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 540 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 1620 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 108 540 ) N ;
    - fill_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 162 540 ) N ;
    - decap_0 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 216 540 ) N ;
    - decap_1 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 324 540 ) N ;
    - decap_2 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 540 540 ) N ;
    - u_0 INVx1_ASAP7_75t_SL + PLACED ( 108 1620 ) N ;
    - u_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 270 1620 ) N ;
    - u_2 BUFx2_ASAP7_75t_SL + PLACED ( 486 1620 ) N ;
    - u_3 INVx1_ASAP7_75t_R + PLACED ( 108 2700 ) N ;
    - u_4 NAND2xp5_ASAP7_75t_R + PLACED ( 270 2700 ) N ;
    - u_5 NOR2xp33_ASAP7_75t_R + PLACED ( 486 2700 ) N ;
    - u_6 AND2x2_ASAP7_75t_L + PLACED ( 702 2700 ) N ;
    - u_7 BUFx2_ASAP7_75t_L + PLACED ( 108 3780 ) N ;
    - u_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 324 3780 ) N ;
    - u_9 SDFHx1_ASAP7_75t_R + PLACED ( 756 3780 ) N ;
END COMPONENTS
END DESIGN
