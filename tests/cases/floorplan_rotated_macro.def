# Bad input for scripts/check_floorplan.tcl: one SRAM turned to R90 (DEF W), whose M4 pins then face
# south. The check must report the macros item as FAIL with "1 in an orientation other than R0 or MY".
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN srv6_gateway ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
- u_macro_ok fakeram_256x64 + FIXED ( 10800 10800 ) N ;
- u_macro_turned fakeram_256x64 + FIXED ( 50000 10800 ) W ;
END COMPONENTS
END DESIGN
