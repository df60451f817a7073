VERSION 5.8 ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
NETS 2 ;
    - held ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) ( 3000 * )
      NEW M1 ( 1000 1000 ) VIA12
      NEW M1 ( 3000 1000 ) VIA12 ;
    - patched ( u3 Y ) ( u4 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 2000 ) ( 3000 * ) ;
END NETS
END DESIGN
