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

Abutment
--------

Two instances abut with nothing drawn between them. The block's GDS (``build/catshark/final.gds``) and
abstract LEF (``build/catshark/catshark.lef``) must follow the rules below, which
``make -f scripts/checks.mk check-abutment`` checks on the block alone and on a pair and a row of four
instances built from it in R0 at a pitch of the die width.

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - ``outline``
     - The LEF's size equals the outline shape (``DIEAREA``) of the GDS cell, with the origin at (0, 0).
   * - ``chain_pins``
     - Every ``chain_out_*`` pin meets the ``chain_in_*`` pin of the same name, and every ``chain_ret_in_*``
       pin the ``chain_ret_out_*`` pin, on the same layer, at the same offset along the edge and of the same
       width. No chain pin is without its partner.
   * - ``pin_outline``
     - Every chain pin reaches its edge in the LEF and stays inside the outline.
   * - ``pin_gds``
     - Every chain pin of the LEF stands in the GDS as an equal pin shape with a label of its name.
   * - ``pin_metal``
     - Every chain pin is drawn in metal over its whole shape, so that abutted pins are joined in the drawn
       layer and not only in the pin layer.
   * - ``supply_pins``
     - No supply pin lies within the keepout of the west or east edge, or every supply pin that reaches one
       edge meets one of the same net, layer and span at the other. The block's ``VDD`` and ``VSS`` pins are
       the M7 straps of the core grid, which stay inside the core, so the block takes the first form.
   * - ``seam_keepout``
     - No shape of any drawn layer but the matched pins lies within half that layer's spacing of the west or
       east edge, so that any two blocks that keep the rule abut without a spacing error.
   * - ``pair``, ``row``
     - Across each seam of the built pair and row, matched pins meet, and no other shapes of the two
       neighbours touch or come closer than their layer's spacing.

The spacing of a layer is the largest distance that any of its rules in the kit's technology LEF asks:
plain and wide-metal spacing, end-of-line, end-to-end, parallel-edge and corner spacing, the reach of an
end-of-line keepout, and the default spacing of a cut layer. This gives 0.031 um on M1 to M3 and 0.072 um
on M4 to M7, so the keepout on M4 is 0.036 um. A layer that the technology LEF gives no spacing, such as
the cells' front-end layers, is held to the largest spacing of the mapped metal and cut layers, 1.0 um.
The outline layers (``DIEAREA``, ``BOUNDARY``) and the LEF's obstructions, which cover the whole outline,
are not judged. Rules between layers (enclosures, via to metal) and the density and mask colour rules are
not checked at the seam.

``make chain-hop`` times the register chain across the seam on two instances of the block's Liberty views
(``build/catshark/catshark_slow.lib`` and ``catshark_fast.lib``), with each ``chain_out_*`` pin of the
west instance wired to the ``chain_in_*`` pin of the east instance and each ``chain_ret_out_*`` pin of the
east instance to the ``chain_ret_in_*`` pin of the west instance. Setup is timed on the slow view and hold
on the fast view, with the ``reg_clk`` period, uncertainty and cell derates of the functional constraints.
No wire lies between the pins, and both clock pins see the same edge, because the instances are alike and
the modem balances its spine on the latency that the views give, which their arcs already hold. Every
slack must be zero or more.

Both checks pass on the block of the 540 x 270 um layout (run record "Timing checks, third run"). The
chain hop has 2,689 ps of setup west to east and 2,866 ps east to west at SS, and 299 and 275 ps of hold at
FF. No shape across the seam of a pair or a row of four lies closer than the kit allows, and every chain pin
meets its partner. A request reaches the east neighbour's west pins 2 ``reg_clk`` cycles after it entered
the west pins.

The flow's KLayout deck, which the sign-off command's drc check runs on the block, was also run across the
seam of a pair (``make -f scripts/checks.mk check-seam-deck``, layout checks, section "Deck across the
seam"): on the 6 um strip around the seam it finds no marker that the two edges do not show alone (record
Deck across the seam). The deck and the abutment check read different rules, and each fails on bad cases
that the other passes.

Clocks and resets
-----------------

