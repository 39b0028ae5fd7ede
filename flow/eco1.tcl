# ECO 1 on a routed revision, binding: MPLS unicast as an inner protocol, made from spare cells in metal
# only. Release 1.0's Protocol Type decode stays, and the cone of eco/mpls_cone.sv, mapped to the spare
# cells' masters, corrects its outputs ahead of the stage 1 registers. The binding is timing driven:
# the static timer at SS reads release 1.0's parasitics for the nets that the ECO leaves alone and a
# wire load from the pins' places for those that it changes, and each gate of the cone moves between
# free spares of its master while the lane's slack improves. Where a lane stays short, one correction
# gate may instead sit on a net inside the old decode that reaches several changed outputs (a push),
# found by simulating the old decode over the window bits. No cell is added, removed, moved or
# resized. flow/eco1_route.tcl then routes the nets whose pins changed.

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

# Static timing at SS in the loop. Release 1.0's extracted parasitics serve for every net that the ECO
# leaves alone; the nets that it may change are left out of them and get a lumped wire load from their
# pins' places, which set_load updates incrementally for each trial binding.
source [file join [file dirname [info script]] .. scripts corner_libraries.tcl]
read_corner_libraries $::env(PLATFORM_DIR) SS
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set wire_ff_um $::env(ECO_WIRE_FF_UM)
set wire_kohm_um $::env(ECO_WIRE_KOHM_UM)
set slack_goal $::env(ECO_SLACK_GOAL)

# Per lane: the stage 1 registers' old inputs and the last gates of the old decode, the window bits at
# the leaves of their cones, and the choice of complement for each old output
set lane_data {}
set modelled {}
foreach lane $lanes {
  set leaves {}
  dict for {port register} $outputs {
    set flop [dict get $registers $lane $register]
    set old_net [[$flop findITerm D] getNet]
    set leaves [dict merge $leaves [cone_leaves $old_net]]
    set last [[driver $old_net] getInst]
    set last_master [[$last getMaster] getName]
    set last_inputs {}
    foreach iterm [$last getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend last_inputs [$iterm getNet] }
    }
    # An inverter's input is the complement already; a two-input OR or AND gives it by a spare NOR2 or
    # NAND2 on the same inputs, one gate where the old gate and an inverter were two; else a spare
    # inverter on the old output.
    if {[string match INV* $last_master] && [llength $last_inputs] == 1} {
      set kind input
    } elseif {[regexp {^(OR2|AND2)x} $last_master -> family] && [llength $last_inputs] == 2} {
      set kind twin
      dict set lane_data $lane twin_master $port [expr {$family eq "OR2" ? "NOR2x1_ASAP7_75t_R" : "NAND2x1_ASAP7_75t_R"}]
    } else {
      set kind inverter
    }
    dict set lane_data $lane old $port [dict create net $old_net last $last inputs $last_inputs kind $kind]
    dict set modelled [$old_net getId] $old_net
    foreach net $last_inputs { dict set modelled [$net getId] $net }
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
  set window {}
  for {set k 0} {$k < 16} {incr k} {
    set bit [expr {$k < 8 ? 24 + $k : 16 + $k - 8}]
    dict set window "protocol_type_n\[$k\]" [[[dict get $registers $lane window$bit] findITerm QN] getNet]
  }
  dict set window "version_n\[0\]" [[[dict get $registers $lane window6] findITerm QN] getNet]
  dict set window "version_n\[1\]" [[[dict get $registers $lane window7] findITerm QN] getNet]
  dict set lane_data $lane window $window
  dict for {name net} $window { dict set modelled [$net getId] $net }
}

# The cone's last gate of each output, and the gate that drives each cone net
set cone_final {}
set cone_driver {}
foreach name $order {
  set gate [dict get $gates $name]
  set out_net [dict get $gate pins [output_pin [dict get $gate master]]]
  dict set cone_driver $out_net $name
  if {[dict exists $outputs $out_net]} { dict set cone_final $out_net $name }
}
if {[lsort [dict keys $cone_final]] ne [lsort [dict keys $outputs]]} { error "eco1: the cone lacks a last gate for some outputs" }

# The form 'push': one correction gate on a net inside the old decode, in place of the corrections of
# all the changed outputs that the net reaches, so that the old decode's own path to those registers
# keeps its gates. Which nets serve is found by simulation. Each net of the old decode is a function
# of the 18 window bits, held as an integer of 2^18 bits whose bit j is the net's value for input
# combination j; the patched values are the cone's outputs with the old outputs as its inputs. A net N
# serves for the correction of output P, N' = P's last cone gate with N in place of the old output,
# where every stage 1 register that N reaches then equals the cone's output for it, if the output
# changes, or its own old value, if not.
set sim_width [expr {1 << 18}]
set sim_mask [expr {(1 << $sim_width) - 1}]
# Bit j of the result is bit k of j
proc sim_pattern {k} {
  global sim_width
  set half [expr {1 << $k}]
  set value [expr {((1 << $half) - 1) << $half}]
  for {set length [expr {2 * $half}]} {$length < $sim_width} {set length [expr {2 * $length}]} {
    set value [expr {$value | ($value << $length)}]
  }
  return $value
}
# A cell's output function from its Liberty, as a Tcl expression on in(PIN)
set cell_functions {}
proc cell_function {master} {
  global cell_functions
  if {[dict exists $cell_functions $master]} { return [dict get $cell_functions $master] }
  set result ""
  foreach port [get_lib_pins -quiet "*/$master/*"] {
    if {[get_property $port direction] ne "output"} continue
    set text [get_property $port function]
    if {$result ne "" || $text eq "" || [regexp {[^A-Za-z0-9_!*+() ]} $text]} { set result ""; break }
    set result [list [get_property $port name] [string map {! ~ * & + |} [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {$in(&)}]]]
  }
  dict set cell_functions $master $result
  return $result
}
proc sim_gate {master values} {
  set function [lindex [cell_function $master] 1]
  if {$function eq ""} { error "eco1: no single-output Boolean function for $master" }
  array set in $values
  return [expr "($function) & \$::sim_mask"]
}
# A design net's old value, from the window bits through the old decode's gates
proc sim_net {net} {
  global sim_values
  set id [$net getId]
  if {[dict exists $sim_values $id]} { return [dict get $sim_values $id] }
  set source [driver $net]
  if {$source eq "" || [sequential [$source getInst]]} { error "eco1: [plain [$net getName]] is no function of the window bits" }
  set inst [$source getInst]
  set values {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[$iterm getNet] eq "NULL"} { error "eco1: [plain [$inst getName]] has an open input" }
    dict set values [[$iterm getMTerm] getName] [sim_net [$iterm getNet]]
  }
  set value [sim_gate [[$inst getMaster] getName] $values]
  dict set sim_values $id $value
  return $value
}
# A cone gate's output from the values of its input nets
proc sim_cone_gate {name values} {
  global gates
  set gate [dict get $gates $name]
  set master [dict get $gate master]
  set out [output_pin $master]
  set inputs {}
  dict for {pin net} [dict get $gate pins] {
    if {$pin eq $out} continue
    dict set inputs $pin [expr {$net eq "1'b0" ? 0 : [dict get $values $net]}]
  }
  return [sim_gate $master $inputs]
}

