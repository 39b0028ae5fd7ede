# Scan stitching by location, after global placement: eight chains a lane on core_clk and chain 32 on apb_clk.

source [file join [file dirname [info script]] columns.tcl]

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

# Scan flops by clock
set apb_flops {}
foreach cell [all_registers -clock apb_clk -cells] { dict set apb_flops [get_full_name $cell] 1 }
set groups {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  lassign [$inst getLocation] x y
  set entry [list $inst [expr {$x / $unit}] [expr {$y / $unit}]]
  if {[dict exists $apb_flops $name]} {
    dict lappend groups apb $entry
  } elseif {[regexp {g_lane\[(\d+)\]} $name -> lane]} {
    dict lappend groups $lane $entry
  } else {
    # Top-level core flops join the lane whose span holds them.
    for {set lane 0} {$lane < 3} {incr lane} {
      if {[lindex $entry 1] < [lindex [columns::lane_span $lane] 1]} break
    }
    dict lappend groups $lane $entry
  }
}

# Flops whose data comes from a reset port or from the other clock: the first stages of synchronizers
# and the registers of qualified crossings. None of them may end a chain.
set first_stages {}
foreach cell [all_registers -edge_triggered -cells] {
  set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
  set data_pin [get_pins -of_objects $cell -filter "name == D"]
  if {$clock_pin eq "" || $data_pin eq ""} continue
  set clocks [lmap clock [get_property $clock_pin clocks] { get_name $clock }]
  foreach start [get_fanin -to $data_pin -startpoints_only] {
    if {[get_property $start is_port]} {
      set other [expr {[get_full_name $start] in {core_rst_n apb_rst_n}}]
    } else {
      set other [expr {[lmap clock [get_property $start clocks] { get_name $clock }] ne $clocks}]
    }
    if {$other} { dict set first_stages [get_full_name $cell] 1 }
  }
}

# Orders flops out from the west end along the lower half of their area and back along the upper half.
proc loop_order {flops} {
  set rising [lsort -real -index 2 $flops]
  set half [expr {[llength $rising] / 2}]
  set out [lsort -real -index 1 [lrange $rising 0 [expr {$half - 1}]]]
  set back [lsort -real -decreasing -index 1 [lrange $rising $half end]]
  return [concat $out $back]
}

# Splits a group into balanced chains by height, each in loop order.
proc split_chains {flops count} {
  set rising [lsort -real -index 2 $flops]
  set chains {}
  set total [llength $rising]
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {($chain + 1) * $total / $count}]
    lappend chains [loop_order [lrange $rising $start [expr {$end - 1}]]]
    set start $end
  }
  return $chains
}

# A buffer at a scan port, placed at the pin and left for detailed placement to legalize.
proc port_buffer {block port name input output} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  $inst setLocation [expr {max([$box xMin], [[$block getCoreArea] xMin])}] [$box yMin]
  $inst setPlacementStatus PLACED
}

# Hands a scan output from its tie cell to the chain's last flop. A port buffer behind the tie stays and
# takes the chain, else a new one goes in.
proc attach_output {block chain net} {
  set port "scan_out\[$chain\]"
  set old [[$block findBTerm $port] getNet]
  set driver {}
  while {$old ne "NULL"} {
    set driver {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq {} || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set old [[[$driver getInst] findITerm A] getNet]
  }
  if {$driver eq {} || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    error "scan stitch: $port is not tied off, so it cannot take a chain"
  }
  odb::dbInst_destroy [$driver getInst]
  foreach iterm [$old getITerms] { $iterm connect $net }
  if {[llength [$old getBTerms]]} {
    port_buffer $block $port scan_out_buffer_$chain $net $old
  } else {
    odb::dbNet_destroy $old
  }
}

proc stitch {block chain flops first_stages} {
  # The tail must not be a synchronizer's first stage, so one is swapped back into the chain.
  set last [expr {[llength $flops] - 1}]
  for {set index $last} {$index > 0} {incr index -1} {
    if {![dict exists $first_stages [string map {\\ {}} [[lindex $flops $index 0] getName]]]} break
  }
  if {$index != $last} {
    set tail [lindex $flops $index]
    set flops [lreplace $flops $index $index]
    lappend flops $tail
  }

  set port "scan_in\[$chain\]"
  set term [$block findBTerm $port]
  if {[$term getNet] eq "NULL"} {
    $term connect [odb::dbNet_create $block $port]
  }
  set net [odb::dbNet_create $block scan_head_$chain]
  port_buffer $block $port scan_in_buffer_$chain [$term getNet] $net
  foreach entry $flops {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_[$inst getName]"]
      [$inst findITerm QN] connect $net
    }
  }
  attach_output $block $chain $net
}

set lengths {}
for {set lane 0} {$lane < 4} {incr lane} {
  set chain [expr {8 * $lane}]
  foreach flops [split_chains [dict get $groups $lane] 8] {
    stitch $block $chain $flops $first_stages
    dict set lengths $chain [llength $flops]
    incr chain
  }
}
stitch $block 32 [loop_order [dict get $groups apb]] $first_stages
dict set lengths 32 [llength [dict get $groups apb]]

puts "Scan chains stitched, lengths by chain: $lengths; [dict size $first_stages] flops that receive a crossing kept off the tails"
