# Taps and end caps

# Rows are cut around the SRAMs with the flow's halo. The end caps are taps too, so every channel row
# gets a tap at both ends.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# tapcell drops a row piece too short for its taps without a word, so every remaining row must hold one.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tapped {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $master} continue
  lassign [$inst getLocation] x y
  dict lappend tapped $y $x
}
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach x [dict get $tapped [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} { set covered 1 }
    }
  }
  if {!$covered} { incr bare }
}
if {$bare} { error "tapcell: $bare row pieces have no tap" }
