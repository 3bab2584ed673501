VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 13 ;
- logic_slvt_0 BUFx2_ASAP7_75t_SL ;
- logic_slvt_1 NAND2x1_ASAP7_75t_SL ;
- logic_lvt_0 BUFx2_ASAP7_75t_L ;
- logic_lvt_1 SDFHx1_ASAP7_75t_L ;
- logic_rvt_0 INVx2_ASAP7_75t_R ;
- logic_tie_0 TIELOx1_ASAP7_75t_L ;
- tap_0 TAPCELL_ASAP7_75t_L ;
- tap_1 TAPCELL_ASAP7_75t_L ;
- tap_2 TAPCELL_ASAP7_75t_L ;
- tap_3 TAPCELL_ASAP7_75t_L ;
- fill_0 FILLER_ASAP7_75t_L ;
- decap_0 DECAPx2_ASAP7_75t_L ;
- sram_0 fakeram7_2048x39 ;
END COMPONENTS
END DESIGN
