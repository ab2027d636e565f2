Runs
====

Figures are at the slow corner (SS) with 5% OCV and 20.34 ps of setup uncertainty, on estimated
wires; hold is at the fast corner (FF). All runs use the working tree on top of commit f40c07c.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - first synthesis, 4 slices
     - tile
     - synthesis
     - -1 ps (estimate)
     - 
     - 
     - 
     - 
     - 3,955 um2, 29,132 cells
     - tile-sizing
   * - first synthesis, 2 slices
     - tile
     - synthesis
     - -4 ps (estimate)
     - 
     - 
     - 
     - 
     - 2,442 um2, 17,840 cells
     - tile-sizing
   * - flow settings, 2 slices
     - tile
     - synthesis
     - +1 ps (estimate)
     - 
     - 
     - 
     - 
     - 2,540 um2, 18,574 cells
     - tile-sizing
   * - SLVT free
     - tile
     - placement
     - +26.4 ps
     - 0
     - 
     - 
     - 
     - SLVT 30.6%
     - tile-placement
   * - SLVT for failing paths only
     - tile
     - placement
     - +8.1 ps
     - 0
     - 
     - 
     - 
     - 2,949 um2 (71%), SLVT 0.3%
     - tile-placement
   * - port buffers, array names
     - tile
     - placement
     - +2.3 ps
     - 0
     - 
     - 
     - 
     - 18,403 cells synthesized, die 80.136 x 54.540 um
     - tile-signoff
   * - clock tree
     - tile
     - clock tree
     - +12.1 ps
     - 0
     - +6.6 ps
     - 
     - 
     - 3,071 um2 (74%), SLVT 0.3%
     - tile-clock-tree
   * - routed
     - tile
     - detailed route
     - +8.4 ps
     - 0
     - +7.7 ps
     - none reported
     - 0
     - 3,090 um2 (75%), SLVT 0.3%
     - tile-route
   * - sign-off, second run
     - tile
     - routed, GDS
     - +14.8 ps
     - 0
     - +7.7 ps
     - 
     - 0 (deck)
     - 3,062 um2 of cells, die 4,371 um2
     - tile-signoff
   * - first floorplan of the top
     - top
     - placement
     - -593 ps
     - -4,910 ns
     - 
     - 
     - 
     - 101,341 um2 (79% of the core, macros included)
     - layout-scan-pins
   * - top placement, run 1
     - top
     - placement
     - -826 ps
     - -41,760 ps
     - 
     - 
     - 
     - 100,613 um2 (70% of the core, macros included)
     - top-placement
   * - top placement, run 2
     - top
     - placement and trial route
     - +12.4 ps (route -70.6 ps)
     - 0 (route -2,118 ps)
     - -8.3 ps (ideal clocks)
     - none
     - 
     - 101,509 um2 (71%)
     - top-placement
   * - top placement, trial of SRAM pairs
     - top
     - placement and trial route
     - +16.2 ps (route -35.1 ps)
     - 0 (route -77 ps)
     - -8.4 ps (ideal clocks)
     - none
     - 
     - 100,856 um2 (71%)
     - top-placement
   * - top placement, run 3
     - top
     - placement and trial route
     - +14.1 ps (route +9.6 ps)
     - 0 (route 0)
     - -8.3 ps (ideal clocks)
     - none
     - 
     - 100,454 um2 (70%), SLVT 0.5%
     - top-placement
   * - top placement, run 4
     - top
     - placement and trial route
     - +17.5 ps (route +10.5 ps)
     - 0 (route 0)
     - -8.3 ps (ideal clocks)
     - none
     - 
     - 100,545 um2 (70%), SLVT 0.2%
     - top-placement
   * - equivalence with the RTL
     - tile, top
     - routed (tile), synthesis (top)
     - 
     - 
     - 
     - 
     - 
     - 18,403 cells (tile), 64,499 (top)
     - tile-equivalence
   * - top placement, run 5 (SRAM rows apart)
     - top
     - placement and trial route
     - +18.6 ps (route +4.7 ps)
     - 0 (route 0)
     - -8.4 ps (ideal clocks)
     - none
     - 
     - 100,448 um2 (70%), SLVT 0.3%
     - top-placement
   * - top clock tree, run 1 (SRAMs on tree nets)
     - top
     - clock tree
     - -60.9 ps
     - -2,333 ps
     - -0.1 ps
     - 
     - 
     - SLVT 20.9%
     - top-clock-tree
   * - top clock tree, run 2 (a buffer for each SRAM)
     - top
     - clock tree
     - -55.2 ps
     - -6,561 ps
     - +1.9 ps
     - 
     - 
     - 101,292 um2 (71%), SLVT 0.2%
     - top-clock-tree
   * - top clock tree, run 3 (speed over area)
     - top
     - clock tree
     - -41.5 ps
     - -1,710 ps
     - +4.9 ps
     - 
     - 
     - 101,329 um2 (71%), SLVT 0.2%
     - top-clock-tree
   * - top clock tree, run 4 (scan outputs on M6, M7)
     - top
     - clock tree
     - -20.8 ps
     - -64 ps
     - +5.0 ps
     - 
     - 
     - 101,527 um2 (71%), SLVT 0.2%
     - top-clock-tree
   * - top routing, run 1
     - top
     - detailed route
     - +2.9 ps (global route)
     - 0 (global route)
     - +6.6 ps (global route)
     - none
     - 5
     - 102,215 um2 (72%), SLVT 0.2%
     - top-route
   * - top clock tree, run 5
     - top
     - clock tree
     - -29.4 ps
     - -1,166 ps
     - +1.7 ps
     - 
     - 
     - 101,159 um2 (71%), SLVT 0.3%
     - top-clock-tree
   * - top routing, run 2
     - top
     - detailed route, GDS
     - +2.9 ps (extracted)
     - 0
     - +2.1 ps (extracted; sign-off -3.4 ps)
     - none
     - 0
     - 101,906 um2 (71%), SLVT 0.3%
     - top-route
   * - timing checks, first run
     - tile and flat top
     - tile and top routed, extracted by sign-off
     - tile +14.8 ps; flat top +13.5 ps
     - 0
     - tile +7.7 ps; flat top -8.4 ps (SS), -8.1 ps (FF)
     - 
     - 
     - tile views beyond 10 ps of the netlist: 466 arcs (SS), 366 (TT), 106 (FF)
     - timing-checks
   * - top routing, run 3 (hold margin 12 ps)
     - top
     - detailed route, GDS, sign-off timing and layout
     - +0.3 ps (extracted; sign-off +13.4 ps)
     - 0
     - +3.1 ps (extracted; sign-off -0.5 ps)
     - none
     - 0
     - 101,998 um2 (71%), SLVT 0.3%
     - top-route
   * - tile sign-off, third run (whole, recorded)
     - tile
     - routed, GDS, every sign-off check
     - +14.8 ps
     - 0
     - +7.7 ps
     - 
     - 0 (deck)
     - SIGNOFF PASS; 11.2 mW at TT on the top's workload
     - tile-signoff
   * - top routing, run 4, and hold ECO
     - top
     - detailed route, ECO, GDS
     - +2.9 ps routed, +3.7 ps after the ECO (extracted)
     - 0
     - +6.6 ps routed, +10.4 ps after the ECO (extracted; sign-off extraction +7.2 ps before it)
     - none
     - 0
     - 102,406 um2 (72%), SLVT 0.3%; 238 hold buffers in the ECO
     - top-route
   * - top sign-off, first whole run
     - top
     - routed, patched, GDS, every sign-off check
     - +13.6 ps
     - 0
     - +10.1 ps (FF)
     - 
     - 0 (deck, 308 of 1,540 windows)
     - SIGNOFF FAIL: gatesim (tile assertions from random starts), equiv and rtl (tiles' scan inputs, credit counter names), levels (tile RTL changed)
     - top-signoff
   * - top sign-off, second whole run
     - top
     - routed, patched, GDS, every sign-off check
     - +13.6 ps
     - 0
     - +10.1 ps (FF)
     - 
     - 0 (deck, 308 of 1,540 windows)
     - SIGNOFF PASS, 29 checks; 307.3 mW at TT
     - top-signoff
   * - timing checks, second run
     - tile and flat top
     - tile and top routed, extracted by sign-off
     - flat top +13.6 ps
     - 0
     - flat top +7.7 ps (FF)
     - 
     - 
     - tile views within 5.6 ps of the netlist at SS, TT and FF
     - timing-checks-2
   * - tile route on the 1.5:1 outline
     - tile
     - 81.000 x 54.000 um, scan enable timed, hold margin 10 ps
     - +7.1 ps
     - 0
     - +8.4 ps (FF)
     - 0
     - 0 (router)
     - 3,023 um2 (74%), 20,348 cells
     - tile-route
   * - tile sign-off, fourth whole run
     - tile
     - routed, GDS, every sign-off check with the outline goal
     - +14.2 ps
     - 0
     - +9.0 ps (FF)
     -
     - 0 (deck, 36 of 54 windows; seeds 2 to 6 brought all 54)
     - SIGNOFF PASS, 27 checks; 11.0 mW at TT; die 4,374 um2
     - tile-signoff
   * - top route run 5 and its ECO
     - top
     - 540 x 270 um, scan enable timed, 404 hold buffers in the ECO
     - +7.9 ps
     - 0
     - +9.28 ps (FF, after the ECO)
     - 0
     - 0 (router)
     - 102,366 um2 with the macros (72%)
     - top-route
   * - top sign-off, third whole run
     - top
     - routed, patched, GDS, every sign-off check with the outline goal
     - +14.1 ps
     - 0
     - +8.5 ps (FF)
     -
     - 0 (deck, 292 of 1,458 windows)
     - SIGNOFF PASS, 29 checks; 303.9 mW at TT; die 145,800 um2
     - top-signoff
   * - timing checks, third run
     - tile and flat top
     - tile and top routed, extracted by sign-off
     - flat top +12.68 ps
     - 0
     - flat top +8.49 ps (FF)
     -
     -
     - tile and block views within 10 ps at SS, TT and FF; chain hop and abutment pass
     - timing-checks-3

   * - deck windows over seeds 2 to 31
     - tile and top
     - sign-off drc check with other seeds
     -
     -
     -
     -
     - 0 in every run; tile 54 of 54 windows, top 1,056 of 1,458 (seeds 2 to 15, 17, 18 and 20 to 31)
     -
     - drc-windows

   * - release 1.0 from a clean checkout
     - tile and top
     - ``make signoff`` to its end (same final DEFs), then ``--release`` at both levels
     - +14.2 / +14.1 ps
     - 0
     - +9.0 / +8.5 ps (FF)
     -
     - 0 (deck samples)
     - SIGNOFF PASS with the release bars, tile 28 and top 30 checks; top mutants 28 of 30
     - release

   * - deck across the seam
     - top
     - the flow's KLayout deck on a pair's 6 um seam strip and on its halves
     -
     -
     -
     -
     - no marker across the seam (35,484 markers, all of the halves alone)
     -
     - seam-deck

   * - revision 2 ECO
     - top
     - ECO on 1.0's final database: 243 cone cells and 1,190 spares and ties added, 177 gates removed,
       457 nets routed again
     - +14.5 ps (sign-off)
     - 0
     - +8.5 ps (FF)
     -
     - 0 router violations; deck 0 (samples)
     - 112,096 placed cells; frozen check PASS, 0 moved; 29 of 30 checks on the first whole run (gatesim
       from one random start), then PASS
     - eco

   * - release 1.1 from a clean checkout
     - top
     - 1.0's layouts, the tile's sign-off, ``make eco`` (same final DEF), ``--release`` on the ECO configuration
     - +14.5 ps
     - 0
     - +8.5 ps (FF)
     -
     - 0 (deck samples)
     - SIGNOFF PASS with the release bars, 31 checks; own checks pass on that build
     - release

   * - deck on the ECO layout, seeds 2 to 8
     - top
     - ``--only drc --seed N`` on the ECO layout
     -
     -
     -
     -
     - 0 in every run; 193 of the 205 windows that the ECO changed, 655 of 1,458 in all
     -
     - drc-windows
   * - derivative tile, 4 slices
     - ``catshark_k4_tile``
     - routed, whole sign-off run
     - +12.6 ps
     - 0
     - +9.7 ps
     -
     - 0
     - 6,944.2 um2, 30,545 cells at synthesis
     - k4-tile-signoff
   * - derivative top, placement run 8
     - ``catshark_k4``
     - placed
     - -24.2 ps
     - -95 ps
     -
     - 0.3% of the die above capacity (trial route)
     -
     - 208,557 um2, 21,511 repair cells
     - k4-top-placement
   * - derivative top, route and ECO
     - ``catshark_k4``
     - routed, two ECO rounds
     - +6.4 ps (router's extraction); sign-off slack check passed
     -
     - +2.2 ps
     -
     - 0
     - 208,557 um2
     - k4-top-route

   * - revision 2 layout, run 1 (lookups by the port tags)
     - top
     - placement, tree
     - -36.4 ps placed, -87.6 ps after the tree
     - -1,701 ps placed, -5,283 ps after the tree
     - -8.3 ps (ideal clocks), +1.4 ps after the tree
     - 14 tracks (trial route)
     -
     - 101,898 um2 (72%), 71,849 cells at synthesis
     - rev2-layout
   * - revision 2 layout, run 2 (bus registers in channel regions)
     - top
     - placement
     - -57.5 ps
     - -16,512 ps
     - -0.1 ps (ideal clocks)
     -
     -
     -
     - rev2-layout
   * - revision 2 layout, run 3 (lookups on the edge after acceptance)
     - top
     - routed, ECO with spares and the port buffer, GDS
     - -3.5 ps routed, +3.46 ps on sign-off's extraction before the ECO, -0.25 ps after it (router)
     - -12.5 ps routed
     - +8.78 ps after the ECO (router)
     - 5 tracks at global route
     - 0
     - 104,274 um2 (73%), 72,537 cells at synthesis, 1,105 spares
     - rev2-layout
   * - revision 2 sign-off, one-round layout
     - top
     - whole sign-off run, with the port buffer
     - -1.07 ps (one end, sign-off)
     - -1.07 ps
     - passed
     -
     -
     - SIGNOFF FAIL: slack 38 of 39 (the other 24 groups that reported passed; stopped before mutants, deck, levels, goals)
     - rev2-layout
   * - revision 2, second ECO round
     - top
     - ECO on the one-round layout's sign-off extraction, slack and electrical groups
     - +9.62 ps (sign-off)
     - 0
     - +8.51 ps (FF)
     -
     - 0 router violations
     - 65 resized, 41 hold buffers, 321 nets routed again
     - rev2-layout
   * - revision 2 sign-off, two-round layout (``make rev2``)
     - top
     - whole sign-off run with ``--record``
     - +9.62 ps
     - 0
     - +8.51 ps (FF)
     -
     - 0 (deck, 3 of 3)
     - SIGNOFF PASS, 29 checks; 308.7 mW at TT
     - rev2-layout
   * - derivative top with the register repair
     - ``catshark_k4``
     - routed, two ECO rounds, GDS
     - -23.5 ps placed, -2.0 ps at global route, +2.03 ps after the ECO (router), +8.32 ps before it (sign-off
       extraction)
     - -84.9 ps placed
     - +9.89 ps after the ECO (router)
     -
     - 0
     - 208,557 um2
     - k4-top-route
   * - derivative top sign-off with the register repair
     - ``catshark_k4``
     - whole sign-off run with ``--record``
     - +10.9 ps
     - 0
     - +8.9 ps (FF)
     -
     - 0 (deck, 3 of 3)
     - SIGNOFF PASS, 29 checks; 424.2 mW at TT
     - k4-top-route
The top's placement runs use the working tree on top of commit 41e4886.
The equivalence runs use the working tree on top of commit 1289afa.
The top's fifth placement, clock tree and routing runs use the working tree on top of commit db910a0.
The timing checks use the working tree on top of commit 1289afa.
The tile's third sign-off run uses the files of commit a4e6850.
The top's fourth routing run and its ECO use the working tree of commit 9414db4 with the flow of commit 2897e1e.
The top's whole sign-off runs use the files of commits 189ebad (first) and 3deb3e3 (second).
The runs on the 1.5:1 outline use the files of commit bd9cf7b (layouts and both sign-off runs, the
top's with the functional constraints of commit cf67ec7, whose change is in the views' session only);
the third timing checks use commits bd9cf7b to ad05d14.
The release runs use a clean clone of commit 37e2747 (the earlier ones, and the CI run, of commit ce42c02).
The revision 2 runs use the files of commits c5e07f0 to e644dc7, and release 1.1's a clean clone of commit
1c7b7d7 (the earlier attempts, of e644dc7).
Revision 2's layout runs use the files of commits 84c750c to 14198b1 (run 3, its route and its ECOs; the ECO
with the port buffer the flow of commit ffc8a32). Its two-round layout and whole sign-off run use the files of commit
ffe3af9. The derivative top with the register repair uses the
files of commit 84c750c.
The derivative's runs use the files of commits 9176bcd to 1fc234f: the tile's sign-off run those of e87ed17,
the top's placement trials those of a7b657e to 185dd3e, its route, ECO and sign-off run the flow of 1fc234f
(records Derivative tile sign-off, Derivative clock tree, Derivative top placement, Derivative top clock tree
and routing).
