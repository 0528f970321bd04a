VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wcse_slice_w ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 2000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1350 ) FS ;
END COMPONENTS
END DESIGN
