VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fbc_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 127440 66960 ) ;
ROW ROW_0 asap7sc7p5t 1080 2160 N DO 2320 BY 1 STEP 54 0 ;
PINS 2 ;
- sp_rd_pop + NET sp_rd_pop + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 10020 ) N ;
- dp_dq_oe + NET dp_dq_oe + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 127428 20004 ) N ;
END PINS
NETS 2 ;
- sp_rd_pop ( PIN sp_rd_pop ) + USE SIGNAL ;
- dp_dq_oe ( PIN dp_dq_oe ) + USE SIGNAL ;
END NETS
END DESIGN
