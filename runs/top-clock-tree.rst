Top clock tree
==============

The top's clock trees were built on the placed top (``make top-cts``). The stage puts a buffer on every
switching port, takes the 14 SRAM clock pins off ``core_clk``, builds both trees with LVT buffers
(BUFx4 to BUFx12f) on M5 wires and a skew limit of 25 ps, and then hangs each SRAM on the register
tree through a BUFx6f of its own, fed from the tree net that brings its pin about 50 ps ahead of the
flip-flops' mean. The constraints are then read again, so that the port budgets count from the
tree's mean arrival, and setup (LVT, then SLVT for failing paths alone) and hold (both corners,
5 ps margin) are repaired. From this stage on the tiles are timed by views written from the routed
tile with the tile's own view script; the placement was timed by the views of the tile's clock tree.

The tree builder balances the tiles' clock pins against the clock tree latency of their views. In
the last run the root buffer stands at the pin in the southwest corner, the trunk runs east along the
south margin (x = 91 um, y = 19 um) and north into the spine, where it splits at (228, 77) um into a
western and an eastern branch. Each tile's clock pin is a leaf of its own, and the spine's 14,721
flip-flops hang on 965 leaf buffers behind up to 19 levels. ``reg_clk`` has a separate tree of 54
buffers.

Latencies are midway between the early and the late arrival at the slow corner (SS), as the port
budgets take them, on the stage's estimated wires (``cts_groups.txt``).

::

   [INFO CTS-0901]  Latency 431.3 - 623.1 ps, skew 191.9 ps, largest slew at a register 32.3 ps, wire 32388 um
   sram clock: flops' mean 603.4 ps, aim 553.4 ps, 492 tree nets
   core_clk flops      597.9    603.9    614.8     17.0 (14721 pins)
   core_clk ports      602.0    607.7    612.9     10.8 (999 pins)
   tile clock pins     428.5    432.8    440.2     11.7

The builder's own skew figure counts the SRAMs' and the tiles' pins; the tiles' flip-flops follow
their pins by 164 to 196 ps (the views' clock tree latency, midway), so they arrive between 593 and
636 ps, with the spine's flip-flops.

Run 1: SRAMs on the tree
------------------------

The SRAM clock pins were first connected straight to the nearest tree net of the right arrival. Each
pin has 25 fF, and the branches that took one came up to 70 ps late: the spine's flip-flops spread
over 83 ps (559 to 642 ps) and the registers of the north ports over 76 ps, well over the 30 ps
allowed about the mean. Each SRAM now has a buffer of its own, whose input is chosen again until the
pin's lead comes near 50 ps. After that change the flip-flops spread over 17 ps and the port
registers over 11 ps, before any repair.

Runs 2 and 3: area for speed
----------------------------

With the SRAMs buffered, the first sizing pass of setup repair traded drive for area on paths that
met and took the front end's multiplier stages (``u_order_a``, ``u_order_b``, ``u_gram``) from about
-15 ps to -55 ps, 75 ps more logic delay than at placement on the same path. Run 3 prices speed over
area (``set_opt_config -area_per_period 10``), since the spine has room, and closes the ends within
reach; the multipliers then ended at -12 ps.

Run 4: scan outputs
-------------------

The worst ends were then ``scan_out[1,3,5,7]`` in the functional mode, at -41.5 ps. These are the chain
tails of tiles 2, 6, 10 and 14, which stand 140 um north of their pins, behind the tile's own
clock-to-output arc of 373 ps and against an output budget of 305 ps. Their wires now go on M6 and M7
(``set_net_routing``), which took them to -20.8 ps. The next misses are the ``elem_valid`` paths into
``u_elem_input.head_cinit_*`` (-6 ps). Port paths pay the derates on the whole latency at the
reference register and at the capture register, about 80 ps at this latency, since their clock paths
share no credit for the common tree.

Run 5: new placement
--------------------

Run 5 is the same stage on the fifth placement (channel SRAM rows 0.096 um apart, see the record Top
routing). Its tree is 38 ps deeper than run 4's, and the port paths lose that much more to the
derates, so the stage ends at -29.4 ps on ``scan_out[3]`` and -27 ps on ``head_cinit``; both were met
at global route (record Top routing).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - spine flip-flops, SS
     - port registers, SS
     - WNS, SS
     - TNS
     - hold, FF
     - hold buffers
     - SLVT
   * - 1
     - SRAM clock pins on tree nets
     - 559 to 642 ps
     - 560 to 636 ps
     - -60.9 ps
     - -2,333 ps
     - -0.1 ps
     - not kept
     - 20.9%
   * - 2
     - a buffer for each SRAM
     - 561 to 578 ps
     - 563 to 574 ps
     - -55.2 ps
     - -6,561 ps
     - +1.9 ps
     - 6,702
     - 0.2%
   * - 3
     - speed priced over area
     - 560 to 581 ps
     - 561 to 573 ps
     - -41.5 ps
     - -1,710 ps
     - +4.9 ps
     - 6,432
     - 0.2%
   * - 4
     - scan outputs on M6 and M7
     - 560 to 581 ps
     - 563 to 573 ps
     - -20.8 ps
     - -64 ps
     - +5.0 ps
     - 8,847
     - 0.2%
   * - 5
     - placement run 5
     - 598 to 615 ps
     - 602 to 613 ps
     - -29.4 ps
     - -1,166 ps
     - +1.7 ps
     - 5,484
     - 0.2%

Runs 1 to 4 are on placement run 4. The ``reg_clk`` registers of the chain ports lie within 6 ps of
each other in every run, at 341 to 378 ps. At the fast corner (FF) the spine's flip-flops spread over
15 to 17 ps. Most hold buffers sit behind the north ports (minimum input delay 0, read against the
mean) and on short scan connections between flip-flops of different leaves.

Not covered
-----------

The stage's figures are on estimated wires. The hold margin of 5 ps was not reached everywhere in
run 5 (RSZ-0064, +1.7 ps left), because the rows around the north port registers are full, and the
routing stage repairs hold again. ``report_clock_skew`` is dominated by the clock gates' enable
checks and is not used as the skew figure. The SRAM leads are 24 to 65 ps, not exactly 50 ps. All
runs used the working tree on top of commit db910a0.
