# Timing of the correction cone for synthesis, in ps after the window registers' clock edge. The window
# bits leave their registers at about 150 ps. The old decode outputs arrive late, so each of them
# passes one gate on its way to its register. The outputs must leave the cone by 400 ps, well before
# the stage 1 registers' setup, since the spare cells stand far apart and their wires add the rest.
create_clock -name cone_clk -period 741
set_input_delay 150 -clock cone_clk [get_ports {protocol_type_n* version_n*}]
set_input_delay 340 -clock cone_clk [get_ports old_*]
set_output_delay 341 -clock cone_clk [all_outputs]
