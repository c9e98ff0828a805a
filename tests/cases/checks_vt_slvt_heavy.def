VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ocm_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 6 ;
    - u_fast0 BUFx4_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - u_fast1 NAND2x1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - u_fast2 INVx2_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - u_base0 BUFx4_ASAP7_75t_L + PLACED ( 1080 2160 ) N ;
    - u_base1 NAND2x1_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - u_tap0 TAPCELL_ASAP7_75t_L + PLACED ( 4320 2160 ) N ;
END COMPONENTS
END DESIGN
