# catshark: the detector macro, 16 tiles, the top's own logic and 14 SRAMs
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

# outline at RTL freeze: four rows of tiles at 68%, channels of about 10 um, the spine, at 2:1
# (541.08 x 270.54 um from the 80.136 x 54.540 um tile; 540.0 x 270.0 um from an 81.0 x 54.0 um tile)
[[goal]]
figure = "die_area_um2"
max = 146400.0
