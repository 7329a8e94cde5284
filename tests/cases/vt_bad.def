# ==============================================================================
# vt_bad.def    Placed cells with 30% SLVT among taps and fillers
# ==============================================================================
# Three of the ten logic cells are SLVT. Counted with the two taps and three
# fillers, the share would read 20% and pass.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;

COMPONENTS 15 ;
- u_fast0 INVx2_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
- u_fast1 NAND2x1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
- u_fast2 BUFx2_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
- u_low0 INVx2_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
- u_low1 NOR2x1_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
- u_low2 SDFHx1_ASAP7_75t_L + PLACED ( 6480 1080 ) N ;
- u_regular0 INVx2_ASAP7_75t_R + PLACED ( 9720 1080 ) N ;
- u_regular1 AND2x2_ASAP7_75t_R + PLACED ( 10800 1080 ) N ;
- u_regular2 BUFx2_ASAP7_75t_R + PLACED ( 11880 1080 ) N ;
- u_regular3 TIELOx1_ASAP7_75t_R + PLACED ( 12960 1080 ) N ;
- tap0 TAPCELL_ASAP7_75t_L + FIXED ( 14040 1080 ) N ;
- tap1 TAPCELL_ASAP7_75t_L + FIXED ( 14580 1080 ) N ;
- fill0 FILLER_ASAP7_75t_R + PLACED ( 15120 1080 ) N ;
- fill1 FILLERxp5_ASAP7_75t_R + PLACED ( 15660 1080 ) N ;
- fill2 DECAPx2_ASAP7_75t_R + PLACED ( 16200 1080 ) N ;
END COMPONENTS

END DESIGN
