# gatesyn script: one revision of srv6_gateway, from its design description to a flat netlist.
# Words: DESIGN_JSON SOURCE_ROOT PLATFORM_DIR OUT_DIR THREADS

lassign $argv design_file source_root platform_dir out_dir threads
file mkdir $out_dir
set_thread_count $threads

# Design description
# The description is plain JSON with string lists, which gatesyn's Tcl reads without a parser.
set channel [open $design_file r]
set text [read $channel]
close $channel
proc json_strings {text key} {
  if {![regexp "\"$key\"\\s*:\\s*\\\[(\[^\\\]\]*)\\\]" $text -> body]} { return {} }
  return [regexp -all -inline {"[^"]*"} $body]
}
regexp {"top"\s*:\s*"([^"]*)"} $text -> top
set files [lmap word [json_strings $text files] { file join $source_root [string trim $word \"] }]
set defines [lmap word [json_strings $text defines] { string trim $word \" }]

# Libraries, slow corner
# LVT first, so registers and buffers default to it, RVT for the instantiated clock gates and as an option
# where timing allows. The SRAM views come last because the first library sets the time unit.
set libs {}
foreach vt {L R} {
  set flavour [dict get {L LVT R RVT} $vt]
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz]
  }
  lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
lappend libs $platform_dir/lib/NLDM/fakeram_256x64.lib $platform_dir/lib/NLDM/fakeram_256x128.lib

# DFFHQx4 has no scan twin, and the layout swaps every DFFHQN for SDFH, so only DFFHQN flops may be used.
# The other sequential cells are barred for the same reason.
set barred {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}
read_liberty -dont_use $barred {*}$libs
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef

set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# Registers keep the names and polarity of the RTL, for the equivalence and register checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Units stay as modules until the netlist is written, so cells can be counted per unit.
set_keep_hierarchy -all -across

set read_args [list -top $top -ignore_assertions]
foreach define $defines { lappend read_args -define $define }
read_rtl {*}$read_args {*}$files

# Constraints
read_sdc -read_dir /opt/signoff constraints/release-1.0/func.sdc

# The RTL's clock gates stay as written, enabled or not.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -effort high

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells_by_module.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist -flat -paths $out_dir/$top.v

# Cells per unit
# Names carry the instance path, so the flat netlist is counted by its first levels: lane units over all
# lanes, and the units of the top.
set channel [open $out_dir/$top.v r]
set counts {}
set total 0
while {[gets $channel line] >= 0} {
  if {![regexp {^\s+(\S+_ASAP7_75t_\S+|fakeram_\S+)\s+\\?(\S+)\s+\($} $line -> cell name]} continue
  set parts [split [regsub -all {\[[0-9]+\]} $name {}] .]
  if {[lindex $parts 0] eq "g_lane" && [lindex $parts 1] eq "u_lane"} {
    set unit [expr {[llength $parts] > 3 ? "lane [lindex $parts 2]" : "lane, own cells"}]
  } elseif {[llength $parts] > 2} {
    set unit "top [lindex $parts 0].[lindex $parts 1]"
  } elseif {[llength $parts] == 2} {
    set unit "top [lindex $parts 0]"
  } else {
    set unit "top, own cells"
  }
  dict incr counts $unit
  incr total
}
close $channel
set report [open $out_dir/units.txt w]
puts $report [format "%-40s %8s" unit cells]
foreach unit [lsort [dict keys $counts]] { puts $report [format "%-40s %8d" $unit [dict get $counts $unit]] }
puts $report [format "%-40s %8d" total $total]
close $report
