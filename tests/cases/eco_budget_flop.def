VERSION 5.8 ;
DESIGN eco_budget_case ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 6 ;
    - status SDFHx1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - gate NAND2x1_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - spare_case_0_nand2x1 NAND2x1_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
    - spare_case_1_tielox1 TIELOx1_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 3000 0 ) N ;
    - eco_hold SDFHx1_ASAP7_75t_R + PLACED ( 6000 0 ) N ;
END COMPONENTS
NETS 4 ;
    - status_q ( status QN ) ( gate A ) ( spare_case_0_nand2x1 A ) ;
    - gate_y ( gate Y ) ( spare_case_0_nand2x1 B ) ;
    - eco_next ( spare_case_0_nand2x1 Y ) ( status D ) ;
    - spare_case_tie ( spare_case_1_tielox1 L ) ;
END NETS
END DESIGN
