# Release 1.0's layout flow reads this copy, frozen with its layouts, so that make rebuilds them as released.
# Sign-off, ECO 1, the hand-off views and the project's timing scripts read the constraints one folder up.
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

source constraints/release-1.0/interfaces.sdc
