# Timing, clock tree and cell figures of a saved stage (STAGE_DB), at both corners
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_DB).odb $::env(STAGE_DB).sdc
set_propagated_clock [all_clocks]
if {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner {slow fast} {
  puts "Worst paths, $corner corner"
  report_checks -scenes $corner -path_delay max -group_path_count 5 -format end -digits 1
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format end -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

source $::env(FLOW_DIR)../scripts/vt_share.tcl
set buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  regexp {^([A-Z]+)} [[$inst getMaster] getName] -> kind
  dict incr buffers $kind
}
puts "Cells by kind: [lsort -stride 2 -index 1 -integer -decreasing $buffers]"
source $::env(FLOW_DIR)../scripts/clock_report.tcl
