VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gate_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 2160 N DO 680 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 2430 FS DO 680 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 2700 N DO 680 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 2970 FS DO 680 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 3240 N DO 680 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 3510 FS DO 680 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 3780 N DO 680 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 4050 FS DO 680 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 4320 N DO 680 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 4590 FS DO 680 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 4860 N DO 680 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 5130 FS DO 680 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 5400 N DO 680 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 5670 FS DO 680 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 5940 N DO 680 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 6210 FS DO 680 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 6480 N DO 680 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 6750 FS DO 680 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 7020 N DO 680 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 7290 FS DO 680 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 7560 N DO 680 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 7830 FS DO 680 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 8100 N DO 680 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 8370 FS DO 680 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 8640 N DO 680 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 8910 FS DO 680 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 9180 N DO 680 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 9450 FS DO 680 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 9720 N DO 680 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 9990 FS DO 680 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 10260 N DO 680 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 10530 FS DO 680 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 10800 N DO 680 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 11070 FS DO 680 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 11340 N DO 680 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 11610 FS DO 680 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 11880 N DO 680 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 12150 FS DO 680 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 12420 N DO 680 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 12690 FS DO 680 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 1080 12960 N DO 680 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 1080 13230 FS DO 680 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 1080 13500 N DO 680 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 1080 13770 FS DO 680 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1080 14040 N DO 680 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 1080 14310 FS DO 680 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 1080 14580 N DO 680 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 1080 14850 FS DO 680 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 1080 15120 N DO 680 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 1080 15390 FS DO 680 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - histogram fakeram7_64x28 + FIXED ( 29160 2160 ) N ;
    - stage DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 17280 ) N ;
    - driver BUFx2_ASAP7_75t_R + PLACED ( 22680 17280 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 10020 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 11076 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 39988 11076 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER ;
    - VSS + NET VSS + SPECIAL + DIRECTION INPUT + USE GROUND ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 4 ;
    - clk ( PIN clk ) ( stage CLK ) ( histogram clk ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( stage D ) ( histogram wd_in[0] ) ( histogram wd_in[1] ) ( histogram wd_in[2] ) ( histogram wd_in[3] ) ( histogram wd_in[4] ) ( histogram wd_in[5] ) ( histogram wd_in[6] ) ( histogram wd_in[7] ) ( histogram wd_in[8] ) ( histogram wd_in[9] ) ( histogram wd_in[10] ) ( histogram wd_in[11] ) ( histogram wd_in[12] ) ( histogram wd_in[13] ) ( histogram wd_in[14] ) ( histogram wd_in[15] ) ( histogram wd_in[16] ) ( histogram wd_in[17] ) ( histogram wd_in[18] ) ( histogram wd_in[19] ) ( histogram wd_in[20] ) ( histogram wd_in[21] ) ( histogram wd_in[22] ) ( histogram wd_in[23] ) ( histogram wd_in[24] ) ( histogram wd_in[25] ) ( histogram wd_in[26] ) ( histogram wd_in[27] ) ( histogram addr_in[0] ) ( histogram addr_in[1] ) ( histogram addr_in[2] ) ( histogram addr_in[3] ) ( histogram addr_in[4] ) ( histogram addr_in[5] ) ( histogram we_in ) ( histogram ce_in ) + USE SIGNAL ;
    - stage_q ( stage QN ) ( driver A ) + USE SIGNAL ;
    - data_out ( PIN data_out ) ( driver Y ) + USE SIGNAL ;
END NETS
END DESIGN
