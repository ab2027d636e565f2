include = "signoff/catshark_k4_tile.limits.toml"
design = "designs/catshark_k4_tile.json"

[files]
synth = "build/catshark_k4_tile/synth.v"
def = "build/catshark_k4_tile/final.def"
gds = "build/catshark_k4_tile/final.gds"

[[mode]]
name = "func"
sdc = ["k4/catshark_k4_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["k4/catshark_k4_tile_shift.sdc"]

# the spine's register and wire take 360 ps of every port path; res_ready feeds only flop enables
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# while shifting, every port has a fifth of the 5 ns period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops take their scan twins and the chains are stitched by location in layout; the RTL ties the scan outputs low"

[[retimed]]
registers = ["u_minimum.*"]
reason = "synthesis joins rows of u_minimum.leads (leads[10][0] is written as leads[1][8]), which the RTL reader keeps apart; make equiv-tile proves the synthesized and the routed netlist equal to the RTL with registers free"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the tile has no reset synchronizer to bypass; the pin keeps the tile's scan ports alike with the top's"

# the top's SRAMs, for the top's testbench that tests the tile where it stands
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]
