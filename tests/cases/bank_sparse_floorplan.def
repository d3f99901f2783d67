# a partition floorplan holding its six SRAMs and no logic, so its starting utilization is far below the
# specification's 54%; scripts/measure_floorplan.py must reject it
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tex_l1_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 135000 92000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 2460 BY 1 STEP 54 0 ;
ROW ROW_331 asap7sc7p5t 1080 90450 N DO 2460 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- g_data[0].u_ram.u_macro fakeram_256x128 + FIXED ( 1080 4032 ) FN ;
- g_data[1].u_ram.u_macro fakeram_256x128 + FIXED ( 117180 4032 ) N ;
- g_tag[0].u_ram.u_macro fakeram_32x46 + FIXED ( 49410 36336 ) FN ;
- g_tag[1].u_ram.u_macro fakeram_32x46 + FIXED ( 49410 21120 ) FN ;
- g_tag[2].u_ram.u_macro fakeram_32x46 + FIXED ( 79542 36336 ) N ;
- g_tag[3].u_ram.u_macro fakeram_32x46 + FIXED ( 79542 21120 ) N ;
END COMPONENTS
END DESIGN
