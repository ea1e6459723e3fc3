# planted fault: the column of a floorplan built with channel_width 11.0 under channel_limit 12.0, a 54.00 um pitch
# on the 2.16 um grid and 11.61 um channels; the outline, spines, pins and lane cell meet their rules
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wib_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 245484 490590 ) ;

REGIONS 1 ;
    - merge ( 0 0 ) ( 194022 59400 ) ;
END REGIONS

COMPONENTS 9 ;
    - u_bank0 wib_bank + FIXED ( 43200 64800 ) N ;
    - u_bank1 wib_bank + FIXED ( 43200 118800 ) N ;
    - u_bank2 wib_bank + FIXED ( 43200 172800 ) N ;
    - u_bank3 wib_bank + FIXED ( 43200 226800 ) N ;
    - u_bank4 wib_bank + FIXED ( 43200 280800 ) N ;
    - u_bank5 wib_bank + FIXED ( 43200 334800 ) N ;
    - u_bank6 wib_bank + FIXED ( 43200 388800 ) N ;
    - u_bank7 wib_bank + FIXED ( 43200 442800 ) N ;
    - u_lane0.valid_q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 10800 80000 ) N ;
END COMPONENTS

PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 48 12 )
        + FIXED ( 48 245295 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 48 12 )
        + FIXED ( 48 246375 ) N ;
    - park0_valid + NET park0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 48 12 )
        + FIXED ( 48 80000 ) N ;
    - park7_valid + NET park7_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 48 12 )
        + FIXED ( 48 445000 ) N ;
    - fill0_valid + NET fill0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + FIXED ( 20000 48 ) N ;
    - rein0_valid + NET rein0_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 48 12 )
        + FIXED ( 245436 250000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + FIXED ( 5000 490542 ) N ;
END PINS

END DESIGN
