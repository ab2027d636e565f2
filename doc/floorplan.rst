Catshark-MLD floorplan
======================

Catshark-MLD is one macro, ``catshark``, of 540.000 x 270.000 um (145,800 um2). Sixteen copies of the
hardened tile ``catshark_tile`` stand in two wings of two columns by four rows, the west wing mirrored so
that every tile's bus pins face the middle. Between the wings a spine holds the top's own logic and its 14
SRAMs: ten channel SRAMs in two rows from the north edge, the four reorder SRAMs in a row at the south
edge, and a column of logic between the SRAM groups. Channel estimates and elements enter on the north
edge, LLR words leave on the south edge, and the register chain crosses from the west edge to the east edge
through the wings' middle channel.

The layout scripts find every object by query and take all sizes from the masters' LEF, so the figures
below follow from the tile and SRAM sizes. The block's figures are those of run 5 in the record Top
routing, and the tile's those of the record Tile routing, section "Run on the 1.5:1 outline with scan
enable timed", with the tile at two slices (``SLICES = 2``).

Tile
----

The tile's die is 1.5 times as wide as tall, and its core, 1.08 um (four rows) in from every edge, holds
the scan netlist at about 68% utilization. The die height is rounded to the nearest multiple of 1.08 um,
so that the height lies on the rows (0.27 um) and the width, 1.5 times the height, on the sites
(0.054 um). The height must also hold the bus pins of the west edge.

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - cell area
     - tile synthesis, every flip-flop replaced by its scan twin (2,817 scan flip-flops)
     - 2,775.6 um2
   * - core area
     - 2,775.6 / 0.68
     - 4,081.8 um2
   * - die height
     - (1.5 h - 2.16) (h - 2.16) = 4,081.8 gives h = 53.97 um, rounded to 50 steps of 1.08 um
     - 54.000 um
   * - die width
     - 1.5 x 54.000
     - 81.000 um
   * - core
     - die less 1.08 um on every side (192 rows of 1,460 sites)
     - 78.840 x 51.840 um
   * - utilization
     - 2,775.6 / (78.840 x 51.840)
     - 67.9%
   * - bus edge needed
     - (214 bus pins + 4) x 0.192 um
     - 41.9 um, under the height

The operand and result buses take the west edge, centred, in the order ``op_valid``, ``op_data[0]`` to
``op_data[129]``, ``res_ready``, ``res_valid``, ``res_data[0]`` to ``res_data[80]`` from the south, on M4
at one pin every four tracks (0.192 um). The south edge holds ``scan_in[0]``, ``scan_out[0]``,
``scan_en``, ``scan_mode`` and ``rst`` on M3 at 1.08 um spacing west of the middle, ``core_clk`` at the
middle, and ``scan_in[1]`` and ``scan_out[1]`` east of it. With the clock pin at the middle of the edge,
a mirrored copy keeps it in the same place.

The tile routes on M2 to M5. Its grid has M1 and M2 rails and M5 straps 0.12 um wide at a pitch of
5.4 um, with the ground strap 0.192 um beside each power strap. The M5 straps are the tile's supply pins,
and its abstract blocks M1 to M5 over the whole outline.

Outline of the block
--------------------

The tiles stand on a grid of 0.108 um in x (two sites, three M3 tracks) and of 2.16 um in y (eight rows,
45 M4 tracks), so that the tiles' and SRAMs' M4 pins and the east wing's M3 pins meet the top's tracks. A
mirrored tile's south pins meet the M3 tracks (0.009 um + n x 0.036 um) only if its east edge lies
0.018 um off the M3 pitch. The tile is 2,250 M3 pitches wide, so the west wing stands 0.018 um east of the
grid. The channels between tiles are the nearest such steps to 10 um, and the outer tiles stand one
channel from the die edge, so that in each direction a tile has the same clearance to its neighbour as
to the edge. The register chain's pins, the clock trunk along the south edge and the top's grid have
room outside the wings. The die is twice as wide as it is tall.

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - column pitch
     - 81.000 + 10 on the 0.108 um grid
     - 91.044 um (channel 10.044 um)
   * - row pitch
     - 54.000 + 10 on the 2.16 um grid
     - 64.800 um (channel 10.800 um)
   * - wing
     - 91.044 + 81.000 by 3 x 64.800 + 54.000
     - 172.044 x 248.400 um
   * - edge margin
     - 10 um on each grid
     - 10.044 um (x), 10.800 um (y)
   * - die height
     - 248.400 + 2 x 10.800
     - 270.000 um
   * - die width
     - 2 x 270.000
     - 540.000 um
   * - core
     - die less 2.16 um (eight rows) on every side
     - 535.680 x 265.680 um
   * - spine
     - 540.000 - 2 x (10.044 + 172.044)
     - 175.824 um, placed from x = 182.106 to 357.912 um (175.806 um)
   * - SRAM rows
     - 5 x 16.720 um and four 10 um channels (two pin channels, one against each wing)
     - 123.600 um
   * - logic column
     - spine less SRAM rows
     - 52.224 um, placed from x = 252.292 to 304.462 um (52.170 um)
   * - free area of the spine
     - 175.824 x 265.680 less 16,152 um2 of SRAMs
     - 30,561 um2
   * - spine utilization
     - (10,997 um2 of scan netlist + 588 um2 of hold buffers) / 30,561 um2
     - 37.9%

