# Geneve-to-SRv6 gateway stage: the specification's limits, for both revisions
kind = "block"
kit = "asap7"

# The specification plans about 72,000 placed cells. The size check allows 1.5 times the
# planned figure below, so synthesized cells may reach 144,000, twice the plan.
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Static IR drop is judged at the slow corner with the stated SRAM power
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 1.8
macro_mw.fakeram_256x128 = 3.0

# Clocks, functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.741
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# Clocks, scan shift at 100 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["apb_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# Header in: the parser abuts the south edge
[[timing.port]]
name = ["hdr_in_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# Header out: the deparser sits across a channel to the north
[[timing.port]]
name = ["hdr_out_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]
load_ff = 4.0

# APB
[[timing.port]]
name = ["apb_*"]
modes = ["func", "shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan ports, timed in shift mode only
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

# Throughput: 2.7 G headers/s, half a header a lane a cycle at the 741 ps period
[[goal]]
figure = "header_rate_g_per_s"
value = "bench_headers_per_cycle / period_core_clk_ns"
min = 2.699

# Latency: input beat to first output beat, in core_clk cycles
[[goal]]
figure = "bench_latency_cycles"
max = 13

# Outline, fixed at the base RTL freeze: the frozen core of 326.16 x 163.08 um (57% standard
# cells over the core less the SRAMs) in a die twice as wide as tall, 330.48 x 165.24 um.
[[goal]]
figure = "die_area_um2"
max = 54610