# The pushes that serve in one lane: {net port covered registers}, the most outputs covered first
proc push_candidates {lane} {
  global lane_data outputs registers sim_values sim_mask order gates cone_final
  set window [dict get $lane_data $lane window]
  set old [dict get $lane_data $lane old]
  set sim_values {}
  set values {}
  set k 0
  set window_ids {}
  dict for {name net} $window {
    set pattern [sim_pattern $k]
    incr k
    dict set sim_values [$net getId] $pattern
    dict set values $name $pattern
    dict set window_ids [$net getId] 1
  }
  dict for {port info} $old {
    dict set values old_${port}_n [expr {~[sim_net [dict get $info net]] & $sim_mask}]
  }
  foreach name $order {
    set gate [dict get $gates $name]
    dict set values [dict get $gate pins [output_pin [dict get $gate master]]] [sim_cone_gate $name $values]
  }
  set register_port {}
  dict for {port register} $outputs { dict set register_port [[dict get $registers $lane $register] getName] $port }
  # The nets of the old decode, from the old outputs down to the window bits
  set inside {}
  set work [lmap info [dict values $old] { dict get $info net }]
  while {[llength $work] > 0} {
    set work [lassign $work net]
    if {[dict exists $inside [$net getId]] || [dict exists $window_ids [$net getId]]} continue
    dict set inside [$net getId] $net
    foreach iterm [[[driver $net] getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend work [$iterm getNet] }
    }
  }
  set found {}
  set seen {}
  foreach id [lsort -integer [dict keys $inside]] {
    set net [dict get $inside $id]
    foreach port [dict keys $outputs] {
      set final [dict get $gates [dict get $cone_final $port]]
      # Two outputs whose last cone gates are of one master on one other input correct alike
      set key [list $id [dict get $final master] [lsort [lmap {pin other} [dict get $final pins] { expr {$pin eq "Y" || $other eq "old_${port}_n" ? [continue] : $other} }]]]
      if {[dict exists $seen $key]} continue
      dict set seen $key 1
      set trial $values
      dict set trial old_${port}_n [expr {~[sim_net $net] & $sim_mask}]
      set changed [dict create $id [sim_cone_gate [dict get $cone_final $port] $trial]]
      # The net's fan-out to the registers, evaluated again until nothing changes
      set fanout {}
      set reached {}
      set valid 1
      set work [list $net]
      while {$valid && [llength $work] > 0} {
        set work [lassign $work current]
        foreach iterm [$current getITerms] {
          if {[$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          if {[sequential $inst]} {
            if {[[$iterm getMTerm] getName] ne "D"} { set valid 0; break }
            dict set reached [$inst getName] $inst
            continue
          }
          if {[dict exists $fanout [$inst getName]]} continue
          dict set fanout [$inst getName] $inst
          set source ""
          foreach other [$inst getITerms] { if {[$other isOutputSignal]} { set source $other } }
          if {$source eq "" || [$source getNet] eq "NULL"} { set valid 0; break }
          lappend work [$source getNet]
        }
      }
      if {!$valid || [dict size $fanout] > 40} continue
      if {[catch {
        for {set round 0} {$round <= [dict size $fanout]} {incr round} {
          set moved 0
          foreach inst [dict values $fanout] {
            set inputs {}
            set output ""
            foreach iterm [$inst getITerms] {
              if {[$iterm isOutputSignal]} { set output [$iterm getNet]; continue }
              if {![$iterm isInputSignal]} continue
              set input [$iterm getNet]
              dict set inputs [[$iterm getMTerm] getName] \
                [expr {[dict exists $changed [$input getId]] ? [dict get $changed [$input getId]] : [sim_net $input]}]
            }
            set value [sim_gate [[$inst getMaster] getName] $inputs]
            if {![dict exists $changed [$output getId]] || [dict get $changed [$output getId]] != $value} {
              dict set changed [$output getId] $value
              set moved 1
            }
          }
          if {!$moved} break
        }
      } message]} { continue }
      set covered {}
      set others {}
      dict for {name inst} $reached {
        set d_net [[$inst findITerm D] getNet]
        set value [expr {[dict exists $changed [$d_net getId]] ? [dict get $changed [$d_net getId]] : [sim_net $d_net]}]
        if {[dict exists $register_port $name]} {
          set reached_port [dict get $register_port $name]
          if {$value != [dict get $values $reached_port]} { set valid 0; break }
          lappend covered $reached_port
        } else {
          if {$value != [sim_net $d_net]} { set valid 0; break }
          lappend others $inst
        }
      }
      if {!$valid || [llength $covered] == 0} continue
      lappend found [list $net $port [lsort $covered] $others]
    }
  }
  return [lsort -decreasing -command {apply {{a b} { expr {[llength [lindex $a 2]] - [llength [lindex $b 2]]} }}} $found]
}

set push_limit $::env(ECO_PUSH_TRIES)
foreach lane $lanes {
  set pushes [lrange [push_candidates $lane] 0 [expr {$push_limit - 1}]]
  dict set lane_data $lane pushes $pushes
  set added 0
  foreach candidate $pushes {
    set net [lindex $candidate 0]
    set source [[driver $net] getInst]
    puts "eco1: lane $lane may push at [plain [$net getName]] ([plain [$source getName]], [[$source getMaster] getName]) for [lindex $candidate 1], covering [join [lindex $candidate 2] {, }]"
    set nets [list $net]
    if {[string match INV* [[$source getMaster] getName]]} { lappend nets [[$source findITerm A] getNet] }
    foreach one $nets {
      if {![dict exists $modelled [$one getId]]} { dict set modelled [$one getId] $one; incr added }
    }
  }
  puts "eco1: lane $lane has [llength $pushes] pushes to try, [expr {$added}] nets more modelled for them"
}

# The modelled nets' old pins and wire capacitance, and release 1.0's parasitics without them
set old_points {}
foreach net [dict values $modelled] {
  dict set old_points [$net getId] [lmap iterm [$net getITerms] { location [$iterm getInst] }]
}
set channel [open [file join $out_dir eco1_modelled_nets.txt] w]
foreach net [dict values $modelled] { puts $channel [plain [$net getName]] }
close $channel
exec python3 [file join [file dirname [info script]] .. scripts spef_without.py] $::env(ECO_START_SPEF) \
  [file join $out_dir eco1_modelled_nets.txt] [file join $out_dir eco1_start.spef] [file join $out_dir eco1_modelled_caps.txt]
read_spef [file join $out_dir eco1_start.spef]
set old_caps {}
set channel [open [file join $out_dir eco1_modelled_caps.txt] r]
foreach line [split [read $channel] "\n"] {
  if {$line eq "" || [string match "#*" $line]} continue
  dict set old_caps [lindex $line 0] [lindex $line 1]
}
close $channel
foreach net [dict values $modelled] {
  set_load [dict get $old_caps [plain [$net getName]]] [get_nets [plain [$net getName]]]
}
puts [format "eco1: static timing at SS with %d nets modelled, worst slack %.1f ps" [dict size $modelled] [expr {[sta::worst_slack_cmd max] * 1e12}]]

# Spare pins and their tie nets as placed, so that a spare that a trial takes and gives back is left
# as it was
set ties {}
proc take_spare {inst} {
  global ties
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set key "[$inst getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $ties $key]} { dict set ties $key [$iterm getNet] }
  }
}
proc give_back {inst} {
  global ties
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set key "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    if {[dict exists $ties $key] && [dict get $ties $key] ne "NULL"} { $iterm connect [dict get $ties $key] }
  }
  $inst setDoNotTouch 1
}
# A gate's pins onto a spare, or off it
proc bind {inst pins} {
  take_spare $inst
  dict for {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
      $iterm disconnect
    }
    $iterm connect $net
  }
}

