# Pin table of a routed database (PIN_DB to PIN_TABLE), one line a pin shape, in um

read_db $::env(PIN_DB)

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# A supply pin is a set of M7 straps inside the outline, so its shapes touch no edge.
proc edge_of {box die} {
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

set lines {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $unit} }]
      lassign $corners x0 y0 x1 y1
      lappend lines [format "%-24s %-5s %9.3f %9.3f  %-6s %9.3f %9.3f %9.3f %9.3f" [$bterm getName] \
        [[$box getTechLayer] getName] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [edge_of $box $die] \
        $x0 $y0 $x1 $y1]
    }
  }
}

set out [open $::env(PIN_TABLE) w]
puts $out "# [$block getName] pins of $::env(PIN_DB), centre and box in um"
puts $out [format "# %-22s %-5s %9s %9s  %-6s %9s %9s %9s %9s" pin layer x y edge x0 y0 x1 y1]
puts $out [join [lsort $lines] \n]
close $out
puts "[llength [$block getBTerms]] pins, [llength $lines] shapes written to $::env(PIN_TABLE)"
