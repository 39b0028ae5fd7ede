# ECO 1's constraints for the flow's last steps: the project's func constraints on the ECO's database,
# written out as the flow writes them after each stage
source scripts/corner_libraries.tcl
read_corner_libraries $::env(PLATFORM_DIR) SS
read_db $::env(ECO_DB)

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(ECO_SDC_OUT)
