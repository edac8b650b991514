VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN held_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 36 + SHAPE FOLLOWPIN ( 0 1080 ) ( 10000 1080 )
      NEW M1 36 + SHAPE FOLLOWPIN ( 0 2160 ) ( 10000 2160 ) ;
END SPECIALNETS
NETS 4 ;
    - held_net ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1100 ) ( 3000 * )
      NEW M3 ( 3000 1100 ) ( * 2900 )
      NEW M2 ( 1000 1100 ) VIA12
      NEW M2 ( 3000 1100 ) VIA23 ;
    - listed_net ( u3 Y ) ( u4 A ) + USE SIGNAL
      + ROUTED M2 ( 5000 1100 ) ( 7000 * )
      NEW M2 ( 5000 1100 ) VIA12
      NEW M2 ( 7000 1100 ) RECT ( -9 -9 9 9 ) ;
    - eco_net ( u5 Y ) ( u6 A ) + USE SIGNAL ;
    - single ( u7 Y ) + USE SIGNAL ;
END NETS
END DESIGN
