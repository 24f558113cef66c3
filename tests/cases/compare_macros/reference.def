VERSION 5.8 ;
DESIGN rce ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 3 ;
    - u_vector.u_macro fakeram_256x64 + FIXED ( 2160 38880 ) N + HALO 2160 2160 2160 2160 ;
    - u_stage.u_macro fakeram7_64x256 + FIXED ( 90720 38880 ) FN + HALO 2160 2160 2160 2160 ;
    - u_cell NAND2x2_ASAP7_75t_R + PLACED ( 5400 2160 ) N ;
END COMPONENTS
END DESIGN
