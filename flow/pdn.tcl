# Power grid from the M1 and M2 rails up to the M7 straps that carry the supply pins

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 straps are as wide as the kit's wide power via between M6 and M7 (0.288 um), so that each V6 bar spans
# its strap from edge to edge, as the rules ask (V6.M7.AUX.2). pdngen keeps a strap's centre at the same
# place whatever its width, so the offset and the pair's pitch (width and spacing, 0.864 um) stay as
# they were for 0.544 um straps: the centres stay at x = 4.160 + 10.8k um (VSS) and 5.024 + 10.8k um
# (VDD), and so do the chip's feed points.
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.576 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's wide power via: V6 bars 0.288 um long, flush with both edges of the M7 strap. pdngen's own
# arrays of square cuts keep 11 nm inside the strap's edges, where the rules want the cut to reach them.
# Left to itself pdngen puts the bars 32 nm apart, under the 45 nm that the rules ask (V6.S.1-2-3):
# three bars on a 0.096 um pitch (64 nm apart) fill the 0.288 um M6 strap.
add_pdn_connect -grid core -layers {M6 M7} -fixed_vias {M7_M6widePWR1p152} -cut_pitch {0.532 0.096}

# SRAMs
# Their supply pins are M4 rails across the macro, which the M5 straps overhead pick up.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x.*} -orient {R0 MY} \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid sram -layers {M4 M5}
