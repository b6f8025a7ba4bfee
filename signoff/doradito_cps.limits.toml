# Doradito-CPS sign-off limits

kind = "block"
kit = "asap7"

# ceiling, twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3

# signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for the drop analysis
[power]
macro_mw.fakeram7_256x256 = 6.0
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_128x64 = 3.0

# core and AXI clocks in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 200 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# bootstrap cluster, abutting
[[timing.port]]
name = "bs*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# HBM fabric, across a channel
[[timing.port]]
name = "hbm_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# command port
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# AXI4-Lite, on axi_clk
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# one packed block every 128 cycles at full rate
[[goal]]
figure = "bench_issue_cycles_per_block"
max = 128

# last return beat to first beat of a dependent block
[[goal]]
figure = "bench_max_return_to_issue_cycles"
max = 13

# outline at RTL freeze: 239.760 x 334.800 um, cells and macros at 53%
[[goal]]
figure = "die_area_um2"
max = 80300
