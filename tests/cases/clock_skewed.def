# Bad input for scripts/clock_report.tcl: one register on the clock port and one behind ten buffers
# strung 12 um apart, both on header port paths. The report must fail on skew and on the port window.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN srv6_gateway ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 150000 30000 ) ;
PINS 3 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK + LAYER M4 ( -24 -12 ) ( 24 12 ) + PLACED ( 0 10000 ) E ;
- hdr_in_tdata[0] + NET hdr_in_tdata[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -24 -12 ) ( 24 12 ) + PLACED ( 0 20000 ) E ;
- hdr_out_tdata[0] + NET hdr_out_tdata[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -24 -12 ) ( 24 12 ) + PLACED ( 150000 20000 ) W ;
END PINS
COMPONENTS 12 ;
- flop_near SDFHx1_ASAP7_75t_R + PLACED ( 5000 10260 ) N ;
- flop_far SDFHx1_ASAP7_75t_R + PLACED ( 125000 10260 ) N ;
- clock_delay_0 BUFx2_ASAP7_75t_R + PLACED ( 5000 10260 ) N ;
- clock_delay_1 BUFx2_ASAP7_75t_R + PLACED ( 17000 10260 ) N ;
- clock_delay_2 BUFx2_ASAP7_75t_R + PLACED ( 29000 10260 ) N ;
- clock_delay_3 BUFx2_ASAP7_75t_R + PLACED ( 41000 10260 ) N ;
- clock_delay_4 BUFx2_ASAP7_75t_R + PLACED ( 53000 10260 ) N ;
- clock_delay_5 BUFx2_ASAP7_75t_R + PLACED ( 65000 10260 ) N ;
- clock_delay_6 BUFx2_ASAP7_75t_R + PLACED ( 77000 10260 ) N ;
- clock_delay_7 BUFx2_ASAP7_75t_R + PLACED ( 89000 10260 ) N ;
- clock_delay_8 BUFx2_ASAP7_75t_R + PLACED ( 101000 10260 ) N ;
- clock_delay_9 BUFx2_ASAP7_75t_R + PLACED ( 113000 10260 ) N ;
END COMPONENTS
NETS 14 ;
- core_clk ( PIN core_clk ) ( flop_near CLK ) ( clock_delay_0 A ) + USE CLOCK ;
- clock_delay_0_out ( clock_delay_0 Y ) ( clock_delay_1 A ) + USE CLOCK ;
- clock_delay_1_out ( clock_delay_1 Y ) ( clock_delay_2 A ) + USE CLOCK ;
- clock_delay_2_out ( clock_delay_2 Y ) ( clock_delay_3 A ) + USE CLOCK ;
- clock_delay_3_out ( clock_delay_3 Y ) ( clock_delay_4 A ) + USE CLOCK ;
- clock_delay_4_out ( clock_delay_4 Y ) ( clock_delay_5 A ) + USE CLOCK ;
- clock_delay_5_out ( clock_delay_5 Y ) ( clock_delay_6 A ) + USE CLOCK ;
- clock_delay_6_out ( clock_delay_6 Y ) ( clock_delay_7 A ) + USE CLOCK ;
- clock_delay_7_out ( clock_delay_7 Y ) ( clock_delay_8 A ) + USE CLOCK ;
- clock_delay_8_out ( clock_delay_8 Y ) ( clock_delay_9 A ) + USE CLOCK ;
- clock_delay_9_out ( clock_delay_9 Y ) ( flop_far CLK ) + USE CLOCK ;
- hdr_in_tdata[0] ( PIN hdr_in_tdata[0] ) ( flop_near D ) ;
- near_q ( flop_near QN ) ( flop_far D ) ;
- hdr_out_tdata[0] ( flop_far QN ) ( PIN hdr_out_tdata[0] ) ;
END NETS
END DESIGN
