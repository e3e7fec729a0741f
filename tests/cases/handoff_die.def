VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxv_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 12000 ) ;
PINS 3 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 0 ) ( 192 24 )
        + PLACED ( 0 6000 ) N ;
    - data[0] + NET feed + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 0 ) ( 192 24 )
        + PLACED ( 0 3000 ) N ;
    - data[1] + NET feed + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -192 0 ) ( 0 24 )
        + PLACED ( 10000 3000 ) N ;
END PINS
NETS 2 ;
    - clk_core ( PIN clk_core ) + USE SIGNAL ;
    - feed ( PIN data[0] ) ( PIN data[1] ) + USE SIGNAL ;
END NETS
END DESIGN
