# catshark_k4: the four-slice derivative, 16 tiles, the top's own logic and 14 SRAMs
kind = "block"
kit = "asap7"

# planned size of the top's own logic: twice its estimate of 30,000 cells
cells = 60000

# the top's share of the 3% static drop per rail; each tile has 1%
[limits]
ir_drop_pct = 2.0

# the top routes up to M7
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# SRAM power assumed for the drop analysis
[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram7_256x32 = 2.5

# core clock 1474.56 MHz; setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.67817
uncertainty_ns = [0.008, 0.02034]

# register clock 245.76 MHz, asynchronous to the core
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.06902
uncertainty_ns = [0.008, 0.12207]

# scan shift at 200 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# north edge: channel estimates and resource elements
[[timing.port]]
name = "chan_*"
modes = ["func"]
input_ns = [0.0, 0.305]
output_ns = [0.0, 0.305]

[[timing.port]]
name = "elem_*"
modes = ["func"]
input_ns = [0.0, 0.305]
output_ns = [0.0, 0.305]

# south edge: LLR output
[[timing.port]]
name = "llr_*"
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

# west and east edges: register chain on reg_clk
[[timing.port]]
name = "chain_*"
modes = ["func"]
input_ns = [0.0, 1.420]
output_ns = [0.0, 1.420]

# one 256QAM element every 32/K cycles, measured by the sustained workload
[[goal]]
figure = "cycles_per_element_times_slices"
value = "bench_cycles_per_element * bench_slices"
max = 32.0

# two carriers of 273 resource blocks need 183.46 M elements/s: one 256QAM element every 8 cycles
# (184.32 M elements/s at 1474.56 MHz)
[[goal]]
figure = "bench_cycles_per_element"
max = 8.0

# outline: two wings of two columns by four rows of 102.06 x 68.04 um tiles, channels of about 10 um on
# the block's grid (10.044 um by 9.72 um), margins of 10.044 um by 10.8 um and the spine between, at 2:1:
# 645.84 x 322.92 um (208,557 um2); the bound leaves about 1.5%
[[goal]]
figure = "die_area_um2"
max = 211700.0
