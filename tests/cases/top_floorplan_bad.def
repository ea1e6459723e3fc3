# planted faults: bank 5 leaves a 12 um channel, bank 7 stands east of the column, a gate sits in a channel, lane 0 has a register beside bank 6, park7_valid lies above the pin line, park2_valid is at bank 5's height, fill0_valid is on the east edge, rein0_valid on the west edge and s_axi_awvalid on M8
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wib_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 204444 383000 ) ;

REGIONS 1 ;
    - merge ( 0 0 ) ( 20000 10000 ) ;
END REGIONS

COMPONENTS 10 ;
    - u_bank0 wib_bank + FIXED ( 24192 10800 ) N ;
    - u_bank1 wib_bank + FIXED ( 24192 56160 ) N ;
    - u_bank2 wib_bank + FIXED ( 24192 101520 ) N ;
    - u_bank3 wib_bank + FIXED ( 24192 146880 ) N ;
    - u_bank4 wib_bank + FIXED ( 24192 192240 ) N ;
    - u_bank5 wib_bank + FIXED ( 24192 245600 ) N ;
    - u_bank6 wib_bank + FIXED ( 24192 290960 ) N ;
    - u_bank7 wib_bank + FIXED ( 26192 336320 ) N ;
    - u_lane0.valid_q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1080 300000 ) N ;
    - gate_0 NAND2x1_ASAP7_75t_R + PLACED ( 100000 53000 ) N ;
END COMPONENTS

PINS 6 ;
    - park7_valid + NET park7_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 48 12 )
        + FIXED ( 48 360000 ) N ;
    - park2_valid + NET park2_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 48 12 )
        + FIXED ( 48 250000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 48 12 )
        + FIXED ( 48 191500 ) N ;
    - fill0_valid + NET fill0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 48 12 )
        + FIXED ( 204396 5000 ) N ;
    - rein0_valid + NET rein0_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 48 12 )
        + FIXED ( 48 180000 ) N ;
    - s_axi_awvalid + NET s_axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -20 -80 ) ( 20 80 )
        + FIXED ( 100000 382920 ) N ;
END PINS

END DESIGN
