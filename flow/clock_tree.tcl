# core_clk trunk, H-tree, clock-gate copies and free-running stages, built ahead of the tree builder,
# which then only builds the local trees below the 16 taps.

source [file join [file dirname [info script]] columns.tcl]

namespace eval clock_tree {
  variable block [ord::get_db_block]
  variable db [ord::get_db]
  variable unit [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  variable trunk_cell BUFx24_ASAP7_75t_SL
  variable htree_cell BUFx24_ASAP7_75t_SL
  variable tap_cell BUFx16f_ASAP7_75t_SL
  variable gate_cell ICGx3_ASAP7_75t_SL
  variable free_cell BUFx6f_ASAP7_75t_SL
  # A gate's registers get a copy of the gate in a tap region only if this many of them lie there.
  variable least_clone_sinks 16
  variable lane_count 4
  variable row_count 4
}

# Clock wires
# The platform prices clock wire at 51 ohm/um, but the local trees route mostly on M5, at 19.
set_wire_rc -clock -layer M5

# SLVT masters
# A database placed before SLVT joined the libraries lacks its LEF, and the timer then bars its cells.
if {[[ord::get_db] findMaster BUFx24_ASAP7_75t_SL] eq "NULL"} {
  read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $::env(DONT_USE_CELLS)

# Macro boxes with their halo, in microns
proc clock_tree::macro_boxes {} {
  variable block
  variable unit
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] / $unit - 1.2}] [expr {[$box yMin] / $unit - 1.2}] \
      [expr {[$box xMax] / $unit + 1.2}] [expr {[$box yMax] / $unit + 1.2}]]
  }
  return $boxes
}

# The nearest point in the rows outside every macro, moving sideways out of a column.
proc clock_tree::free_spot {x y} {
  variable boxes
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set x [expr {$x - $x0 < $x1 - $x ? $x0 - 1.0 : $x1 + 0.2}]
    }
  }
  lassign [columns::core] cx0 cy0 cx1 cy1
  return [list [expr {min(max($x, $cx0 + 0.5), $cx1 - 2.0)}] [expr {min(max($y, $cy0 + 0.3), $cy1 - 0.6)}]]
}

proc clock_tree::place {inst x y} {
  variable unit
  lassign [free_spot $x $y] x y
  $inst setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
  $inst setPlacementStatus PLACED
}

# A buffer at (x, y), driven by input; returns its output net.
proc clock_tree::buffer {name cell input x y} {
  variable block
  variable db
  set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  place $inst $x $y
  return $output
}

proc clock_tree::region_of {x y} {
  variable lane_count
  variable row_count
  lassign [columns::core] x0 y0 x1 y1
  set lane 0
  while {$lane < $lane_count - 1 && $x >= [lindex [columns::lane_span $lane] 1]} { incr lane }
  set row [expr {int(($y - $y0) / (($y1 - $y0) / $row_count))}]
  return [list $lane [expr {min(max($row, 0), $row_count - 1)}]]
}

proc clock_tree::iterm_xy {iterm} {
  variable unit
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / $unit}] [expr {$y / $unit}]]
}

set clock_tree::boxes [clock_tree::macro_boxes]
set block $clock_tree::block
lassign [columns::core] core_x0 core_y0 core_x1 core_y1
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set centre_y [expr {($core_y0 + $core_y1) / 2}]
set quarter_y [expr {($core_y1 - $core_y0) / 4}]

# Sinks of core_clk before the tree
set root_net [$block findNet core_clk]
set gates {}
set free_sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } else {
    lappend free_sinks $iterm
  }
}

# Trunk
# West along the south band on M6, then north up the centre channel on M7 to the core centre, in two
# stages.
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [expr {[$pin_box xMin] / $clock_tree::unit}]
set band_y [expr {$core_y0 + 3.0}]
set trunk_points [list [list [expr {$pin_x - 4.0}] $band_y] [list $centre_x $band_y]]
set net $root_net
set trunk_nets {}
set stage 0
foreach point $trunk_points {
  set net [clock_tree::buffer clock_trunk_$stage $clock_tree::trunk_cell $net {*}$point]
  lappend trunk_nets $net
  incr stage
}

# H-tree
# Level 0 sits at the centre; levels 1 and 3 split east and west, levels 2 and 4 north and south.
# Buffers stand at the even levels only, each driving a whole H below it, and the fourth level's
# buffers are the taps, one a lane and quarter of the height.
set lane_centres {}
for {set lane 0} {$lane < $clock_tree::lane_count} {incr lane} {
  lappend lane_centres [expr {[tcl::mathop::+ {*}[columns::lane_span $lane]] / 2}]
}
set half_x [expr {([lindex $lane_centres 2] - [lindex $lane_centres 0]) / 2}]
set quarter_x [expr {([lindex $lane_centres 1] - [lindex $lane_centres 0]) / 2}]
set level [list [list $net $centre_x $centre_y ""]]
set steps [list {0 0} [list $half_x 0] [list 0 $quarter_y] [list $quarter_x 0] [list 0 [expr {$quarter_y / 2}]]]
set htree_nets {}
for {set depth 0} {$depth < 5} {incr depth} {
  lassign [lindex $steps $depth] step_x step_y
  set next {}
  foreach node $level {
    lassign $node input x y path
    set sides [expr {$depth == 0 ? [list ""] : {0 1}}]
    foreach side $sides {
      set sign [expr {$side eq "1" ? 1 : -1}]
      set child_x [expr {$side eq "" ? $x : $x + $sign * $step_x}]
      set child_y [expr {$side eq "" ? $y : $y + $sign * $step_y}]
      set child_path $path$side
      if {$depth % 2} {
        set output $input
      } elseif {$depth < 4} {
        set output [clock_tree::buffer clock_htree_$depth$child_path $clock_tree::htree_cell $input $child_x $child_y]
        lappend htree_nets $output
      } else {
        lassign [clock_tree::region_of $child_x $child_y] lane row
        set output [clock_tree::buffer clock_tap_${lane}_$row $clock_tree::tap_cell $input $child_x $child_y]
        set tap_net($lane,$row) $output
      }
      lappend next [list $output $child_x $child_y $child_path]
    }
  }
  set level $next
}

