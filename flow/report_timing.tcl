# Timing of the placed design at the slow corner, with violating endpoints counted by unit
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Violating setup endpoints by unit, from the instance path of the capturing cell
set counts {}
set worst {}
foreach pin [get_pins -hierarchical */D] {
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || $slack >= 0} continue
  lappend worst [list $slack $pin]
  set parts [split [regsub -all {\[[0-9]+\]} [get_full_name $pin] {}] .]
  set unit [expr {[lindex $parts 1] eq "u_lane" ? "lane [lindex $parts 2]" : "top [lindex $parts 0]"}]
  dict incr counts $unit
}
puts "Violating endpoints by unit: $counts"

report_checks -path_delay max -group_path_count 20 -format end -digits 1
foreach entry [lrange [lsort -real -index 0 $worst] 0 2] {
  report_checks -path_delay max -to [lindex $entry 1] -fields {fanout cap slew} -digits 1
}
report_checks -path_delay min -digits 1