The hold buffers are counted as five BUFx2 cells (0.073 um2 each) for each of the 1,612 SRAM inputs. The
script grows the die in steps of 2.16 um of height, at 2:1, until the logic column is at least 36 um wide
and the spine's utilization is at most 68%. With the present netlists the first outline meets both.

Tiles
-----

Tiles 0 to 7 form the west wing in MY, tiles 8 to 15 the east wing in R0. In each wing the first four
tiles stand in the column next to the spine, from south to north.

.. list-table::
   :header-rows: 1

   * - tiles
     - column
     - x (um)
     - orientation
   * - 4, 5, 6, 7
     - west, outer
     - 10.062
     - MY
   * - 0, 1, 2, 3
     - west, inner
     - 101.106
     - MY
   * - 8, 9, 10, 11
     - east, inner
     - 357.912
     - R0
   * - 12, 13, 14, 15
     - east, outer
     - 448.956
     - R0

Tile t stands at y = 10.800 + 64.800 x (t mod 4) um, so the rows start at 10.800, 75.600, 140.400 and
205.200 um.

SRAMs
-----

Every SRAM has all its pins on its west edge on M4, and none is turned by 90 degrees. SRAMs that share a
pin channel stand MY (pins east) and R0 (pins west) on either side of it, and SRAMs whose pin edges face
away from each other abut. The channel SRAMs form five pairs (instances 2p and 2p + 1 of pair p, with the
low half of the 256-bit word in the even instance). The low halves of pairs 0 to 3 share the west pin
channel and the high halves the east pin channel, and pair 4 stands in the slot next to the logic column,
its low half in the north row and its high half in the south row, both with their pins facing the column.
Each bit of the channel read mux therefore gathers its five sources from one channel and the column, and
each bit of write data goes to one side of the spine only. The two rows stand two M4 pitches
(0.096 um) apart, since the lowest pin of a north SRAM breaks the M4 spacing rule against the
obstruction of an abutted SRAM below it. Each pin channel runs the 168.096 um of both rows.

.. list-table::
   :header-rows: 1

   * - SRAMs (``u_chan_ram_N``, ``u_rob_ram_*``)
     - half
     - orientation
     - x (um)
     - y (um)
   * - 0 (north), 4 (south)
     - low
     - MY
     - 192.132
     - 175.200, 91.104
   * - 2 (north), 6 (south)
     - low
     - R0
     - 218.852
     - 175.200, 91.104
   * - 8 (north), 9 (south)
     - low, high
     - MY
     - 235.572
     - 175.200, 91.104
   * - 1 (north), 5 (south)
     - high
     - MY
     - 304.462
     - 175.200, 91.104
   * - 3 (north), 7 (south)
     - high
     - R0
     - 331.182
     - 175.200, 91.104
   * - ``lo_0``, ``hi_0``
     - bank 0
     - MY, R0
     - 234.954, 261.674
     - 10.800
   * - ``hi_1``, ``lo_1``
     - bank 1
     - MY, R0
     - 270.034, 288.394
     - 10.800

The reorder row is centred under the spine. The two SRAMs of a bank (bits 63:0 and 95:64 of the entry)
face each other across a 10 um pin channel, and the banks stand back to back. Between the reorder row
(up to y = 52.800 um) and the channel SRAMs (from y = 91.104 um) a band of 38.3 um crosses the whole spine
for the issue and collect logic. A strip of 10.8 um above the SRAMs holds the registers of the north
ports.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer and pitch
     - place
   * - north
     - ``chan_*`` and ``elem_*`` (415 pins)
     - M5, 0.192 um
     - ``chan_valid`` and ``elem_valid`` meet at the middle of the spine. ``chan_data`` runs west from the
       ``chan_`` controls and ``elem_data`` east from the ``elem_`` controls
   * - south
     - ``llr_*`` (98 pins)
     - M5, 0.192 um
     - centred on the spine, ``llr_data[47:0]``, ``llr_valid``, ``llr_ready``, ``llr_data[95:48]``
   * - south
     - ``core_clk``, ``reg_clk``, ``core_rst_n``, ``reg_rst_n``, ``scan_en``, ``scan_mode``,
       ``scan_in[8]``, ``scan_out[8]``
     - M5, 1.08 um
     - from x = 4.32 um at the west end
   * - south
     - ``scan_in[c]`` and ``scan_out[c]``, c = 0 to 7
     - M5, 1.08 um
     - under the tile column of the chain's tiles, 4.32 um west (even c) or east (odd c) of its middle
   * - west
     - ``chain_in_*`` (50 pins), then ``chain_ret_out_*`` (33 pins)
     - M4, 0.192 um
     - centred on the middle channel of the wings (y = 135.00 um)
   * - east
     - ``chain_out_*``, then ``chain_ret_in_*``
     - M4, 0.192 um
     - at exactly the offsets of the west pins

