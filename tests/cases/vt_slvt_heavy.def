# Bad input for scripts/vt_share.tcl: three of four cells are SLVT, against a limit of 28%. The check must
# report FAIL with a share of 75.0%.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN srv6_gateway ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 5 ;
- u_fast_0 BUFx4_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
- u_fast_1 INVx2_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
- u_fast_2 NAND2x1_ASAP7_75t_SL + PLACED ( 5000 1080 ) N ;
- u_slow_0 BUFx4_ASAP7_75t_L + PLACED ( 7000 1080 ) N ;
- u_tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 9000 1080 ) N ;
END COMPONENTS
END DESIGN
