VERSION 5.8 ;
DESIGN rce ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 5 ;
    - g1 NAND2xp5_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - g2 INVx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - g3 AND2x2_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - spare_hazard_0_nor2x2_0 NOR2x2_ASAP7_75t_R + PLACED ( 4000 1350 ) FS ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 5000 1080 ) N ;
END COMPONENTS
NETS 3 ;
