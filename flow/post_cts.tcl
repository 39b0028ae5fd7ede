# Timing repair after the tree, in both modes and at both corners

source $::env(FLOW_DIR)modes.tcl
estimate_parasitics -placement
source $::env(FLOW_DIR)../scripts/clock_report.tcl

# Port buffers
# Setup repair takes out buffers on paths that func mode leaves untimed, such as those of the scan
# ports, so every port buffer is kept as it is. scan_en has none yet and gets one at its pin.
set_dont_touch [get_cells -quiet {input* output* scan_in_buffer_* scan_out_buffer_*}]
set enable_pin [[lindex [[[ord::get_db_block] findBTerm scan_en] getBPins] 0] getBBox]
set unit [[ord::get_db_block] getDbUnitsPerMicron]
set enable_buffer [insert_buffer -net scan_en -buffer_cell BUFx4f_ASAP7_75t_L -buffer_name scan_en_buffer \
  -net_name scan_en_buffered -location [list [expr {[$enable_pin xMax] / double($unit) + 1.0}] [expr {[$enable_pin yMin] / double($unit)}]]]
set_dont_touch $enable_buffer

# Scan enable tree
# The enable reaches every scan flop and clock gate. The repair leaves a net under case analysis alone,
# so the case is lifted while the net is buffered for slew, capacitance and fanout.
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]

# Setup
repair_timing_helper -setup

# Hold
# The kit's HB delay cells are free for this repair only, and only in RVT, since they are the slowest
# way to add delay at the SRAM inputs.
unset_dont_use [get_lib_cells HB*_ASAP7_75t_R]
repair_timing_helper -hold
set_dont_use $::env(DONT_USE_CELLS)

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