Every pin's offset is listed in the pin order table (Catshark-MLD pin order), which is generated from the
placed layout.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - spacing (um)
     - pitch (um)
     - offset (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     -
     - 0.54
     - 0
   * - M5
     - straps outside the tiles, crossing the SRAMs' M4 rails
     - 0.120
     - 0.072
     - 5.4
     - 0.3
   * - M6
     - straps over the whole core, joining the tiles' M5 pins
     - 0.288
     - 0.096
     - 5.4
     - 0.513
   * - M7
     - straps over the whole core, which are the block's supply pins
     - 0.544
     - 0.128
     - 10.8
     - 1.0

The rails join the M5 straps through stacked vias, M5 joins M6 and M6 joins M7. The M6 to M7 vias are
spread to a cut pitch of 0.34 x 0.08 um, because the default arrays break the V6 cut spacing rule. The
core grid stays 0.5 um clear of the tiles up to M5, and the tiles' own grids are joined only from M6. Each
SRAM's M4 rails are joined by the M5 straps that cross it.

Rows, taps and blockages
------------------------

The rows are cut around every macro with a halo of 1.08 um, and every row piece carries end caps and
taps (``TAPCELL_ASAP7_75t_L``) no more than 25 um apart, 14,656 end caps and 2,415 taps in all. Soft placement
blockages keep global placement out of the wings (channels and margins), out of the 10 um strips between
the wings and the SRAM rows, and out of the four pin channels of SRAM pairs. Design and timing repair and
legalization may still use them. The pin channels are left free for the hold buffers of the SRAM inputs,
which come after the clock tree. Between its halos a channel of the channel SRAMs offers 7.84 x 168 um
for the 552 inputs of its four SRAMs. At five buffers an input these take about 200 um2, a sixth of the
room.

Scan chains
-----------

Every flip-flop outside the reset synchronizers' cleared pairs is replaced by its scan twin of the same
size and flavour after synthesis. The chains are stitched after global placement.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - top flip-flops
     - tile chains
   * - ``scan_in[c]`` to ``scan_out[c]``, c = 0 to 7
     - ``core_clk``
     - 1,840 (1,839 in chain 7)
     - both chains of tile 2c + 1, then both of tile 2c
   * - ``scan_in[8]`` to ``scan_out[8]``
     - ``reg_clk``
     - 266
     -

The top's ``core_clk`` flip-flops are cut into eight groups of equal size from west to east, and the
groups go to the chains in the order of their tiles' columns (chains 2 and 3 in the west outer column, 0
and 1, 4 and 5, then 6 and 7). Within a group the flip-flops are stitched in a serpentine over vertical
bands of 6 um. A tile chain holds 1,409 or 1,408 flip-flops, so a ``core_clk`` chain holds about 7,470.
A chain segment never ends on the first stage of a synchronizer (``u_req_sync`` and ``u_ack_sync``), and
the six cleared flip-flops of the reset synchronizers stay out of the chains.

Revision 2 layout
-----------------

Revision 2 (Catshark-MLD specification, section "Revision 2") is laid out by the top's own flow from its
patched RTL, with 1.0's floorplan, pins, scripts and tile (``make rev2`` into ``build/catshark_rev2``). Its
element metadata carries the two layer scales from the element input to the LLR unit, so the top holds
17,189 registers against 1.0's 14,991 at synthesis. Two ECO rounds after routing repair setup as well as
hold, with 10 ps in hand, the first on the sign-off extraction of the routed database and the second on that
of the first round's layout. The first also adds 1,105 spare cells in 85 clusters with a tie cell each
(``flow/top_spares.tcl``), so that a later fix of the top's control logic can be made in metal alone. The
spares stand in the logic column, the band under the SRAM columns, the channels between them and the port
regions, about 1% of the top's own standard cells, and their inputs and clock pins are tied low.

Release 1.1 was made by a functional ECO on 1.0's final database instead, which changed three counters and
the ``ID`` revision in 50 registers' cones and added the same spare cells (run record Revision 2 ECO). The register repair of
revision 2 widens the metadata through every stage from the element input to the LLR unit, which that ECO
can't carry. Its scripts (``flow/eco.mk``, ``flow/eco_top.tcl``, ``flow/top_spares.tcl``) and its sign-off
configuration (``signoff/catshark_eco.toml``) stay in the tree outside the build, and run at commit 618b098.


