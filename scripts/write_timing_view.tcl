# Liberty timing model of a routed revision at one corner, with that corner alone loaded
# From the project root: VIEW_CORNER=SS|TT|FF VIEW_DB=6_final.odb VIEW_SPEF=6_final.spef VIEW_LIB=out.lib

source [file join [file dirname [info script]] corner_libraries.tcl]
source [file join [file dirname [info script]] view_constraints.tcl]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set corner $::env(VIEW_CORNER)

# Design at the corner
read_corner_libraries $platform $corner
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)
read_view_constraints constraints/func.sdc

# Model
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_[string tolower $corner] -cell_name $design $::env(VIEW_LIB).new

# Header
# A model that reaches the integrating level without its conditions is easy to misuse, so they are
# written at the top. The setup and hold checks carry the constraints' derates, while the delay and
# clock tree arcs carry none (seen by writing the SS model with and without them).
set conditions [dict get {
  SS "SS cells at 0.63 V and 100 C"
  TT "TT cells at 0.70 V and 25 C"
  FF "FF cells at 0.77 V and 0 C"
} $corner]
finish_view $::env(VIEW_LIB) [join [list \
  "/* $design timing model at $corner: $conditions, func mode, routed and extracted." \
  "   Parasitics: [file tail $::env(VIEW_SPEF)], from the platform's one set of extraction rules." \
  "   The SRAMs have typical views only (0.70 V, 25 C), which serve at every corner with a 10% derate," \
  "   so times on SRAM paths are estimates. Setup and hold checks include the 5% derates on cells and" \
  "   nets; delay and clock tree arcs include none. The clock ports had no driving cell. */"] \n]
puts "$corner model of $design written to $::env(VIEW_LIB)"
