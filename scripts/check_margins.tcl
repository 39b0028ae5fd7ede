# Setup and hold checks at the SRAM inputs, and hold of scan_en at every flop of the apb_clk chain in
# shift mode, on a routed layout. From the project root:
#   MARGIN_DEF=build/flow/base/srv6_gateway-final.def MARGIN_SPEF=build/flow/base/srv6_gateway-final.spef \
#     MARGIN_MODE=shift openroad -exit -no_init scripts/check_margins.tcl
# func is timed at SS and shift at FF. MARGIN_CONSTRAINTS names another folder of mode files.

set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set mode $::env(MARGIN_MODE)
set corner [dict get {func SS shift FF} $mode]
set folder [expr {[info exists ::env(MARGIN_CONSTRAINTS)] ? $::env(MARGIN_CONSTRAINTS) : "constraints"}]
set failures 0
proc verdict {name ok text} {
  global failures
  puts [format "%-5s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} { incr failures }
}

# Design at the mode's corner, extracted
source [file join [file dirname [info script]] corner_libraries.tcl]
read_layout_lefs $platform
read_corner_libraries $platform $corner
read_def $::env(MARGIN_DEF)
read_spef $::env(MARGIN_SPEF)
set ::clock_tree_built 1
read_sdc $folder/$mode.sdc
set_propagated_clock [all_clocks]
puts "$mode mode at $corner, constraints from $folder, layout $::env(MARGIN_DEF)"

# Check values at the SRAM inputs
# The views give 50 ps of setup and hold, and the constraints add 10% for their typical-only data.
set sram_check 55.0
foreach master {fakeram_256x64 fakeram_256x128} {
  set pins [get_pins -of_objects [get_cells -filter "ref_name == $master" *] -filter "direction == input && name != clk"]
  if {![llength $pins]} {
    verdict sram_inputs 0 "no input of $master in the layout"
    continue
  }
  foreach {kind check} {max setup min hold} {
    set path [find_timing_paths -to $pins -path_delay $kind -group_path_count 1]
    if {![llength $path]} {
      verdict sram_$check 0 "$master: no $check path to its [llength $pins] inputs"
      continue
    }
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    sta::redirect_string_begin
    report_checks -to [get_property $path endpoint] -path_delay $kind -format full -digits 3
    set report [sta::redirect_string_end]
    if {![regexp "(-?\[0-9.\]+) +-?\[0-9.\]+ +library $check time" $report -> value]} {
      verdict sram_$check 0 "$master: the report of $endpoint has no library $check time"
      continue
    }
    set value [expr {abs($value)}]
    verdict sram_$check [expr {$value >= $sram_check - 0.0005}] \
      [format "%s %s check %.2f ps (limit %.0f ps) at %s" $master $check $value $sram_check $endpoint]
    verdict sram_${check}_slack [expr {$slack >= 0}] \
      [format "worst %s slack %.1f ps at the %d inputs of %s" $check $slack [llength $pins] $master]
  }
}

# scan_en at the apb_clk chain
# Every scan flop on apb_clk takes scan_en at SE, and each one must have a hold path from the port.
if {$mode eq "shift"} {
  set enable_pins [get_pins -of_objects [all_registers -clock apb_clk -edge_triggered] -filter "name == SE"]
  if {![llength $enable_pins]} {
    verdict scan_en_hold 0 "no SE pin on an apb_clk flop"
  } else {
    set paths [find_timing_paths -from [get_ports scan_en] -to $enable_pins -path_delay min \
      -group_path_count [llength $enable_pins] -endpoint_path_count 1]
    set timed [dict create]
    foreach path $paths {
      set pin [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $timed $pin] || $slack < [dict get $timed $pin]} { dict set timed $pin $slack }
    }
    verdict scan_en_timed [expr {[dict size $timed] == [llength $enable_pins]}] \
      "hold of scan_en timed at [dict size $timed] of [llength $enable_pins] SE pins of apb_clk flops"
    if {[dict size $timed]} {
      lassign [lsort -real -stride 2 -index 1 $timed] pin worst
      verdict scan_en_hold [expr {$worst >= 0}] [format "worst hold slack of scan_en %.1f ps at %s" $worst $pin]
    }
  }
}

if {$failures} {
  puts "FAIL  $failures of the checks above"
  exit 1
}
