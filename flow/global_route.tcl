# Before global routing: both modes with the tree's arrivals, and the clock layers

source $::env(FLOW_DIR)modes.tcl

# Trunk and H-tree on M6 and M7
# The range holds for clock nets that reach no register or SRAM, which are the trunk, the H-tree and
# the upper levels of the local trees; the leaves route with the signals.
set_routing_layers -clock M6-M7
