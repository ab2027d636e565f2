Derivative top placement
========================

The derivative's top was placed with release 1.0's scripts on the derivative's outline, 645.840 x 322.920 um,
with the tile's views of its tree stage. Each run below is ``flow/top_place.tcl`` on the same floorplan,
judged by the stage's own reports at SS on the placement's estimated wires (``place_slack.txt``,
``place_failing.tsv``) and by the trial global route at its end (``place_route_slack.txt``).

The first placement, on commit a7b657e and without the spine stage, missed on the spine-to-tile buses:

::

   u_tile_7/op_data      u_back_end.u_issue.op_data_west[95]   -31.3 ps   413.6 um apart, 501.1 um of wire
   u_back_end.u_collect.g_capture[4].beat   u_tile_4/core_clk  -22.1 ps   391.6 um apart, 400.0 um of wire

and on ``elem_valid`` into ``u_feed.u_elem_input.head_cinit_*`` (-49.1 ps). The derivative's RTL then gained
the wing stages (Catshark-MLD specification, section "Derivative catshark_k4"), and the runs that followed are
on that netlist.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS / TNS, placement (ps)
     - trial global route (ps)
     - worst bus path
   * - 0
     - no stage (commit a7b657e)
     - -49.1 / -5,567
     - -37.1 / -3,970
     - -31.3, operand to tile 7
   * - 1
     - stages placed freely, the element input held under its pins
     - -86.4 / -29,056
     - not read
     - -86.4, result of tile 7, 304 um
   * - 2
     - stage registers moved to the middle of their paths after global placement
     - -100.1 / -18,645
     - not read
     - -100.1, operand to tile 7, 777 um of wire over 252 um
   * - 3
     - as 2, the nets of the moved registers on M6 and M7
     - -217.3 / -27,613
     - not read
     - -217.3, result of tile 4
   * - 4
     - stages held in the band under the SRAM rows
     - -165.8 / -25,997
     - not read
     - -165.8, operand to tile 6
   * - 5
     - as 4, the nets at the tiles' bus pins on M6 and M7
     - -57.2 / -8,293
     - -129.5 / -30,252
     - -29.2, result of tile 15; -129.5 at the trial route
   * - 6
     - stages held in the channels between the wings and the spine, by row, the channel blockages taken off
     - -34.5 / -3,347
     - -30.5 / -1,612
     - none among the failing ends
   * - 7
     - as 6, with two copies of each wing's operand registers, each between the two rows it feeds, and the
       element head registers under the element pins
     - -23.6 / -119
     - -6.4 / -16
     - none among the failing ends
   * - 8
     - as 7, the bus nets no longer held to M6 and M7
     - -24.2 / -95
     - -9.2 / -10
     - none among the failing ends

In run 1 the region under the element pins made the element input's own paths worse (-75.4 ps from
``elem_carrier``), and it was taken out. In runs 2 and 3 the moved registers were legalized up to 70 um from
their points, since the channel rows under the soft blockage were full of other logic, and the repair followed
them with chains of buffers along the SRAM pin channels (one result path of tile 4 ran from y = 63 to 315 um and
back). Runs 4 and 5 kept the stages legal but too far from the corner tiles. Run 6 keeps the channels for the
stages alone; a tile row's registers stand halfway between the row and the band where collect stands.

Run 6 (commit e3c7835) failed on the element input from
``elem_valid`` (-34.5 ps, 218 um from the pin, 181 ps of logic), the front end's multiplier stages (-28.4 ps,
logic of 505 to 575 ps on 15 to 25 um), ``scan_out[1]`` from the tail of tile 2 (-23.6 ps, 174 um) and the
derivative's new collect path into ``ready_returning`` (-22.8 ps at the trial route, 464 ps of logic). In
``catshark`` the first three kinds were closed by the tree stage's repair and by the scan tails' M6 and M7
routing. The placement added 20,640 repair cells; its trial global route has 0.3% of the die above the
router's capacity, at the north end of the west channel (226.9, 201.8 um).

Run 7 took the operand registers' farthest tile from 212 to 240 um down to about 160 um, after the tree
stage of run 6 had left the operand paths into the corner tiles at -41.3 ps on global routes (record
Derivative top clock tree and routing), and the element head registers from 218 um to about 40 um of their
pins. Run 8 is the derivative's placement (commit 185dd3e); its remaining failing ends are ``scan_out[3]``
from the tail of tile 6 (-24.2 ps) and the element input's head registers from ``elem_valid`` (-5 ps).
