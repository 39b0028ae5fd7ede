# ECO 1 on a routed revision: MPLS unicast as an inner protocol, made from spare cells in metal only.
# Release 1.0's Protocol Type decode stays, and the cone of eco/mpls_cone.sv, mapped to the spare
# cells' masters, corrects its outputs ahead of the stage 1 registers. Each gate of the cone first takes
# the nearest free spare of its master, and moves and swaps then shorten the cone's longest path. No
# cell is added, removed, moved or resized, and only the nets whose pins change are routed again.

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set out_dir $::env(ECO_OUT_DIR)
file mkdir $out_dir
set_thread_count $::env(ECO_THREADS)

proc plain {name} { return [string map {\\ ""} $name] }

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc sequential {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match *DFF* $master] || [string match SDF* $master]}]
}

# Registers at the leaves of a net's fan-in cone
proc cone_leaves {net} {
  set leaves {}
  set seen {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    if {[dict exists $seen [$current getId]]} continue
    dict set seen [$current getId] 1
    set source [driver $current]
    if {$source eq ""} { error "eco1: [plain [$current getName]] has no driver inside the block" }
    set inst [$source getInst]
    if {[sequential $inst]} {
      dict set leaves [$inst getName] $source
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
  }
  return $leaves
}

# Cone netlist: gates in an order in which each gate's inputs come before it
set channel [open $::env(ECO_CONE) r]
set text [read $channel]
close $channel
set gates {}
foreach {match master name pins} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_R)\s+(\S+)\s*\(([^;]*)\);} $text] {
  set connections {}
  foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $pins] {
    dict set connections $pin [string trim $net]
  }
  dict set gates $name [dict create master $master pins $connections]
}
if {[dict size $gates] == 0} { error "eco1: no gates read from $::env(ECO_CONE)" }
if {[regexp {\yassign\y} $text]} { error "eco1: the cone netlist has an assign, which this script does not bind" }

proc output_pin {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} { return [$mterm getName] }
  }
  error "eco1: $master_name has no output"
}

set order {}
set driven {}
set pending [dict keys $gates]
while {[llength $pending] > 0} {
  set left {}
  foreach name $pending {
    set gate [dict get $gates $name]
    set out [output_pin [dict get $gate master]]
    set ready 1
    dict for {pin net} [dict get $gate pins] {
      if {$pin ne $out && [regexp {^_\d+_$} $net] && ![dict exists $driven $net]} { set ready 0 }
    }
    if {$ready} {
      lappend order $name
      dict set driven [dict get $gate pins $out] $name
    } else {
      lappend left $name
    }
  }
  if {[llength $left] == [llength $pending]} { error "eco1: the cone netlist has a loop" }
  set pending $left
}

# Stage 1 registers whose inputs change, by cone output
set outputs {
  next_header_7 {next_header_1[7]}
  next_header_5 {next_header_1[5]}
  next_header_4 {next_header_1[4]}
  next_header_1 {next_header_1[1]}
  malformed malformed_1
}

# Lanes, and the registers of each
set registers {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[regexp {^g_lane\[(\d+)\]\.u_lane\.(u_assembler\.(next_header_1\[\d\]|malformed_1)|u_input\.window\[(\d+)\])\$_DFF_P_$} \
         $name -> lane path register bit]} {
    dict set registers $lane [expr {$bit ne "" ? "window$bit" : $register}] $inst
  }
}
set lanes [lsort -integer [dict keys $registers]]
puts "eco1: lanes $lanes"

# Free spares by master, with their places
set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_(lane(\d+)|west)\d*_} $name -> where lane]} {
    set group [expr {$lane eq "" ? "west" : $lane}]
    dict lappend spares $group [list $inst [[$inst getMaster] getName] [location $inst]]
  }
}
set used {}


