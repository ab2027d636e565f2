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
