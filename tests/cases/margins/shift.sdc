# Bad case for scripts/check_margins.tcl: the constraints without the SRAM check derate and without
# scan_en's delay on apb_clk, so SRAM inputs get 50 ps checks and the apb_clk chain no scan_en hold.
# Scan shift mode, both clocks at 100 MHz. Times in ps, loads in fF.

# core_clk
set core_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# apb_clk
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 150 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

source tests/cases/margins/interfaces.sdc
