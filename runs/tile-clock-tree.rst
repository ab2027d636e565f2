Tile clock tree
===============

The tile's clock tree was built on the placed tile with LVT buffers (BUFx4 to BUFx12f) on M5 wires
and a skew limit of 25 ps, then the port budgets were read again against the tree's mean arrival and
setup and hold were repaired at both corners.

::

   [INFO CTS-0901]  Latency 180.7 - 188.8 ps, skew 8.1 ps, largest slew at a register 32.6 ps, wire 3781 um
   [WARNING CTS-0928] By the timer the registers of core_clk lie 41.3 ps apart, over all ways and edges, derates included.
   [INFO RSZ-0032] Inserted 526 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - placed (ideal clock)
     - after the clock tree
   * - WNS, SS
     - +8.1 ps
     - +12.1 ps
   * - TNS
     - 0
     - 0
   * - worst hold, FF
     - not judged
     - +6.6 ps (margin 5 ps)
   * - register insertion, SS
     - 0
     - 157 to 197 ps
   * - cell area
     - 2,949 um2 (71%)
     - 3,071 um2 (74%)
   * - SLVT share
     - 0.3%
     - 0.3%

Insertion stays under the plan's 200 ps for the tile (limit 380 ps). The clock gates of the slices
and the minimum unit are clocked about 130 ps before the last register, which the skew report counts
as gating skew. Wires are still estimated, so none of these figures is a routed or extracted one.
The timing views for the top are now written from this stage.
