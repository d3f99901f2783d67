# a partition floorplan that breaks its plan: the west data SRAM is not mirrored, so its pins face the die edge,
# and in0_valid sits on the north edge; make check-floorplan expects scripts/check_floorplan.py to reject it
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tex_l1_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 135000 92000 ) ;
COMPONENTS 6 ;
- g_data[0].u_ram.u_macro fakeram_256x128 + FIXED ( 1080 4032 ) N ;
- g_data[1].u_ram.u_macro fakeram_256x128 + FIXED ( 117180 4032 ) N ;
- g_tag[0].u_ram.u_macro fakeram_32x46 + FIXED ( 49410 36336 ) FN ;
- g_tag[1].u_ram.u_macro fakeram_32x46 + FIXED ( 49410 21120 ) FN ;
- g_tag[2].u_ram.u_macro fakeram_32x46 + FIXED ( 79542 36336 ) N ;
- g_tag[3].u_ram.u_macro fakeram_32x46 + FIXED ( 79542 21120 ) N ;
END COMPONENTS
PINS 3 ;
- in0_valid + NET in0_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 40012 91800 ) N ;
- scan_in[0] + NET scan_chain + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 60012 0 ) N ;
- scan_out[0] + NET scan_chain + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 60108 0 ) N ;
END PINS
NETS 2 ;
- in0_valid ( PIN in0_valid ) ;
- scan_chain ( PIN scan_in[0] ) ( PIN scan_out[0] ) ;
END NETS
END DESIGN
