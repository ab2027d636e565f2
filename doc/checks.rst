Layout checks
=============

Catshark-MLD is hardened as one macro ``catshark`` that holds 16 instances of the hardened tile
``catshark_tile``, the top's own logic and 14 SRAMs. Four short scripts hold the placed (and later the
routed) DEF of each level to the floorplan, scan and threshold-voltage targets that the sign-off command does
not measure. Every script prints one line per item, ``pass`` or ``FAIL`` with the object and its figure, and
exits non-zero on any failure. A file, instance, pin, layer or section that cannot be read or found is a
failure, never a pass.

.. list-table::
   :header-rows: 1

   * - make rule
     - script
     - input (make variable and default)
   * - ``check-floorplan-tile``
     - ``scripts/check_floorplan.tcl`` in OpenROAD
     - ``CHECK_TILE_DEF`` (``build/catshark_tile/placed.def``) and ``CHECK_TILE_FLOORPLAN``
       (``build/catshark_tile/floorplan.def``)
   * - ``check-floorplan-top``
     - ``scripts/check_floorplan.tcl`` in OpenROAD
     - ``CHECK_TOP_DEF`` (``build/catshark/placed.def``) and ``CHECK_TOP_TILE_LEF``
       (``build/catshark_tile/catshark_tile.lef``)
   * - ``check-vt-tile``
     - ``scripts/check_vt.py``
     - ``CHECK_TILE_VT``, a DEF or a flat netlist (``CHECK_TILE_DEF``)
   * - ``check-vt-top``
     - ``scripts/check_vt.py``
     - ``CHECK_TOP_VT`` (``CHECK_TOP_DEF``)
   * - ``check-chain-pins``
     - ``scripts/check_chain_pins.py``
     - ``CHECK_TOP_DEF``
   * - ``check-bad-inputs``
     - all four, on the bad inputs below
     - ``CHECK_TILE_DEF``, ``CHECK_TILE_FLOORPLAN`` and ``tests/cases/checks/``
   * - ``check-abutment``
     - ``scripts/check_abutment.py`` with KLayout's Python module
     - ``ABUTMENT_GDS`` (``build/catshark/final.gds``) and ``ABUTMENT_LEF`` (``build/catshark/catshark.lef``)
   * - ``check-abutment-bad-inputs``
     - the same, on the cases of ``tests/cases/abutment/`` (``scripts/make_abutment_cases.py``)
     - ``tests/cases/abutment/``
   * - ``check-seam-deck``
     - ``scripts/seam_deck.py`` with KLayout's Python module, running the flow's KLayout deck
       (``$(PLATFORM_DIR)/drc/asap7.lydrc``) in KLayout
     - ``SEAM_GDS`` (``build/catshark/final.gds``)
   * - ``check-seam-deck-bad-inputs``
     - the same, on ``good`` and ``seam_tips`` of ``tests/cases/abutment/`` and a missing GDS
     - ``tests/cases/abutment/``
   * - ``check-gds-same``
     - ``scripts/gds_compare.py``
     - ``GDS_SAME_A`` (``build/catshark/final.gds``) and ``GDS_SAME_B``, the same level from another build
   * - ``check-gds-same-bad``
     - the same, on a copy of the tile's GDS with one coordinate moved by one database unit
     - ``build/catshark_tile/final.gds``

The rules stand in ``scripts/checks.mk`` and are run as ``make -f scripts/checks.mk RULE`` from the
repository's root. They need ``openroad`` and Python 3, and read the kit's LEFs under ``$(PLATFORM_DIR)``.

Floorplan of the tile
---------------------

.. list-table::
   :header-rows: 1

   * - item
     - rule
     - limit
   * - ``outline``
     - die width against 1.5 times the die height, and the height in whole rows (0.27 um)
     - one site (0.054 um)
   * - ``utilization``
     - standard-cell area (taps left out) over core area in the floorplan DEF
     - 68%, within 2 points
   * - ``bus_side``
     - every ``op_*`` and ``res_*`` pin touches the west edge
     -
   * - ``bus_order``
     - ``op_data`` and ``res_data`` pins in bit order along the edge, in either direction
     -
   * - ``bus_pitch``
     - centre distance between neighbouring bus pins
     - at least 4 M4 tracks
   * - ``pin_side``
     - ``core_clk``, ``rst`` and ``scan_*`` pins on an edge other than the west, and every signal pin in a group
     -
   * - ``supply_pins``
     - every shape of every supply pin on M5, with one power and one ground pin at least
     -

