VERSION 5.8 ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
NETS 3 ;
    - held ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) ( 2000 * )
      NEW M3 ( 2000 1000 ) ( * 1200 )
      NEW M2 ( 2000 1200 ) ( 3000 * )
      NEW M1 ( 1000 1000 ) VIA12
      NEW M1 ( 3000 1000 ) VIA12 ;
    - patched ( u3 Y ) ( u4 A ) ( eco_gate_1 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 2000 ) ( 4000 * ) ;
    - eco_net ( eco_gate_1 Y ) ( u5 A ) + USE SIGNAL
      + ROUTED M2 ( 4000 2000 ) ( 5000 * ) ;
END NETS
END DESIGN
