VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bert_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 101628 94500 ) ;
PINS 3 ;
    - phy_symbol[0] + NET phy_symbol[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 2340 94250 ) N ;
    - phy_valid + NET phy_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 50814 47250 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -250 -16 ) ( 250 16 )
        + FIXED ( 101378 47250 ) N ;
END PINS
COMPONENTS 0 ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
