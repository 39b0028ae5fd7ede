# Abstract LEF and the netlist with physical cells and supplies, from a routed database
# From the project root: VIEW_DB=6_final.odb VIEW_LEF=out.lef VIEW_NETLIST=out.pg.v

read_db $::env(VIEW_DB)

# Every routing layer that the block uses is blocked over the whole outline, apart from the pins, so
# the integrating level routes over it on M8 and M9 only.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

write_verilog -include_pwr_gnd $::env(VIEW_NETLIST)