# Free-running sinks
# In each tap region they hang on a buffer of about a clock gate's delay, so that every register and
# SRAM sits behind one stage of gate or buffer, and the local trees below these stages all look alike.
set free_groups {}
foreach iterm $free_sinks {
  lassign [clock_tree::iterm_xy $iterm] x y
  dict lappend free_groups [clock_tree::region_of $x $y] [list $iterm $x $y]
}
dict for {region members} $free_groups {
  lassign $region lane row
  set xs [lmap member $members { lindex $member 1 }]
  set ys [lmap member $members { lindex $member 2 }]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set net [clock_tree::buffer clock_free_${lane}_$row $clock_tree::free_cell $tap_net($lane,$row) $x $y]
  foreach member $members {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $net
  }
}

# Clock gates
# Each gate's registers are split by tap region. A region with enough of them gets its own copy of the
# gate, placed among them; the rest join the nearest copy, so every register stays behind one gate.
set clones 0
foreach gate $gates {
  set gclk [[$gate findITerm GCLK] getNet]
  set groups {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [clock_tree::iterm_xy $iterm] x y
    dict lappend groups [clock_tree::region_of $x $y] [list $iterm $x $y]
  }
  set kept {}
  dict for {region members} $groups {
    if {[llength $members] >= $clock_tree::least_clone_sinks} { dict set kept $region $members }
  }
  if {![dict size $kept]} {
    set largest [lindex [lsort -integer -decreasing -index 1 [lmap {region members} $groups { list $region [llength $members] }]] 0 0]
    dict set kept $largest {}
  }
  set centroids {}
  dict for {region members} $kept {
    set xs [lmap member $members { lindex $member 1 }]
    set ys [lmap member $members { lindex $member 2 }]
    if {[llength $members]} {
      dict set centroids $region [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    } else {
      lassign [$gate getLocation] gx gy
      dict set centroids $region [list [expr {$gx / $clock_tree::unit}] [expr {$gy / $clock_tree::unit}]]
    }
  }
  dict for {region members} $groups {
    if {[dict exists $kept $region]} continue
    set nearest ""
    set best 1e9
    foreach {other_region centroid} $centroids {
      foreach member $members {
        set distance [expr {abs([lindex $member 1] - [lindex $centroid 0]) + abs([lindex $member 2] - [lindex $centroid 1])}]
        if {$distance < $best} { set best $distance; set nearest $other_region }
      }
    }
    dict lappend kept $nearest {*}$members
  }

  # The first region keeps the original gate; every other one gets a copy on the same enables.
  set first 1
  dict for {region members} $kept {
    lassign $region lane row
    if {$first} {
      set copy $gate
      $gate swapMaster [$clock_tree::db findMaster $clock_tree::gate_cell]
      set net $gclk
      set first 0
    } else {
      set copy [odb::dbInst_create $block [$clock_tree::db findMaster $clock_tree::gate_cell] "[$gate getName]_tap${lane}_$row"]
      foreach pin {ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
      set net [odb::dbNet_create $block "[$gclk getName]_tap${lane}_$row"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    set clock_pin [$copy findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $tap_net($lane,$row)
    clock_tree::place $copy {*}[dict get $centroids $region]
  }
}
puts "Clock tree: [llength $trunk_nets] trunk stages, [llength $htree_nets] H-tree buffers, 16 taps,\
  [llength $gates] gates with $clones copies, [llength $free_sinks] free-running sinks"

# Trunk and H-tree wiring
# Double spacing; global_route.tcl keeps them on M6 and M7. The router tapers wider wires to the
# layer's own width on this kit, so the rule asks for no more width.
create_ndr -name clock_trunk -spacing *2
foreach net [concat [list $root_net] $trunk_nets $htree_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# The tree builder then runs from the port and keeps every cell and net marked here, so it builds only
# below the taps, and balances the gate copies and the free-running buffers against each other. Given
# the tap and gate nets as a list instead, it builds each alone and leaves the free-running sinks about
# 150 ps ahead of the gated ones.
set hand_built {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_(trunk|htree|tap|free)_} [$inst getName]]} { lappend hand_built [$inst getName] }
}
set_dont_touch [get_cells $hand_built]
set_dont_touch [get_nets [concat core_clk [lmap net [concat $trunk_nets $htree_nets] { $net getName }]]]