# Wire of a net from its pins' places: a tapped net (one with old pins) keeps its old wire, and each
# new load adds a branch from the nearest old pin or earlier branch; any other net is a spanning tree.
proc point_of {iterm} {
  global at_spare place
  set inst [$iterm getInst]
  if {[dict exists $at_spare [$inst getName]]} { return [dict get $place [dict get $at_spare [$inst getName]]] }
  return [location $inst]
}
proc net_wire {net} {
  global old_points old_caps unit tapped_now
  set pins [$net getITerms]
  if {[dict exists $tapped_now [$net getId]]} {
    set reached [dict get $old_points [$net getId]]
    set old_set [dict get $tapped_now [$net getId]]
    set length 0
    foreach iterm $pins {
      if {[dict exists $old_set [$iterm getId]]} continue
      set here [point_of $iterm]
      set best [tcl::mathfunc::min {*}[lmap point $reached { distance $point $here }]]
      set length [expr {$length + $best}]
      lappend reached $here
    }
    return [list [expr {$length / $unit}] [dict get $old_caps [plain [$net getName]]]]
  }
  set points [lmap iterm $pins { point_of $iterm }]
  if {[llength $points] < 2} { return {0 0} }
  set in [list [lindex $points 0]]
  set out [lrange $points 1 end]
  set length 0
  while {[llength $out] > 0} {
    set best ""
    set index 0
    foreach point $out {
      foreach from $in {
        set reach [distance $from $point]
        if {$best eq "" || $reach < $best} { set best $reach; set pick $index }
      }
      incr index
    }
    lappend in [lindex $out $pick]
    set out [lreplace $out $pick $pick]
    set length [expr {$length + $best}]
  }
  return [list [expr {$length / $unit}] 0]
}
set wire_of {}
# A lumped load has no wire resistance, which a long new net has: such a net's load grows by
# ECO_WIRE_RC_WEIGHT * r * c * (reach of its furthest load) * (its wire) / (its driver's Liberty drive
# resistance), about the delay that the wire's resistance adds at the far end.
set drive_resistance {}
proc drive_of {iterm} {
  global drive_resistance
  set master [[$iterm getInst] getMaster]
  set key "[$master getName]/[[$iterm getMTerm] getName]"
  if {![dict exists $drive_resistance $key]} {
    set port [lindex [get_lib_pins -quiet "*/$key"] 0]
    if {$port eq ""} { error "eco1: no Liberty port $key" }
    dict set drive_resistance $key [get_property $port drive_resistance]
  }
  return [dict get $drive_resistance $key]
}
proc update_net {net} {
  global wire_of wire_ff_um wire_kohm_um tapped_now unit
  set began [clock microseconds]
  lassign [net_wire $net] length base
  dict set wire_of [$net getId] $length
  set extra 0
  set source [driver $net]
  if {$source ne "" && ![dict exists $tapped_now [$net getId]]} {
    set from [point_of $source]
    set reach 0
    foreach iterm [$net getITerms] { if {$iterm ne $source} { set reach [expr {max($reach, [distance [point_of $iterm] $from])}] } }
    set extra [expr {$::env(ECO_WIRE_RC_WEIGHT) * $wire_kohm_um * $wire_ff_um * ($reach / $unit) * $length / [drive_of $source]}]
  }
  set_load [expr {$base + $wire_ff_um * $length + $extra}] [get_nets [plain [$net getName]]]
  incr ::profile(update_us) [expr {[clock microseconds] - $began}]
}

proc sta_pin {iterm} { return [get_pins "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"] }
array set profile {evaluations 0 timing_us 0 update_us 0}
# A lane's cost: its worst slack (up to the goal), the sum of its slack short of the goal, and its
# wire. A driver of a lane net whose slew passes ECO_MAX_SLEW counts as a slack of minus the excess, so
# that the search keeps the nets within the Liberty's transition limit.
proc lane_cost {} {
  global watch slew_watch slack_goal wire_of
  incr ::profile(evaluations)
  set began [clock microseconds]
  set worst $slack_goal
  set short 0
  foreach pin $watch {
    set slack [get_property $pin slack_max]
    if {$slack < $worst} { set worst $slack }
    if {$slack < $slack_goal} { set short [expr {$short + $slack - $slack_goal}] }
  }
  foreach pin $slew_watch {
    set excess [expr {[get_property $pin slew_max] - $::env(ECO_MAX_SLEW)}]
    if {$excess > 0} {
      if {-$excess < $worst} { set worst [expr {-$excess}] }
      set short [expr {$short - $excess}]
    }
  }
  incr ::profile(timing_us) [expr {[clock microseconds] - $began}]
  return [list $worst $short [tcl::mathop::+ 0 {*}[dict values $wire_of]]]
}
proc better {a b} {
  if {[lindex $a 0] > [lindex $b 0] + 0.05} { return 1 }
  if {[lindex $a 0] < [lindex $b 0] - 0.05} { return 0 }
  if {[lindex $a 1] > [lindex $b 1] + 0.05} { return 1 }
  if {[lindex $a 1] < [lindex $b 1] - 0.05} { return 0 }
  return [expr {[lindex $a 2] < [lindex $b 2] - 0.5}]
}