Derivative catshark_k4
----------------------

``catshark_k4`` is laid out by the same scripts as ``catshark``, which take every size from the masters'
LEF and the netlists (``make k4-tile`` and ``make k4-place`` and the later stages of ``flow/k4.mk``). Its
tile ``catshark_k4_tile`` holds four slices, so the tile and with it the block grow, while the arrangement
of wings, spine, SRAM rows, logic column and pins stays as described above. The figures below are those
of the derivative's first layout of tile and block on the derived netlists (tile at its own synthesis,
block at the top's synthesis with the tile's views).

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - tile cell area
     - tile synthesis at four slices (30,545 cells), every flip-flop replaced by its scan twin (3,749)
     - 4,448.7 um2
   * - tile core area
     - 4,448.7 / 0.68
     - 6,542.2 um2
   * - tile die height
     - (1.5 h - 2.16) (h - 2.16) = 6,542.2 gives h = 67.84 um, rounded to 63 steps of 1.08 um
     - 68.040 um
   * - tile die
     - 1.5 x 68.040 by 68.040
     - 102.060 x 68.040 um (6,944.2 um2)
   * - tile core and utilization
     - die less 1.08 um on every side, 4,448.7 / (99.900 x 65.880)
     - 67.6%
   * - bus edge needed
     - (214 bus pins + 4) x 0.192 um
     - 41.9 um, under the height
   * - column pitch
     - 102.060 + 10 on the 0.108 um grid
     - 112.104 um (channel 10.044 um)
   * - row pitch
     - 68.040 + 10 on the 2.16 um grid
     - 77.760 um (channel 9.720 um)
   * - wing
     - 112.104 + 102.060 by 3 x 77.760 + 68.040
     - 214.164 x 301.320 um
   * - die
     - 301.320 + 2 x 10.800 high, twice that wide
     - 645.840 x 322.920 um (208,557 um2)
   * - spine
     - 645.840 - 2 x (10.044 + 214.164)
     - 197.424 um, placed from x = 224.226 to 421.632 um
   * - logic column
     - spine less the SRAM rows (123.600 um)
     - 73.824 um, placed from x = 294.412 to 368.182 um
   * - spine utilization
     - (10,841 um2 of scan netlist + 588 um2 of hold buffers) / 46,748 um2 free
     - 24.4%

Both outlines lie within the specification's goals (7,000 um2 for the tile, 211,700 um2 for the block). The
spine keeps the width of ``catshark``'s SRAM rows, so the logic column and the free room grow by the wings'
extra height and the wider die. The farthest tile's bus pins then lie further from the logic column than in
``catshark``, which the bus plan below takes up.

Bus plan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each wing's operand and result buses pass a register stage (Catshark-MLD specification, section "Derivative
catshark_k4"), so each leg of a bus path is about half the way between a tile's bus pins and the issue and
collect registers. The stage registers are held by exclusive placement regions in the channel between the
wing and the spine, 7.866 um wide within the halos, and the channel's soft blockage is taken off
(``flow/top_stages.tcl``):

.. list-table::
   :header-rows: 1

   * - registers
     - height of the region
     - why
   * - a row's result, valid and ready registers (168 a row and wing)
     - 30 um, centred halfway between the row's bus pins and the middle of the band under the SRAM rows
     - collect stands in the band and the logic column, so the two legs are about equal
   * - each of the two copies of the operand data registers (130 a copy and wing)
     - 16 um at the middle of the two rows that the copy feeds
     - each register feeds one pin on four tiles, so the middle bounds the farthest pin

The regions are stacked from the south, each centred on its aim where its neighbours leave room. The element head registers (``u_feed.u_elem_input.head_cinit_*``) are held in a region under
the element pins. The bus nets route on the layers that the router chooses; over a tile only M6 and M7 are
free. Holding all 1,604 nets at the tiles' bus pins to M6 and M7 made the placement's estimate faster but
overloaded those layers, which also carry the grid, and the detailed router then met 270,410 shorts on M7
at its first pass. Several placements were tried on the way (record Derivative top placement): with the stage
registers free, global placement left them near the logic column, 295 to 385 um from tile 7 and tile 15, and
with them held in the band under the SRAM rows they stood 300 um from tile 7. In both, the repair strung
buffers along the SRAM pin channels, and the bus paths missed by up to 166 ps. With the channel regions and
the operand copies, no bus path is among the failing ends at placement or at the trial global route.

The repair, not the plan, places the repeaters. The derivative's placement (run 8 of the record) added
21,511 repair cells to the 68,184 cells of its synthesized top, against 28,683 on ``catshark``'s 66,203 at
its placement (31,378 in its final layout). The wire's delay per um with the repair's buffers is still to be measured on the routed
block.