set report [open [file join $out_dir eco1_cells.txt] w]
puts $report "# lane gate master spare spare_x_um spare_y_um target_x_um target_y_um distance_um"
set changed_nets {}
set new_nets {}
set cut_nets {}
set tapped_nets {}
set new_loads {}

foreach lane $lanes {
  # Cone inputs: the old decode outputs at the stage 1 registers, and the window bits at the leaves
  # of their cones. Protocol Type is window bytes 2 and 3, byte 2 its upper half; Version is
  # window bits 7 and 6.
  set inputs {}
  set leaves {}
  set inverted {}
  dict for {port register} $outputs {
    set flop [dict get $registers $lane $register]
    set old_net [[$flop findITerm D] getNet]
    set leaves [dict merge $leaves [cone_leaves $old_net]]
    lappend changed_nets $old_net
    lappend cut_nets $old_net

    # The cone takes each old output's complement: the input of the old decode's last gate where that
    # is an inverter, which is then left unloaded, else a spare inverter by the old output's driver
    set source [driver $old_net]
    set last [$source getInst]
    if {[string match INV* [[$last getMaster] getName]]} {
      foreach iterm [$last getITerms] {
        if {[$iterm isInputSignal]} { dict set inputs old_${port}_n [$iterm getNet] }
      }
    } else {
      dict set inverted old_${port}_n $old_net
    }
  }
  set window_bits {}
  dict for {leaf source} $leaves {
    if {![regexp {u_input\.window\[(\d+)\]} [plain $leaf] -> bit]} { error "eco1: lane $lane cone reaches [plain $leaf]" }
    if {[[$source getMTerm] getName] ne "QN"} { error "eco1: lane $lane [plain $leaf] feeds the cone from [[$source getMTerm] getName]" }
    lappend window_bits $bit
  }
  set expected {6 7}
  for {set bit 16} {$bit < 32} {incr bit} { lappend expected $bit }
  if {[lsort -integer $window_bits] ne [lsort -integer $expected]} {
    error "eco1: lane $lane cone leaves are window bits [lsort -integer $window_bits]"
  }
  for {set k 0} {$k < 16} {incr k} {
    set bit [expr {$k < 8 ? 24 + $k : 16 + $k - 8}]
    dict set inputs "protocol_type_n\[$k\]" [[[dict get $registers $lane window$bit] findITerm QN] getNet]
  }
  dict set inputs "version_n\[0\]" [[[dict get $registers $lane window6] findITerm QN] getNet]
  dict set inputs "version_n\[1\]" [[[dict get $registers $lane window7] findITerm QN] getNet]

  # New nets inside the cone and at its outputs; the stage 1 registers leave the old decode outputs
  set nets $inputs
  dict for {port register} $outputs {
    set flop [dict get $registers $lane $register]
    set net [odb::dbNet_create $block eco1_lane${lane}_$port]
    [$flop findITerm D] disconnect
    [$flop findITerm D] connect $net
    dict set nets $port $net
    lappend new_nets $net
  }
  dict for {port net} $inputs {
    lappend changed_nets $net
    lappend tapped_nets $net
  }

  # Spare inverters for the old outputs whose driver is no inverter, each the nearest free one
  dict for {port old_net} $inverted {
    set target [location [[driver $old_net] getInst]]
    set best ""
    foreach entry [concat {*}[dict values $spares]] {
      lassign $entry spare spare_master point
      if {$spare_master ne "INVx2_ASAP7_75t_R" || [dict exists $used [$spare getName]]} continue
      set reach [distance $point $target]
      if {$best eq "" || $reach < $best_reach} {
        set best $spare
        set best_reach $reach
        set best_point $point
      }
    }
    if {$best eq ""} { error "eco1: lane $lane has no free inverter for $port" }
    dict set used [$best getName] 1
    $best setDoNotTouch 0
    set input [$best findITerm A]
    set tie [$input getNet]
    if {[lsearch -exact $changed_nets $tie] < 0} {
      lappend changed_nets $tie
      lappend cut_nets $tie
    }
    $tie setDoNotTouch 0
    $input disconnect
    $input connect $old_net
    set net [odb::dbNet_create $block eco1_lane${lane}_$port]
    [$best findITerm Y] connect $net
    lappend new_nets $net
    dict set inputs $port $net
    dict set nets $port $net
    puts $report [format "%d inverter INVx2_ASAP7_75t_R %s %.3f %.3f %.3f %.3f %.2f" $lane [$best getName] \
      [expr {[lindex $best_point 0] / $unit}] [expr {[lindex $best_point 1] / $unit}] \
      [expr {[lindex $target 0] / $unit}] [expr {[lindex $target 1] / $unit}] [expr {$best_reach / $unit}]]
  }

  # Each gate on the nearest free spare of its master: gates that load a stage 1 register aim at it,
  # the others at their inputs' drivers
  set pool [concat {*}[dict values $spares]]
  set places {}
  set bound {}
  set assigned {}
  set targets {}

  # Gates that load a stage 1 register take their spares first, since each must sit by its register
  set first {}
  set rest {}
  foreach name $order {
    set gate [dict get $gates $name]
    if {[dict exists $outputs [dict get $gate pins [output_pin [dict get $gate master]]]]} {
      lappend first $name
    } else {
      lappend rest $name
    }
  }
  foreach name [concat $first $rest] {
    set gate [dict get $gates $name]
    set master [dict get $gate master]
    set out [output_pin $master]
    set out_net [dict get $gate pins $out]
    if {[dict exists $outputs $out_net]} {
      set target [location [dict get $registers $lane [dict get $outputs $out_net]]]
    } else {
      # Loads already bound (the gates at the registers) decide; else the inputs' drivers
      set points {}
      foreach load [dict keys $gates] {
        if {![dict exists $bound $load]} continue
        dict for {pin net} [dict get $gates $load pins] {
          if {$net eq $out_net && $pin ne [output_pin [dict get $gates $load master]]} { lappend points [dict get $bound $load] }
        }
      }
      if {[llength $points] == 0} {
        dict for {pin net} [dict get $gate pins] {
          if {$pin eq $out} continue
          if {[dict exists $places $net]} {
            lappend points [dict get $places $net]
          } else {
            lappend points [location [[driver [dict get $nets $net]] getInst]]
          }
        }
      }
      set xs [lmap point $points { lindex $point 0 }]
      set ys [lmap point $points { lindex $point 1 }]
      set target [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
    set best ""
    foreach entry $pool {
      lassign $entry spare spare_master point
      if {$spare_master ne $master || [dict exists $used [$spare getName]]} continue
      set reach [distance $point $target]
      if {$best eq "" || $reach < $best_reach} {
        set best $spare
        set best_reach $reach
        set best_point $point
      }
    }
    if {$best eq ""} { error "eco1: lane $lane has no free $master for $name" }
    dict set used [$best getName] 1
    dict set places $out_net $best_point
    dict set bound $name $best_point
    dict set assigned $name $best
    dict set targets $name $target
  }

  # The nearest spares leave the cone spread over several groups, so the binding is then improved by
  # moves to free spares and swaps between gates of one master while the cone's longest path falls,
  # counted in microns of wire with ECO_GATE_UM for each gate, and then its wire. The window bits start
  # at their registers, and the old decode outputs ECO_OLD_UM later at their drivers, which is about
  # how much later they came in release 1.0. A branch that the cone adds to a window or old decode net
  # starts at its nearest old pin, and loads release 1.0's own paths, so its length counts
  # ECO_TAP_WEIGHT times on top.
  set gate_um [expr {$::env(ECO_GATE_UM) * $unit}]
  set old_um [expr {$::env(ECO_OLD_UM) * $unit}]
  set fixed {}
  dict for {net value} $inputs {
    set points {}
    foreach iterm [$value getITerms] { lappend points [location [$iterm getInst]] }
    dict set fixed $net [list $points [expr {[string match old_* $net] ? $old_um : 0}]]
  }
  proc cone_cost {} {
    upvar 1 gates gates order order bound bound fixed fixed driven driven outputs outputs registers registers lane lane gate_um gate_um
    set arrival {}
    set worst 0
    set wire 0
    set branches 0
    foreach name $order {
      set gate [dict get $gates $name]
      set here [dict get $bound $name]
      set out [output_pin [dict get $gate master]]
      set latest 0
      dict for {pin net} [dict get $gate pins] {
        if {$pin eq $out || [string match "1'b*" $net]} continue
        if {[dict exists $fixed $net]} {
          lassign [dict get $fixed $net] points start
          set length [tcl::mathfunc::min {*}[lmap point $points { distance $point $here }]]
          set branches [expr {$branches + $length}]
        } else {
          set source [dict get $driven $net]
          set length [distance [dict get $bound $source] $here]
          set start [dict get $arrival $source]
        }
        incr wire $length
        set latest [expr {max($latest, $start + $length)}]
      }
      dict set arrival $name [expr {$latest + $gate_um}]
      set out_net [dict get $gate pins $out]
      if {[dict exists $outputs $out_net]} {
        set length [distance $here [location [dict get $registers $lane [dict get $outputs $out_net]]]]
        incr wire $length
        set worst [expr {max($worst, [dict get $arrival $name] + $length)}]
      }
    }
    return [list [expr {$worst + $::env(ECO_TAP_WEIGHT) * $branches}] $wire]
  }
  proc better {a b} {
    return [expr {[lindex $a 0] < [lindex $b 0] || ([lindex $a 0] == [lindex $b 0] && [lindex $a 1] < [lindex $b 1])}]
  }
  set before [cone_cost]
  set cost $before
  for {set pass 0} {$pass < 20} {incr pass} {
    set gained 0
    foreach name $order {
      set master [dict get $gates $name master]
      set here [dict get $bound $name]
      foreach entry $pool {
        lassign $entry spare spare_master point
        if {$spare_master ne $master || [dict exists $used [$spare getName]]} continue
        dict set bound $name $point
        set trial [cone_cost]
        if {[better $trial $cost]} {
          dict unset used [[dict get $assigned $name] getName]
          dict set used [$spare getName] 1
          dict set assigned $name $spare
          set cost $trial
          set here $point
          set gained 1
        } else {
          dict set bound $name $here
        }
      }
      foreach other $order {
        if {$other eq $name || [dict get $gates $other master] ne $master} continue
        set there [dict get $bound $other]
        dict set bound $name $there
        dict set bound $other $here
        set trial [cone_cost]
        if {[better $trial $cost]} {
          set spare [dict get $assigned $name]
          dict set assigned $name [dict get $assigned $other]
          dict set assigned $other $spare
          set cost $trial
          set here $there
          set gained 1
        } else {
          dict set bound $name $here
          dict set bound $other $there
        }
      }
    }
    if {!$gained} break
  }
  puts [format "eco1: lane %d longest cone path %.1f um and cone wire %.1f um with the nearest spares, %.1f and %.1f um after %d passes" \
    $lane [expr {[lindex $before 0] / $unit}] [expr {[lindex $before 1] / $unit}] \
    [expr {[lindex $cost 0] / $unit}] [expr {[lindex $cost 1] / $unit}] [expr {$pass + 1}]]

  # The netlist edits
  foreach name [concat $first $rest] {
    set gate [dict get $gates $name]
    set master [dict get $gate master]
    set best [dict get $assigned $name]
    set best_point [dict get $bound $name]
    set target [dict get $targets $name]
    set best_reach [distance $best_point $target]
    $best setDoNotTouch 0
    dict for {pin net} [dict get $gate pins] {
      if {$net eq "1'b0"} continue
      if {[string match "1'b*" $net]} { error "eco1: $name holds $pin at $net, and only a low tie is at hand" }
      set iterm [$best findITerm $pin]
      set tie [$iterm getNet]
      if {$tie ne "NULL"} {
        if {[lsearch -exact $changed_nets $tie] < 0} {
          lappend changed_nets $tie
          lappend cut_nets $tie
        }
        $tie setDoNotTouch 0
        $iterm disconnect
      }
      if {![dict exists $nets $net]} {
        set created [odb::dbNet_create $block eco1_lane${lane}_n[string trim $net _]]
        dict set nets $net $created
        lappend new_nets $created
      }
      $iterm connect [dict get $nets $net]
      dict lappend new_loads [[dict get $nets $net] getId] $iterm
    }
    puts $report [format "%d %s %s %s %.3f %.3f %.3f %.3f %.2f" $lane $name $master [$best getName] \
      [expr {[lindex $best_point 0] / $unit}] [expr {[lindex $best_point 1] / $unit}] \
      [expr {[lindex $target 0] / $unit}] [expr {[lindex $target 1] / $unit}] [expr {$best_reach / $unit}]]
  }

  # A cone net with a load further than ECO_BUFFER_REACH um from its driver gets a spare buffer by the
  # driver, since the spares' two-input gates are weak drivers of a long wire
  dict for {cone_net net} $nets {
    if {[dict exists $inputs $cone_net]} continue
    set source [driver $net]
    set reach 0
    foreach iterm [$net getITerms] {
      if {$iterm ne $source} { set reach [expr {max($reach, [distance [location [$iterm getInst]] [location [$source getInst]]])}] }
    }
    set span [expr {$reach / $unit}]
    if {$span <= $::env(ECO_BUFFER_REACH)} continue
    set target [location [$source getInst]]
    set best ""
    foreach entry $pool {
      lassign $entry spare spare_master point
      if {$spare_master ne "BUFx4_ASAP7_75t_R" || [dict exists $used [$spare getName]]} continue
      set reach [distance $point $target]
      if {$best eq "" || $reach < $best_reach} {
        set best $spare
        set best_reach $reach
        set best_point $point
      }
    }
    if {$best eq ""} { error "eco1: lane $lane has no free buffer for [$net getName]" }
    dict set used [$best getName] 1
    $best setDoNotTouch 0
    set input [$best findITerm A]
    set tie [$input getNet]
    if {$tie ne "NULL"} {
      if {[lsearch -exact $changed_nets $tie] < 0} {
        lappend changed_nets $tie
        lappend cut_nets $tie
      }
      $tie setDoNotTouch 0
    }
    $input disconnect
    set head [odb::dbNet_create $block [$net getName]_drive]
    lappend new_nets $head
    $source disconnect
    $source connect $head
    $input connect $head
    [$best findITerm Y] connect $net
    puts $report [format "%d buffer BUFx4_ASAP7_75t_R %s %.3f %.3f %.3f %.3f %.2f reach %.1f" $lane [$best getName] \
      [expr {[lindex $best_point 0] / $unit}] [expr {[lindex $best_point 1] / $unit}] \
      [expr {[lindex $target 0] / $unit}] [expr {[lindex $target 1] / $unit}] [expr {$best_reach / $unit}] $span]
  }
}
close $report
puts "eco1: [dict size $used] spare cells used, [llength $new_nets] new nets, [llength $changed_nets] nets with other pins"

# Nets that an earlier try of this ECO left with router markers are routed anew as a whole, window
# nets and neighbours alike.
if {[info exists ::env(ECO_REROUTE)] && [file exists $::env(ECO_REROUTE)]} {
  set channel [open $::env(ECO_REROUTE) r]
  foreach name [split [string trim [read $channel]] "\n"] {
    if {$name eq "" || [string match "#*" $name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco1: no net $name to route anew" }
    set index [lsearch -exact $tapped_nets $net]
    if {$index >= 0} { set tapped_nets [lreplace $tapped_nets $index $index] }
    if {[lsearch -exact $cut_nets $net] < 0 && [lsearch -exact $new_nets $net] < 0} { lappend cut_nets $net }
  }
  close $channel
}

# A wire left on a pin that has left its net would short that pin, so the old decode outputs and
# the tie nets lose their wires, and are routed anew. The window nets keep theirs and get branches
# to their new loads.
foreach net $cut_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

set tapped_nets [lsort -unique $tapped_nets]

# An old output whose last gate was an inverter keeps only that gate, and needs no wire
proc pin_count {net} { return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] }
set cut_nets [lmap net $cut_nets { expr {[pin_count $net] >= 2 ? $net : [continue]} }]
proc write_net_list {path nets} {
  set channel [open $path w]
  foreach net $nets { puts $channel [$net getName] }
  close $channel
}
write_net_list [file join $out_dir eco1_new_nets.txt] $new_nets
write_net_list [file join $out_dir eco1_cut_nets.txt] $cut_nets
write_net_list [file join $out_dir eco1_tapped_nets.txt] $tapped_nets
write_def [file join $out_dir eco1_edited.def]

# Routing in a scratch copy of the design, in which every other wire is held as a fixed shape, since
# the router moves wires of neighbouring nets to make way. A window net keeps only its driver and its
# new loads, with its old wire held as fixed shapes of its own, so that the router adds the branch
# alone. The splice script puts the wires of this route into the edited design.
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc overlaps {shape boxes} {
  foreach box $boxes {
    if {[$shape xMin] <= [$box xMax] && [$shape xMax] >= [$box xMin] &&
        [$shape yMin] <= [$box yMax] && [$shape yMax] >= [$box yMin]} { return 1 }
  }
  return 0
}

proc hold_wire {net {clear {}}} {
  set wire [$net getWire]
  if {$wire eq "NULL"} return
  set swire [odb::dbSWire_create $net ROUTED]
  $::itr begin $wire
  while {[$::itr next $::shape]} {
    if {[llength $clear] > 0 && [overlaps $::shape $clear]} continue
    if {[$::shape isVia]} {
      set via [$::shape getTechVia]
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$::shape xMin] - [$box xMin]}] [expr {[$::shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$::shape getTechLayer] [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}

set routed [concat $new_nets $cut_nets $tapped_nets]
set keep [dict create]
foreach net $routed { dict set keep [$net getId] 1 }
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $keep [$net getId]] || [$net getWire] eq "NULL"} continue
  hold_wire $net
  $net setSpecial
  incr held
}

# A window net keeps its new loads and the one old pin nearest them, with its old wire held as fixed
# shapes of its own, so that the router adds the branch alone, from that pin. Its other pins leave it
# here, and the held wire then shorts them; these shorts are not in the spliced design, in which all of
# it is the window net's again.
foreach net $tapped_nets {
  hold_wire $net
  set loads [dict get $new_loads [$net getId]]
  set xs [lmap iterm $loads { lindex [location [$iterm getInst]] 0 }]
  set ys [lmap iterm $loads { lindex [location [$iterm getInst]] 1 }]
  set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set junction ""
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $loads $iterm] >= 0} continue
    set reach [distance [location [$iterm getInst]] $centre]
    if {$junction eq "" || $reach < $junction_reach} {
      set junction $iterm
      set junction_reach $reach
    }
  }
  foreach iterm [$net getITerms] {
    if {$iterm ne $junction && [lsearch -exact $loads $iterm] < 0} { $iterm disconnect }
  }
}
puts "eco1: $held nets held as fixed shapes, [llength $routed] routed"

source $::env(ECO_RULES_TCL)
set_routing_layers -signal M2-M7 -clock M6-M7
global_route
detailed_route -output_drc [file join $out_dir eco1_route_drc.rpt] -droute_end_iter 64 -verbose 1
write_def [file join $out_dir eco1_scratch.def]
