Tile routing
============

The tile was routed on M2 to M5 from its clock-tree database: global routing, setup and hold
repair on global routes (SLVT again only for failing paths), a second global route, detailed
routing, then fill in both Vt flavours. The first attempt stopped at fill:

::

   [ERROR DPL-0050] No fillers found for SLVTN.

because only LVT fillers were named, and the few SLVT cells need fillers of their own implant beside
them. With both flavours named the run completed.

::

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 84350 um.
   [INFO RSZ-0032] Inserted 201 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - after the clock tree (estimated wires)
     - routed (extracted with the platform's RC rules)
   * - WNS, SS
     - +12.1 ps
     - +8.4 ps
   * - TNS
     - 0
     - 0
   * - worst hold, FF
     - +6.6 ps
     - +7.7 ps
   * - router DRC markers
     - 
     - 0
   * - cell area
     - 3,071 um2 (74%)
     - 3,090 um2 (75%)
   * - SLVT share
     - 0.3%
     - 0.3%

The GDS is merged from the routed DEF and the cells' layouts in KLayout. These are the flow's own
figures; sign-off extracts and times again on its own, and its run is recorded separately.

Run on the 1.5:1 outline with scan enable timed
-----------------------------------------------

The tile's die is now derived at 1.5:1 on the row and site grids, 81.000 x 54.000 um with the four-row
margin, which puts the scan netlist at 67.9% of the core (floorplan log):

::

   cell area 2775.6 um2, core 78.840 x 51.840 um (67.9%), die 81.000 x 54.000 um

The layout also times ``scan_en`` now, with shift mode's budget against the functional clock. The first
try gave it a negative input delay in place of the bound, and the timer then took that delay as the
earliest arrival as well: 2,819 ends read hold misses of about 3.2 ns and hold repair stopped on them.

::

   [WARNING RSZ-9497] 2819 endpoints miss hold by more than 200 buffers give, such as u_minimum_gate.u_icg/SE. They are left; look at their constraints.

The input delays are now those of shift mode (1000 ps and 0 ps) under a ``set_max_delay`` of 4850 ps from
the pin, and that run is the one recorded here. Hold repair keeps 10 ps instead of 5 ps, since the tile's
ends gave the flat netlist its worst hold (+7.7 ps at FF) in the last top sign-off. Figures of the flow
(``make tile-route``, estimated wires after the clock tree, global routes in the routed column):

.. list-table::
   :header-rows: 1

   * - figure
     - previous run (80.136 x 54.540 um)
     - after the clock tree
     - routed
   * - WNS, SS
     - +8.4 ps
     - +11.0 ps
     - +7.1 ps
   * - worst hold, FF
     - +7.7 ps
     - +10.0 ps
     - +8.4 ps
   * - hold buffers
     - 727
     - 644
     - 150
   * - router DRC markers
     - 0
     -
     - 0
   * - cell area
     - 3,090 um2 (75%)
     - 2,987 um2 (73%)
     - 3,023 um2 (74%)
   * - SLVT share
     - 0.3%
     - 1.6%
     - 1.6%
   * - wire length
     - 84,350 um
     -
     - 83,264 um


In shift mode, on sign-off's netlist and extraction (``make flat-tile-shift-SS flat-tile-shift-FF``), the
worst ``scan_en`` paths are:

::

   pass flat/tile/shift-SS scan_en_setup: 3289.28 (limit >= 0) u_operands.er[4]$_DFF_P_/SE
   pass flat/tile/shift-FF scan_en_hold: 21.51 (limit >= 0) g_slice[1].u_slice.s1_level_r[1]$_DFF_P_/SE

      0.00    0.00   clock core_clk (rise edge)
     90.94   90.94   clock network delay (propagated)
      0.00   90.94 v input external delay
      0.76   91.70 v scan_en (in)
     15.66  107.36 v input1293/Y (BUFx2_ASAP7_75t_L)
     26.43  133.78 v rebuffer307/Y (BUFx2_ASAP7_75t_L)
      3.62  137.40 v g_slice[1].u_slice.s1_level_r[1]$_DFF_P_/SE (SDFHx4_ASAP7_75t_SL)
            137.40   data arrival time
    ...
     21.51   slack (MET)

The shift mode's worst hold over every end is +8.98 ps at FF (``u_result.beat[0][23]`` on its scan input).
