VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fbc_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 131760 69120 ) ;
COMPONENTS 3 ;
    - _15477_ OR2x2_ASAP7_75t_R + PLACED ( 96822 54000 ) N ;
    - _15492_ AO332x1_ASAP7_75t_R + PLACED ( 94770 54000 ) N ;
    - spare_4_0 INVx2_ASAP7_75t_R + FIXED ( 89316 46980 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 1 ;
    - _03965_ ( _15477_ A ) ( _15492_ A1 ) + USE SIGNAL
      + ROUTED M2 ( 96831 54153 ) ( 94779 * )
      NEW M1 ( 96831 54153 ) VIA12
      NEW M1 ( 94779 54153 ) VIA12 ;
END NETS
END DESIGN
