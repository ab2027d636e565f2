Revision 2 layout
=================

Revision 2 now takes ``CONTROL``, ``CINIT`` and ``SCALE`` with each element at its acceptance (patch
``eco/rtl_accept.patch``), which widens the element metadata by the two 22-bit scales from the element input
to the LLR unit. That is 2,198 registers more than 1.0's top (17,189 against 14,991 at synthesis) and no
change that the functional ECO on 1.0's routed top could carry, so revision 2 is laid out by the top's own
flow from its patched RTL (``make rev2``, configuration ``signoff/catshark_rev2.toml``), on 1.0's tile. The
ECO's scripts, its sign-off configuration and ``flow/eco.mk`` stay in the tree and run at commit 618b098.

1.0's top was built by the same flow on this machine for comparison (placement +13.0 ps, tree +1.0 ps, global
route -0.5 ps, ECO before and after +14.81 and +7.94 ps).

.. image:: rev2-route.png
   :width: 600
   :alt: revision 2's routed top after the ECO with the spare cells and the port buffer (run 3)

Run 1: skid registers taken from the ports
------------------------------------------

The first form of the patch looked the registers up by the element ports' own tags (``elem_carrier``,
``elem_slot``, ``elem_mod``) into 214 new skid flip-flops on the acceptance edge. Placement missed by 36.4 ps
(TNS -1,700.8 ps) and the tree stage by 87.6 ps:

::

   u_back_end.u_collect.g_capture[15].beat[15]  from u_tile_15/res_data        -36.4 ps  (placement)
   u_tile_15/op_data[110]  from u_back_end.u_issue.op_data_east[110]           -81.8 ps  (tree, before hold)

The spine's placement had moved: the operand registers of both wings stood 50 um nearer the middle than in
1.0 (x 277.5 and 244.2 um against 326.8 and 211.4 um), and the result registers of tiles 11 to 15 at half
their height in 1.0.

Run 2: bus registers held in the channels
-----------------------------------------

Exclusive regions in the channels between the wings and the SRAM columns held the operand registers at each
wing's middle and each tile's result registers at its row. Placement missed by 57.5 ps (TNS -16,512 ps): the
worst ends were now the new skid registers, 247 um from the element pins with 148 ps of multiplexers behind
the 305 ps port budget, and the front end's multipliers (-50.6 ps), which the regions had pushed aside. The
regions were dropped. The cause was the port logic, so the patch was changed: each skid entry now looks its
registers up by its own stored tags on the edge after the acceptance, and an element that moves on that edge
takes them from the lookup. A register write takes effect two or more core edges after it enters the block,
so the read points are unchanged for every write that the interface allows.

Run 3: lookups on the edge after acceptance
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - TNS
     - hold
     - note
   * - placement
     - +13.4 ps
     - 0
     - -8.3 ps (ideal clocks)
     - 102,154 um2 (72%), SLVT 0.2%
   * - tree
     - -36.4 ps
     - -2,201 ps
     - +2.6 ps
     - 7,113 hold buffers
   * - global route
     - -12.4 ps
     - -511 ps
     - +8.9 ps
     - overflow 5 tracks
   * - detailed route
     - -3.5 ps
     - -12.5 ps
     - +1.9 ps
     - 0 violations, 104,061 um2
   * - ECO, sign-off extraction of the route
     - +3.46 ps before
     - 0
     - +3.93 ps before
     - 
   * - ECO with the spare cells, router's extraction after it
     - -0.12 ps
     - -0.12 ps
     - +9.50 ps
     - 1,857 cells added (667 by the repair, 1,105 spares, 85 ties), 1,651 nets routed again, 0 violations
   * - ECO with the port buffer put back, router's extraction after it
     - -0.25 ps
     - -0.25 ps
     - +8.78 ps
     - 1,853 cells added, 1,814 nets routed again, 0 violations, 104,274 um2 (73%)

