# ECO 1, routing: the changed nets of the bound design (flow/eco1.tcl) are routed in a scratch copy in
# which every other wire is held fixed, and then spliced in. Each try reads the bound database anew,
# with the nets that an earlier try left with router markers.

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

set new_nets {}
set cut_nets {}
set tapped_nets {}
set new_loads {}
set channel [open $::env(ECO_BOUND) r]
foreach line [split [read $channel] "\n"] {
  if {$line eq "" || [string match "#*" $line]} continue
  set net [$block findNet [lindex $line 1]]
  if {$net eq "NULL"} { error "eco1: the bound design has no net [lindex $line 1]" }
  switch [lindex $line 0] {
    new { lappend new_nets $net }
    cut { lappend cut_nets $net }
    tapped { lappend tapped_nets $net }
    load {
      set inst [$block findInst [lindex $line 2]]
      if {$inst eq "NULL"} { error "eco1: the bound design has no instance [lindex $line 2]" }
      set iterm [$inst findITerm [lindex $line 3]]
      if {$iterm eq "NULL" || [$iterm getNet] ne $net} { error "eco1: [lindex $line 2]/[lindex $line 3] is not on [lindex $line 1]" }
      dict lappend new_loads [$net getId] $iterm
    }
    default { error "eco1: unparsed line in $::env(ECO_BOUND): $line" }
  }
}
close $channel
if {[llength $new_nets] == 0 || [llength $tapped_nets] == 0} { error "eco1: $::env(ECO_BOUND) gives no new or tapped nets" }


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
