VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vaa_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 40000 ) ;
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -5000 ) ( 1100 5000 )
        + LAYER TopMetal1 ( -1100 15000 ) ( 1100 25000 )
        + FIXED ( 50000 10000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1100 -5000 ) ( 1100 5000 )
        + FIXED ( 20000 20000 ) N ;
END PINS
END DESIGN
