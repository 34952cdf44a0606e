VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fbc_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 127440 66960 ) ;
ROW ROW_0 asap7sc7p5t 1080 2160 N DO 2320 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- first INVx1_ASAP7_75t_SL + PLACED ( 10044 2160 ) N ;
- second INVx1_ASAP7_75t_SL + PLACED ( 20034 2160 ) N ;
- third INVx1_ASAP7_75t_R + PLACED ( 30024 2160 ) N ;
END COMPONENTS
END DESIGN
