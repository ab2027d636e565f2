include = "signoff/catshark.limits.toml"
design = "designs/catshark_eco.json"

# revision 2, laid out by the top's own flow from the patched RTL, on 1.0's tile; the layout judged is final
# (after the hold ECO) unless -D stage=route names the routed database before it
[vars]
stage = "final"

[files]
synth = "build/catshark_rev2/synth.v"
def = "build/catshark_rev2/$stage.def"
gds = "build/catshark_rev2/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/catshark_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/catshark_shift.sdc"]

# scan ports in functional mode take the north edge's budget; every input is driven by the modem's
# port buffer and every output sees 5 fF
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.305]
output_ns = [0.0, 0.305]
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

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

# views of the routed tile, each written in a session of its own from the tile's sign-off extraction
[[macro]]
name = "catshark_tile"
lef = "build/catshark_rev2/tile_views/catshark_tile.lef"
gds = "build/catshark_tile/final.gds"
lib = { slow = "build/catshark_rev2/tile_views/catshark_tile_slow.lib", typical = "build/catshark_rev2/tile_views/catshark_tile_typical.lib", fast = "build/catshark_rev2/tile_views/catshark_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_tile_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops take their scan twins and the chains are stitched by location in layout, the tiles' chains joined into chains 0 to 7; the RTL ties the scan outputs low and the tiles' scan inputs to 0, and layout drives those from the chains. A tile's scan inputs are unread in its RTL, and its routed netlist is equal to that RTL with scan_en at 0 (the tile's equiv and rtl checks), so holding them at 0 here changes nothing in functional mode"

[[retimed]]
registers = ["u_back_end.u_issue.held*", "u_back_end.u_issue.next_tile*"]
reason = "synthesis names the bits of the credit counters held[bit][tile] (held[0][15] is tile 15's bit 0), which the RTL reader names held[tile][bit], so they and the tile pointer that reads them find no partner; make equiv-top proves the synthesized top equal to the RTL with registers free"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside reset pins, each taken into its domain by a reset synchronizer"

# the register chain's transfers between reg_clk and core_clk: a four-phase request and acknowledge,
# each taken into the other domain by a two-stage synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.xfer_ack", "u_reg_chain.xfer_req"]
reason = "four-phase handshake of the register chain's transfers; each level is held until the other side's answer comes back through its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_chain.xfer_addr", "u_reg_chain.xfer_wdata", "u_reg_chain.xfer_write"]
to = ["u_core_regs.addr", "u_core_regs.wdata", "u_core_regs.write"]
reason = "address, data and direction are held from before the request rises until the acknowledge has come back, and the core side takes them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.xfer_rdata"]
to = ["u_reg_chain.reply_rdata"]
reason = "read data is held from before the acknowledge rises until the request falls, and the register side takes it only on the synchronized acknowledge"
