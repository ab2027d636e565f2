Derivative top clock tree and routing
=====================================

Tree stage
----------

The tree stage (``make k4-cts``) ran on the placement of run 6 (record Derivative top placement). The tree
builder built the top's own tree with the tile clock pins and the SRAM clock pins taken off, the tiles got
their own tree (record Derivative clock tree, trial 7), and the top's tree was then delayed at its root until
its flip-flops' mean came within 10 ps of the tile pins' mean plus the tiles' own latency of 187 ps (the
views' clock tree paths at SS, midway):

::

   top tree: flip-flops' mean 504.1 ps, aim 573.0 ps
   top tree: flip-flops' mean 526.4 ps, aim 573.0 ps
   top tree: flip-flops' mean 550.8 ps, aim 573.0 ps
   top tree: flip-flops' mean 574.9 ps, aim 573.0 ps

.. list-table::
   :header-rows: 1

   * - sinks (ps, midway)
     - SS
     - FF
   * - top flip-flops
     - 568.8 to 586.1, mean 575.3
     - 364.0 to 383.4, mean 371.5
   * - top port registers
     - 573.4 to 582.0
     - 369.9 to 380.9
   * - tile clock pins
     - 379.3 to 381.4
     - 288.4 to 290.5
   * - SRAM clock pins
     - 500.7 to 592.6
     - 331.3 to 421.9

With the tiles' 187 ps at SS the tiles' flip-flops land at about 566 to 590 ps, with the top's. At FF the
tiles' tree is relatively slower, and the tiles' flip-flops land about 30 ps after the top's mean. After the
stage's repair the worst setup end was ``elem_slot`` into ``head_cinit`` (-89.9 ps), then the front end's
multipliers (-23.0 ps) and ``scan_out[7]`` (-62.2 ps); hold was met (+4.4 ps).

Global route
------------

``make k4-route`` stopped after global routing, since the worst setup slack on global routes was under the
-25 ps at which the stage starts detailed routing:

::

   Error: top_route.tcl, 47 worst setup slack -41.3 ps on global routes, under -25.0 ps: not routed in detail

The failing ends were now the operand buses from the wing stages into the corner tiles (tiles 15, 12, 7 and
4, -41.3 to -14.9 ps), each 212 to 240 um from its register, with 257 to 328 ps of repeaters and the two clock
trees' whole latency under the derates (the trees share only the port net). The element input had come back
to -6.3 ps and the multipliers to -11.8 ps. The operand registers of a wing, which feed all eight of its
tiles, stood at the wing's middle; the derivative's RTL now keeps two copies of them, one for each pair of
rows, so that each copy stands between the four tiles that it feeds (``k4/stage_operand_copies.patch``).

Route on placement run 8
------------------------

The tree stage on run 8 (the operand copies and the element head region, record Derivative top placement)
left the element input at -80.1 ps and ``scan_out[3]`` at -54.7 ps on the stage's estimate, with hold met
(+4.5 ps). On global routes the worst end was -11.8 ps (TNS -460.6 ps), so the stage routed in detail. The
router converged as in ``catshark``:

::

   DRT-0199 violations by pass: 7516, 1837, 871, 294, 162, 2, 0

and the routed top, on the router's own extraction, read:

::

   worst slack max -8.2
   tns max -132.4
   worst slack min 2.3

The failing ends were the channel estimate inputs into ``u_feed.u_chan_store.g_skid[*].data`` from the west end
of the north pin row (-8.2 ps from ``chan_data[255]``), the element head registers (-4.3 ps) and one element
data input (-0.3 ps). The clock on the routed wires:

.. list-table::
   :header-rows: 1

   * - sinks (ps, midway)
     - SS
     - FF
   * - top flip-flops
     - 491.0 to 540.3, mean 509.3
     - 309.0 to 331.3, mean 316.7
   * - tile clock pins
     - 284.7 to 290.0
     - 202.7 to 208.0
   * - SRAM clock pins
     - 426.0 to 468.2
     - 271.0 to 296.5

The tiles' tree came out about 100 ps faster than its estimate at the tree stage, the top's about 65 ps, so
with the tiles' 187 ps the tiles' flip-flops land at about 470 to 480 ps at SS, before the top's mean, and at
about 315 ps at FF, with the top's. The last try at detailed routing, on the earlier placement with every bus
net held to M6 and M7, had not converged (326,788 violations at the first pass, 270,410 of them shorts on M7,
and 112,477 at the ninth) and was stopped.

Hold and setup ECO
------------------

The ECO stage repairs hold, and for the derivative also setup, on the sign-off extraction of the routed top,
moving only new and resized cells and routing only their nets again. Its first round, on the routed
database, added 651 hold buffers and repaired 30 setup ends; on the router's extraction it left -3.1 ps and
hold +2.2 ps. A first whole sign-off run on that layout failed only its slack check:

::

   FAIL  slack        38 of 39 items passed
         fail setup/func/SS: -0.005649 ns (at least 0), elem_data[121] to
              u_feed.u_elem_input.g_skid[0].data[121]$_DFF_P_/D; 91 of 37712 endpoints miss, by 0.1831 ns in all

