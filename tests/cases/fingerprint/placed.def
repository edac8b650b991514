VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fingerprint_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - u1 INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u2 NAND2x1_ASAP7_75t_R + PLACED ( 2160 1080 ) FS ;
    - fill_1 FILLER_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
END COMPONENTS
END DESIGN
