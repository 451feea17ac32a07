VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crewel_scu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 738720 247860 ) ;
PINS 7 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -122859 ) ( 800 122859 )
        + LAYER M9 ( -6200 -122859 ) ( -4600 122859 )
        + FIXED ( 735480 123930 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -144 -12 ) ( 144 12 )
        + FIXED ( 144 114348 ) N ;
    - strm0_valid + NET strm0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 86844 247716 ) N ;
    - strm4_valid + NET strm4_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 86844 144 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -144 -12 ) ( 144 12 )
        + FIXED ( 738576 150108 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -144 -12 ) ( 144 12 )
        + FIXED ( 144 114540 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -144 -12 ) ( 144 12 )
        + FIXED ( 144 128172 ) N ;
END PINS
END DESIGN
