Integration notes
=================

Catshark-MLD is delivered as one hard macro, ``catshark``, for the modem's detector row. At two candidate
slices per tile one instance detects one carrier of 273 resource blocks at 30 kHz spacing, so a row of four
instances serves two carriers. Instances are identical and abut west to east without straps. The register
chain, the port budgets and the pin order below are what the row must follow.

Row assembly
------------

Instances are placed in R0, side by side, with their outlines touching. The chain pins of each edge sit at
the offsets of the opposite edge's pins, so the east pins of one instance meet the west pins of the next
without routing. The pin order of every edge is given in the pin order table (Catshark-MLD pin order).

.. list-table::
   :header-rows: 1

   * - pins
     - first instance (west end)
     - between instances
     - last instance (east end)
   * - ``chain_in_*``
     - the register master
     - the western neighbour's ``chain_out_*``
     - the western neighbour's ``chain_out_*``
   * - ``chain_ret_out_*``
     - the register master
     - the western neighbour's ``chain_ret_in_*``
     - the western neighbour's ``chain_ret_in_*``
   * - ``chain_out_*``
     - the eastern neighbour's ``chain_in_*``
     - the eastern neighbour's ``chain_in_*``
     - left open
   * - ``chain_ret_in_*``
     - the eastern neighbour's ``chain_ret_out_*``
     - the eastern neighbour's ``chain_ret_out_*``
     - tied low

Instance h of the row (counting from 0 at the west end) answers requests whose address carries hop count h
in bits 15:12. The master's time-out follows the interface document (Catshark-MLD interface, section
"Register chain").

Clocks and resets
-----------------

``core_clk`` and ``reg_clk`` enter at the southwest corner of each instance, where the modem's clock spine
ends. The block's insertion delay from its clock pins is at most 640 ps, and the modem balances its spine
against the latency that the Liberty views give. ``core_rst_n`` and ``reg_rst_n`` may be asserted at any time,
alone or together, for at least 8 ``reg_clk`` cycles with both clocks running.

Port budgets
------------

The block's timing assumes the following share of each port path outside the macro, counted from the mean
clock arrival at the port registers. Inputs are driven by a ``BUFx2_ASAP7_75t_L`` and outputs see 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the block
   * - ``chan_*``, ``elem_*``
     - ``core_clk``
     - 305 ps
   * - ``llr_*``
     - ``core_clk``
     - 270 ps
   * - ``chain_*``
     - ``reg_clk``
     - 1,420 ps

Traffic rules
-------------

The modem must follow the port rules of the interface document, in particular the slot rule of the channel
store: estimates for slot n + 2 of a carrier are sent only after the last element of slot n of that carrier.

Power
-----

The block's supply pins are straps on M7. The static drop budget inside the block is 2% per rail at the top
level and 1% inside each tile, at 2.5 mW per SRAM, out of the 3% of the requirements.

Hand-off views
--------------

The hand-off set is GDS, LEF, Liberty at the SS, TT and FF corners, the final netlist, SPEF, and the SDC of
each mode. The README says which of them the current layout has reached.