The ECO's own session read the same extraction as +0.11 ps at those ends, about 6 ps better than sign-off,
so a second round on the first round's extraction repairs setup with a margin of 10 ps
(``ECO_SETUP_MARGIN``). It resized 281 cells (134 of them to SLVT) and added 62 hold buffers, and left +6.4 ps
and hold +2.2 ps on the router's extraction. That layout is the derivative's final top (``make k4-final``).

Sign-off run
------------

The final top of the two ECO rounds, its GDS and the tiles' views from the tile's sign-off extraction were
run through the whole derivative configuration in the working build, with ``--record``
(``signoff run signoff/catshark_k4.toml --record -j 6``). A first try of that run was stopped by the
machine's memory limit while CI ran beside it, and was run again alone. Every group that had reported when
this record was written passed:

::

   PASS  lock, size, structure, placement, grid, design, equiv, lvs, crossings, parasitics, electrical
   PASS  slack        39 of 39 items passed
   PASS  corners, coverage, bench, macros, rtl, power, ir, constrained, exceptions
   PASS  clocks       16 of 16 items passed
   PASS  sdc, routing
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed

The deck passed too (3 of 3 items), and so did the goals, with the outline of 208,557 um2 against 211,700.
The run ended

::

   FAIL  levels       0 of 1 items passed
         fail catshark_k4_tile: build/signoff/catshark_k4_tile/report.json says PASS, but changed since:
              build/catshark_k4/src/rtl/catshark_k4.sv, build/catshark_k4/src/rtl/wing_stage.sv
   SIGNOFF FAIL catshark_k4 (not signed off): 28 passed; failed: levels

The tile's sign-off run reads the derived top's RTL for its bench, and the operand copies changed that RTL
after the tile's run. The tile's run must be made again on the present files before the top's can pass; the
tile's layout is unchanged. The figures rows that ``--record`` wrote were not kept. The project's flat timing over tiles and top passed in the functional mode at SS (setup +12.62 ps, 0 misses)
and at FF (hold +3.45 ps, at a scan input of a wing stage register; +9.68 ps inside the tiles), with
``make k4-top-timing``; its shift-mode runs had not finished.

Layout with the register repair
-------------------------------

The top was laid out again with revision 2's register repair (the lookups on the edge after acceptance) and
the even scan cut, by the same stages (``make k4-gds k4-views handoff-k4``, files of commit 84c750c):

.. list-table::
   :header-rows: 1

   * - stage
     - setup
     - hold
   * - placement
     - -23.5 ps (TNS -84.9 ps), ``scan_out[3]`` and the front end's multipliers, as run 8
     - -0.1 ps (ideal clocks)
   * - tree
     - -59.1 ps (TNS -2,522 ps)
     - +5.1 ps
   * - global route
     - -2.0 ps
     - +9.8 ps
   * - detailed route
     - 0 violations
     -
   * - second ECO round, sign-off extraction before it
     - +8.32 ps
     - +8.91 ps
   * - after it, router's extraction
     - +2.03 ps
     - +9.89 ps

The scan chains are 2,360 and 2,361 flip-flops long, and the project's layout checks pass on the final
layout (floorplan with ``scan_lengths``, Vt 0.3%, chain pins, abutment, seam deck), as do scan shift through
all 9 chains, the four-state check and the proof of the final routed netlist (``make k4-top-equiv-layout``,
EQUIVALENT). No input port lost its buffer. The whole sign-off run (``signoff run signoff/catshark_k4.toml
--record -j 6``, 1 h 55 min beside revision 2's run) said

::

   PASS  slack        39 of 39, gatesim 24 of 24, clocks 16 of 16, mutants 2 of 2, drc 3 of 3, levels, goals
   figures: setup_slack_ns=0.010858 hold_slack_ns=0.00892 power_mw=424.16 die_area_um2=2.0855e+05
   SIGNOFF PASS catshark_k4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own timing checks then ran on the sign-off run's netlist and extraction of this layout
(``make k4-top-timing``) and passed. The ECO stage's script had changed since this layout was made, in steps
that apply only to revision 2 (the spare cells and the port buffer), so both ECO rounds were run again with the
script of commit ffe3af9: ``eco1.def`` and ``final.def`` came out with the same SHA-256 as before
(``a93f6f10...`` and ``9cb35fb0...``), and the hand-off set was rebuilt from them (``make handoff-k4``, 16
files, the hand-off SDC checks passing in both modes at SS, TT and FF).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, ``func``
     - setup +11.31 ps at SS (``u_front_end.u_order_a.u_m3``), hold +8.92 ps at FF, no end below zero
   * - flat timing, ``shift``
     - ``scan_en`` setup +2,005 ps at SS, hold +107.7 ps at FF; hold +8.92 ps at FF
   * - insertion and skew at SS
     - ``core_clk`` 573.94 ps, skew 62.7 ps; tile pins 319.1 to 323.1 ps, inside a tile at most 213.7 ps;
       the top's own flip-flops 511.2 to 573.9 ps; ``reg_clk`` 408.9 ps, skew 5.8 ps
   * - block views against the netlist
     - worst 7.86 ps at SS (``elem_ready`` output), 5.84 ps at TT, 4.12 ps at FF
   * - chain hop between two instances
     - setup +2,890 ps, hold +227.6 ps
