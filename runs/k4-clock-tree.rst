Derivative clock tree
=====================

The clock trials were run on the derivative's first placement of the top (commit a7b657e, before the spine
stage), with the tile timed by the views of its routed layout (clock tree latency 168 to 191 ps at SS in
the views). Each trial ran the tree stage of ``flow/top_cts.tcl`` up to the SRAM clock hanging and reported
the clock arrival midway between early and late at SS on the stage's estimated wires. A trial's files are
kept in ``build/k4_clock``.

Stock tree
----------

The stage as ``catshark`` runs it built one tree for the whole die from the pin at the southwest corner. It
reached the middle of the spine (296, 142 um) after five stages at 230 ps and came back west to tile 4 in six
more, 40 to 50 ps a stage of 50 to 90 um:

::

   clkbuf_4_0_0_core_clk     BUFx12f   295.9   142.0    230.4 ps
   clkbuf_5_0_0_core_clk     BUFx12f   234.6   142.0    268.8 ps
   ...
   clkbuf_leaf_5_core_clk    BUFx6f     60.8     9.2    463.4 ps

The tile pins came at 451 to 466 ps, and the top's flip-flops, balanced to them and the tiles' own latency,
at 637 to 664 ps, past the 640 ps cap before any routing.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - top flip-flops (ps)
     - tile clock pins (ps)
   * - stock
     - as ``catshark``
     - 636.7 to 663.6
     - 451.5 to 465.5
   * - wire model
     - clock wires estimated on M7
     - unchanged; the estimate prices clock trunks by the layers they are routed on
     - unchanged
   * - 1
     - a trunk of five BUFx16f on M6 and M7 to (300, 100 um), the tree builder started at its end and behind
       each clock gate
     - 652.8 to 931.6; the gated subtrees were not balanced against the rest
     - 481.2 to 502.0
   * - 2
     - the same trunk in BUFx24, the builder started at the pin
     - 714.5 to 730.4; the builder added its own tree below the trunk
     - 524.0 to 539.5
   * - 3
     - BUFx16f and BUFx24 allowed in the tree, BUFx24 at the root
     - 652.3 to 671.0
     - 465.8 to 474.9
   * - 4
     - as 3, with larger sink clusters and 150 um between buffers
     - 657.3 to 678.7
     - 471.8 to 491.1
   * - 5
     - tile pins taken off the clock
     - 526.9 to 545.9
     - none
   * - 6
     - as 5, then a tree of LVT buffers of its own for the tile pins (``flow/top_tile_clock.tcl``)
     - 536.7 to 555.7
     - 441.5 to 443.9
   * - 7
     - as 6, the tile pins' tree in SLVT
     - 537.1 to 556.1
     - 383.9 to 386.2

Trial 1 showed that a trunk of planned buffers is no faster than the builder's own: each BUFx16f stage of
94 um took 46 ps, of which about 35 ps is the buffer's own delay at SS. Larger buffers (trials 2 to 4) and
longer stages were slower. What made the tiles late was the way to them, not the stage: the builder routes the
tile pins through the spine's branches. Trial 5 gives the top's own tree at its natural latency, about 540 ps.
The tiles' tree of trial 6 is an H with equal arms from the middle of the tile pins, so that every pin sees
the wire of the farthest one (about 820 um from the corner) in nine stages. In SLVT each stage is about 6 ps
faster (trial 7), and the tiles' flip-flops then land at about 555 to 580 ps, with the top's at 537 to 556 ps.

A trial of the tile's own tree with BUFx16f and BUFx24 allowed and BUFx24 at the root gave 195 to 239 ps
against 179 to 222 ps with the released buffer list (``build/k4_clock/tile1``), so the tile keeps its tree.

Not yet run: the trials' figures are before setup and hold repair and before routing. The flat insertion and
skew over every flip-flop, tiles included, come from the routed block.

Trial 8: tile tree from the builder's trunk
-------------------------------------------

A review of the plan found that the two trees of trial 7 share only the port net, so that they are balanced
at SS alone. The tiles' tree is mostly wire and scales from SS to FF by 0.76, the top's by 0.64, so the
tiles' flip-flops come about 27 ps after the top's mean at SS and about 54 ps at FF. Trial 8 started the
tiles' tree from the builder's own trunk where it passes the middle of the tile pins, so that both trees
share that part:

::

   tile clock tap: clknet_4_0_0_core_clk at 274.3 142.3 um, 215.1 ps

.. list-table::
   :header-rows: 1

   * - trial
     - top flip-flops, SS
     - tile pins, SS
     - top flip-flops, FF
     - tile pins, FF
   * - 7, own trunk
     - 537.1 to 556.1
     - 383.9 to 386.2
     - not reported
     - 292 (review's reading)
   * - 8, tap at 215 ps
     - 532.1 to 551.1
     - 424.6 to 426.9
     - 341.0 to 364.1
     - 314.1 to 316.3

The shared 215 ps came with a later tap than the own trunk reaches the middle, and the tiles' flip-flops
then lag the top's by about 73 ps at SS and 78 ps at FF, more than in trial 7. The layout keeps trial 7's
tree. Hold from the top's flip-flops into the tiles at FF is left to the stage's hold repair. The flat timing
check takes its port reference from the mean over every flip-flop, tiles included, which the later tiles move
by about 22 ps at SS and 42 ps at FF; how it then reads the port paths is open until the routed block is
timed flat.