# Moves to free spares near the gate's other pins, and swaps between gates of one master, while the
# lane's worst slack, then its slack short of the goal, then its wire improve. The candidates of a
# gate are the free spares of its master nearest the centre of its other pins, and those nearest each
# of those pins, so that a gate can also join one of its neighbours.
proc search_lane {passes cost} {
  global lgates lorder place assigned used pool at_spare candidates lane
  for {set pass 0} {$pass < $passes} {incr pass} {
    set gained 0
    foreach name $lorder {
      set master [dict get $lgates $name master]
      set points {}
      foreach net [gate_nets $name] {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[dict exists $at_spare [$inst getName]] && [dict get $at_spare [$inst getName]] eq $name} continue
          lappend points [point_of $iterm]
        }
      }
      set xs [lmap point $points { lindex $point 0 }]
      set ys [lmap point $points { lindex $point 1 }]
      set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      set free {}
      foreach entry $pool {
        lassign $entry spare spare_master point
        if {$spare_master eq $master && ![dict exists $used [$spare getName]]} { lappend free [list $spare $point] }
      }
      set picks {}
      foreach aim [concat [list $centre] $points] {
        set count [expr {$aim eq $centre ? $candidates : max(2, $candidates / 3)}]
        set near [lsort -integer -index 0 [lmap entry $free { list [distance [lindex $entry 1] $aim] {*}$entry }]]
        foreach entry [lrange $near 0 [expr {$count - 1}]] { dict set picks [[lindex $entry 1] getName] [lrange $entry 1 2] }
      }
      foreach {key entry} $picks {
        lassign $entry spare point
        if {[dict exists $used [$spare getName]]} continue
        set here [dict get $place $name]
        dict set place $name $point
        foreach net [gate_nets $name] { update_net $net }
        set trial [lane_cost]
        if {[better $trial $cost]} {
          dict unset used [[dict get $assigned $name] getName]
          dict set used [$spare getName] 1
          dict set assigned $name $spare
          set cost $trial
          set gained 1
        } else {
          dict set place $name $here
          foreach net [gate_nets $name] { update_net $net }
        }
      }
      foreach other $lorder {
        if {$other eq $name || [dict get $lgates $other master] ne $master} continue
        set here [dict get $place $name]
        set there [dict get $place $other]
        dict set place $name $there
        dict set place $other $here
        set touched [lsort -unique [concat [gate_nets $name] [gate_nets $other]]]
        foreach net $touched { update_net $net }
        set trial [lane_cost]
        if {[better $trial $cost]} {
          set spare [dict get $assigned $name]
          dict set assigned $name [dict get $assigned $other]
          dict set assigned $other $spare
          set cost $trial
          set gained 1
        } else {
          dict set place $name $here
          dict set place $other $there
          foreach net $touched { update_net $net }
        }
      }
    }
    puts [format "eco1: lane %d pass %d worst slack %.1f ps, short of the goal %.1f ps, wire %.1f um" $lane $pass {*}$cost]
    if {!$gained} break
  }
  return $cost
}
proc gate_nets {name} {
  global lgates
  return [lsort -unique [dict values [dict get $lgates $name pins]]]
}

set report [open [file join $out_dir eco1_cells.txt] w]
puts $report "# lane gate master spare spare_x_um spare_y_um target_x_um target_y_um distance_um"
set changed_nets {}
set new_nets {}
set cut_nets {}
set tapped_nets {}
set new_loads {}
set pool [concat {*}[dict values $spares]]
set search_passes $::env(ECO_PASSES)
set candidates $::env(ECO_CANDIDATES)

# No push is under way
set push {}
set slew_watch {}

# The lane with the least slack into its stage 1 registers in release 1.0 takes its spares first
set margins {}
foreach lane $lanes {
  set margin ""
  dict for {port register} $outputs {
    set slack [get_property [sta_pin [[dict get $registers $lane $register] findITerm D]] slack_max]
    if {$margin eq "" || $slack < $margin} { set margin $slack }
  }
  lappend margins [list $lane $margin]
}
set lane_order [lmap entry [lsort -real -index 1 $margins] { lindex $entry 0 }]
puts "eco1: lanes in the order [join $lane_order {, }], by release 1.0's slack into the stage 1 registers"

# Two forms of a corrected output. In the form 'nor' the cone's own last gate, a NOR2 or NAND2, takes
# the old output's complement: the input of the old decode's last gate where that is an inverter, a
# spare NOR2 or NAND2 twin of a two-input OR or AND on that gate's inputs, or a spare inverter. In the
# form 'ao22' one spare AO22 takes the old output itself. For the cone's NOR2 of S and the complement
# the output is old & ~S: with S = NOR(a, b) that is AO22(old, a, old, b), and with S = INV(a) it is
# AO22(old, a) with the B pair left tied low. For its NAND2 the output is old | ~S: with S = NAND(a, b)
# that is AO22(old, old, a, b), and with S = INV(a), AO22(old, old, a, a). Pin values are {c NAME} for
# a net of the cone and {o NET} for a net of the design.
proc ao22_pins {port {o ""} {y ""}} {
  global cone_final cone_driver gates old
  set final [dict get $gates [dict get $cone_final $port]]
  set kind [string range [dict get $final master] 0 3]
  set s ""
  dict for {pin net} [dict get $final pins] {
    if {$pin ne "Y" && ![string match old_*_n $net]} { set s $net }
  }
  if {$s eq "" || ![dict exists $cone_driver $s]} { return "" }
  set source [dict get $gates [dict get $cone_driver $s]]
  set source_kind [string range [dict get $source master] 0 3]
  set inputs [lmap pin [lsort [dict keys [dict get $source pins]]] { expr {$pin eq "Y" ? [continue] : [dict get $source pins $pin]} }]
  if {$o eq ""} { set o [list o [dict get $old $port net]] }
  if {$y eq ""} { set y [list c $port] }
  if {$kind eq "NOR2" && $source_kind eq "NOR2"} {
    return [dict create A1 $o A2 [list c [lindex $inputs 0]] B1 $o B2 [list c [lindex $inputs 1]] Y $y]
  } elseif {$kind eq "NOR2" && $source_kind eq "INVx"} {
    return [dict create A1 $o A2 [list c [lindex $inputs 0]] Y $y]
  } elseif {$kind eq "NAND" && $source_kind eq "NAND"} {
    return [dict create A1 $o A2 $o B1 [list c [lindex $inputs 0]] B2 [list c [lindex $inputs 1]] Y $y]
  } elseif {$kind eq "NAND" && $source_kind eq "INVx"} {
    return [dict create A1 $o A2 $o B1 [list c [lindex $inputs 0]] B2 [list c [lindex $inputs 0]] Y $y]
  }
  return ""
}

