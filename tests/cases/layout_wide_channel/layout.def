VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fbc_core ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 283502 310770 ) ;
COMPONENTS 8 ;
- g_port\[0\].u_port fbc_port + FIXED ( 3996 20160 ) FN ;
- g_port\[1\].u_port fbc_port + FIXED ( 147746 20160 ) N ;
- g_port\[2\].u_port fbc_port + FIXED ( 3996 93312 ) FN ;
- g_port\[3\].u_port fbc_port + FIXED ( 147746 93312 ) N ;
- g_port\[4\].u_port fbc_port + FIXED ( 3996 166464 ) FN ;
- g_port\[5\].u_port fbc_port + FIXED ( 147746 166464 ) N ;
- g_port\[6\].u_port fbc_port + FIXED ( 3996 239616 ) FN ;
- g_port\[7\].u_port fbc_port + FIXED ( 147746 239616 ) N ;
END COMPONENTS
END DESIGN
