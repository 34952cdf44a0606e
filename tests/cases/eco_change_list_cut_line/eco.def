VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fbc_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 131760 69120 ) ;
COMPONENTS 3 ;
    - eco_cell_3 OR2x2_ASAP7_75t_R + PLACED ( 95634
    - _15492_ AO332x1_ASAP7_75t_R + PLACED ( 94770 54000 ) N ;
    - spare_4_0 INVx2_ASAP7_75t_R + FIXED ( 89316 46980 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 1 ;
    - _03965_ ( eco_cell_3 A ) ( _15492_ A1 ) + USE SIGNAL
      + ROUTED M2 ( 95643 52533 ) ( 94779 * )
      NEW M1 ( 95643 52533 ) VIA12
      NEW M1 ( 94779 52533 ) VIA12 ;
END NETS
END DESIGN
