VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000 2000 ) ;
VIAS 2 ;
    - VIA_HELD + RECT M2 ( -9 -9 ) ( 9 9 ) + RECT V2 ( -9 -9 ) ( 9 9 ) + RECT M3 ( -9 -9 ) ( 9 9 ) ;
    - VIA_NEW + RECT M3 ( -9 -9 ) ( 9 9 ) + RECT V3 ( -9 -9 ) ( 9 9 ) + RECT M4 ( -9 -9 ) ( 9 9 ) ;
END VIAS
COMPONENTS 0 ;
END COMPONENTS
SPECIALNETS 1 ;
    - held ( u1 Y ) ( u2 A ) + FIXED M2 18 + SHAPE NONE ( 100 100 ) ( 900 * ) ;
END SPECIALNETS
NETS 2 ;
    - changed\[0\] ( u3 Y ) ( u4 A ) + USE SIGNAL
      + ROUTED M3 ( 300 300 ) ( 300 700 ) VIA_NEW ;
    - held ( u5 Y ) ( u6 A ) + USE SIGNAL
      + ROUTED M2 ( 500 500 ) ( 800 * ) ;
END NETS
END DESIGN