# The form 'merge', for an old output whose last gate is a two-input OR and whose cone last gate is a
# NOR2 of S and the complement: (a | b) & ~S is AO22(a, ~S, b, ~S), one AO22 in place of the old OR
# gate, the twin and the NOR2. ~S is the input of the cone's inverter that drives S, else a spare
# inverter on S.
proc merge_pins {port} {
  global cone_final cone_driver gates old lane_data
  set info [dict get $old $port]
  if {[dict get $info kind] ne "twin" || ![string match OR2* [[[dict get $info last] getMaster] getName]]} { return "" }
  set final [dict get $gates [dict get $cone_final $port]]
  if {![string match NOR2* [dict get $final master]]} { return "" }
  set s ""
  dict for {pin net} [dict get $final pins] {
    if {$pin ne "Y" && ![string match old_*_n $net]} { set s $net }
  }
  if {$s eq ""} { return "" }
  set inverter {}
  if {[dict exists $cone_driver $s] && [string match INV* [dict get $gates [dict get $cone_driver $s] master]]} {
    set s_n [list c [dict get $gates [dict get $cone_driver $s] pins A]]
  } else {
    set s_n [list c ${s}_inverted]
    set inverter [dict create master INVx2_ASAP7_75t_R pins [dict create A [list c $s] Y $s_n]]
  }
  lassign [dict get $info inputs] a b
  return [list [dict create A1 [list o $a] A2 $s_n B1 [list o $b] B2 $s_n Y [list c $port]] $inverter]
}

# The gate of a push at net N for output P: in the form 'ao22' an AO22 as for P's old output, with N's
# old driver on a new net in place of that output; in the form 'nor' P's last cone gate on the
# complement, where N's driver is an inverter. The gate drives N.
proc push_pins {push pre} {
  global cone_final gates
  set port [dict get $push port]
  set y [list o [dict get $push net]]
  if {[dict get $push variant] eq "ao22"} { return [ao22_pins $port [list o $pre] $y] }
  set pins {}
  dict for {pin net} [dict get $gates [dict get $cone_final $port] pins] {
    dict set pins $pin [expr {$pin eq "Y" ? $y : ($net eq "old_${port}_n" ? [list o [dict get $push complement]] : [list c $net])}]
  }
  return $pins
}

# A lane built in the given forms: its gates, the nets that they need, and the stage 1 registers on
# the new outputs. Only the cone's gates that some chosen gate reads are kept.
proc build_lane {lane forms} {
  global block gates order outputs registers lane_data cone_final cone_driver old window lgates nets lane_created \
    tapped_now lane_nets
  set ::lane_forms $forms
  set old [dict get $lane_data $lane old]
  set window [dict get $lane_data $lane window]
  set specs {}
  # A push: N's old driver moves to a new net, and the push gate drives N
  set push_pre ""
  if {[dict size $::push] > 0} {
    set source [driver [dict get $::push net]]
    set push_pre [odb::dbNet_create $block eco1_lane${lane}_push_pre]
    $source disconnect
    $source connect $push_pre
    dict set ::push source $source
    set pins [push_pins $::push $push_pre]
    if {[llength $pins] == 0} { error "eco1: lane $lane has no gate for its push" }
    dict set specs push_[dict get $::push port] [dict create master \
      [expr {[dict get $::push variant] eq "ao22" ? "AO22x1_ASAP7_75t_R" : [dict get $gates [dict get $cone_final [dict get $::push port]] master]}] pins $pins]
  }
  dict for {port form} $forms {
    if {$form eq "pushed"} continue
    if {$form eq "ao22"} {
      dict set specs ao_$port [dict create master AO22x1_ASAP7_75t_R pins [ao22_pins $port]]
      continue
    }
    if {$form eq "merge"} {
      lassign [merge_pins $port] pins inverter
      dict set specs merge_$port [dict create master AO22x1_ASAP7_75t_R pins $pins]
      if {[dict size $inverter] > 0} { dict set specs merge_inv_$port $inverter }
      continue
    }
    set final [dict get $cone_final $port]
    set pins {}
    dict for {pin net} [dict get $gates $final pins] { dict set pins $pin [list c $net] }
    dict set specs $final [dict create master [dict get $gates $final master] pins $pins]
    set info [dict get $old $port]
    switch [dict get $info kind] {
      twin {
        lassign [dict get $info inputs] a b
        dict set specs twin_$port [dict create master [dict get $lane_data $lane twin_master $port] \
          pins [dict create A [list o $a] B [list o $b] Y [list c old_${port}_n]]]
      }
      inverter {
        dict set specs inv_$port [dict create master INVx2_ASAP7_75t_R pins [dict create A [list o [dict get $info net]] Y [list c old_${port}_n]]]
      }
    }
  }
  # The cone's gates that the chosen gates read, and theirs in turn
  set work [dict keys $specs]
  while {[llength $work] > 0} {
    set work [lassign $work name]
    dict for {pin value} [dict get $specs $name pins] {
      lassign $value what net
      if {$pin eq "Y" || $what ne "c" || ![dict exists $cone_driver $net]} continue
      set source [dict get $cone_driver $net]
      if {[dict exists $specs $source]} continue
      set pins {}
      dict for {source_pin source_net} [dict get $gates $source pins] { dict set pins $source_pin [list c $source_net] }
      dict set specs $source [dict create master [dict get $gates $source master] pins $pins]
      lappend work $source
    }
  }
  # Nets: the window bits and old nets as they are, the rest made for this lane
  set nets $window
  dict for {port info} $old {
    if {[dict get $info kind] eq "input"} { dict set nets old_${port}_n [lindex [dict get $info inputs] 0] }
  }
  set lane_created {}
  if {$push_pre ne ""} { lappend lane_created $push_pre }
  set lgates {}
  dict for {name spec} $specs {
    set pins {}
    dict for {pin value} [dict get $spec pins] {
      lassign $value what net
      if {$what eq "o"} { dict set pins $pin $net; continue }
      if {$net eq "1'b0"} continue
      if {[string match "1'b*" $net]} { error "eco1: $name holds $pin at $net, and only a low tie is at hand" }
      if {![dict exists $nets $net]} {
        set suffix [expr {[dict exists $outputs $net] || [string match old_*_n $net] ? $net : "n[string trim $net _]"}]
        set created [odb::dbNet_create $block eco1_lane${lane}_$suffix]
        dict set nets $net $created
        lappend lane_created $created
      }
      dict set pins $pin [dict get $nets $net]
    }
    dict set lgates $name [dict create master [dict get $spec master] pins $pins]
  }
  dict for {port register} $outputs {
    if {[dict get $forms $port] eq "pushed"} continue
    set flop [dict get $registers $lane $register]
    [$flop findITerm D] disconnect
    [$flop findITerm D] connect [dict get $nets $port]
  }
  # Tapped nets: the window bits and the old gates' inputs, with their old pins; the old outputs lose
  # the register and are routed anew as a whole
  set tapped_now {}
  foreach net [concat [dict values $window] {*}[lmap info [dict values $old] { dict get $info inputs }]] {
    set old_set {}
    foreach iterm [$net getITerms] { dict set old_set [$iterm getId] 1 }
    dict set tapped_now [$net getId] $old_set
  }
  # (an output that a push corrects keeps its old net and wire); a pushed net gets a new driver, and is
  # routed anew as a whole, and the complement that a push in the form 'nor' reads is tapped
  dict for {port info} $old {
    if {[dict get $forms $port] ne "pushed"} { dict unset tapped_now [[dict get $info net] getId] }
  }
  if {[dict size $::push] > 0} {
    dict unset tapped_now [[dict get $::push net] getId]
    if {[dict get $::push variant] eq "nor"} {
      set complement [dict get $::push complement]
      set old_set {}
      foreach iterm [$complement getITerms] { dict set old_set [$iterm getId] 1 }
      dict set tapped_now [$complement getId] $old_set
    }
  }
  set lane_nets {}
  dict for {name gate} $lgates { dict for {pin net} [dict get $gate pins] { dict set lane_nets [$net getId] $net } }
  dict for {port info} $old {
    if {[dict get $forms $port] ne "pushed"} { dict set lane_nets [[dict get $info net] getId] [dict get $info net] }
  }
}

