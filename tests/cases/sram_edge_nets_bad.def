VERSION 5.8 ;
DESIGN sram_edge_case_bad ;
UNITS DISTANCE MICRONS 1000 ;
NETS 1 ;
    - garbled ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED M2 ( 5000 60363 ) ( 20000 * ) VIA23 STRAY ;
END NETS
END DESIGN
