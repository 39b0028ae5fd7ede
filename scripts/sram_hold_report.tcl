# Hold buffers at the SRAM inputs, and SS slack at the SRAM pins, on a routed database
# From the project root: HOLD_DB=6_final.odb HOLD_SPEF=6_final.spef; make sram-hold REV=base runs it.

source [file join [file dirname [info script]] corner_libraries.tcl]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]

# Design at SS
read_corner_libraries $platform SS
read_db $::env(HOLD_DB)
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Chains at the SRAM inputs
# Hold repair names its cells hold*. Each input is followed back from the pin through buffers and
# delay cells (and inverters, which are not counted) to the first other cell, which is the driver
# register or the last gate of the input's logic.
proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
  }
  return $inputs
}

proc is_buffer {inst} {
  expr {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [llength [signal_inputs $inst]] == 1}
}

# The scan flops have an inverted output only, so a register's own inverter is part of the chain.
proc is_inverter {inst} {
  expr {[string match INV* [[$inst getMaster] getName]] && [llength [signal_inputs $inst]] == 1}
}

set rows {}
set unread {}
set macros {}
foreach cell [get_cells -filter "ref_name =~ fakeram*" *] {
  set type [get_property $cell ref_name]
  dict incr macros $type
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[$iterm getMTerm] getName] eq "clk"} continue
    set hold 0
    set others 0
    set net [$iterm getNet]
    set start "none"
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        set start [expr {[llength [$net getBTerms]] ? "port" : "none"}]
        break
      }
      set inst [$driver getInst]
      if {[is_buffer $inst]} {
        if {[string match hold* [$inst getName]]} { incr hold } else { incr others }
      } elseif {![is_inverter $inst]} {
        set start [expr {[[$inst getMaster] isSequential] ? "register" : "logic"}]
        break
      }
      set net [[lindex [signal_inputs $inst] 0] getNet]
    }
    if {$start eq "none"} { lappend unread [get_full_name $pin] }
    lappend rows [list $type [get_full_name $pin] $hold $others $start]
  }
}

# Table by macro type
if {![dict size $macros]} {
  puts "FAIL no SRAM in the design"
  exit 1
}
puts "Hold buffers between the driver and each SRAM input, from $::env(HOLD_DB)"
puts [format "%-16s %6s %7s %12s %13s %14s %13s" macro macros inputs "with hold" "hold buffers" "max per input" "other buffers"]
set total_inputs 0
set total_hold 0
foreach type [lsort [dict keys $macros]] {
  set mine [lsearch -all -inline -index 0 $rows $type]
  set holds [lmap row $mine { lindex $row 2 }]
  set others [lmap row $mine { lindex $row 3 }]
  set with [llength [lsearch -all -not $holds 0]]
  puts [format "%-16s %6d %7d %12d %13d %14d %13d" $type [dict get $macros $type] [llength $mine] $with \
    [tcl::mathop::+ {*}$holds] [tcl::mathfunc::max {*}$holds] [tcl::mathop::+ {*}$others]]
  incr total_inputs [llength $mine]
  incr total_hold [tcl::mathop::+ {*}$holds]
}
set every_hold 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} { incr every_hold }
}
puts [format "%-16s %6d %7d %12s %13d" total [tcl::mathop::+ {*}[dict values $macros]] $total_inputs "" $total_hold]
puts "Hold buffers in the design: $every_hold, of which $total_hold stand at SRAM inputs"

# Inputs by the cell that starts their chain
foreach {start text} {register "a register" logic "a logic gate" port "a port"} {
  puts [format "Inputs whose chain starts at %-14s %5d" $text [llength [lsearch -all -index 4 $rows $start]]]
}

# Slack at the SRAM pins
proc worst_slack {pins kind} {
  set path [find_timing_paths -to $pins -path_delay $kind -group_path_count 1]
  if {![llength $path]} { return "none" }
  return [format "%.1f ps" [get_property [lindex $path 0] slack]]
}
set sram_cells [get_cells -filter "ref_name =~ fakeram*" *]
set address_pins [get_pins -of_objects $sram_cells -filter "name =~ addr_in*"]
set input_pins [get_pins -of_objects $sram_cells -filter "direction == input && name != clk"]
puts "Worst SS setup slack at the SRAM address pins: [worst_slack $address_pins max]"
puts "Worst SS setup slack at all SRAM inputs:      [worst_slack $input_pins max]"
puts "Worst SS hold slack at all SRAM inputs:       [worst_slack $input_pins min]"

if {[llength $unread]} {
  puts "FAIL [llength $unread] SRAM inputs without a driver, such as [lrange $unread 0 2]"
  exit 1
}
