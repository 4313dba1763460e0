VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_wires_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
VIAS 1 ;
    - VIA23_1_3_36_36 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( -9 -9 ) ( 9 9 ) ;
END VIAS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M2 36 + SHAPE STRIPE ( 0 1000 ) ( 10000 1000 )
      NEW M3 36 + SHAPE STRIPE ( 5000 0 ) ( 5000 10000 )
      NEW M2 0 + SHAPE STRIPE ( 5000 1000 ) VIA23_1_3_36_36 ;
END SPECIALNETS
NETS 3 ;
    - a\[0\] ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 2000 ) ( 3000 * )
      NEW M3 ( 3000 2000 ) ( * 4000 )
      NEW M2 ( 3000 2000 ) VIA23
      NEW M1 ( 1000 2000 ) VIA12
      NEW M2 ( 3000 4000 ) RECT ( -23 -9 0 9 ) ;
    - b ( u2 Y ) ( u3 A ) + USE SIGNAL
      + ROUTED M2 ( 4000 6000 ) ( 6000 * 0 ) VIA23
      NEW M3 ( 6000 6000 ) ( * 7000 ) ;
    - c ( u3 Y ) ( PIN out ) + USE SIGNAL ;
END NETS
END DESIGN
