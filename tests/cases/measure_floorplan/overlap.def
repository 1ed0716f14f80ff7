VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fec_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5100000 2010000 ) ;
ROW ROW_0 CoreSite 10080 1540000 N DO 10500 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_port0 fec_port + FIXED ( 10080 30240 ) N ;
    - u_port1 fec_port + FIXED ( 1200000 30240 ) N ;
    - u_port2 fec_port + FIXED ( 2530560 30240 ) N ;
    - u_port3 fec_port + FIXED ( 3850000 30240 ) N ;
END COMPONENTS
END DESIGN
