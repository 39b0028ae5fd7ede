# Detailed-routing hook (POST_DETAIL_ROUTE_TCL), after laypnr's detailed_route.
# 1. detailed_route may end with violations left (DRT-9910) and says that a further call goes on from
#    its wires: call it again, at most three times, while the count falls. The count comes from
#    drt::check_drc with the rules of flow/route_rules.lef loaded, the check that detailed_route ends with.
# 2. Where calls no longer gain, the nets of each marker that is not between level line ends (see
#    scripts/check_route.py) lose their wires and are routed anew, at most twice.
# 3. The line-end rules move wires, clock wires too, so timing is repaired on extracted parasitics
#    (repair_routed_timing routes and extracts again), to ROUTED_SETUP_MARGIN and ROUTED_HOLD_MARGIN.
# 4. Steps 1 and 2 again.
proc route_violations {report} {
  drt::check_drc -output_file $report
  set count 0
  set lines [open $report]
  while {[gets $lines line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} { incr count }
  }
  close $lines
  return $count
}

# Signal nets of the markers in a report, but for keep-out markers between level line ends: those
# with no extent along the layer's direction (M4 horizontal, M5 vertical).
proc marked_nets {report} {
  set nets {}
  set type ""
  set sources {}
  set lines [open $report]
  while {[gets $lines line] >= 0} {
    set line [string trim $line]
    if {[regexp {^violation type: (\S+)} $line -> type]} {
      set sources {}
    } elseif {[string match "srcs:*" $line]} {
      set sources [lrange $line 1 end]
    } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                 $line -> x0 y0 x1 y1 layer]} {
      set level [expr {$type eq "Lef58EolKeepOut" && (($layer eq "M5" && $y0 == $y1) || ($layer eq "M4" && $x0 == $x1))}]
      if {!$level} {
        foreach source $sources {
          if {[string match "net:*" $source]} {
            lappend nets [string map {"\\" ""} [string range $source 4 end]]
          }
        }
      }
    }
  }
  close $lines
  return [lsort -unique $nets]
}

proc reroute_marked {report} {
  set block [ord::get_db_block]
  set count 0
  foreach name [marked_nets $report] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  puts "route_close: $count nets of the markers left lose their wires and are routed anew"
  if {$count > 0} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1
  }
  return $count
}

proc close_route {label} {
  set report $::env(REPORTS_DIR)/5_route_drc_close.rpt
  set left [route_violations $report]
  puts "route_close: $left violations $label"
  for {set call 1} {$left > 0 && $call <= 3} {incr call} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1
    set now [route_violations $report]
    puts "route_close: $now violations after call $call"
    set gained [expr {$now < $left}]
    set left $now
    if {!$gained} { break }
  }
  for {set round 1} {$left > 0 && $round <= 2} {incr round} {
    if {[reroute_marked $report] == 0} { break }
    set left [route_violations $report]
    puts "route_close: $left violations after rerouting, round $round"
  }
  return $left
}

close_route "after detailed_route"
repair_routed_timing -setup_margin $::route_setup_margin -hold_margin $::route_hold_margin \
  -extract_args [list -ext_model_file $::route_rcx_rules] -route_args [list -droute_end_iter 64]
close_route "after timing repair on the routed design"
