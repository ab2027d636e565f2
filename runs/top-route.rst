Top routing
===========

The top was routed from its clock-tree database (``make top-route``): global routing on M2 to M7,
setup and hold repair on the global routes (SLVT again only for failing paths), a second global route,
detailed routing, then fill in both Vt flavours. Detailed routing starts only if setup on the global
routes is no worse than -25 ps and global routing left no overflow. The routed timing is read on
wires extracted with the platform's RC rules, at SS for setup and FF for hold. The GDS is merged in
KLayout from the routed DEF, the cells' layouts and the tile's GDS (``make top-gds``).

.. image:: top-route.png
   :alt: routed top: the two wings of tiles, the spine with its SRAM rows and the logic column,
         covered by the top's wiring up to M7

Run 1: spacing at the SRAM rows
-------------------------------

The first route (on placement run 4 and clock-tree run 4) met timing on the global routes and left
five violations after detailed routing:

::

   [INFO DRT-0199]   Number of violations = 5.
   violation type: Metal Spacing
           srcs: net:_015184_ inst:u_feed.u_chan_store.u_chan_ram_4.u_ram
           bbox = (207.1000, 175.7280) - (207.1240, 175.7760) on Layer M4

All five lie where the two rows of channel SRAMs abutted. Net ``_015184_`` is ``rd_out[0]`` of
``u_chan_ram_0``, the lowest pin of the north SRAM, which sat 0.024 um from the obstruction of
``u_chan_ram_4`` below it; the same held for the other four columns. No wire can mend this, so the
floorplan now leaves two M4 pitches (0.096 um) between the rows (Catshark-MLD floorplan, section
SRAMs), and the top was placed again (placement run 5 in the record Top placement).

Run 2: the fifth placement
--------------------------

The second route met setup and hold on the global routes and left no violation:

::

   [INFO GRT-9011] Tightest area (307.8, 179.0) (310.1, 181.3) um: 119% of what detailed routing can fill; 0.4% of the die is above 100%.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1179534 um.
   worst slack max 2.9
   worst slack min 2.1

In its first pass the stage's final reports read the global-route estimates again, because
``extract_parasitics`` keeps the extraction from the timer unless it is given ``-for_timing``. The
reports are now written from the extraction, and the figures below are those.

Run 3: hold margin
------------------

The sign-off command's timing on run 2 met setup at every corner (+13.5 ps) and missed hold on one
end, by 3.4 ps at TT and 2.1 ps at FF:

::

   fail hold/func/FF: -0.002135 ns (at least 0), scan_in[1] to u_back_end.u_reorder_buffer.llr_data[31]$_DFF_P_/SI

The register stands behind the reorder buffer's clock gate and is clocked later than the reference
register of the port budget. Hold had lost 5 ps from the global routes to the flow's extraction and
another 4 ps to sign-off's, so hold on the global routes is now repaired to a margin of 12 ps, not
5 ps. Run 3 is run 2 with that margin.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1, global route
     - run 2, global route
     - run 2, routed
     - run 3, global route
     - run 3, routed
   * - WNS, SS
     - +2.9 ps
     - +3.9 ps
     - +2.9 ps
     - +5.8 ps
     - +0.3 ps
   * - TNS
     - 0
     - 0
     - 0
     - 0
     - 0
   * - worst hold, FF
     - +6.6 ps
     - +7.2 ps
     - +2.1 ps
     - +7.4 ps
     - +3.1 ps
   * - overflow
     - none
     - none
     -
     - none
     -
   * - router violations
     -
     -
     - 0 (run 1: 5)
     -
     - 0
   * - hold buffers added in the stage
     - 5,026
     - 5,575
     -
     - 6,536
     -
   * - cell area (with the macros)
     - 102,215 um2 (72%)
     - 101,906 um2 (71%)
     -
     - 101,998 um2 (71%)
     -
   * - SLVT share
     - 0.2%
     - 0.3%
     -
     - 0.3%
     -

Routed figures are on the flow's extraction. The repair reached +7.4 ps of hold on the global
routes, not the 12 ps asked, and the routed design kept +3.1 ps.

Clock latency after routing
---------------------------

Midway latencies at SS on the extracted wires of run 3 (``route_groups.txt``), against the tree of
clock-tree run 5 on estimated wires:

