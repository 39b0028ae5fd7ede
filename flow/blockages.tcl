# Partial placement blockages beside the SRAM pin faces, from the columns alone

source [file join [file dirname [info script]] columns.tcl]

namespace eval blockages {
  variable block [ord::get_db_block]
  variable unit [expr {double([$block getDbUnitsPerMicron])}]
}

proc blockages::add {x0 y0 x1 y1 density} {
  variable block
  variable unit
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $unit)}] [expr {round($y0 * $unit)}] \
    [expr {round($x1 * $unit)}] [expr {round($y1 * $unit)}]]
  $blockage setMaxDensity $density
  # Soft, so that legalization may keep the taps and spare cells that already stand inside it
  $blockage setSoft
  puts [format "Blockage (%.2f, %.2f) to (%.2f, %.2f) um at %g%% at most" $x0 $y0 $x1 $y1 $density]
}

set halo $::env(MACRO_ROWS_HALO_X)
set block_y0 [expr {[columns::slot_bottom 0] - $halo}]
set block_y1 [expr {[columns::slot_bottom 2] + 42.0 + $halo}]

# A 2.16 um strip along each face, past the halo, holds cells to 40% of its rows. Full rows there took
# the tracks that the SRAM pins' wires need to leave the face, and the final revision's channels
# overflowed at their faces.
for {set channel 0} {$channel < 7} {incr channel} {
  set west [expr {[columns::left [expr {2 * $channel}]] + $columns::macro_width + $halo}]
  set east [expr {[columns::left [expr {2 * $channel + 1}]] - $halo}]
  blockages::add $west $block_y0 [expr {$west + 2.16}] $block_y1 40
  blockages::add [expr {$east - 2.16}] $block_y0 $east $block_y1 40
}
