# Constraints of one mode as the hand-off views assume them, written flat
# From the project root: VIEW_MODE=func|shift VIEW_DB=6_final.odb VIEW_SPEF=6_final.spef VIEW_SDC=out.sdc

source [file join [file dirname [info script]] corner_libraries.tcl]
source [file join [file dirname [info script]] view_constraints.tcl]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]

# The port budgets count from the mean clock arrival, so the routed and extracted design picks each
# clock's reference register, at SS.
read_corner_libraries $platform SS
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)
read_view_constraints constraints/$::env(VIEW_MODE).sdc
write_sdc -digits 3 $::env(VIEW_SDC).new
finish_view $::env(VIEW_SDC) [join [list \
  "# [[ord::get_db_block] getName] $::env(VIEW_MODE) mode as the hand-off views assume it, times in ps and loads in fF." \
  "# Port delays count from the register nearest the mean clock arrival at SS (-reference_pin)," \
  "# and the clock ports have no driving cell."] \n]
puts "$::env(VIEW_MODE) constraints written to $::env(VIEW_SDC)"
