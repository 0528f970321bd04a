VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wcse_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 490000 ) ( 337000 490000 ) ( 337000 296000 ) ( 680000 296000 ) ( 680000 0 ) ;
COMPONENTS 4 ;
    - u_slice0 wcse_slice_w + FIXED ( 6000 300000 ) FS ;
    - u_slice1 wcse_slice_w + FIXED ( 6000 6000 ) N ;
    - u_slice2 wcse_slice_s + FIXED ( 211000 6000 ) N ;
    - u_slice3 wcse_slice_s + FIXED ( 418000 6000 ) N ;
END COMPONENTS
END DESIGN
