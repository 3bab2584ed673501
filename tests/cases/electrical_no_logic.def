VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN no_logic ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 3 ;
- tap_0 TAPCELL_ASAP7_75t_L ;
- tap_1 TAPCELL_ASAP7_75t_L ;
- sram_0 fakeram7_2048x39 ;
END COMPONENTS
END DESIGN
