# Constraints for the clock report's bad input, in ps
create_clock -name core_clk -period 741 [get_ports core_clk]
set_input_delay 300 -clock core_clk [get_ports hdr_in_tdata*]
set_output_delay 370 -clock core_clk [get_ports hdr_out_tdata*]
