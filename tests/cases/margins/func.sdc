# Bad case for scripts/check_margins.tcl: the constraints without the SRAM check derate and without
# scan_en's delay on apb_clk, so SRAM inputs get 50 ps checks and the apb_clk chain no scan_en hold.
# Functional mode. Times in ps, loads in fF.

# core_clk, 1.35 GHz from the southeast corner pin
set core_period 741
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# apb_clk, 200 MHz
create_clock -name apb_clk -period 5000 [get_ports apb_clk]
set_clock_uncertainty -setup 150 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# Scan enable
# The chip holds scan_en low outside scan shift, which also leaves the clock gates to their functional enables.
set_case_analysis 0 [get_ports scan_en]

source tests/cases/margins/interfaces.sdc

# Scan ports
# scan_in only reaches the scan inputs of the flops, which scan_en at 0 deselects, so it has no functional timing.
set_false_path -from [get_ports scan_in*]
# scan_out only carries the last flop of a chain, which the tester observes in shift mode and nothing reads
# in functional mode.
set_false_path -to [get_ports scan_out*]
