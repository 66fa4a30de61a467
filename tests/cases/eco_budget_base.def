VERSION 5.8 ;
DESIGN eco_budget_case ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 3 ;
    - status SDFHx1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - gate NAND2x1_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 3000 0 ) N ;
END COMPONENTS
END DESIGN
