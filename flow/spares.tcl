# Spare cells for metal-only changes after tape-out
# Each group is a tie cell and the gates whose inputs it holds low. The groups are fixed at places
# worked out from the columns alone, so both revisions get them at the same places. Their flops stay
# out of the scan chains and have the clock input tied low, so the tree builder never sees them.

source [file join [file dirname [info script]] columns.tcl]

# Hooks run inside a procedure, so what the procedures below share lives in this namespace.
namespace eval spares {
  variable block [ord::get_db_block]
  variable unit [expr {double([$block getDbUnitsPerMicron])}]
  variable site_width 0.054
  variable row_height 0.27
  variable rows {}
  variable taken {}
  variable groups {}
}

# Cells of one group, each with the inputs that the tie cell holds
set spares::group_cells {
  TIELOx1_ASAP7_75t_R {}
  INVx2_ASAP7_75t_R {A}
  INVx2_ASAP7_75t_R {A}
  NAND2x1_ASAP7_75t_R {A B}
  NAND2x1_ASAP7_75t_R {A B}
  NOR2x1_ASAP7_75t_R {A B}
  NOR2x1_ASAP7_75t_R {A B}
  AO22x1_ASAP7_75t_R {A1 A2 B1 B2}
  AO22x1_ASAP7_75t_R {A1 A2 B1 B2}
  BUFx4_ASAP7_75t_R {A}
  BUFx4_ASAP7_75t_R {A}
  DFFHQNx1_ASAP7_75t_R {D CLK}
  DFFHQNx1_ASAP7_75t_R {D CLK}
}

# Rows by height, and what already stands in them (taps)
foreach row [$spares::block getRows] {
  set box [$row getBBox]
  dict lappend spares::rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
foreach inst [$spares::block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict lappend spares::taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# First free place at or east of x in the row at y that holds width, or {} if the row piece ends first.
proc spares::free_place {x y width} {
  variable rows
  variable taken
  if {![dict exists $rows $y]} { return {} }
  foreach piece [dict get $rows $y] {
    lassign $piece row_x0 row_x1 orient
    if {$x < $row_x0 - $width || $x >= $row_x1} continue
    set x [expr {max($x, $row_x0)}]
    set moved 1
    while {$moved} {
      set moved 0
      foreach span [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
        lassign $span low high
        if {$x < $high && $x + $width > $low} { set x $high; set moved 1 }
      }
    }
    if {$x + $width <= $row_x1} { return [list $x $orient] }
  }
  return {}
}

# One group at about (x, y) in microns: cells left to right, on to the next row up where a row piece
# ends. The tie cell drives every input of the group.
proc spares::place_group {name x y} {
  variable block
  variable unit
  variable site_width
  variable row_height
  variable group_cells
  variable taken
  variable groups
  set x [expr {round(round($x / $site_width) * $site_width * $unit)}]
  set y [expr {round(round($y / $row_height) * $row_height * $unit)}]
  set start_x $x
  set tie_net [odb::dbNet_create $block ${name}_low]
  set index 0
  foreach {master_name inputs} $group_cells {
    set master [[ord::get_db] findMaster $master_name]
    set width [$master getWidth]
    set tries 0
    while {[set place [free_place $x $y $width]] eq {}} {
      set y [expr {$y + round($row_height * $unit)}]
      set x $start_x
      if {[incr tries] > 8} { error "spares: no room for $name near [expr {$start_x / $unit}] um" }
    }
    lassign $place x orient
    set kind [string tolower [lindex [split $master_name _] 0]]
    set inst [odb::dbInst_create $block $master ${name}_${index}_$kind]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    if {$index == 0} {
      [$inst findITerm L] connect $tie_net
    }
    foreach pin $inputs { [$inst findITerm $pin] connect $tie_net }
    dict lappend taken $y [list $x [expr {$x + $width}]]
    lappend groups [list [$inst getName] $master_name [expr {$x / $unit}] [expr {$y / $unit}] $orient]
    set x [expr {$x + $width}]
    incr index
  }
}

lassign [columns::core] core_x0 core_y0 core_x1 core_y1
set halo $::env(MACRO_ROWS_HALO_X)
set block_y0 [columns::slot_bottom 0]
set block_y1 [expr {[columns::slot_bottom 2] + 42.0}]

# Per lane: four groups in the south band and twelve in the north band, in two rows
for {set lane 0} {$lane < 4} {incr lane} {
  lassign [columns::lane_span $lane] lane_x0 lane_x1
  set width [expr {$lane_x1 - $lane_x0}]
  for {set k 0} {$k < 4} {incr k} {
    spares::place_group spare_lane${lane}_south$k [expr {$lane_x0 + ($k + 0.3) * $width / 4}] [expr {$core_y0 + 2.7}]
  }
  set north_y0 [expr {$block_y1 + $halo}]
  for {set k 0} {$k < 12} {incr k} {
    set y [expr {$north_y0 + ($k < 6 ? 1 : 2) * ($core_y1 - $north_y0) / 3}]
    spares::place_group spare_lane${lane}_north$k [expr {$lane_x0 + ($k % 6 + 0.3) * $width / 6}] $y
  }
}

# Four groups up each channel, named after the lane that holds its middle
for {set channel 0} {$channel < 7} {incr channel} {
  set x0 [expr {[columns::left [expr {2 * $channel}]] + $columns::macro_width + $halo}]
  set x1 [expr {[columns::left [expr {2 * $channel + 1}]] - $halo}]
  set middle [expr {($x0 + $x1) / 2}]
  for {set lane 0} {$lane < 4} {incr lane} {
    lassign [columns::lane_span $lane] lane_x0 lane_x1
    if {$middle >= $lane_x0 && $middle < $lane_x1} break
  }
  for {set k 0} {$k < 4} {incr k} {
    spares::place_group spare_lane${lane}_channel${channel}_$k $x0 [expr {$block_y0 + ($k + 0.5) * ($block_y1 - $block_y0) / 4}]
  }
}

# Ten groups up the west strip
for {set k 0} {$k < 10} {incr k} {
  spares::place_group spare_west$k $core_x0 [expr {$core_y0 + ($k + 0.5) * ($core_y1 - $core_y0) / 10}]
}

# Supplies first, since nothing connects to a dont_touch cell afterwards
global_connect
foreach entry $spares::groups {
  set inst [$spares::block findInst [lindex $entry 0]]
  $inst setDoNotTouch 1
  if {[lindex $entry 1] eq "TIELOx1_ASAP7_75t_R"} { [[$inst findITerm L] getNet] setDoNotTouch 1 }
}

# List for the revision pair check
set list_file [file join $::env(RESULTS_DIR) spare_cells.txt]
set channel [open $list_file w]
puts $channel "# instance master x_um y_um orient"
foreach entry $spares::groups { puts $channel [join $entry " "] }
close $channel
set area 0.0
foreach entry $spares::groups {
  set master [[ord::get_db] findMaster [lindex $entry 1]]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $spares::unit / $spares::unit}]
}
set group_count [expr {[llength $spares::groups] / ([llength $spares::group_cells] / 2)}]
puts "Spare cells: [llength $spares::groups] in $group_count groups, [format %.1f $area] um2, listed in $list_file"
