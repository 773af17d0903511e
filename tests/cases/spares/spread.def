# The spare group's flop stands 12 um from the rest
VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 10000 ) ;
REGIONS 1 ;
    - pin_channel_0 ( 20000 0 ) ( 26000 10000 ) ;
END REGIONS
COMPONENTS 13 ;
    - spare_a_tie TIELOx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - spare_a_inv0 INVx2_ASAP7_75t_R + PLACED ( 2162 1080 ) N ;
    - spare_a_inv1 INVx2_ASAP7_75t_R + PLACED ( 2378 1080 ) N ;
    - spare_a_nand0 NAND2x1_ASAP7_75t_R + PLACED ( 2594 1080 ) N ;
    - spare_a_nand1 NAND2x1_ASAP7_75t_R + PLACED ( 2918 1080 ) N ;
    - spare_a_nor0 NOR2x1_ASAP7_75t_R + PLACED ( 3242 1080 ) N ;
    - spare_a_nor1 NOR2x1_ASAP7_75t_R + PLACED ( 3566 1080 ) N ;
    - spare_a_aoi22 AOI22x1_ASAP7_75t_R + PLACED ( 3890 1080 ) N ;
    - spare_a_oai22 OAI22x1_ASAP7_75t_R + PLACED ( 4430 1080 ) N ;
    - spare_a_and2 AND2x2_ASAP7_75t_R + PLACED ( 4970 1080 ) N ;
    - spare_a_or2 OR2x2_ASAP7_75t_R + PLACED ( 5294 1080 ) N ;
    - spare_a_buf BUFx4f_ASAP7_75t_R + PLACED ( 5618 1080 ) N ;
    - spare_a_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 18050 1080 ) N ;
END COMPONENTS
END DESIGN
