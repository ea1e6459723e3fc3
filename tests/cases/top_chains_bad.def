# the first revision's column, spines and outline with one pin of each kind and a lane cell, every rule met;
# the planted fault is in top_chains_bad.chains
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wib_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 245484 490590 ) ;

REGIONS 1 ;
    - merge ( 0 0 ) ( 194022 105030 ) ;
END REGIONS

COMPONENTS 9 ;
    - u_bank0 wib_bank + FIXED ( 43200 110160 ) N ;
    - u_bank1 wib_bank + FIXED ( 43200 157680 ) N ;
    - u_bank2 wib_bank + FIXED ( 43200 205200 ) N ;
    - u_bank3 wib_bank + FIXED ( 43200 252720 ) N ;
    - u_bank4 wib_bank + FIXED ( 43200 300240 ) N ;
    - u_bank5 wib_bank + FIXED ( 43200 347760 ) N ;
    - u_bank6 wib_bank + FIXED ( 43200 395280 ) N ;
    - u_bank7 wib_bank + FIXED ( 43200 442800 ) N ;
    - u_lane0.valid_q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 10800 130000 ) N ;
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
        + FIXED ( 48 130000 ) N ;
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
