VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN constructs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
TRACKS X 480 DO 83 STEP 480 LAYER Metal2 ;
VIAS 3 ;
    - via4_5_array + VIARULE via4Array + CUTSIZE 190 190 + LAYERS Metal4 Via4 Metal5 + CUTSPACING 290 290
      + ENCLOSURE 110 285 50 285 + ROWCOL 2 3 + ORIGIN 100 0 + OFFSET 0 20 0 -20 ;
    - via2_rect + RECT Metal2 ( -150 -100 ) ( 150 100 ) + RECT Via2 ( -95 -95 ) ( 95 95 )
      + RECT Metal3 ( -100 -150 ) ( 100 150 ) ;
    - via1_polygon + POLYGON Metal1 ( -200 -100 ) ( 200 -100 ) ( 200 100 ) ( 0 300 ) ( -200 100 )
      + RECT Via1 ( -95 -95 ) ( 95 95 ) + RECT Metal2 ( -100 -145 ) ( 100 145 ) ;
END VIAS
NONDEFAULTRULES 1 ;
    - WIDE_RULE
      + LAYER Metal2 WIDTH 400 SPACING 420
      + LAYER Metal3 WIDTH 400 SPACING 420 ;
END NONDEFAULTRULES
COMPONENTS 1 ;
    - u_buf sg13g2_buf_1 + PLACED ( 10080 11340 ) N ;
END COMPONENTS
PINS 3 ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -300 -100 ) ( 300 100 )
      + PLACED ( 0 20000 ) E ;
    - out_y + NET out_y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 600 )
        + PLACED ( 20000 0 ) N
      + PORT
        + POLYGON Metal2 ( 0 0 ) ( 400 0 ) ( 400 200 ) ( 200 400 ) ( 0 200 )
        + VIA Via1_XY ( 100 100 )
        + FIXED ( 25000 40000 ) S ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + LAYER TopMetal1 ( -1100 -5000 ) ( 1100 5000 )
      + FIXED ( 30000 20000 ) FW ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED Metal5 2200 + SHAPE STRIPE ( 2000 30000 ) ( 38000 30000 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 1000 11340 ) ( 39000 11340 300 )
      NEW Metal5 0 + SHAPE STRIPE ( 5000 30000 ) via4_5_array DO 3 BY 1 STEP 4000 0
      NEW Metal4 800 ( 9000 25000 ) ( 9000 30000 ) via4_5_array ( 12000 30000 )
      + RECT Metal3 ( 1000 1000 ) ( 3000 2000 )
      + POLYGON Metal2 + MASK 1 ( 5000 5000 ) ( 6000 5000 ) ( 6000 6000 )
      + VIA via2_rect N ( 8000 8000 ) ( 9000 8000 )
      + USE POWER + WEIGHT 1 ;
END SPECIALNETS
NETS 3 ;
    - in_a ( PIN in_a ) ( u_buf A ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 20000 0 ) ( 5000 * 60 ) Via2_YX ( * 22000 )
      NEW Metal1 ( 5000 21000 ) RECT ( -145 -215 -40 -105 ) VIRTUAL ( 7000 21000 ) ( 9000 * )
      NEW Metal2 MASK 2 ( 9000 21000 ) ( * 23000 ) via2_rect W ( 10000 * )
      NEW Metal1 ( 11000 21000 ) via1_polygon FS ;
    - out_y ( PIN out_y ) ( u_buf X ) + USE SIGNAL + NONDEFAULTRULE WIDE_RULE
      + ROUTED Metal2 ( 20000 600 ) ( 20000 5000 ) Via2_YX ( 24000 5000 )
      NEW Metal2 TAPER ( 24000 5000 ) ( 24000 9000 )
      NEW Metal3 TAPERRULE WIDE_RULE ( 24000 9000 ) ( 28000 9000 )
      NEW Metal4 ( 28000 9000 ) ( 30000 11000 )
      + PROPERTY weight 2 ;
    - floating ( u_buf B ) ;
END NETS
FILLS 2 ;
    - LAYER Metal3 + OPC RECT ( 30000 30000 ) ( 31000 31000 ) RECT ( 32000 30000 ) ( 33000 31000 ) ;
    - VIA Via1_XY ( 34000 34000 ) ( 35000 34000 ) ;
END FILLS
END DESIGN