.. list-table::
   :header-rows: 1

   * - sinks
     - after the clock tree
     - routed
   * - spine flip-flops (14,721)
     - 598 to 615 ps
     - 513 to 541 ps
   * - registers of the core ports (999)
     - 602 to 613 ps
     - 527 to 541 ps
   * - registers of the chain ports (167)
     - 340 to 343 ps
     - 287 to 292 ps
   * - tile clock pins
     - 429 to 440 ps
     - 347 to 365 ps
   * - SRAM clock pins
     - 541 to 580 ps
     - 462 to 482 ps

The routed tree is 77 ps faster than the estimate on M5, and it stayed balanced. The registers of the
core ports lie within 14 ps of each other and within 13 ps of the flip-flops' mean (528 ps), those
of the chain ports within 5 ps. With the views' clock tree latency of 164 to 196 ps (slow, midway)
the tiles' flip-flops arrive between 511 and 561 ps, so all flip-flops of the flat design lie within
about 50 ps. The latest late arrival at any flip-flop, derates and the tiles' own trees included, is
580 ps (``report_clock_latency -include_internal_latency``). The SRAM clock pins lead the flip-flops'
mean by 46 to 66 ps. At FF the spine's flip-flops spread over 17 ps.

Sign-off on run 3
-----------------

The sign-off command's timing and layout checks (``signoff run signoff/catshark.toml --only
timing,layout``) were run on run 3, with the tile timed by its clock-tree views as the sign-off file
names them. Every check passed its own items except one hold end:

::

   OPEN  slack        37 of 39 items passed, 500 s
           fail hold/func/FF: -0.00048 ns (at least 0), scan_in[3] to u_front_end.u_order_a.q_imag[4]$_DFFE_PP_/SI
   figures: ... setup_slack_ns=0.013408 hold_slack_ns=-0.00048 ...
   SIGNOFF FAIL catshark (not signed off): 4 passed; failed: macros, grid, routing, antenna, power, ir,
     corners, parasitics, clocks, electrical; open: slack

The ten failed checks fail only because signoff/pending still listed them as failing; their rows are
removed. The same end in the shift mode misses by the same 0.5 ps. On run 2 the command had missed
hold by 3.4 ps on ``scan_in[1]``, as above.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - run 2
     - run 3
   * - setup slack
     - +13.5 ps
     - +13.4 ps
   * - hold slack
     - -3.4 ps (TT), -2.1 ps (FF)
     - -0.5 ps (FF)
   * - clock latency
     - 538 ps
     - 538 ps
   * - clock skew
     - 24.3 ps
     - 24.5 ps
   * - port register skew
     - 11.3 ps
     - 12.0 ps
   * - clock slew
     - 23.6 ps
     - 23.4 ps
   * - static drop (limit 2%)
     - 1.36%
     - 1.36%
   * - power
     - 127.8 mW
     - 127.8 mW
   * - router violations
     - 0
     - 0

Both remaining misses are scan inputs (minimum input delay 0, read against the mean) into the first
flip-flop of a chain behind a clock gate. The next run needs more hold on the ``scan_in`` paths than
the flow's extraction shows, for example a delay cell behind each ``scan_in`` port buffer; it was not
made in this series.

Run 4: the last RTL changes and the ECO stage
---------------------------------------------

Run 4 is the whole top flow again (``make top-route top-gds``), from synthesis of the RTL with the front
end's AND-OR operand selects, the reorder buffer's explicit queue compares and the element input's
side-by-side c_init lookup, and with the tiles timed by views written from the tile's sign-off extraction.
A first pass without the element input's change missed setup by 39.4 ps on the global routes, from
``elem_valid`` to ``u_feed.u_elem_input.head_cinit_0[*]`` (logic 118 ps, buffers 132 ps), and stopped
before detailed routing; the change brought that path within the clock.

Routing now writes ``route.odb``. The sign-off command extracts it (``signoff run signoff/catshark.toml
-D stage=route --only parasitics``), and the ECO stage (``flow/top_eco.tcl``) reads that extraction at SS
and FF, repairs hold to a 3 ps margin, places only the new and resized cells with the rest locked,
destroys the wires of every net whose cells were added, resized or moved, routes those nets again, fills
and writes ``final.odb``.

