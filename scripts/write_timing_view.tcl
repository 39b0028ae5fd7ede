# Liberty timing model of a routed revision in one mode at one corner, with that corner alone loaded
# From the project root: VIEW_MODE=func|shift VIEW_CORNER=SS|TT|FF VIEW_DB=6_final.odb VIEW_SPEF=6_final.spef VIEW_LIB=out.lib

source [file join [file dirname [info script]] corner_libraries.tcl]
source [file join [file dirname [info script]] view_constraints.tcl]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)

# Design at the corner
read_corner_libraries $platform $corner
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)
read_view_constraints constraints/$mode.sdc

# Model
set design [[ord::get_db_block] getName]
set library [expr {$mode eq "func" ? "${design}_[string tolower $corner]" : "${design}_${mode}_[string tolower $corner]"}]
write_timing_model -library_name $library -cell_name $design $::env(VIEW_LIB).new

# Conditions for the header
set conditions [dict get {
  SS "SS cells at 0.63 V and 100 C"
  TT "TT cells at 0.70 V and 25 C"
  FF "FF cells at 0.77 V and 0 C"
} $corner]
set periods [join [lmap clock [all_clocks] {
  format "%s %g ps" [get_name $clock] [get_property $clock period]
}] ", "]
set insertion [join [lmap clock [all_clocks] {
  format "%s %.0f ps" [get_name $clock] [mean_clock_arrival [get_name $clock]]
}] ", "]

# Port budgets as the constraints set them, read back from the written SDC
set budget_file $::env(VIEW_LIB).budgets.sdc
write_sdc $budget_file
set budgets {}
set input [open $budget_file]
while {[gets $input line] >= 0} {
  if {![regexp {^set_(input|output)_delay\s+(-?[0-9.]+)\s.*-(max|min)\s.*\[get_ports \{([a-z]+_(?:in_|out_)?)} $line -> direction value side prefix]} continue
  dict lappend budgets $prefix,$side [format %g $value]
}
close $input
file delete $budget_file
set groups {}
set early_budgets {}
foreach {prefix label} {hdr_in_ "header in" hdr_out_ "header out" apb_ APB scan_ scan} {
  if {![dict exists $budgets $prefix,max]} continue
  set text "$label [join [lsort -unique -real [dict get $budgets $prefix,max]] { and }] ps"
  set early [lsort -unique -real [dict get $budgets $prefix,min]]
  if {$early ne "0"} { append text " (early [join $early { and }] ps)" }
  lappend groups $text
  lappend early_budgets {*}$early
}
if {![llength $groups]} { error "no port budgets found in the constraints of $mode mode" }
set budget_text "Port budgets from the mean clock arrival: [join $groups {, }]."
if {[lsort -unique -real $early_budgets] eq "0"} {
  set budget_text "Late port budgets from the mean clock arrival: [join $groups {, }]. Every early one is 0 ps."
}

# Header
# A model that reaches the integrating level without its conditions is easy to misuse, so they are
# written at the top. The derate and reset statements were seen to hold in the comparison with flat
# timing (scripts/compare_view_timing.py).
proc wrap {text} {
  set lines {}
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line ne "" && [string length "$line $word"] > 100} {
      lappend lines $line
      set line ""
    }
    if {$line eq ""} {
      set line "   $word"
    } else {
      append line " $word"
    }
  }
  lappend lines $line
  return [join $lines \n]
}
set paragraphs [list \
  "$design timing model at $corner ($conditions), $mode mode with $periods, routed and extracted.\
    Parasitics: [file tail $::env(VIEW_SPEF)], from the platform's one set of extraction rules." \
  "The setup and hold checks include the 5% OCV derates on cells and nets, and the delay and clock\
    tree arcs include none. The integrating level must derate this cell's delays by 0.95 early and\
    1.05 late (set_timing_derate -cell_delay, design-wide or on the cell) and leave its checks as they are." \
  "The clock ports had no driving cell. Clock insertion at $corner from the clock pins, mean over the\
    registers: $insertion." \
  $budget_text \
  "Exceptions with -to or -through are left out, so take them from the SDC view. The reset ports are\
    bounded without clock latency, which the model cannot hold, so its checks on them are optimistic\
    by the insertion. So is the shift setup check of scan_en, whose apb_clk budget that bound also\
    applies to the core_clk flops." \
  "The SRAMs have typical views only (0.70 V, 25 C), which serve at every corner with a 10% derate,\
    so times on SRAM paths are estimates."]
set header [join [lmap paragraph $paragraphs { wrap $paragraph }] \n]
finish_view $::env(VIEW_LIB) "/*[string range $header 2 end] */"
puts "$corner $mode model of $design written to $::env(VIEW_LIB)"
