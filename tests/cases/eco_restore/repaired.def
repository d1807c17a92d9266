VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000 2000 ) ;
VIAS 1 ;
    - VIA_HELD + RECT M2 ( -9 -9 ) ( 9 9 ) + RECT V2 ( -9 -9 ) ( 9 9 ) + RECT M3 ( -9 -9 ) ( 9 9 ) ;
END VIAS
COMPONENTS 10 ;
    - u1 INVx1_ASAP7_75t_R + PLACED ( 100 100 ) N ;
    - u2 INVx1_ASAP7_75t_R + PLACED ( 900 100 ) N ;
    - u3 NAND2x1_ASAP7_75t_SL + PLACED ( 100 300 ) N ;
    - u4 INVx1_ASAP7_75t_R + PLACED ( 900 300 ) N ;
    - u5 BUFx4_ASAP7_75t_R + PLACED ( 100 500 ) N ;
    - u6 INVx1_ASAP7_75t_R + PLACED ( 900 500 ) FS ;
    - u7 INVx1_ASAP7_75t_L + PLACED ( 154 700 ) N ;
    - u8 INVx1_ASAP7_75t_R + PLACED ( 100 900 ) N ;
    - u9 INVx1_ASAP7_75t_R + PLACED ( 900 900 ) N ;
    - hold_1 HB1xp67_ASAP7_75t_R + PLACED ( 800 900 ) N ;
END COMPONENTS
NETS 6 ;
    - kept ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 100 100 ) ( 900 * )
      NEW M3 ( 900 100 ) VIA_HELD ;
    - swapped ( u3 Y ) ( u4 A ) + USE SIGNAL ;
    - resized ( u5 Y ) ( u6 A ) + USE SIGNAL ;
    - moved ( u7 Y ) ( PIN out ) + USE SIGNAL ;
    - split ( u8 Y ) ( hold_1 A ) + USE SIGNAL ;
    - hold_1_net ( hold_1 Y ) ( u9 A ) + USE SIGNAL ;
END NETS
END DESIGN