proc centre_of {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# First binding: each gate on the nearest free spare of its master, the gates at the registers
# first, then the twins and inverters by their old gates, then the rest by their loads or inputs
proc first_binding {lane} {
  global lgates nets outputs registers old place at_spare assigned lorder used first_spare
  set place {}
  set at_spare {}
  set assigned {}
  set port_nets [lmap port [dict keys $outputs] { expr {[dict exists $nets $port] ? [dict get $nets $port] : [continue]} }]
  set lorder {}
  foreach name [dict keys $lgates] {
    if {[lsearch -exact $port_nets [dict get $lgates $name pins Y]] >= 0} { lappend lorder $name }
  }
  foreach name [dict keys $lgates] { if {[regexp {^(twin|inv|push)_} $name]} { lappend lorder $name } }
  foreach name [dict keys $lgates] { if {[lsearch -exact $lorder $name] < 0} { lappend lorder $name } }
  foreach name $lorder {
    set gate [dict get $lgates $name]
    set master [dict get $gate master]
    set out_net [dict get $gate pins Y]
    set points {}
    dict for {port register} $outputs {
      if {[dict exists $nets $port] && [dict get $nets $port] eq $out_net} { lappend points [location [dict get $registers $lane $register]] }
    }
    if {[regexp {^(twin|inv)_(.*)$} $name -> what port]} { lappend points [location [dict get $old $port last]] }
    if {[string match push_* $name]} { lappend points [location [[dict get $::push source] getInst]] }
    if {[llength $points] == 0} {
      foreach other [dict keys $assigned] {
        dict for {pin net} [dict get $lgates $other pins] {
          if {$net eq $out_net && $pin ne "Y"} { lappend points [dict get $place $other] }
        }
      }
    }
    if {[llength $points] == 0} {
      dict for {pin net} [dict get $gate pins] {
        if {$pin eq "Y"} continue
        set source [driver $net]
        if {$source ne "" && [dict exists $at_spare [[$source getInst] getName]]} {
          lappend points [dict get $place [dict get $at_spare [[$source getInst] getName]]]
        } elseif {$source ne ""} {
          lappend points [location [$source getInst]]
        }
      }
    }
    set target [centre_of $points]
    set best [nearest_free $master $target]
    if {$best eq ""} { error "eco1: lane $lane has no free $master for $name" }
    dict set used [$best getName] 1
    dict set assigned $name $best
    dict set place $name [location $best]
    dict set at_spare [$best getName] $name
    dict set lgates $name target $target
    bind $best [dict get $gate pins]
  }
  set first_spare $assigned
}
proc nearest_free {master target} {
  global pool used at_spare
  set best ""
  foreach entry $pool {
    lassign $entry spare spare_master point
    # A spare that a gate of this lane was first bound to stays out, though the gate has moved on
    if {$spare_master ne $master || [dict exists $used [$spare getName]] || [dict exists $at_spare [$spare getName]]} continue
    set reach [distance $point $target]
    if {$best eq "" || $reach < $best_reach} { set best $spare; set best_reach $reach }
  }
  return $best
}

# A spare buffer where the static timer finds that it helps: at the driver of a cone net whose loads
# spread over ECO_BUFFER_REACH um, or at the tap of an old net, so that the old net sees only the
# buffer's input. A buffer kept joins the lane's gates, and the next search moves it too.
proc add_buffers {cost} {
  global lane block lane_nets tapped_now at_spare place lgates assigned first_spare lorder used lane_created old_points unit
  set buffers 0
  foreach net [dict values $lane_nets] {
    set source [driver $net]
    if {$source eq ""} continue
    set tapped [dict exists $tapped_now [$net getId]]
    if {!$tapped && ![dict exists $at_spare [[$source getInst] getName]]} continue
    set from [point_of $source]
    set new_pins {}
    set reach 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $source || ![dict exists $at_spare [[$iterm getInst] getName]]} continue
      lappend new_pins $iterm
      set reach [expr {max($reach, [distance [point_of $iterm] $from])}]
    }
    if {[llength $new_pins] == 0 || $reach / $unit <= $::env(ECO_BUFFER_REACH)} continue
    if {$tapped} {
      set centre [centre_of [lmap iterm $new_pins { point_of $iterm }]]
      set target [lindex [lsort -integer -index 0 [lmap point [dict get $old_points [$net getId]] { list [distance $point $centre] $point }]] 0 1]
    } else {
      set target $from
    }
    set best [nearest_free BUFx4_ASAP7_75t_R $target]
    if {$best eq ""} continue
    set name buf_[llength $lorder]
    set head [odb::dbNet_create $block eco1_lane${lane}_buffered[incr ::buffer_nets]]
    if {$head eq "NULL"} { error "eco1: no net made for a buffer of [$net getName]" }
    set saved $lgates
    if {$tapped} {
      foreach iterm $new_pins {
        set gate [dict get $at_spare [[$iterm getInst] getName]]
        dict set lgates $gate pins [[$iterm getMTerm] getName] $head
        $iterm disconnect
        $iterm connect $head
      }
      dict set lgates $name [dict create master BUFx4_ASAP7_75t_R pins [dict create A $net Y $head] target $target]
    } else {
      set gate [dict get $at_spare [[$source getInst] getName]]
      dict set lgates $gate pins Y $head
      $source disconnect
      $source connect $head
      dict set lgates $name [dict create master BUFx4_ASAP7_75t_R pins [dict create A $head Y $net] target $target]
    }
    bind $best [dict get $lgates $name pins]
    dict set at_spare [$best getName] $name
    dict set place $name [location $best]
    update_net $net
    update_net $head
    set trial [lane_cost]
    if {[better $trial $cost]} {
      set cost $trial
      dict set used [$best getName] 1
      dict set assigned $name $best
      dict set first_spare $name $best
      lappend lorder $name
      lappend lane_created $head
      dict set lane_nets [$head getId] $head
      incr buffers
    } else {
      set lgates $saved
      dict unset at_spare [$best getName]
      dict unset place $name
      if {$tapped} {
        foreach iterm $new_pins { $iterm disconnect; $iterm connect $net }
      } else {
        $source disconnect
        $source connect $net
      }
      give_back $best
      odb::dbNet_destroy $head
      update_net $net
    }
  }
  return $cost
}

