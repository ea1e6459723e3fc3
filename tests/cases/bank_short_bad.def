# planted fault: a partition of 166.806 x 35.000 um, less than the 36.99 um that two 33.6 um register files need with their 1.08 um halos and the 0.54 um core margin, so the rows at both ends of the core cross the halos
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wib_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 166806 35000 ) ;

ROW ROW_0 asap7sc7p5t 540 540 N DO 3069 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 540 34020 N DO 3069 BY 1 STEP 54 0 ;

COMPONENTS 2 ;
    - u_sram_high.u_macro fakeregfile_128x64 + FIXED ( 100224 700 ) FN + HALO 2000 1080 2000 1080 ;
    - u_sram_low.u_macro fakeregfile_128x64 + FIXED ( 124580 700 ) N + HALO 2000 1080 2000 1080 ;
END COMPONENTS

END DESIGN
