# base.def without its NETS section, must be refused
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 30240 ) ;
COMPONENTS 4 ;
    - u_a sg13g2_inv_1 + PLACED ( 4800 3780 ) N ;
    - u_b sg13g2_inv_1 + PLACED ( 14400 3780 ) N ;
    - u_c sg13g2_nand2_1 + PLACED ( 24000 7560 ) FS ;
    - u_d sg13g2_buf_1 + PLACED ( 33600 7560 ) FS ;
END COMPONENTS
PINS 1 ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 0 5040 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 480 + SHAPE FOLLOWPIN ( 2400 7560 ) ( 45600 7560 ) ;
END SPECIALNETS
END DESIGN
