VERSION 5.8 ;
DESIGN sram_edge_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
NETS 5 ;
    - on_track ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED M2 ( 5000 60363 ) ( 20000 * )
      NEW M3 ( 20000 60363 ) ( * 62000 ) ;
    - via_on_track ( c Y ) ( d A ) + USE SIGNAL
      + ROUTED M3 ( 30000 60363 ) ( * 64000 )
      NEW M2 ( 29000 60363 ) ( 30000 * ) VIA23 ;
    - second_track ( e Y ) ( f A ) + USE SIGNAL
      + ROUTED M2 ( 5000 60399 ) ( 20000 * ) VIA23
      NEW M3 ( 20000 60399 ) ( * 62000 ) ;
    - beside ( g Y ) ( h A ) + USE SIGNAL
      + ROUTED M2 ( 41000 60363 ) ( 45000 * ) VIA23 ;
    - upper ( i Y ) ( j A ) + USE SIGNAL
      + ROUTED M5 ( 15000 60363 ) ( * 70000 ) VIA45 ;
END NETS
END DESIGN
