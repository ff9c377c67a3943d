# Hyacinth-CF sign-off limits, from the specification's targets.
# Corners are the kit's defaults: slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C.
kind = "block"
kit = "ihp-sg13g2"

# Planned 34,000 cells as placed; the ceiling allows for synthesis settings.
cells = 68000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.27
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 14.54
uncertainty_ns = [0.05, 0.22]

# Scan shift at 25 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Hit link, router adjacent
[[timing.port]]
name = "hit_*"
modes = ["func"]
input_ns = [0.1, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 10

# Result link, merger across the die
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.1, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 20

# AXI4-Lite, 6.5 ns of the 14.54 ns AXI clock
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.1, 6.5]
output_ns = [0.0, 6.5]
driver = "sg13g2_buf_2"
load_ff = 15

# Clocks, resets and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.1, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan shift: half of the 40 ns tester period outside, with the same
# drivers and loads as in functional mode
[[timing.port]]
name = "hit_*"
modes = ["shift"]
input_ns = [0.1, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.1, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.1, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.1, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Result latency: 2.5 cycles a hit plus 140 after the first hit, for every
# candidate of the sustained workload.
[[goal]]
figure = "bench_latency_margin_cycles"
min = 0

# Outline fixed at RTL freeze: 54% starting utilization of the frozen
# netlist's cells and SRAMs gives a core of 2,316.00 x 1,447.74 um and a die
# of 2,336.16 x 1,470.42 um (1.6:1).
[[goal]]
figure = "die_area_um2"
max = 3435200
