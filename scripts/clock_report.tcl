# core_clk insertion delay and skew at SS (or CLOCK_CORNER=FF), by group of sinks. From the project root:
#   CLOCK_DEF=build/flow/base/srv6_gateway-final.def CLOCK_SPEF=build/flow/base/srv6_gateway-final.spef \
#     openroad -exit -no_init scripts/clock_report.tcl
# Sourced in a layout session that already holds the design, it reports on that design as it is timed.

set insertion_limit 380.0
set skew_limit 60.0
set port_window 37.0
set failures 0
proc verdict {name ok text} {
  global failures
  puts [format "%-5s %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} { incr failures }
}

# Design
# Standalone, one corner alone is loaded, SS unless CLOCK_CORNER names FF, so every time below is at
# that corner. The limits are the SS targets at either corner.
if {[info exists ::env(CLOCK_DEF)]} {
  set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
  set report_corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "SS"}]
  if {$report_corner ni {SS FF}} {
    puts "FAIL  corner               CLOCK_CORNER is $report_corner, not SS or FF"
    exit 1
  }
  source [file join [file dirname [info script]] corner_libraries.tcl]
  read_layout_lefs $platform
  read_corner_libraries $platform $report_corner
  read_def $::env(CLOCK_DEF)
  set ::clock_tree_built 1
  read_sdc [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "constraints/func.sdc"}]
  set_propagated_clock [all_clocks]
  if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
    set source "extracted parasitics"
  } else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set source "placement estimates, no extraction"
  }
  set scene ""
} else {
  set scene [expr {[info exists ::env(CLOCK_SCENE)] ? $::env(CLOCK_SCENE) : "slow"}]
  set report_corner [expr {$scene eq "fast" ? "FF" : $scene eq "slow" ? "SS" : $scene}]
  set source "the session's parasitics, scene $scene"
}
set block [ord::get_db_block]

# Sinks
# A sink is gated when a clock gate stands between it and the port; free-running sinks pass buffers only.
proc stage_kind {net} {
  global stage_kinds
  set name [$net getName]
  if {[info exists stage_kinds($name)]} { return $stage_kinds($name) }
  set kind free
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      set kind gated
    } else {
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set kind [stage_kind [$iterm getNet]]; break }
      }
    }
  }
  set stage_kinds($name) $kind
  return $kind
}

# Port registers are those on the header ports' paths; APB is on apb_clk, and scan and reset ports have no
# functional budget.
set port_cells {}
foreach cell [get_fanout -from [get_ports -filter "direction == input" hdr_*] -endpoints_only -only_cells] {
  dict set port_cells [get_full_name $cell] 1
}
foreach cell [get_fanin -to [get_ports -filter "direction == output" hdr_*] -startpoints_only -only_cells] {
  dict set port_cells [get_full_name $cell] 1
}

set head "(core_clk ^) r "
set arrivals {}
set unread {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  set iterm [sta::sta_to_db_pin $pin]
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
  if {[$iterm getNet] eq "NULL"} { lappend unread [get_full_name $pin]; continue }
  set options [expr {$scene eq "" ? {} : [list -scene $scene]}]
  with_output_to_variable text [list report_arrival {*}$options -digits 3 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    lappend unread [get_full_name $pin]
    continue
  }
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set group "SRAM clock pins"
  } elseif {[stage_kind [$iterm getNet]] eq "gated"} {
    set group "gated sinks"
  } else {
    set group "free-running sinks"
  }
  dict lappend arrivals $group [list $late [expr {($early + $late) / 2}] $cell]
  if {[dict exists $port_cells $cell] && $group ne "SRAM clock pins"} {
    dict lappend arrivals "port registers" [list $late [expr {($early + $late) / 2}] $cell]
  }
}

# Report
puts "core_clk at $report_corner, latest arrival at the rising edge, from $source"
puts [format "%-20s %7s %8s %8s %8s %8s" group sinks min mean max spread]
set all {}
set registers {}
foreach group {"gated sinks" "free-running sinks" "SRAM clock pins" "port registers"} {
  if {![dict exists $arrivals $group]} {
    puts [format "%-20s %7d" $group 0]
    continue
  }
  set times [lmap entry [dict get $arrivals $group] { lindex $entry 0 }]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "%-20s %7d %8.1f %8.1f %8.1f %8.1f" $group [llength $times] $low \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high [expr {$high - $low}]]
  if {$group ne "port registers"} { lappend all {*}[dict get $arrivals $group] }
  if {$group in {"gated sinks" "free-running sinks"}} { lappend registers {*}[dict get $arrivals $group] }
}

if {![llength $all]} {
  verdict sinks 0 "no core_clk sink could be timed"
} else {
  set ordered [lsort -real -index 0 $all]
  lassign [lindex $ordered 0] earliest - earliest_cell
  lassign [lindex $ordered end] latest - latest_cell
  verdict "insertion delay" [expr {$latest <= $insertion_limit}] \
    [format "%.1f ps at %s (limit %.0f)" $latest $latest_cell $insertion_limit]
  verdict skew [expr {$latest - $earliest <= $skew_limit}] \
    [format "%.1f ps, from %s to %s (limit %.0f)" [expr {$latest - $earliest}] $earliest_cell $latest_cell $skew_limit]
}

# Port registers against the mean arrival of all registers, midway between early and late as the port
# budgets count it.
if {[llength $registers] && [dict exists $arrivals "port registers"]} {
  set mids [lmap entry $registers { lindex $entry 1 }]
  set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
  set worst 0.0
  set worst_cell ""
  foreach entry [dict get $arrivals "port registers"] {
    set gap [expr {abs([lindex $entry 1] - $mean)}]
    if {$gap > $worst} { set worst $gap; set worst_cell [lindex $entry 2] }
  }
  verdict "port registers" [expr {$worst <= $port_window}] \
    [format "%.1f ps from the mean arrival of %.1f ps, at %s (limit %.0f)" $worst $mean $worst_cell $port_window]
} else {
  verdict "port registers" 0 "no port register or no register could be timed"
}
if {[llength $unread]} {
  verdict "timed sinks" 0 "[llength $unread] clock pins without a clock arrival, such as [lrange $unread 0 2]"
}

puts [expr {$failures ? "CLOCK REPORT FAIL ($failures)" : "CLOCK REPORT PASS"}]
if {$failures && [info exists ::env(CLOCK_DEF)]} { exit 1 }
