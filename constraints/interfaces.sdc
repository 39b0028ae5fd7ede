# Common to both modes; the mode's file sets core_period and creates the clocks first.

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.0 [all_outputs]
set_load 4.0 [get_ports -filter "direction == output" hdr_out_*]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so every macro arc takes 10% either way. The setup and hold checks
# at the macro inputs grow by 10% too (50 ps to 55 ps), which -cell_delay alone leaves out.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set apb_arrival [at_mean_arrival apb_clk]

# Header in (the parser abuts the south edge)
set header_in_inputs [get_ports {hdr_in_tvalid* hdr_in_tdata* hdr_in_tuser*}]
set_input_delay {*}$core_arrival -max 300 $header_in_inputs
set_input_delay {*}$core_arrival -min 0 $header_in_inputs
set_output_delay {*}$core_arrival -max 300 [get_ports hdr_in_tready*]
set_output_delay {*}$core_arrival -min 0 [get_ports hdr_in_tready*]

# Header out (the deparser sits across a channel to the north)
set header_out_outputs [get_ports {hdr_out_tvalid* hdr_out_tlast* hdr_out_tdata* hdr_out_tuser*}]
set_input_delay {*}$core_arrival -max 370 [get_ports hdr_out_tready*]
set_input_delay {*}$core_arrival -min 0 [get_ports hdr_out_tready*]
set_output_delay {*}$core_arrival -max 370 $header_out_outputs
set_output_delay {*}$core_arrival -min 0 $header_out_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_arrival -max 2000 $apb_inputs
set_input_delay {*}$apb_arrival -min 0 $apb_inputs
set_output_delay {*}$apb_arrival -max 2000 $apb_outputs
set_output_delay {*}$apb_arrival -min 0 $apb_outputs

# Scan ports, with their shift budget in both modes
# Chains 0 to 31 shift on core_clk and chain 32 on apb_clk.
set core_chain_inputs [get_ports {scan_in[*]}]
set core_chain_outputs [get_ports {scan_out[*]}]
set apb_chain_input [get_ports {scan_in[32]}]
set apb_chain_output [get_ports {scan_out[32]}]
set core_chain_inputs [delete_from_list $core_chain_inputs $apb_chain_input]
set core_chain_outputs [delete_from_list $core_chain_outputs $apb_chain_output]

set_input_delay {*}$core_arrival -max 4000 [concat $core_chain_inputs [get_ports scan_en]]
set_input_delay {*}$core_arrival -min 0 [concat $core_chain_inputs [get_ports scan_en]]
set_output_delay {*}$core_arrival -max 4000 $core_chain_outputs
set_output_delay {*}$core_arrival -min 0 $core_chain_outputs

set_input_delay {*}$apb_arrival -max 4000 $apb_chain_input
set_input_delay {*}$apb_arrival -min 0 $apb_chain_input
set_output_delay {*}$apb_arrival -max 4000 $apb_chain_output
set_output_delay {*}$apb_arrival -min 0 $apb_chain_output

# scan_en also switches the apb_clk chain, so it is timed against apb_clk as well. The clock-to-clock
# hold false paths below would otherwise leave its hold at those flops unchecked.
set_input_delay {*}$apb_arrival -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_arrival -min 0 -add_delay [get_ports scan_en]

# Resets
# Both resets are asynchronous at the port and pass a reset synchronizer before any logic reads them.
set reset_ports [get_ports {core_rst_n apb_rst_n}]
# The wire to the first synchronizer stage is bounded by one core_clk period.
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
# The reset has no clock at the port, so its hold check means nothing.
set_false_path -hold -from $reset_ports

# Clock-domain crossings
# Every path between the clocks is a request or acknowledge into a two-flop synchronizer, or a word that is
# held stable while the request or acknowledge is up. One core_clk period bounds each wire so that the
# handshake's settling time holds.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Same bound toward the core side
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Same on the way back
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
