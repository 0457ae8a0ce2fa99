VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
ROW row0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW row1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- buffer0 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- buffer1 BUFx2_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
- inverter0 INVx2_ASAP7_75t_SL + PLACED ( 2160 0 ) N ;
- inverter1 INVx2_ASAP7_75t_L + PLACED ( 0 270 ) FS ;
END COMPONENTS
END DESIGN
