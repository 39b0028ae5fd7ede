# Bad input for scripts/check_floorplan.tcl: the die frozen at RTL freeze, 330.48 x 167.40 um, which is
# 1.974 times as wide as tall. The check must report the outline item as FAIL.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN srv6_gateway ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 330480 167400 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 6040 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 6040 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
- u_macro_ok fakeram_256x64 + FIXED ( 10800 10800 ) N ;
END COMPONENTS
END DESIGN
