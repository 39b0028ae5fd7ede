# Detailed-routing hook (POST_DETAIL_ROUTE_TCL), after laypnr's detailed_route.
# 1. detailed_route may end with violations left (DRT-9910) and says that a further call goes on from
#    its wires: call it again, at most three times, while the count falls. The count comes from
#    drt::check_drc with the rules of flow/route_rules.lef loaded, the check that detailed_route ends with.
# 2. The line-end rules move wires, clock wires too, so timing is repaired on extracted parasitics
#    (repair_routed_timing routes and extracts again), to ROUTED_SETUP_MARGIN and ROUTED_HOLD_MARGIN.
# 3. The count of step 1 again, with the same calls where that repair left violations.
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

proc close_route {label} {
  set report $::env(REPORTS_DIR)/5_route_drc_close.rpt
  set left [route_violations $report]
  puts "route_close: $left violations $label"
  for {set call 1} {$left > 0 && $call <= 3} {incr call} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1
    set now [route_violations $report]
    puts "route_close: $now violations after call $call"
    if {$now >= $left} {
      return $now
    }
    set left $now
  }
  return $left
}

close_route "after detailed_route"
repair_routed_timing -setup_margin $::route_setup_margin -hold_margin $::route_hold_margin \
  -extract_args [list -ext_model_file $::route_rcx_rules] -route_args [list -droute_end_iter 64]
close_route "after timing repair on the routed design"
