# planted fault: the die of the base revision before the re-floorplan, 313.254 x 384.480 um, 1:1.23
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wib_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 313254 384480 ) ;

REGIONS 1 ;
    - merge ( 0 0 ) ( 111820 151740 ) ;
END REGIONS

COMPONENTS 8 ;
    - u_bank0 wib_bank + FIXED ( 111780 4320 ) N ;
    - u_bank1 wib_bank + FIXED ( 111780 51840 ) N ;
    - u_bank2 wib_bank + FIXED ( 111780 99360 ) N ;
    - u_bank3 wib_bank + FIXED ( 111780 146880 ) N ;
    - u_bank4 wib_bank + FIXED ( 111780 194400 ) N ;
    - u_bank5 wib_bank + FIXED ( 111780 241920 ) N ;
    - u_bank6 wib_bank + FIXED ( 111780 289440 ) N ;
    - u_bank7 wib_bank + FIXED ( 111780 336960 ) N ;
END COMPONENTS

PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 48 12 )
        + FIXED ( 48 192240 ) N ;
    - rein0_valid + NET rein0_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 48 12 )
        + FIXED ( 313206 192240 ) N ;
END PINS

END DESIGN
