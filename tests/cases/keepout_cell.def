VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN keepout_cell ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1600000 1000000 ) ;
ROW ROW_0 CoreSite 10080 7560 N DO 2790 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 11340 FS DO 2790 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 500220 N DO 3270 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - u_west sg13g2_inv_1 + PLACED ( 400000 500220 ) N ;
    - u_astray sg13g2_inv_1 + PLACED ( 1400000 100000 ) N ;
END COMPONENTS
PINS 2 ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 600000 ) N ;
    - out_y + NET out_y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 1599500 600000 ) N ;
END PINS
BLOCKAGES 8 ;
    - LAYER Metal1 RECT ( 1350000 0 ) ( 1600000 250000 ) ;
    - LAYER Metal2 RECT ( 1350000 0 ) ( 1600000 250000 ) ;
    - LAYER Metal3 RECT ( 1350000 0 ) ( 1600000 250000 ) ;
    - LAYER Metal4 RECT ( 1350000 0 ) ( 1600000 250000 ) ;
    - LAYER Metal5 RECT ( 1350000 0 ) ( 1600000 250000 ) ;
    - LAYER TopMetal1 RECT ( 1350000 0 ) ( 1600000 250000 ) ;
    - LAYER TopMetal2 RECT ( 1350000 0 ) ( 1600000 250000 ) ;
    - PLACEMENT RECT ( 1350000 0 ) ( 1600000 250000 ) ;
END BLOCKAGES
NETS 3 ;
    - in_a ( PIN in_a ) ( u_west A ) + USE SIGNAL ;
    - middle ( u_west Y ) ( u_astray A ) + USE SIGNAL ;
    - out_y ( PIN out_y ) ( u_astray Y ) + USE SIGNAL ;
END NETS
END DESIGN
