VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fbc_core ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 274872 302400 ) ;
COMPONENTS 8 ;
- g_port\[0\].u_port fbc_port + FIXED ( 3996 20160 ) FN ;
- g_port\[1\].u_port fbc_port + FIXED ( 143436 20160 ) N ;
- g_port\[2\].u_port fbc_port + FIXED ( 3996 91200 ) FN ;
- g_port\[3\].u_port fbc_port + FIXED ( 143436 91200 ) N ;
- g_port\[4\].u_port fbc_port + FIXED ( 3996 162240 ) FN ;
- g_port\[5\].u_port fbc_port + FIXED ( 143436 162240 ) N ;
- g_port\[6\].u_port fbc_port + FIXED ( 3996 233280 ) FN ;
- g_port\[7\].u_port fbc_port + FIXED ( 143436 233280 ) N ;
END COMPONENTS
END DESIGN
