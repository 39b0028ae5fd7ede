# Worst path of each edge at SS, with its wire and how far its register sits from the pin, and how far
# the port registers keep from their edge. From the project root:
#   PORT_DEF=build/flow/base/srv6_gateway-final.def PORT_SPEF=build/flow/base/srv6_gateway-final.spef \
#     openroad -exit -no_init scripts/port_paths.tcl

set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set failures 0
proc verdict {name ok text} {
  global failures
  puts [format "%-5s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} { incr failures }
}

# Design at SS, func mode, extracted
source [file join [file dirname [info script]] corner_libraries.tcl]
read_layout_lefs $platform
read_corner_libraries $platform SS
read_def $::env(PORT_DEF)
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(PORT_SDC)] ? $::env(PORT_SDC) : "constraints/func.sdc"}]
set_propagated_clock [all_clocks]
if {[info exists ::env(PORT_SPEF)]} {
  read_spef $::env(PORT_SPEF)
} else {
  puts "NOTE  no parasitics given, so wires add no delay"
}
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

# Edges: name, ports, direction, the time inside the block (period less the port budget and the setup
# uncertainty), and the edge that the register should keep to
set edges {
  "south in"  {hdr_in_tvalid* hdr_in_tdata* hdr_in_tuser*} in  421  south
  "south out" {hdr_in_tready*}                             out 421  south
  "north in"  {hdr_out_tready*}                            in  351  north
  "north out" {hdr_out_tvalid* hdr_out_tlast* hdr_out_tdata* hdr_out_tuser*} out 351 north
  "west in"   {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*} in 2850 west
  "west out"  {apb_prdata* apb_pready apb_pslverr}         out 2850 west
}

proc pin_location {pin} {
  global block unit
  set name [get_full_name $pin]
  set term [$block findBTerm $name]
  if {$term ne "NULL"} {
    set box [lindex [$term getBPins] 0]
    set box [$box getBBox]
  } else {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set box [$inst getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
}

# Routed wire of the nets on a path, in microns, from the router's own measure
proc path_wire {path} {
  set nets {}
  foreach point [get_property $path points] {
    if {$point eq "NULL"} continue
    set pin [get_property $point pin]
    if {$pin eq "NULL" || $pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL} || [get_full_name $net] in [lmap n $nets {get_full_name $n}]} continue
    lappend nets $net
  }
  set file [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] port_paths_[pid].txt]
  report_wire_length -net $nets -detailed_route -file $file
  set channel [open $file]
  set length 0.0
  set counted 0
  foreach line [split [read $channel] \n] {
    if {[regexp {^drt: \S+ ([0-9.]+) } $line -> net_length]} {
      set length [expr {$length + $net_length}]
      incr counted
    }
  }
  close $channel
  file delete $file
  if {$counted != [llength $nets]} { error "wire length: $counted of [llength $nets] nets measured" }
  return $length
}

proc edge_distance {edge x y} {
  global block unit
  set die [$block getDieArea]
  switch $edge {
    south { return [expr {$y - [$die yMin] / $unit}] }
    north { return [expr {[$die yMax] / $unit - $y}] }
    west  { return [expr {$x - [$die xMin] / $unit}] }
  }
}

foreach {name patterns direction inside edge} $edges {
  set ports [get_ports $patterns]
  if {![llength $ports]} { verdict $name 0 "no ports match $patterns"; continue }
  set paths [expr {$direction eq "in" ?
    [find_timing_paths -from $ports -path_delay max -group_path_count 4000 -endpoint_path_count 1 -sort_by_slack] :
    [find_timing_paths -to $ports -path_delay max -group_path_count 4000 -endpoint_path_count 1 -sort_by_slack]}]
  if {![llength $paths]} { verdict $name 0 "no timed path from or to [llength $ports] ports"; continue }

  # How far the port registers keep from their edge, over every timed port
  set distances {}
  foreach path $paths {
    set register [expr {$direction eq "in" ? [get_property $path endpoint] : [get_property $path startpoint]}]
    if {[$block findBTerm [get_full_name $register]] ne "NULL"} continue
    lappend distances [list [edge_distance $edge {*}[pin_location $register]] [get_full_name $register]]
  }
  set distances [lsort -real -index 0 $distances]
  lassign [expr {[llength $distances] ? [lindex $distances end] : {0 none}}] farthest farthest_register
  set typical [expr {[llength $distances] ? [lindex $distances [expr {int(0.95 * ([llength $distances] - 1))}] 0] : 0}]

  set worst [lindex $paths 0]
  set slack [get_property $worst slack]
  set port [expr {$direction eq "in" ? [get_property $worst startpoint] : [get_property $worst endpoint]}]
  set register [expr {$direction eq "in" ? [get_property $worst endpoint] : [get_property $worst startpoint]}]
  lassign [pin_location $port] port_x port_y
  lassign [pin_location $register] register_x register_y
  set span [expr {abs($port_x - $register_x) + abs($port_y - $register_y)}]
  set wire [path_wire $worst]
  verdict $name [expr {$slack >= 0}] [format \
    "slack %+.1f ps, %.0f of %d ps used, %s to %s, register %.1f um from the pin, %.1f um of wire; %d port registers, 95%% within %.1f um of the edge, the farthest %.1f um (%s)" \
    $slack [expr {$inside - $slack}] $inside [get_full_name $port] [get_full_name $register] $span $wire \
    [llength $distances] $typical $farthest $farthest_register]
}

puts [expr {$failures ? "PORT PATHS FAIL ($failures)" : "PORT PATHS PASS"}]
if {$failures} { exit 1 }
