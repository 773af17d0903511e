# expect: no PINS section
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slx_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 268272 167670 ) ;
COMPONENTS 0 ;
END COMPONENTS
END DESIGN