``core_clk`` and ``reg_clk`` enter at the southwest corner of each instance, where the modem's clock spine
ends. The block's insertion delay from its clock pins is at most 640 ps, and the modem balances its spine
against the latency that the Liberty views give. The latency from each clock pin to the block's flip-flops,
those inside the tiles included, is given below for the rising edge. The views carry it within 0.5 ps
(run record "Timing checks, third run").

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 475.5 to 561.3 ps
     - 362.7 to 425.1 ps
     - 298.4 to 348.1 ps
   * - ``reg_clk``
     - 278.6 to 302.2 ps
     - 210.5 to 229.0 ps
     - 170.3 to 186.4 ps

``core_rst_n`` and ``reg_rst_n`` may be asserted at any time, alone or together, for at least 8 ``reg_clk``
cycles with both clocks running. The views time their release by recovery and removal checks against the
clock of each pin's synchronizers. At power-up, with the reset pin low and both clocks running,
``chan_ready``, ``elem_ready``, ``llr_valid``, ``chain_out_req`` and ``chain_ret_out_ack`` are undefined until
the third edge of their clock, so the modem takes no transfer on the first three edges.

Scan
----

The block has nine scan chains, shifted with ``scan_mode`` high at up to 200 MHz on both clocks.
``scan_en`` is high while the chains shift and low for the capture cycle, and is timed from its pin with
1000 ps of the 5000 ps period outside the block, as the scan inputs are. Each chain's flip-flops take
``QN`` into the next scan input, so a chain may invert (traced by ``make scan-shift-top``).

.. list-table::
   :header-rows: 1

   * - chain
     - pins
     - clock
     - length
   * - 0 to 6
     - ``scan_in[0]`` to ``scan_in[6]``, ``scan_out[0]`` to ``scan_out[6]``
     - ``core_clk``
     - 7,474 flip-flops each, through two tiles
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``core_clk``
     - 7,473 flip-flops, inverted
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``reg_clk``
     - 266 flip-flops

Port budgets
------------

The block's timing assumes the following share of each port path outside the macro, counted from the mean
clock arrival at the port registers. Inputs are driven by a ``BUFx2_ASAP7_75t_L`` and outputs see 5 fF.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - clock
     - outside the block
   * - north
     - ``chan_*``, ``elem_*``
     - ``core_clk``
     - 305 ps
   * - south
     - ``llr_*``
     - ``core_clk``
     - 270 ps
   * - south
     - ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``core_clk``
     - 305 ps in functional mode, 1,000 ps of the 5,000 ps shift period in shift mode
   * - south
     - ``scan_in[8]``, ``scan_out[8]``
     - ``reg_clk``
     - 1,420 ps in functional mode, 1,000 ps in shift mode
   * - south
     - ``scan_en``
     - both
     - 1,000 ps of the 5,000 ps shift period; held low in functional mode
   * - west and east
     - ``chain_*``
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
In the block's third sign-off run the static drop was 1.41% (9.9 mV) on VSS and 1.17% on VDD at 303.9 mW
(TT, the ``workload`` run), and 0.34% inside the tile at its 11.0 mW, with ideal supplies at the block's
M7 pins. The modem's grid must add its own drop to these within the 3%.

Hand-off views
--------------