After the tree the worst ends were ``head_cinit`` from the element ports (-36.4 ps, whose clock came 64 ps
earlier than in 1.0's tree), the result registers of tiles 7 and 15 (-23.8 and -12.1 ps) and the operand and
ready buses of the outer tiles (-20.7 to -9.0 ps). Routing left the front end's multipliers (-3.5 ps). The ECO
repaired setup as well as hold on the sign-off extraction, with 10 ps in hand, as the derivative's second round
does. A first ECO without spares (667 cells added, 1,566 nets routed again) read -0.21 ps and +9.50 ps on the
router's extraction; the spares of release 1.1 were then added in the same stage, since a layout without them
would have lost the metal-only fixes that release 1.1 allows (Design review, F10).

Sign-off run on the ECO with the spares
---------------------------------------

The whole sign-off run on that layout (``signoff run signoff/catshark_rev2.toml --record -j 6``) was stopped
after 33 minutes, once it had failed one item:

::

   FAIL  electrical   12 of 13 items passed, 1797 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: elem_slot
   PASS  slack        39 of 39 items passed, 1801 s

The repair at the tree or at global routing had taken ``elem_slot``'s port buffer away for the element head
registers' path, and the port drove an inverter, a NOR and an AND itself. The ECO stage now puts a buffer
(BUFx4) back on every input port that drives a cell other than a buffer, before its hold and setup repair,
and keeps the repair off it. The derivative's route and ECO databases have no such port, so the step changes
nothing there, nor in 1.0's layout. The groups that had reported by then passed: lock, size, structure,
placement, design, crossings, grid, equiv, lvs, coverage, parasitics, slack, corners, bench and rtl.

Sign-off run on the ECO with the port buffer
--------------------------------------------

The whole run on that layout (``signoff run signoff/catshark_rev2.toml --record -j 4``, flow of commit
ffc8a32, with the bench of commit c263ad1) failed one item:

::

   FAIL  slack        38 of 39 items passed, 1608 s
           fail setup/func/SS: -0.00107 ns (at least 0), elem_valid to u_feed.u_elem_input.head_cinit_1[22]$_DFF_P_/D;
                1 of 38182 endpoints miss, by 0.00107 ns in all
   PASS  electrical, parasitics, corners, power, bench (16 of 16), ...

The run was stopped after 1 h 42 min, before mutants, the deck, levels and goals reported. Every other group
that reported passed: lock, size, structure, placement, design, equiv, crossings, grid, lvs, electrical,
parasitics, corners, power, bench, rtl, ir, coverage, macros, exceptions, constrained, clocks, sdc, routing and
gatesim (24 of 24).

The buffer put back on ``elem_slot`` took the few picoseconds that the element head registers' port path had
in hand. The ECO repairs setup on the extraction it reads, but that session reads the ports about 6 ps better
than sign-off does, and the 10 ps margin did not cover this end after the buffer. A second ECO round on the
sign-off extraction of this layout (``eco1`` in the flow of commit 1b65416) repaired the 34 ends under 10 ps:

.. list-table::
   :header-rows: 1

   * - second round
     - setup
     - hold
   * - sign-off extraction of the one-round layout, in the ECO session
     - +1.76 ps
     - +8.53 ps
   * - the round
     - 65 cells resized (54 by Vt), 41 hold buffers, 321 nets routed again, 0 violations
     -
   * - router's extraction after it
     - -0.25 ps
     - +8.78 ps
   * - sign-off slack and electrical groups (``-D stage=final2 --only slack,electrical``)
     - +9.62 ps, 39 of 39 items
     - +8.51 ps at FF; electrical 13 of 13

The trial ran outside make, on the one-round layout, with the settings that the flow's second round now uses.

Two-round layout
----------------

``make rev2`` (files of commit ffe3af9) then made both rounds in the flow from the routed database. The first
round's ``eco1.def`` has the SHA-256 of the one-round layout above (``dc238b1f...``), and the second round's
``final.def`` that of the trial (``762a75ac...``). The whole sign-off run on it (``signoff run
signoff/catshark_rev2.toml --record -j 8``, 1 h 30 min) passed every check:

::

   PASS  slack        39 of 39 items passed, 1186 s
   PASS  electrical   13 of 13 items passed, 1181 s
   PASS  gatesim      24 of 24 items passed, 2648 s
   PASS  ir           2 of 2 items passed, 2830 s      (VDD 1.17%, VSS 1.41%)
   PASS  mutants      2 of 2 items passed, 4408 s      (28 of 30, control 19 of 20)
   PASS  drc          3 of 3 items passed, 5406 s      (292 of the die's 1458 windows)
   figures: synth_cells=72507 cell_area_um2=17644 wire_length_um=1.2229e+06 power_mw=308.72
            setup_slack_ns=0.00962 hold_slack_ns=0.00851 timed_endpoints=94002
   SIGNOFF PASS catshark_rev2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Coverage is 99.4% of lines and 98.7% of branches. The mutant survivors are those of 1.0 (the two clock-gate
enables and the pending slot). Its 16 figures are the ``catshark_rev2`` rows of ``runs/signoff.csv``.

The project's own checks on this layout: the abutment check and the deck across the seam on its GDS pass, the
final routed netlist is EQUIVALENT to revision 2's RTL (``make equiv-rev2-layout``), and the hand-off SDC
checks pass in both modes at SS, TT and FF. Floorplan, Vt and chain pins, scan shift through all 9 chains and
the four-state check read the placed database and the synthesized netlist, which the second round does not
change, and passed on them before. The bench runs, proofs and synthesized-netlist proof of revision 2's RTL
passed in CI at the landing of commit 444b062. The timing checks ran on the sign-off run's netlist and
extraction (``make flat-timing clock-check-top model-check-top`` with revision 2's variables, as
``make own-checks-rev2`` gives them) and passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, ``func``
     - setup +10.3 ps at SS, hold +8.51 ps at FF, no end below zero
   * - flat timing, ``shift``
     - ``scan_en`` setup +1,275 ps at SS, hold +83.0 ps at FF; hold +8.51 ps at FF
   * - insertion and skew at SS
     - ``core_clk`` 528.3 ps, skew 35.1 ps, inside a tile at most 177.6 ps; ``reg_clk`` 336.0 ps, skew 10.7 ps
   * - block views against the netlist
     - worst 9.19 ps at SS (``chan_valid`` setup), 6.20 ps at TT, 4.79 ps at FF

The views' margin at SS is 0.81 ps under the 10 ps bar, against 0.4 ps for 1.0's views (9.6 ps).

