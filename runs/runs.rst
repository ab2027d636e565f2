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

The top's placement runs use the working tree on top of commit 41e4886.
The equivalence runs use the working tree on top of commit 1289afa.
