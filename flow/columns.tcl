# Macro columns, slots and lane spans, worked out from the core box of the loaded block.

namespace eval columns {
  variable macro_width 16.72
  # Three 42 um slots a column, one 2.16 um grid step apart, so every macro lands on the row and M4 grid.
  variable slot_pitch 43.2
  variable column_count 14
  variable west_strip 6.48
  variable east_strip 1.08
  variable south_band 8.64
  variable grid 2.16
  variable site 0.054
}

proc columns::core {} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set box [$block getCoreArea]
  return [list [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] \
    [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]]
}

# Channel width: what the core width leaves after the strips and the 14 columns, in seven channels.
proc columns::channel {} {
  variable macro_width
  variable column_count
  variable west_strip
  variable east_strip
  lassign [core] x0 y0 x1 y1
  return [expr {($x1 - $x0 - $west_strip - $east_strip - $column_count * $macro_width) / 7.0}]
}

# Left edge of column k. Columns 1 and 2, 3 and 4 and so on stand back to back; a channel opens
# after every even column.
# Only the column after a channel is snapped to the site grid. Its partner abuts it exactly, because
# a snap there leaves the two M4 obstructions 20 nm apart, under the M4 spacing rule.
proc columns::left {k} {
  variable macro_width
  variable west_strip
  variable site
  lassign [core] x0
  set x [expr {$x0 + $west_strip}]
  for {set column 1} {$column <= $k} {incr column} {
    if {$column % 2} {
      set x [expr {ceil(($x + $macro_width + [channel]) / $site - 1e-6) * $site}]
    } else {
      set x [expr {$x + $macro_width}]
    }
  }
  return [expr {round($x * 1000) / 1000.0}]
}

# Even columns face east and odd ones west, so every pin face looks into a channel.
proc columns::orientation {k} {
  return [expr {$k % 2 ? "R0" : "MY"}]
}

proc columns::slot_bottom {slot} {
  variable south_band
  variable slot_pitch
  variable grid
  lassign [core] x0 y0
  set y [expr {$y0 + ceil($south_band / $grid - 1e-6) * $grid}]
  return [expr {$y + $slot * $slot_pitch}]
}

# Lanes share the width of the macro block equally, lane 0 at the west end.
proc columns::lane_span {lane} {
  variable macro_width
  variable column_count
  set west [left 0]
  set east [expr {[left [expr {$column_count - 1}]] + $macro_width}]
  set width [expr {($east - $west) / 4.0}]
  return [list [expr {$west + $lane * $width}] [expr {$west + ($lane + 1) * $width}]]
}
