# Both modes in one session once the tree is built: func on the flow's two corners, shift on two scenes
# of its own, so that repairs also see the scan ports and the scan enable, which func leaves untimed.
# Every port delay counts from the mean clock arrival of the registers.

set ::clock_tree_built 1
read_sdc -mode func $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# Header inputs, flow only
# Sign-off's extraction put the input registers' clocks up to 15 ps later against the mean arrival at
# FF than the flow's estimate did, so hold on these paths is repaired against an input that comes
# INPUT_HOLD_MARGIN earlier than the budget says.
set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$::env(INPUT_HOLD_MARGIN)}] \
  [get_ports {hdr_in_tvalid* hdr_in_tdata* hdr_in_tuser* hdr_out_tready*}]

read_sdc -mode shift $::env(SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
