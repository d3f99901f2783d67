# a partition netlist with half its cells on SLVT; scripts/check_threshold.py must reject it
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tex_l1_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 135000 92000 ) ;
COMPONENTS 5 ;
- u_fast0 INVx2_ASAP7_75t_SL ;
- u_fast1 NAND2x1_ASAP7_75t_SL ;
- u_regular INVx2_ASAP7_75t_R ;
- u_low NAND2x1_ASAP7_75t_L ;
- u_tap TAPCELL_ASAP7_75t_R ;
END COMPONENTS
END DESIGN
