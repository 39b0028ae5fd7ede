# Slack of the paths through the ECO's cells, at SS for setup and at SS or FF for hold, and the worst
# path of the design. From the project root:
#   ECO_DEF=build/eco1/base/srv6_gateway-eco1.def ECO_SPEF=build/eco1/base/srv6_gateway-eco1.spef \
#     ECO_CORNER=SS openroad -exit -no_init scripts/eco_paths.tcl

set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set corner [expr {[info exists ::env(ECO_CORNER)] ? $::env(ECO_CORNER) : "SS"}]
source [file join [file dirname [info script]] corner_libraries.tcl]
read_layout_lefs $platform
read_corner_libraries $platform $corner
read_def $::env(ECO_DEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)

# The spare cells in use drive nets that the ECO made
set cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  if {[string match eco1_* [[$output getNet] getName]]} { lappend cells [$inst getName] }
}
puts "ECO cells in use: [llength $cells]"
if {[llength $cells] == 0} { error "no spare cell drives an ECO net" }
set pins [get_pins -of_objects [get_cells $cells] -filter "direction == output"]

foreach kind {max min} {
  set path [find_timing_paths -through $pins -path_delay $kind -group_path_count 1]
  if {$path eq ""} { error "no $kind path through the ECO's cells" }
  puts [format "ECO %s slack at %s through the ECO's cells: %.1f ps" $kind $corner [get_property $path slack]]
  report_checks -through $pins -path_delay $kind -format full -fields {cap slew} -digits 1
  puts "ECO $kind slack at $corner of the design:"
  report_worst_slack -$kind -digits 1
}
report_checks -through $pins -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -through $pins -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end
