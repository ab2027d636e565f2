Tile sign-off run on the routed tile
====================================

The routed tile (``make tile-gds``) was run through the whole sign-off configuration twice. The first
run failed two checks that the pending list did not cover:

::

   fail port_buffers: 2 ports meet logic with no buffer or pad between: op_valid, res_ready
   fail registers: 1643 of 2705 registers' next states differ from the RTL

Placement now puts a buffer on every input and output port (``buffer_ports`` after global
placement), and synthesis names the bits of unpacked arrays by first index and bit, as the sign-off
reader does. In the second run every layout, timing and deck check passed:

::

   figures: synth_cells=18403 die_area_um2=4370.6 core_area_um2=4084.4 cell_area_um2=3061.8
            wire_length_um=84505 setup_slack_ns=0.014795 hold_slack_ns=0.007713
   SIGNOFF OPEN catshark_tile (not signed off): 18 passed; open: design, bench, coverage, mutants,
            gatesim, rtl, power, ir, record

.. list-table::
   :header-rows: 1

   * - check
     - first run
     - second run
   * - electrical
     - 2 ports without a buffer
     - pass
   * - rtl
     - 1,643 of 2,705 registers differ
     - 602 of 2,755 differ
   * - slack (setup, SS)
     - +15.9 ps
     - +14.8 ps
   * - slack (hold, FF)
     - +7.9 ps
     - +7.7 ps
   * - drc, lvs, routing, grid, clocks
     - pass
     - pass

The remaining rtl difference is in ``u_minimum``: synthesis joins the rows of ``leads`` and
``minimum`` into wider rows (``leads[2][0]`` is written as ``leads[0][8]``), which the sign-off
reader keeps apart, so 56 registers find no partner and their readers differ. Equivalence of the
layout with the synthesized netlist passed. The tile has no testbench of its own, so the function
checks, power and IR drop were not run. No ``--record`` run was made.
