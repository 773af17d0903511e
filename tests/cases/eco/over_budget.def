# The base with two spare cells, a patch cell and a repair buffer: four changes
VERSION 5.8 ;
DESIGN slx_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 30 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 1620 1080 ) N ;
    - g1 NAND2xp5_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - g2 INVx1_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - g3 NOR2xp33_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - g4 BUFx2_ASAP7_75t_R + PLACED ( 3780 1080 ) N ;
    - g5 AND2x2_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - g6 AO21x1_ASAP7_75t_R + PLACED ( 4860 1080 ) N ;
    - g7 OA21x2_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - g8 XOR2x2_ASAP7_75t_R + PLACED ( 5940 1080 ) N ;
    - g9 INVx2_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - g10 BUFx4_ASAP7_75t_R + PLACED ( 7020 1080 ) N ;
    - g11 NAND2xp5_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
    - g12 INVx1_ASAP7_75t_R + PLACED ( 8100 1080 ) N ;
    - g13 NOR2xp33_ASAP7_75t_L + PLACED ( 8640 1080 ) N ;
    - g14 BUFx2_ASAP7_75t_R + PLACED ( 9180 1080 ) N ;
    - g15 AND2x2_ASAP7_75t_R + PLACED ( 9720 1080 ) N ;
    - g16 AO21x1_ASAP7_75t_R + PLACED ( 10260 1080 ) N ;
    - g17 OA21x2_ASAP7_75t_L + PLACED ( 10800 1080 ) N ;
    - g18 XOR2x2_ASAP7_75t_R + PLACED ( 11340 1080 ) N ;
    - g19 INVx2_ASAP7_75t_R + PLACED ( 11880 1080 ) N ;
    - g20 BUFx4_ASAP7_75t_R + PLACED ( 12420 1080 ) N ;
    - r1 SDFHx1_ASAP7_75t_R + PLACED ( 12960 1080 ) N ;
    - r2 SDFHx1_ASAP7_75t_R + PLACED ( 13500 1080 ) N ;
    - r3 SDFHx1_ASAP7_75t_R + PLACED ( 14040 1080 ) N ;
    - r4 SDFHx1_ASAP7_75t_R + PLACED ( 14580 1080 ) N ;
    - spare_a_tie TIELOx1_ASAP7_75t_R + PLACED ( 15120 1080 ) N ;
    - spare_a_inv0 INVx2_ASAP7_75t_R + PLACED ( 15282 1080 ) N ;
    - revb_1 NAND2x1_ASAP7_75t_R + PLACED ( 15498 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 15822 1080 ) N ;
END COMPONENTS
END DESIGN
