# A metal-only change: the spare joins n1, routed on M2 alone
VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - g1 NAND2x1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - g2 INVx2_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - s1 NAND2x1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + LAYER M3 ( -36 0 ) ( 36 72 )
      + PLACED ( 0 1200 ) N ;
END PINS
SPECIALNETS 1 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 72 + SHAPE FOLLOWPIN ( 0 1080 ) ( 10000 1080 ) ;
END SPECIALNETS
NETS 3 ;
    - a ( PIN a ) ( g1 A )
      + ROUTED M3 ( 0 1200 ) ( 1200 * ) VIA12 ( * 1150 ) ;
    - n1 ( g1 Y ) ( g2 A ) ( s1 A )
      + ROUTED M2 ( 1300 1150 ) ( 4400 * ) ;
    - tie ( s1 B ) ;
END NETS
END DESIGN
