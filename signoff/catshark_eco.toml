include = "signoff/catshark.limits.toml"
design = "designs/catshark_eco.json"

# revision 2, made by the functional ECO on release 1.0's final routed top; the synthesized netlist is the
# patched RTL's. -D eco=FOLDER judges a trial of the ECO elsewhere
[vars]
eco = "build/catshark_eco"

[files]
synth = "$eco/synth.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

# 1.0's final layout is the start, as DEF, because the sign-off reader takes an older database schema than
# the router writes; the ECO adds cells in free sites and moves none
[frozen]
start = "build/catshark/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "spare_dff_*",
  # removed cells, written by scripts/eco_except.py from the ECO's eco_changes.txt
  "_080382_",
  "_080383_",
  "_080398_",
  "_080399_",
  "_080456_",
  "_080457_",
  "_080458_",
  "_080459_",
  "_080460_",
  "_080461_",
  "_080462_",
  "_080463_",
  "_080464_",
  "_080465_",
  "_080466_",
  "_080467_",
  "_080468_",
  "_080469_",
  "_080470_",
  "_080471_",
  "_080472_",
  "_080473_",
  "_080474_",
  "_080475_",
  "_080476_",
  "_080477_",
  "_080995_",
  "_081468_",
  "_081469_",
  "_081470_",
  "_081471_",
  "_081472_",
  "_081473_",
  "_081474_",
  "_081475_",
  "_081476_",
  "_081477_",
  "_081478_",
  "_081479_",
  "_081480_",
  "_081481_",
  "_081482_",
  "_081484_",
  "_081485_",
  "_083194_",
  "_090540_",
  "_090541_",
  "_090542_",
  "_090543_",
  "_090544_",
  "_090545_",
  "_090546_",
  "_090547_",
  "_090548_",
  "_090549_",
  "_090550_",
  "_090551_",
  "_090552_",
  "_090553_",
  "_090554_",
  "_090555_",
  "_090556_",
  "_090557_",
  "_090558_",
  "_090559_",
  "_090560_",
  "_090561_",
  "_090562_",
  "_090563_",
  "_090564_",
  "_090565_",
  "_090566_",
  "_090567_",
  "_090568_",
  "_090569_",
  "_090570_",
  "_090571_",
  "_090572_",
  "_090573_",
  "_090574_",
  "_090575_",
  "_090576_",
  "_090577_",
  "_090578_",
  "_090579_",
  "_090580_",
  "_090581_",
  "_090582_",
  "_090583_",
  "_090584_",
  "_090585_",
  "_090586_",
  "_090587_",
  "_090588_",
  "_090589_",
  "_090590_",
  "_090591_",
  "_090592_",
  "_090593_",
  "_090594_",
  "_090595_",
  "_090596_",
  "_090597_",
  "_090598_",
  "_090599_",
  "_090600_",
  "_090601_",
  "_090602_",
  "_090603_",
  "_090604_",
  "_090605_",
  "_090606_",
  "_090607_",
  "_090608_",
  "_090609_",
  "_090610_",
  "_090611_",
  "_090612_",
  "_090613_",
  "_090614_",
  "_090615_",
  "_090616_",
  "_090617_",
  "_090618_",
  "_090619_",
  "_090620_",
  "_090621_",
  "_090622_",
  "_090623_",
  "_098895_",
  "_098896_",
  "_098929_",
  "_098930_",
  "_098931_",
  "_098932_",
  "_098933_",
  "_098934_",
  "_098935_",
  "_098936_",
  "_098937_",
  "_098938_",
  "_098939_",
  "_098940_",
  "_098941_",
  "_098942_",
  "_098943_",
  "_098944_",
  "_098945_",
  "_098946_",
  "_098947_",
  "_098948_",
  "_098949_",
  "_098950_",
  "_098951_",
  "_098952_",
  "_098953_",
  "_098954_",
  "_098955_",
  "_098956_",
  "_098957_",
  "_098958_",
  "_098959_",
  "_098960_",
  "_098961_",
  "_098962_",
  "_098963_",
  "_098964_",
  "_098965_",
  "_098966_",
  "_098967_",
  "hold143934",
  "hold147859",
  "rebuffer1000",
  "rebuffer1005",
  "rebuffer1007",
  "rebuffer19658",
  "rebuffer22035",
  # end of removed cells
]
reason = "spare_dff_* are the spare flip-flops, added with their clock pins tied low, so they join no clock tree although the clock tree item counts every added flip-flop as a sink. The other cells under except are the gates of the changed registers' old fan-in that drive nothing after the ECO and are swept. Revision 2 changes three counters and the ID register's revision by an ECO on release 1.0's routed top, and adds the spare cells that make a later fix metal-only"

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
lef = "build/catshark/tile_views/catshark_tile.lef"
gds = "build/catshark_tile/final.gds"
lib = { slow = "build/catshark/tile_views/catshark_tile_slow.lib", typical = "build/catshark/tile_views/catshark_tile_typical.lib", fast = "build/catshark/tile_views/catshark_tile_fast.lib" }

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

# the ECO plan's figures (Catshark-MLD floorplan, section Functional ECO): the cone cells, spares and ties
# added, the dead gates of the old cones removed, no 1.0 cell moved or resized, and the nets that gained or
# lost a pin with as many again for the neighbours that the detailed router moves
[[goal]]
figure = "cells_added"
max = 1433

[[goal]]
figure = "cells_removed"
max = 177

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 914
