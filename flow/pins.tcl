# Pin placement, one script for both revisions so that the pins match.

source [file join [file dirname [info script]] columns.tcl]
suppress_message PPL 70

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / $unit}]
set die_y0 [expr {[$die yMin] / $unit}]
set die_x1 [expr {[$die xMax] / $unit}]
set die_y1 [expr {[$die yMax] / $unit}]

# Supply straps
# A pin on a strap's track would have to jog around the strap, so such tracks are skipped. Each entry is
# {low high} of one strap on its layer, across the strap's direction. The pins were frozen with M7 straps
# 0.544 um wide (flow/frozen_pins.txt); the straps are 0.288 um wide since run 10, on the same centres,
# so the tracks skipped on M7 are still those of a 0.544 um strap, and the pins stay where they were.
set frozen_half_width {M7 0.272}
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {[$box getDX] < [$box getDY]} {
        set low [expr {[$box xMin] / $unit}]
        set high [expr {[$box xMax] / $unit}]
      } else {
        set low [expr {[$box yMin] / $unit}]
        set high [expr {[$box yMax] / $unit}]
      }
      if {[dict exists $frozen_half_width $layer]} {
        set centre [expr {($low + $high) / 2}]
        set half [dict get $frozen_half_width $layer]
        set low [expr {$centre - $half}]
        set high [expr {$centre + $half}]
      }
      dict lappend straps $layer [list $low $high]
    }
  }
}

# Track offset and pitch of the pin layers: across the west edge for M4 and M6, along the south and
# north edges for M5 and M7
set tracks {}
foreach {layer axis} {M4 y M5 x M6 y M7 x} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set lines [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  set pitch [expr {([lindex $lines 1] - [lindex $lines 0]) / $unit}]
  set origin [expr {$axis eq "y" ? [$die yMin] : [$die xMin]}]
  set offset [expr {fmod(([lindex $lines 0] - $origin) / $unit, $pitch)}]
  dict set tracks $layer [list $offset $pitch]
}

# Puts the ports in order along one edge between two positions, alternating between the two layers,
# each on the first track at or past its share of the span that no strap takes and that lies past the
# last pin on that edge, so lanes never interleave.
set last_track {}
proc place_row {ports edge layers from to} {
  upvar straps straps tracks tracks last_track last_track die_x0 die_x0 die_y0 die_y0 die_x1 die_x1 die_y1 die_y1
  set step [expr {($to - $from) / [llength $ports]}]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    lassign [dict get $tracks $layer] offset pitch
    set track [expr {int(ceil(($from + ($index + 0.5) * $step - $offset) / $pitch))}]
    if {[dict exists $last_track $edge,$layer]} { set track [expr {max($track, [dict get $last_track $edge,$layer] + 1)}] }
    if {[dict exists $last_track $edge]} {
      set track [expr {max($track, int(ceil(([dict get $last_track $edge] + 0.001 - $offset) / $pitch)))}]
    }
    while 1 {
      set position [expr {$offset + $track * $pitch}]
      set free 1
      foreach strap [expr {[dict exists $straps $layer] ? [dict get $straps $layer] : {}}] {
        lassign $strap low high
        if {$position > $low - 0.06 && $position < $high + 0.06} { set free 0 }
      }
      if {$free} break
      incr track
    }
    dict set last_track $edge,$layer $track
    dict set last_track $edge $position
    switch $edge {
      south { set location [list $position $die_y0] }
      north { set location [list $position $die_y1] }
      west  { set location [list $die_x0 $position] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc bus {name low count} {
  set bits {}
  for {set bit $low} {$bit < $low + $count} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

# Header pins
for {set lane 0} {$lane < 4} {incr lane} {
  lassign [columns::lane_span $lane] from to
  set south [list "hdr_in_tvalid\[$lane\]" "hdr_in_tready\[$lane\]"]
  lappend south {*}[bus hdr_in_tdata [expr {320 * $lane}] 320] {*}[bus hdr_in_tuser [expr {64 * $lane}] 64]
  place_row $south south {M5 M7} $from $to
  set north [list "hdr_out_tvalid\[$lane\]" "hdr_out_tready\[$lane\]" "hdr_out_tlast\[$lane\]"]
  lappend north {*}[bus hdr_out_tdata [expr {512 * $lane}] 512] {*}[bus hdr_out_tuser [expr {64 * $lane}] 64]
  place_row $north north {M5 M7} $from $to
}

# Clock at the southeast corner, past the last lane's pins
lassign [columns::core] core_x0 core_y0 core_x1 core_y1
place_row core_clk south M7 $core_x1 $die_x1

# West edge: scan chains in the lower half, each chain's input beside its output, then the APB port
# and the resets in the upper half.
set scan [list scan_en]
for {set chain 0} {$chain <= 32} {incr chain} { lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]" }
set middle [expr {($core_y0 + $core_y1) / 2}]
place_row $scan west {M4 M6} $core_y0 $middle

set apb [list core_rst_n apb_rst_n apb_psel apb_penable apb_pwrite]
lappend apb {*}[bus apb_paddr 0 20] {*}[bus apb_pwdata 0 32] apb_clk {*}[bus apb_prdata 0 32] apb_pready apb_pslverr
place_row $apb west {M4 M6} $middle $core_y1
