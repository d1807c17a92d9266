VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_check_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000 2000 ) ;
COMPONENTS 0 ;
END COMPONENTS
NETS 6 ;
    - routed ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 100 100 ) ( 900 * ) ;
    - beside ( u3 Y ) ( u4 A ) + USE SIGNAL
      + ROUTED M2 ( 920 136 ) ( 1500 * ) ;
    - across ( u5 Y ) ( u6 A ) + USE SIGNAL
      + ROUTED M3 ( 500 50 ) ( * 900 ) ;
    - wide ( u7 Y ) ( u8 A ) ( u9 A ) + USE SIGNAL
      + ROUTED M2 ( 100 64 ) ( 600 * ) ;
    - clock ( u10 Y ) ( u11 CLK ) + USE CLOCK
      + ROUTED M4 ( 100 1500 ) ( 900 * ) ;
    - far ( u12 Y ) ( u13 A ) + USE SIGNAL
      + ROUTED M4 ( 100 1536 ) ( 900 * ) ;
END NETS
END DESIGN
