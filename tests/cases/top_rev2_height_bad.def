# planted fault: a second-revision die of 245.484 x 460.000 um, taller than 92% of the first revision's 490.590 um on the row grid (451.170 um)
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wib_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 245484 460000 ) ;

REGIONS 1 ;
    - merge ( 0 0 ) ( 153792 105030 ) ;
END REGIONS

COMPONENTS 8 ;
    - u_bank0 wib_bank + FIXED ( 43200 110160 ) N ;
    - u_bank1 wib_bank + FIXED ( 43200 157680 ) N ;
    - u_bank2 wib_bank + FIXED ( 43200 205200 ) N ;
    - u_bank3 wib_bank + FIXED ( 43200 252720 ) N ;
    - u_bank4 wib_bank + FIXED ( 43200 300240 ) N ;
    - u_bank5 wib_bank + FIXED ( 43200 347760 ) N ;
    - u_bank6 wib_bank + FIXED ( 43200 395280 ) N ;
    - u_bank7 wib_bank + FIXED ( 43200 442800 ) N ;
END COMPONENTS

PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 48 12 )
        + FIXED ( 48 245160 ) N ;
    - rein0_valid + NET rein0_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 48 12 )
        + FIXED ( 245436 450950 ) N ;
END PINS

END DESIGN