``make handoff`` builds the hand-off set from the final databases of both levels into ``build/handoff/`` (make
variable ``HANDOFF``), and ``make signoff`` builds it after both sign-off runs. Each file of the set is a copy
of a build file. The manifest ``manifest.tsv`` gives each file's size, SHA-256, source and generator, and
``SHA256SUMS`` holds the same checksums in the form that ``sha256sum -c`` reads. The manifest is written only
when every listed file is present, non-empty and equal to its source, and the folder holds no other file.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - checked against
   * - ``catshark.gds``
     - the block's layout with the cells' and the tiles' layouts merged; the SRAM cells are empty, because
       the platform has no layout for them
     - the sign-off drc and lvs checks, which judge this file (the deck runs on a sample of windows)
   * - ``catshark.lef``
     - the abstract written with the slow view: signal pins, the ``VDD`` and ``VSS`` straps on M7 as supply
       pins, and an obstruction over the whole die on each layer that the block uses
     - the hand-off rule requires power and ground pins and an obstruction section; not yet checked
       against the GDS
   * - ``catshark_slow.lib``, ``catshark_typical.lib``, ``catshark_fast.lib``
     - the block's timing views at SS, TT and FF, each written in a session of its own
     - the flat extracted netlist, by ``make model-check-top``: every arc and the clock latency within 10 ps
       at SS, TT and FF (run record "Timing checks, third run")
   * - ``catshark.v``
     - the block's netlist from its final database, with the tiles and SRAMs as cells and without taps,
       fill and decaps
     - links with ``catshark_tile.v`` and the cells' and SRAMs' Liberty in OpenSTA at SS, TT and FF (hand-off
       rule); not yet checked against the RTL or the netlist that sign-off extracts
   * - ``catshark_tile.v``
     - the tile's netlist from its final database, written in the same way
     - the RTL, by ``make equiv-tile``, which proves this file equal to it with ``scan_en`` held at 0 and
       ``scan_out`` removed
   * - ``catshark_slow.spef``, ``catshark_typical.spef``, ``catshark_fast.spef``
     - the sign-off extraction of the block's final layout, with the tiles as cells
     - the sign-off parasitics check of the same extraction run
   * - ``catshark_tile_slow.spef``, ``catshark_tile_typical.spef``, ``catshark_tile_fast.spef``
     - the sign-off extraction of the tile's final layout, which its views at the block are written from
     - the tile's sign-off parasitics check of the same extraction run
   * - ``catshark_func.sdc``, ``catshark_shift.sdc``
     - the constraints of each mode as plain SDC
     - read with the netlists in OpenSTA at SS, TT and FF without a warning (hand-off rule); not compared
       with the constraints that sign-off reads
   * - ``catshark_pin_order.rst``
     - the pin order table of the final layout
     - equal to the committed table (Catshark-MLD pin order), which is written from placement

The set was first built by ``make handoff`` on the layouts of the run record "Timing checks, third run"
(``PASS: 16 files in build/handoff/manifest.tsv``), and the checks of the hand-off rule above passed on it.
The SPEF of
each level holds the same parasitics at every corner, because ASAP7 has one set of extraction rules. The
block can be timed flat from the set with both netlists, the block's SPEF and the tile's SPEF read once for
each tile instance (``read_spef -path``).

The committed SDC files read the layout's mean clock arrival through a procedure that the sign-off command provides, so
they cannot be read without it. The hand-off SDC is written out by ``write_sdc`` (``flow/handoff_sdc.tcl``)
in a session on the final database with the sign-off SPEF of all three corners, after the mode's committed
SDC has been read as sign-off reads it. Each port budget then counts from the clock pin of one of the
block's flip-flops (``-reference_pin``), chosen near the mean arrival at all three corners at once. Sign-off
chooses that pin for each corner in a session of its own, so the two budgets can differ by the spread of the
port registers' clock arrival (17.9 ps for ``core_clk`` at SS in the third run of the record "Top
sign-off runs on the routed top"). ``write_sdc`` names the slow corner's library in every ``set_driving_cell``, and the name is removed
so that the file also reads at TT and FF. The port drivers and loads are those of the port budgets above,
and the clocks are propagated.

Revision 2 has a set of its own. ``make rev2-handoff`` builds the same 16 files from revision 2's layout into
``build/handoff_rev2/``, with the same checks and a manifest. The block's GDS, LEF, Liberty views, netlist,
SPEF and SDC are revision 2's, and the tile's netlist and SPEF are 1.0's, since the tile is unchanged. The
outline, the pins and their order and the port budgets are those of 1.0 (the hand-off rule compares the pin
order of the final layout with the committed table), so a row built with 1.0 takes revision 2 in its place. The register map differs
only as the interface's section Revisions gives, and a driver can tell the revisions apart by ``ID``.

The hand-off rule fails when the committed pin order table is not that of the final layout, in which case
``make top-pins`` writes it again from the placed layout. ``make handoff-bad`` runs the manifest on a set of
two small files and passes only if a missing, an empty, a changed and an unlisted file each make it fail.
