# Worst setup and hold path at each port, from flat timing of the routed block or from one of its timing views
# From the project root: SLACK_MODE=func|shift SLACK_CORNER=SS|TT|FF SLACK_TABLE=out.txt, and either
# SLACK_DB=6_final.odb SLACK_SPEF=6_final.spef (flat) or SLACK_VIEW=NAME.lib SLACK_NETLIST=NAME.v (view)

source [file join [file dirname [info script]] corner_libraries.tcl]
source [file join [file dirname [info script]] view_constraints.tcl]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set corner $::env(SLACK_CORNER)
set mode $::env(SLACK_MODE)
read_corner_libraries $platform $corner

# The view stands alone in a wrapper with the block's own port names, so that the mode's constraints
# read the same in both sessions.
proc write_wrapper {netlist path} {
  set input [open $netlist]
  set declarations {}
  set names {}
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*module\s+(\S+?)\s*\(} $line -> module]} continue
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([A-Za-z_]\w*)\s*;\s*$} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif {[llength $names] && [regexp {^\s*(wire|assign|[A-Za-z_]\w*\s+\S+\s*\()} $line]} {
      break
    }
  }
  close $input
  if {![info exists module] || ![llength $names]} { error "$netlist: no module ports found" }

  set output [open $path w]
  puts $output "module ${module}_view ([join $names {, }]);"
  puts $output [join $declarations \n]
  puts $output "  $module u_view ([join [lmap name $names { string cat .$name ($name) }] {, }]);"
  puts $output "endmodule"
  close $output
  return ${module}_view
}

if {[info exists ::env(SLACK_VIEW)]} {
  set source "view [file tail $::env(SLACK_VIEW)]"
  read_liberty $::env(SLACK_VIEW)
  set wrapper $::env(SLACK_TABLE).wrapper.v
  set top [write_wrapper $::env(SLACK_NETLIST) $wrapper]
  read_verilog $wrapper
  link_design $top
} else {
  set source "flat [file tail $::env(SLACK_DB)] with [file tail $::env(SLACK_SPEF)]"
  read_db $::env(SLACK_DB)
  read_spef $::env(SLACK_SPEF)
}

# Port delays count from the clock port here, since a view has no register to refer to. Both sessions
# read the budgets the same way, so the slacks compare one to one. The constraints' design-wide derates
# also scale the view's delay arcs, which is how its header asks the integrating level to apply them.
read_view_constraints constraints/$mode.sdc port

# Worst paths
# The delay column is the part of the path inside the block: from the port to the register for an
# input, and from the clock edge to the port for an output.
set clock_ports {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] { lappend clock_ports [get_full_name $port] }
}
set lines {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_ports || $direction ni {input output}} continue
  set fields {}
  foreach side {max min} {
    # One path comes back for each path group that the port reaches.
    set path [lindex [find_timing_paths [expr {$direction eq "input" ? "-from" : "-to"}] $port -path_delay $side -sort_by_slack] 0]
    set slack [expr {[llength $path] ? [get_property $path slack] : "INF"}]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      lappend fields - -
      continue
    }
    set delay [get_property $path arrival]
    if {$direction eq "input"} { set delay [expr {$delay - [get_property $port arrival_$side]}] }
    lappend fields [format %.2f $slack] [format %.2f $delay]
  }
  lappend lines [format "%-24s %-6s %10s %10s %10s %10s" $name $direction {*}$fields]
}

set output [open $::env(SLACK_TABLE) w]
puts $output "# $mode mode at $corner, $source, times in ps"
puts $output [format "# %-22s %-6s %10s %10s %10s %10s" port dir setup delay hold delay]
puts $output [join [lsort $lines] \n]
close $output
puts "[llength $lines] ports written to $::env(SLACK_TABLE)"
