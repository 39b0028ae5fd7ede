# Reads every timing model in TIMING_VIEWS and counts the cells and pins that each one gives

foreach path $::env(TIMING_VIEWS) {
  set known [lmap library [get_libs -quiet *] { get_name $library }]
  read_liberty $path
  set added {}
  foreach library [get_libs *] {
    if {[get_name $library] ni $known} { lappend added [get_name $library] }
  }
  if {[llength $added] != 1} {
    puts "FAIL $path gives [llength $added] libraries"
    exit 1
  }
  set cells [get_lib_cells $added/*]
  set pins [get_lib_pins -quiet $added/*/*]
  puts [format "%-24s library %-18s %d cell, %d pins" [file tail $path] $added [llength $cells] [llength $pins]]
  if {[llength $cells] != 1 || ![llength $pins]} {
    puts "FAIL $path gives no single cell with pins"
    exit 1
  }
}
