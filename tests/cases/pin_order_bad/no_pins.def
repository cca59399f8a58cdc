# ============================================================================
# no_pins.def : decoder whose PINS section holds supplies only
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN decoder ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -60000 -144 ) ( 0 144 )
        + FIXED ( 60000 2000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -60000 -144 ) ( 0 144 )
        + FIXED ( 60000 4700 ) N ;
END PINS
END DESIGN
