VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
NETS 4 ;
    - a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 100 200 ) ( 300 * ) ;
    - b ( u2 Y ) ( u3 A ) + USE SIGNAL
      + ROUTED M3 ( 300 200 ) ( * 700 )
      NEW M2 ( 300 700 ) ( 400 * ) ;
    - spare_g00_tie ( spare_g00_tielo_0 L ) ( spare_g00_inv_1 A ) + USE SIGNAL
      + ROUTED M2 ( 900 200 ) ( 950 * ) ;
    - eco2_b ( u3 Y ) ( spare_g00_inv_0 A ) + USE SIGNAL
      + ROUTED M2 ( 500 200 ) ( 900 * ) ;
END NETS
END DESIGN
