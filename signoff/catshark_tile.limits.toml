# catshark_tile: one of the 16 hardened detector tiles
kind = "block"
kit = "asap7"

# planned size: twice the tile estimate of 19,000 cells at four slices
cells = 38000

# the tile's share of the 3% static drop per rail; the top has the rest
[limits]
ir_drop_pct = 1.0

# tiles route M1 to M5
[routing]
top_layer = "M5"
top_supply_layer = "M5"

# 1474.56 MHz; setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.67817
uncertainty_ns = [0.008, 0.02034]

# scan shift at 200 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# outline at RTL freeze: the scan netlist's 2,775.6 um2 of cells at 68% on a 1.5:1 outline with a
# four-row margin is 81.0 x 54.0 um (4,374 um2); the bound leaves half a percent for the row and site grid
[[goal]]
figure = "die_area_um2"
max = 4400.0