The starting utilization is read from the floorplan DEF. Without one, the figure of the given DEF is printed
as a note and the item is not judged.

Floorplan of the top
--------------------

.. list-table::
   :header-rows: 1

   * - item
     - rule
     - limit
   * - ``outline``
     - die width against 2 times the die height
     - one site (0.054 um)
   * - ``tiles``, ``tile_orient``
     - ``u_tile_0`` to ``u_tile_15`` are ``catshark_tile`` instances whose ``op_valid`` and ``res_valid`` pins
       face the spine (east for tiles 0 to 7, west for 8 to 15)
     -
   * - ``tile_grid``
     - each wing holds its eight tiles on two distinct x and four distinct y origins, one tile a place
     -
   * - ``channel``
     - gap between neighbouring tiles of a wing, along rows and columns
     - at most 12 um
   * - ``srams``, ``sram_orient``, ``sram_place``
     - 14 SRAMs, each in R0 or MY and between the inner edges of the two wings
     -
   * - ``keepout``
     - halos and placement blockages are listed; where a macro has a halo, no standard cell overlaps it
     -
   * - ``pin_side``
     - ``chan_*`` and ``elem_*`` north, ``llr_*`` and ``scan_*`` south, ``chain_in_*`` and
       ``chain_ret_out_*`` west, ``chain_out_*`` and ``chain_ret_in_*`` east, and ``core_clk``, ``reg_clk``,
       ``core_rst_n`` and ``reg_rst_n`` on the south edge in its west half
     -
   * - ``supply_pins``
     - every shape of every block supply pin on M7
     -

The orientation of a tile is judged by the side on which its bus pins end up, so R180 would pass for a west
tile as MY does. A pin is on an edge when one of its shapes touches the die boundary. The "west end" of the
clock and reset pins in the Catshark-MLD interface (section "Ports") is read as the west half of the south
edge, because the interface gives no figure.

Scan chains
-----------

Both levels trace each chain from ``scan_in[i]`` through the SI pins of scan flip-flops to ``scan_out[i]``,
passing buffers and inverters. At the top, a chain also passes through a tile from its ``scan_in[k]`` to its
``scan_out[k]``. Each flip-flop's clock is traced back through buffers, inverters and clock gates to a port.