# The watched pins: the stage 1 registers, the drivers of the window bits and of the old nets, and
# for the slew every driver of a lane net
proc set_watch {lane} {
  global watch slew_watch outputs registers lane_nets at_spare
  set watch {}
  set slew_watch {}
  foreach net [dict values $lane_nets] {
    set source [driver $net]
    if {$source ne ""} { lappend slew_watch [sta_pin $source] }
  }
  set slew_watch [lsort -unique $slew_watch]
  dict for {port register} $outputs { lappend watch [sta_pin [[dict get $registers $lane $register] findITerm D]] }
  if {[dict size $::push] > 0} { foreach flop [dict get $::push others] { lappend watch [sta_pin [$flop findITerm D]] } }
  foreach net [dict values $lane_nets] {
    set source [driver $net]
    if {$source ne "" && ![dict exists $at_spare [[$source getInst] getName]]} { lappend watch [sta_pin $source] }
  }
  set watch [lsort -unique $watch]
}

# One lane in the given forms, up to its bound gates' places; returns the lane's cost
proc run_lane {lane forms} {
  global lane_nets search_passes lorder
  set ::buffer_nets 0
  build_lane $lane $forms
  first_binding $lane
  set_watch $lane
  foreach net [dict values $lane_nets] { update_net $net }
  set start [lane_cost]
  # The search, then spare buffers on the nets that it left long, then the search again with them
  set cost [search_lane $search_passes $start]
  set cost [add_buffers $cost]
  set_watch $lane
  set cost [search_lane $search_passes $cost]
  if {[info exists ::env(ECO_DEBUG)]} { puts "eco1: profile [array get ::profile]"; array unset ::profile }
  puts [format "eco1: lane %d in forms %s%s: worst slack at SS %.1f ps with the first spares, %.1f ps after the search" \
    $lane [join [lmap {port form} $forms { set form }] /] [push_text] [lindex $start 0] [lindex $cost 0]]
  return $cost
}

proc push_text {} {
  if {[dict size $::push] == 0} { return "" }
  return " with a push at [plain [[dict get $::push net] getName]] ([dict get $::push variant], for [dict get $::push port])"
}

# Back to the start: the spares as placed, the registers on the old outputs, no lane nets
proc undo_lane {lane saved_used} {
  global first_spare outputs registers old lane_created lane_nets old_caps wire_of used
  dict for {name spare} $first_spare { give_back $spare }
  if {[dict size $::push] > 0} {
    set source [dict get $::push source]
    $source disconnect
    $source connect [dict get $::push net]
  }
  dict for {port register} $outputs {
    set flop [dict get $registers $lane $register]
    [$flop findITerm D] disconnect
    [$flop findITerm D] connect [dict get $old $port net]
  }
  foreach net [dict values $lane_nets] {
    set name [plain [$net getName]]
    dict unset wire_of [$net getId]
    if {[dict exists $old_caps $name]} { set_load [dict get $old_caps $name] [get_nets $name] }
  }
  foreach net $lane_created {
    if {[llength [$net getITerms]] > 0} { error "eco1: lane $lane net [$net getName] keeps pins after the undo" }
    odb::dbNet_destroy $net
  }
  set used $saved_used
}

# The forms tried in each lane: all 'ao22', and 'ao22' except where the old decode's last gate is an
# inverter, or an inverter, OR2 or AND2; the static timer picks the best. All 'nor' was tried too on
# the base revision, and was the best in none of its lanes.
proc lane_form_sets {lane} {
  global lane_data outputs old
  set old [dict get $lane_data $lane old]
  set sets {}
  foreach keep_nor {{} {input} {input twin}} {
    set forms {}
    dict for {port register} $outputs {
      set kind [dict get $old $port kind]
      dict set forms $port [expr {$kind in $keep_nor || [llength [ao22_pins $port]] == 0 ? "nor" : "ao22"}]
    }
    if {[lsearch -exact $sets $forms] < 0} { lappend sets $forms }
  }
  return $sets
}

