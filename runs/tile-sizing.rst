Tile sizing at the first synthesis
==================================

The tile was synthesized at four and at two candidate slices (``SLICES``), at the core clock with
the tile's constraints, to choose the slice count that brings the tile nearest the planned 19,000
cells. Each count is the whole netlist of synthesis (logic, registers, buffers and ties), before scan
flops, taps and repair.

.. list-table::
   :header-rows: 1

   * - settings
     - SLICES = 4
     - SLICES = 2
   * - LVT and SLVT, default price
     - 29,132 cells, 2,947 registers, 3,955 um2, -1 ps
     - 17,840 cells, 2,305 registers, 2,442 um2, -4 ps
   * - LVT alone
     - 31,237 cells, 4,202 um2, -114 ps
     - 18,392 cells, 2,535 um2, -101 ps
   * - LVT and SLVT, SLVT at twice its area (the flow's setting)
     - 30,747 cells, 2,990 registers, 4,120 um2, 0 ps
     - 18,574 cells, 2,392 registers, 2,540 um2, +1 ps

On the current RTL and flow (register names of unpacked arrays by bit), the counts are 30,545 cells
(3,749 registers, 4,175 um2, -2 ps) at four slices and 18,403 cells (2,817 registers, 2,570 um2,
0 ps) at two.

Slack is the synthesis estimate of the layout. The RTL changed between the first row and the last
(2,305 to 2,392 registers at two slices), which moves the counts by about 4%. Every row gives the
same choice: two slices, 426 cells from the plan against 11,747 at four (flow settings). The
package now sets ``SLICES = 2``.

At the default price SLVT took 48% (four slices) and 43% (two slices) of the cells, against the
limit of a quarter. With SLVT priced at twice its area it took 3.4% at two slices, and the estimate
still met the clock, so the flow keeps that setting.

Note that two slices halve the 256QAM rate of the Rate section of the specification (one element
every 16 cycles instead of 8). That is a question for the specification, not settled by this run.