.. list-table::
   :header-rows: 1

   * - item
     - rule
     - limit
   * - ``scan_stitched``
     - at least one scan input reaches a scan flip-flop
     -
   * - ``scan_chains``
     - tile: 2 chains, top: 9 chains, each ending on its own ``scan_out[i]``, with no fork or loop; every scan
       flip-flop and every tile chain on exactly one chain, spares aside, and no plain flip-flop left
     -
   * - ``spare_flops``
     - a scan flip-flop on no chain is a spare only if its name starts with ``spare_`` and its clock, data,
       enable and scan inputs are all driven by a tie cell
     -
   * - ``scan_domain``
     - chains 0 to 7 (the tile's 0 and 1) on ``core_clk`` alone, chain 8 of the top on ``reg_clk`` alone
     -
   * - ``scan_lengths``
     - spread of the chain lengths of one clock, in the level's own flip-flops; at the top, every
       ``core_clk`` chain passes through the same number of tile chains
     - 1 flip-flop

Flip-flops with an asynchronous clear (the reset synchronizers' first two stages) have no scan twin and are
counted in a note. A DEF from before stitching fails ``scan_stitched`` with "chains not stitched". The make
variables ``CHECK_TILE_EXPECTED`` and ``CHECK_TOP_EXPECTED`` take a list of items that are expected to fail.
Their failures are still printed but do not fail the rule, and an expected item that passes fails it, so that
the list is kept short.

Threshold voltage
-----------------

``check_vt.py`` counts every instance of a DEF's COMPONENTS section or of a flat netlist. The flavour of a
standard cell is its name's suffix: ``_ASAP7_75t_SL`` is SLVT, ``_L`` is LVT and ``_R`` is RVT. SRAMs and
tiles are counted apart, and any other cell name fails. The SLVT share is judged over the standard cells
without taps, fill and decaps, because those are LVT and would lower the share. The limit is 25%. At the top
the count covers the top's own cells; each tile is held at its own level.

Chain pins
----------

``check_chain_pins.py`` reads the top's DEF and pairs every ``chain_in_*`` pin with its ``chain_out_*`` pin
and every ``chain_ret_in_*`` pin with its ``chain_ret_out_*`` pin, for the widths of the Catshark-MLD
interface (section "Ports"): ``req``, ``write``, ``addr[15:0]``, ``wdata[31:0]``, ``ack`` and
``rdata[31:0]``. The west pin must touch the west edge and its partner the east edge, on the same layer, with
the same depth into the die and exactly the same span along the edge, so that two abutted instances meet pin
on pin. A pin that is missing, unplaced, off its edge or named ``chain_*`` without a partner fails.

Flow results
------------

``check_flow.py LEVEL RESULTS`` holds a level's last flow stage to non-negative setup and hold slack and
a router run without violations, unless ``signoff/pending`` lists the miss as ``flow/LEVEL/ITEM``
(``setup``, ``hold`` or ``drc``). The last stage is the first whose report exists: the top's hold ECO
(``eco_after.txt`` and ``eco_drc.rpt``), routing (``route_slack.txt`` and ``route_drc.rpt``), the clock
tree (``cts_slack.txt``, setup and hold) and placement (``place_slack.txt``, setup only). A line that it
cannot read fails. CI runs it on both levels after the flow; its bad inputs are in
``tests/cases/flow_results/`` (``make -f scripts/checks.mk check-flow-bad-inputs``): negative setup after
the clock tree, router markers after routing, an unparsed line, and a hold miss after the ECO.

Deck across the seam
--------------------

The abutment check (integration notes, section "Abutment") holds the shapes at the seam to distances that
it reads from the technology LEF. ``seam_deck.py`` runs the flow's KLayout deck, the one that the sign-off
command's drc check runs, across the seam itself. It cuts the strip within 3 um of the seam of two
instances placed at x and x + die width from the block's GDS, every layer flattened and clipped to the strip:
the west instance's east edge and the east instance's west edge. The deck then runs three times: on the
pair's strip and on each half alone. A marker of the pair that neither half shows alone, with the same rule
and the same geometry, comes from shapes on both sides of the seam, and the check fails on it (``FAIL
seam``). The halves' own markers, most of them where the strip cuts through cells and via arrays, are
counted and left to the sign-off command, which runs the deck on the block; those within 1 um of the seam
are listed by rule. The deck's largest spacing is 1 um (M8 and M9), so 3 um holds every rule that can reach
across the seam. A GDS without a die area, a half without shapes, a deck that stops or writes no report, or
a report without rules fails on its inputs (``FAIL inputs``).

All seams of a row of four in R0 are alike, so the pair stands for the row. Rules between a shape and the
strip's cut edges are the same in the pair and its halves, so they cancel. The deck has no density rule.
Its bad input ``seam_tips`` (``scripts/make_abutment_cases.py``) draws minimum-width M4 wires on one free
track 0.01 um inside each edge of the small block: alone each edge is clean, and in the pair the two tips
stand 0.02 um apart, where the deck's M4.S.2 asks for 0.04 um. The abutment check fails on it too
(``seam_keepout``). The deck passes ``pair_spacing`` and ``pair_narrow``, which the abutment check fails on
the technology LEF's wide-metal and corner spacings, so the two checks complement each other.

Same layout in two builds
-------------------------

A GDS file carries the time at which it was written in its library and cell records, so two builds of the
same layout differ in bytes. ``gds_compare.py A B`` reads both files record by record and passes (``SAME``)
only when every record is equal with the dates of ``BGNLIB`` and ``BGNSTR`` left out and both end at the same
``ENDLIB``. A record that is cut short or a file without ``ENDLIB`` fails. Its bad input moves the last x of
one shape of the tile by one database unit; CI runs it after the tile's flow.

Revision 2 ECO
--------------

Release 1.1's layout was an ECO on 1.0's routed top (Catshark-MLD floorplan, section "Revision 2 layout").
Three checks held that ECO to its plan. The first two run on the ECO's files, which are outside the build and
run at commit 618b098; ``make eco-formal`` runs on revision 2's patched RTL in every build. The checks above
run on revision 2's layout too (``make own-checks-rev2``).

.. list-table::
   :header-rows: 1

   * - target
     - rule
     - bad inputs
   * - ``eco_except.py --check``
     - the ECO configuration's ``frozen.except`` lists exactly the cells that the ECO stage removed
       (``eco_changes.txt``)
     - a record with one cell fewer, and a record whose count disagrees with its list (``make eco-except-bad``)
   * - ``make eco-cone-check``
     - every register of 1.0's final netlist keeps its instance name in the ECO's, and every one outside the
       plan keeps the structure of its fan-in down to register outputs, ports and macro pins
     - the plan without ``DROPPED``, which fails on its 16 bits
   * - ``make eco-formal``
     - the clear rules of the three counters, proved on the patched RTL (Testbench, section "Revision 2
       counters")
     - three bad RTL copies and release 1.0's RTL

Derivative catshark_k4
----------------------

The checks of this document and of the documents Timing checks across the hierarchy and Scan and reset
checks run on ``catshark_k4`` as well, through ``make own-checks-k4``, or ``make own-checks-k4-tile`` for the
tile alone. The rules in ``scripts/k4_checks.mk`` call the release's rules with make variables that name the
derivative's levels, files and constraints. Every such variable defaults to release 1.0's value, so ``make
own-checks`` is unchanged. The checks hold the derivative to the release's limits, and the outlines to the
sizes derived in the Catshark-MLD floorplan, section "Derivative catshark_k4" (``die_size``). The clock
budgets of the derivative (Catshark-MLD specification, section "Derivative catshark_k4", 200 ps inside a tile
and 420 ps to the last tile pin) are not judged yet.

.. list-table::
   :header-rows: 1

   * - variable
     - release 1.0
     - catshark_k4
   * - ``CHECK_TILE_LEVEL``, ``CHECK_TOP_LEVEL``
     - ``catshark_tile``, ``catshark``
     - ``catshark_k4_tile``, ``catshark_k4``
   * - ``CHECK_TILE_DIE``, ``CHECK_TOP_DIE``
     - not judged
     - 102.06 x 68.04 um, 645.84 x 322.92 um
   * - ``TIMING_TILE_SDC``, ``TIMING_TOP_SDC``
     - ``constraints/``
     - ``k4/``
   * - ``SIM_TILE_NAME``, ``EQUIV_TILE_NAME``, ``TIMING_TILE_NAME`` and their top counterparts
     - ``catshark_tile``, ``catshark``
     - ``catshark_k4_tile``, ``catshark_k4``

The derivative's build files have rules in ``flow/k4.mk``. A sub-make that takes such a file as a
prerequisite would rebuild the derivative whenever a patch or a constraint is newer than the file, so the
scan, equivalence and hand-off rules read it through a link under ``build/checks_k4_tile/layout/`` or
``build/checks_k4/layout/``. A file that is missing fails the link step.

The tile's checks read the routed tile (``build/catshark_k4_tile/final.def``), its sign-off netlist and
extraction (``build/signoff/k4_tile_parasitics/``) and its views (``build/catshark_k4/tile_views/``). The
top's checks read the routed top and its GDS, abstract, views and sign-off run under the release's file
names (``K4_VIEWS``, ``K4_LEF``, ``K4_SIGNOFF`` and ``K4_FINAL_RC``), and fail until those exist. The top's
clock check also lists the arrival at each tile's first clock cell and the top's own earliest and latest
flip-flops (``CLOCK_LIST_SINKS=1``). These figures are listed, not judged.

``make k4-bad-inputs`` runs the bad inputs of every check that now takes the derivative's names. The
cases are the release's cases made from the derivative's routed tile, and the small stand-in top of
``tests/cases/checks/`` with the derivative's names. Three cases are added: a 1.5:1 tile one height step
(1.08 um) smaller than derived (``die_size``), and a stand-in top with one tile of release 1.0, which the
floorplan check (``tiles``) and the Vt check must both refuse. The top's own scan and reset cases
(``k4-top-sim-bad-inputs``) wait for the routed top. The cases of the two-instance testbench
(``k4-pair-bench-bad``) need only the derived RTL and have not been run on it yet.

Left to the sign-off command
----------------------------

These targets are held by the sign-off command and are not checked here:

* no signal or clock wire or pin above M5 in the tile and above M7 at the top (the ``routing`` check, with
  ``routing.top_layer``), and no supply shape above those layers (``routing.top_supply_layer``);
* no scan chain ending on a synchronizer's first stage (the ``crossings`` check, after layout);
* macro overlaps and legal placement (the ``macros`` and ``placement`` checks).

Bad inputs
----------

``scripts/make_bad_inputs.py`` writes every bad input. The small ones are committed in ``tests/cases/checks/``
and say in their first line that they are generated. ``top_small.def`` is a hand-sized top with the real
outline ratio, tile grid, SRAM masters and chain pins, shortened port buses, and scan chains of two flip-flops
that pass through two tiles each. Its tiles are ``catshark_tile_stub.lef``, a stand-in with the tile's outline
and a few of its pins. Copies of the placed tile DEF are larger than 200 kB, so ``check-bad-inputs`` writes
them into ``build/checks/tile/`` from ``CHECK_TILE_DEF`` and ``CHECK_TILE_FLOORPLAN``. The rule first runs the
checks on the real tile DEF and on ``top_small.def``, which must pass, and then counts a case as caught only
when its check fails on the named item.

.. list-table::
   :header-rows: 1

   * - case
     - edit
     - fails on
   * - ``tile_outline``
     - die 10% wider
     - ``outline``
   * - ``tile_outline_147``
     - the tile's earlier die, 80.136 x 54.540 um (1.469:1)
     - ``outline``
   * - ``tile_utilization_floorplan``
     - one extra row 20 um above the core in the floorplan DEF
     - ``utilization``
   * - ``tile_bus_east``
     - ``op_data[5]`` moved to the east edge
     - ``bus_side``
   * - ``tile_bus_order``
     - ``op_data[3]`` and ``op_data[4]`` swapped
     - ``bus_order``
   * - ``tile_bus_pitch``
     - ``op_data[10]`` one M4 track south
     - ``bus_pitch``
   * - ``tile_clock_west``
     - ``core_clk`` on the west edge
     - ``pin_side``
   * - ``tile_supply_m4``
     - first ``VDD`` strap on M4
     - ``supply_pins``
   * - ``tile_chain_cut``
     - one SI pin disconnected
     - ``scan_chains``
   * - ``tile_slvt``
     - every third LVT logic cell made SLVT
     - ``vt``
   * - floorplan DEF of the tile
     - none (chains are stitched at placement)
     - ``scan_stitched``
   * - ``top_channel_wide``
     - outer west column 5 um further west (15 um channel)
     - ``channel``
   * - ``top_tile_facing``
     - ``u_tile_2`` in R0
     - ``tile_orient``
   * - ``top_tile_grid``
     - ``u_tile_13`` 1 um north of its row
     - ``tile_grid``
   * - ``top_sram_rotated``
     - one channel SRAM turned by 90 degrees
     - ``sram_orient``
   * - ``top_sram_outside``
     - one channel SRAM inside the west wing
     - ``sram_place``
   * - ``top_halo_cell``
     - a 2 um halo on an SRAM and a flip-flop inside it
     - ``keepout``
   * - ``top_llr_north``
     - ``llr_data[0]`` on the north edge
     - ``pin_side``
   * - ``top_clock_east``
     - ``core_clk`` at x = 400 um on the south edge
     - ``pin_side``
   * - ``top_supply_m6``
     - ``VDD`` on M6
     - ``supply_pins``
   * - ``top_scan_domain``
     - a flip-flop of chain 8 clocked by ``core_clk``
     - ``scan_domain``
   * - ``top_scan_cut``
     - chain 5 cut between its flip-flops
     - ``scan_chains``
   * - ``top_scan_tile_skipped``
     - chain 0 bypasses ``u_tile_0``
     - ``scan_chains``
   * - ``top_chain_shift``
     - ``chain_out_addr[3]`` one M4 track north
     - ``chain_pins``
   * - ``top_chain_layer``
     - ``chain_ret_in_rdata[7]`` on M6
     - ``chain_pins``
   * - ``slvt_heavy.v``
     - 3 of 10 cells SLVT
     - ``vt``
   * - ``vt_unknown.v``
     - a cell with the suffix ``_ASAP7_75t_X``
     - ``vt``

All 27 cases were caught, and the real tile DEF and ``top_small.def`` passed, in the run of
``check-bad-inputs`` on the 1.5:1 tile's DEFs (see Results). The abutment check, its cases and its results
are described in the integration notes (section Abutment) and the run record Timing checks, third run.

Results
-------

The figures come from the five rules and ``check-bad-inputs``, run with their default inputs on the DEFs that
the tile placement wrote at 08:20 UTC and the top placement at 08:34 UTC on 23 December 2026. The flow
scripts that wrote them were not yet committed, and the repository stood at commit ``e07dbd1``. Every rule
passed.

.. list-table::
   :header-rows: 1

   * - item
     - tile
     - top
   * - outline
     - 80.514 x 54.810 um, 1.469 (2.1% from 1.5)
     - 541.620 x 270.810 um, 2.000
   * - utilization at the floorplan
     - 68.0% (71.0% placed)
     - not a target
   * - bus pins
     - 131 ``op_*`` and 83 ``res_*`` west, in bit order, 4.0 M4 tracks apart at the closest
     -
   * - widest tile channel
     -
     - 9.990 um in both wings
   * - SRAMs
     -
     - 14 in the spine (181.062 to 360.504 um), none turned by 90 degrees
   * - keep-outs
     -
     - no halos, 5 placement blockages of 50% density, each 6.76 um wide, between SRAMs
   * - supply pins
     - 15 ``VDD`` and 15 ``VSS`` shapes on M5
     - 50 ``VDD`` and 50 ``VSS`` shapes on M7
   * - scan chains
     - 1409 and 1408 flip-flops on ``core_clk``
     - 1840 (seven chains) and 1839 top flip-flops on ``core_clk``, each through 4 tile chains, and 266 on
       ``reg_clk``; 6 flip-flops with asynchronous clear off the chains
   * - SLVT share
     - 0.3% of 19,549 cells
     - 0.2% of 92,343 cells
   * - chain pins
     -
     - 50 request and 33 return pairs matched

The top's floorplan DEF of 08:28 UTC was also run through ``check-floorplan-top`` and failed only on
``scan_stitched``, as expected before placement.

Known limits
------------

* Only pins are judged for layers and sides. Routed wires are left to the sign-off ``routing`` check.
* ``bus_order`` accepts either direction along the edge, and ``bus_pitch`` measures pin centres only.
* ``sram_place`` bounds the SRAMs in x alone. Their rows and pin channels are not judged.
* ``keepout`` only lists blockages. It judges halos, and the flow sets none, so no keep-out is judged on the
  real top.
* At the top, ``scan_lengths`` cannot see the lengths of the tiles' own chains, which the tile's run holds.
* The SLVT share of the top leaves out the tiles' cells, so no share over the whole macro is formed.
* ``top_small.def`` has shortened buses, so the top's port counts are judged only through ``chain_pins``.

On the 1.5:1 outline
~~~~~~~~~~~~~~~~~~~~

The rules were run again on the DEFs of the tile's run on the 1.5:1 outline and of the block's route run 5
(placed DEFs, commit bd9cf7b with the new outline rule), and every rule and every bad input passed as it should
(``check-bad-inputs: 0 missed``):

::

   pass outline: die 81.000 x 54.000 um, aspect 1.5000:1, width 0.000 um from 1.5 times the height (limit one site, 0.054 um), height 200.00 rows
   pass utilization: 67.9% at the floorplan, 68% wanted (limit 2 points); 70.7% placed
   pass outline: die 540.000 x 270.000 um, aspect 2.0000:1, width 0.000 um from 2.0 times the height (limit one site, 0.054 um), height 1000.00 rows
   pass channel: west wing widest channel 10.800 um (limit 12)
   pass vt: SLVT 0.4% of 19407 cells without taps, fill and decap (0.4% of all 20082), limit 25%
   pass vt: SLVT 0.2% of 95382 cells without taps, fill and decap (0.2% of all 112453), limit 25%
   caught tile_outline_147: FAIL outline: die 80.136 x 54.540 um, aspect 1.4693:1, width -1.674 um from 1.5 times the height (limit one site, 0.054 um), height 202.00 rows
