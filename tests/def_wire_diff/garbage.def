# base.def with a line of prose inside net n1, must be refused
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
NETS 4 ;
    - din ( PIN din ) ( u_a A ) + USE SIGNAL
      + ROUTED Metal3 ( 0 5040 ) ( 5280 * )
      NEW Metal2 ( 5280 5040 ) ( * 6300 )
      NEW Metal2 ( 5280 5040 ) Via2_YX
      NEW Metal1 ( 5280 6300 ) Via1_YY ;
    - n1 ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED Metal2 ( 6240 6300 ) ( * 8400 )
      NEW Metal3 ( 6240 8400 ) ( 15360 * )
      NEW Metal2 ( 15360 8400 ) ( * 6300 )
      NEW Metal2 ( 6240 8400 ) Via2_YX
      NEW Metal2 ( 15360 8400 ) Via2_YX
      this line is not DEF
      NEW Metal1 ( 6240 6300 ) Via1_YY
      NEW Metal1 ( 15360 6300 ) Via1_YY
      NEW Metal2 ( 15360 6300 ) RECT ( -100 -570 100 0 ) ;
    - n2 ( u_b Y ) ( u_c A ) ( u_c B ) + USE SIGNAL
      + ROUTED Metal2 ( 16320 6300 ) ( * 9240 )
      NEW Metal3 ( 16320 9240 200 ) ( 24960 * 200 )
      NEW Metal2 ( 24960 9240 ) ( 25440 * )
      NEW Metal2 ( 16320 9240 ) Via2_YX
      NEW Metal2 ( 24960 9240 ) Via2_YX
      NEW Metal1 ( 16320 6300 ) Via1_YY
      NEW Metal1 ( 24960 9240 ) Via1_XY
      NEW Metal1 ( 25440 9240 ) Via1_XY ;
    - clk ( u_c Y ) ( u_d A ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED Metal3 ( 26400 10080 ) ( 34560 * )
      NEW Metal2 TAPER ( 34560 10080 ) ( * 11340 )
      NEW Metal1 TAPER ( 34560 11340 ) Via1_XY
      NEW Metal2 ( 34560 10080 ) Via2_YX
      NEW Metal2 ( 26400 10080 ) Via2_YX ;
END NETS
END DESIGN
