VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN unparsed ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
STYLES 1 ;
    - STYLE 1 ( 30 10 ) ( 10 30 ) ( -10 30 ) ( -30 10 ) ( -30 -10 ) ( -10 -30 ) ( 10 -30 ) ( 30 -10 ) ;
END STYLES
NETS 2 ;
    - plain ( PIN plain ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 20000 ) ( 5000 * ) ;
    - octagonal ( PIN octagonal ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 22000 ) ( 5000 * )
      NEW Metal3 STYLE 1 ( 5000 22000 ) ( 5000 26000 ) ;
END NETS
END DESIGN