::

   [INFO RSZ-0033] No hold violations found.
   [INFO RSZ-9495] 349 endpoints meet hold too narrowly for coupling and variation. They are padded ...
   [INFO RSZ-0032] Inserted 238 hold buffers.
   ECO: 238 cells added, 594 nets routed again
   [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - clock tree
     - global route
     - routed (flow's extraction)
     - ECO, before (sign-off extraction)
     - ECO, after (flow's extraction)
   * - WNS, SS
     - +12.1 ps
     - -32.9 ps
     - +0.1 ps
     - +2.9 ps
     - +9.08 ps
     - +3.72 ps
   * - worst hold
     - -8.4 ps (no tree)
     - +2.5 ps
     - +8.4 ps
     - +6.6 ps
     - +7.19 ps
     - +10.39 ps
   * - router violations
     -
     -
     -
     - 0
     -
     - 0
   * - hold buffers added
     -
     - 6,526
     - 7,665
     -
     -
     - 238
   * - cell area (with the macros)
     -
     -
     -
     - 102,386 um2 (72%)
     -
     - 102,406 um2 (72%)

The clock-tree stage's figure is before the routing stage's repair on global routes. Global routing
left no overflow (tightest area 116% of what detailed routing can fill, 0.4% of the die above 100%).
SLVT takes 0.3% of the cells.

Not covered
-----------

The flow's figures are its own extraction on one set of RC rules, without coupling. The sign-off
command's deck checks (drc, lvs) and its function, equivalence and structure checks were not run on
the routed top, and sign-off timed the tiles by their clock-tree views, not by the routed views that
the flow used. The SRAMs have no layout in the platform,
so their cells stay empty in the GDS. All runs used the working tree on top of commit db910a0.

Run 5: the 1.5:1 tile, the block at 540 x 270 um, scan enable timed
-------------------------------------------------------------------

The block's outline was derived again from the 81.000 x 54.000 um tile (floorplan log):

::

   tile 81.000 x 54.000 um, channels 10.044 and 10.800 um, die 540.000 x 270.000 um
   spine 175.824 um wide, logic column 52.224 um, logic 10997 um2 and hold buffers 588 um2 (1612 pins) in 30561 um2 free, 37.9%

The die is 145,800 um2, under the 146,400 um2 goal. ``scan_en`` is now timed in layout with shift mode's
budget under a bound (specification, section "Clocks and resets"), so the repair builds and hold-repairs
its network to the tiles and the top's flip-flops. The tiles are those of the tile's run on the 1.5:1
outline, timed by views written from its sign-off extraction. The whole flow took about 15 minutes on 4
threads, the ECO's sign-off extraction of the routed database included.

.. list-table::
   :header-rows: 1

   * - figure
     - placed (trial global route)
     - clock tree
     - routed (global routes)
     - ECO, before (sign-off extraction)
     - ECO, after
   * - WNS, SS
     - +13.0 ps (-9.1 ps on one path)
     - +1.0 ps
     - +7.9 ps
     - +14.81 ps
     - +7.94 ps
   * - worst hold, FF
     -
     - +5.0 ps
     - +3.5 ps
     - +4.77 ps
     - +9.28 ps
   * - hold buffers added
     - 28
     - 7,473
     - 6,842
     -
     - 404
   * - router violations
     -
     -
     - 0
     -
     - 0
   * - cell area (with the macros)
     - 100,740 um2 (71%)
     - 101,456 um2 (71%)
     - 102,335 um2 (72%)
     -
     - 102,366 um2 (72%)
   * - SLVT share
     - 0.2%
     - 0.5%
     - 0.4%
     -
     - 0.4%

The one path that missed on the trial global route after placement (``u_back_end.u_collect.valid_seen[3]``
to ``beat_data[28]``, 160 um of wire with 11 buffers) was met by the repair after the clock tree. The ECO
repaired hold on the sign-off extraction of the routed database, added 404 buffers and routed 917 nets again
to 0 violations:

::

   [INFO RSZ-0032] Inserted 404 hold buffers.
   ECO: 404 cells added, 917 nets routed again
   [INFO DRT-0199]   Number of violations = 0.

Wire length is 1,190,381 um. The picture at the head of this record is this run's routed top.
