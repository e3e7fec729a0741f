VERSION 5.8 ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
NETS 3 ;
- kept ( a Y ) ( b A )
  + ROUTED M2 ( 100 100 ) ( 500 * ) ;
- moved ( b Y ) ( c A )
  + ROUTED M2 ( 600 100 ) ( 700 * )
    NEW M3 ( 700 100 ) ( * 300 ) ;
- hold1_net ( c Y ) ( d A )
  + ROUTED M2 ( 900 100 ) ( 950 * ) ;
END NETS
END DESIGN
