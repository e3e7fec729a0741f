VERSION 5.8 ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
NETS 3 ;
- kept ( a Y ) ( b A )
  + ROUTED M2 ( 100 100 ) ( 500 * ) ;
- moved ( b Y ) ( c A )
  + ROUTED M2 ( 600 100 ) ( 900 * ) ;
- removed ( c Y ) ( d A )
  + ROUTED M3 ( 900 100 ) ( * 400 ) ;
END NETS
END DESIGN