# The gates onto the spares that the search chose, and what the lane changed: the old outputs are
# routed anew, the spares' tie nets lose pins and are routed anew, and the tapped nets get branches
# to their new loads
proc finish_lane {lane} {
  global first_spare assigned lgates at_spare place lane_nets old report unit ties changed_nets cut_nets tapped_nets \
    new_loads new_nets lane_created tapped_now modelled
  dict for {name spare} $first_spare { give_back $spare }
  set at_spare {}
  dict for {name spare} $assigned {
    bind $spare [dict get $lgates $name pins]
    dict set at_spare [$spare getName] $name
    dict set place $name [location $spare]
  }
  foreach net [dict values $lane_nets] { update_net $net }
  set cost [lane_cost]
  if {[info exists ::env(ECO_DEBUG)]} { report_checks -through $::watch -fields {cap slew} -digits 1 }
  set slew 0
  foreach pin $::slew_watch { set slew [expr {max($slew, [get_property $pin slew_max])}] }
  puts [format "eco1: lane %d bound, worst slack at SS %.1f ps, largest slew of its drivers %.1f ps, %d spare cells" \
    $lane [lindex $cost 0] $slew [dict size $assigned]]
  dict for {name spare} $assigned {
    set target [dict get $lgates $name target]
    puts $report [format "%d %s %s %s %.3f %.3f %.3f %.3f %.2f" $lane $name [dict get $lgates $name master] [$spare getName] \
      {*}[lmap value [concat [location $spare] $target] { expr {$value / $unit} }] [expr {[distance [location $spare] $target] / $unit}]]
  }
  dict for {port info} $old {
    if {[dict get $::lane_forms $port] eq "pushed"} continue
    lappend changed_nets [dict get $info net]
    lappend cut_nets [dict get $info net]
  }
  if {[dict size $::push] > 0} {
    lappend changed_nets [dict get $::push net]
    lappend cut_nets [dict get $::push net]
  }
  foreach spare [dict values $assigned] {
    foreach iterm [$spare getITerms] {
      set key "[$spare getName]/[[$iterm getMTerm] getName]"
      if {![dict exists $ties $key]} continue
      set tie [dict get $ties $key]
      if {$tie ne "NULL" && [$iterm getNet] ne $tie && [lsearch -exact $changed_nets $tie] < 0} {
        lappend changed_nets $tie
        lappend cut_nets $tie
      }
    }
  }
  dict for {id old_set} $tapped_now {
    set net [dict get $modelled $id]
    set loads {}
    foreach iterm [$net getITerms] { if {![dict exists $old_set [$iterm getId]]} { lappend loads $iterm } }
    if {[llength $loads] == 0} continue
    lappend changed_nets $net
    lappend tapped_nets $net
    dict set new_loads $id $loads
  }
  foreach net $lane_created {
    if {[llength [$net getITerms]] > 0} { lappend new_nets $net } else { odb::dbNet_destroy $net }
  }
}

foreach lane $lane_order {
  set saved_used $used
  set best ""
  set tried {}
  foreach forms [lane_form_sets $lane] {
    set cost [run_lane $lane $forms]
    lappend tried $forms
    if {$best eq "" || [better $cost $best_cost]} {
      set best $forms
      set best_cost $cost
    }
    undo_lane $lane $saved_used
  }
  # A lane still short of zero slack also tries each of those forms with 'merge' wherever it serves
  if {[lindex $best_cost 0] < 0} {
    foreach forms [lane_form_sets $lane] {
      set merged {}
      dict for {port form} $forms {
        dict set merged $port [expr {[llength [merge_pins $port]] > 0 ? "merge" : $form}]
      }
      if {[lsearch -exact $tried $merged] >= 0} continue
      lappend tried $merged
      set cost [run_lane $lane $merged]
      if {[better $cost $best_cost]} {
        set best $merged
        set best_cost $cost
      }
      undo_lane $lane $saved_used
    }
  }
  # A lane still short of ECO_PUSH_BELOW ps also tries its pushes, in the forms 'ao22' and, where the
  # pushed net's driver is an inverter, 'nor'; the outputs that a push covers lose their own
  # correction, and the others keep the best forms so far
  set best_push {}
  if {[lindex $best_cost 0] < $::env(ECO_PUSH_BELOW)} {
    foreach candidate [dict get $lane_data $lane pushes] {
      lassign $candidate net port covered others
      set source [[driver $net] getInst]
      set variants {}
      if {[llength [ao22_pins $port]] > 0} { lappend variants [dict create variant ao22] }
      if {[string match INV* [[$source getMaster] getName]]} {
        lappend variants [dict create variant nor complement [[$source findITerm A] getNet]]
      }
      foreach variant $variants {
        set ::push [dict merge $variant [dict create net $net port $port others $others]]
        set forms $best
        foreach one $covered { dict set forms $one pushed }
        set cost [run_lane $lane $forms]
        if {[better $cost $best_cost]} {
          set best $forms
          set best_cost $cost
          set best_push $::push
        }
        undo_lane $lane $saved_used
        set ::push {}
      }
    }
  }
  set ::push $best_push
  puts "eco1: lane $lane takes the forms [join [lmap {port form} $best { set form }] /][push_text]"
  run_lane $lane $best
  finish_lane $lane
  set ::push {}
}

# New nets that no pin joins are removed
set joined {}
foreach net $new_nets {
  if {[llength [$net getITerms]] > 0} { lappend joined $net } else { odb::dbNet_destroy $net }
}
set new_nets $joined
close $report
puts "eco1: [dict size $used] spare cells used, [llength $new_nets] new nets, [llength $changed_nets] nets with other pins"

# The bound design and what the routing needs of it: the new nets, the nets routed anew as a whole,
# and the tapped nets with their new loads
set channel [open [file join $out_dir eco1_bound.txt] w]
puts $channel "# kind net \[instance pin\]: the bound ECO's nets, written by flow/eco1.tcl"
foreach net $new_nets { puts $channel [list new [$net getName]] }
foreach net $cut_nets { puts $channel [list cut [$net getName]] }
foreach net [lsort -unique $tapped_nets] {
  puts $channel [list tapped [$net getName]]
  foreach iterm [dict get $new_loads [$net getId]] {
    puts $channel [list load [$net getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
}
close $channel
write_db [file join $out_dir eco1_bound.odb]
