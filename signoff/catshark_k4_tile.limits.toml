# catshark_k4_tile: one of the 16 hardened tiles of the four-slice derivative
kind = "block"
kit = "asap7"

# planned size: twice the tile's count of 30,545 cells at four slices, rounded to 31,000
cells = 62000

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

# outline: 4,175 um2 of cells and 3,749 flip-flops at four slices, with scan twins about 4,449 um2, at 68%
# on a 1.5:1 outline with a four-row margin is 102.06 x 68.04 um (6,944 um2); the bound leaves about 2%
# of cell area before the height rounds to the next step of 1.08 um
[[goal]]
figure = "die_area_um2"
max = 7000.0
