# the top with 14 um channels and a 60 um spine, on the partition's outline alone (tex_l1_bank_outline.lef);
# scripts/measure_floorplan.py must reject the channels and the spine
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tex_l1 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 641000 262000 ) ;
COMPONENTS 8 ;
- u_bank0 tex_l1_bank + FIXED ( 14976 157000 ) N ;
- u_bank1 tex_l1_bank + FIXED ( 163976 157000 ) N ;
- u_bank2 tex_l1_bank + FIXED ( 312976 157000 ) N ;
- u_bank3 tex_l1_bank + FIXED ( 461976 157000 ) N ;
- u_bank4 tex_l1_bank + FIXED ( 14976 5000 ) FS ;
- u_bank5 tex_l1_bank + FIXED ( 163976 5000 ) FS ;
- u_bank6 tex_l1_bank + FIXED ( 312976 5000 ) FS ;
- u_bank7 tex_l1_bank + FIXED ( 461976 5000 ) FS ;
END COMPONENTS
END DESIGN
