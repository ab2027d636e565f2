Timing checks, third run
========================

The project's timing checks were run on the layouts of the 1.5:1 tile and the 540 x 270 um block: the tile
as its fourth whole sign-off run extracted it (``build/signoff/catshark_tile``) and the block as its third
whole run extracted it (``build/signoff/catshark``). The tile's views are those the block uses, and the
block's views were written from the sign-off extraction of the final block (``make top-views``, one corner
a session). Commands, on the files of commits bd9cf7b to ad05d14 (the checks' scripts changed in
cf67ec7 and 198aeba, before they were run):

::

   make flat-timing flat-tile-shift-SS flat-tile-shift-FF clock-check-tile clock-check-top
   make model-check-tile model-check-method model-check-top
   make chain-hop
   make -f scripts/checks.mk check-abutment

Every check passed.

Flat timing of the block with its 16 tiles
------------------------------------------

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, worst end
     - hold, worst end
     - ``scan_en``, worst setup / hold
   * - func, SS
     - +12.68 ps, ``u_feed.u_chan_store.write_index``
     - +27.30 ps
     -
   * - func, FF
     - +147.43 ps
     - +8.49 ps, ``u_feed.u_chan_store.g_skid[0].data[56]`` (scan input); +8.98 ps inside each tile
     -
   * - shift, SS
     - +1840.85 ps
     - +27.30 ps
     - +1840.85 ps at ``u_tile_7/u_operands.er[4]`` / +65.73 ps
   * - shift, FF
     - +2788.43 ps
     - +8.49 ps
     - +2788.43 ps / +24.00 ps at ``u_tile_4/g_slice[1].u_slice.s1_level_r[1]``

The worst setup inside the tiles is +14.23 ps (``g_slice[1].u_slice.s2_cross_j[21]``), the tile's own. The
tile alone in shift mode gives ``scan_en`` +3289.28 ps of setup at SS and +21.51 ps of hold at FF.

Insertion delay and skew
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
     - limit
   * - block, ``core_clk`` insertion / skew
     - 605.52 / 70.81 ps
     - 455.89 / 52.28 ps
     - 371.76 / 42.30 ps
     - 640 / 120 ps
   * - block, ``reg_clk`` insertion / skew
     - 331.31 / 18.91 ps
     - 248.78 / 15.03 ps
     - 201.15 / 13.59 ps
     - 640 / 120 ps
   * - inside the tiles, insertion
     - 176.1 to 179.2 ps
     - 130.1 to 132.0 ps
     -
     - 380 ps
   * - tile alone, insertion / skew
     - 185.79 / 7.28 ps
     - 136.88 / 7.00 ps
     - 109.89 / 8.10 ps
     - 380 / 120 ps

The latest and earliest flip-flops of ``core_clk`` are both capture registers of the collect unit
(``u_back_end.u_collect.g_capture[2].beat[14]`` at 605.52 ps and ``g_capture[12].beat[61]``). The block's
insertion delay is 34 ps inside its limit at SS, against 109 ps in the second run, and its skew rose from
24.9 ps. Both registers stand behind the collect unit's per-tile clock gates, whose subtrees the tree
builder balances against the free branches only coarsely: ``g_capture[2]`` takes four buffer levels after
its gate.

Views against the extracted netlist
-----------------------------------

Each figure is the view less the netlist, at a 20 ps transition on every input and 2.88 fF on every output.

.. list-table::
   :header-rows: 1

   * - figure
     - tile SS
     - tile TT
     - tile FF
     - block SS
     - block TT
     - block FF
   * - setup
     - +4.39
     - +2.73
     - +1.47
     - -0.53 (``scan_en``)
     - -0.41
     - +0.23
   * - hold
     - +6.33 (``rst``)
     - +4.14
     - +3.12
     - +9.60 (``chan_valid``)
     - +5.23
     - +4.80
   * - recovery / removal
     -
     -
     -
     - -0.05 / +0.08
     - -0.05 / +0.11
     - -0.09 / +0.09
   * - clock to output, latest / earliest
     - -0.95 / -1.29
     - -0.71 / -0.86
     - -0.52 / -0.63
     - -3.23 / -3.93
     - -2.03 / -2.65
     - -1.36 / -1.93
   * - clock latency, latest / earliest
     - -0.05 / -0.05
     - -0.03 / -0.03
     - -0.03 / -0.05
     - +0.41 / +0.05
     - +0.30 / +0.14
     - +0.07 / +0.11

All figures are in ps, and every one lies within the 10 ps limit. The tile has 272 setup and hold arcs (the
two more are ``scan_en``'s) and 168 output arcs. The block has 1,016 setup and hold arcs, 382 output arcs
and three recovery and removal arcs on each reset pin's synchronizers. The block's hold at SS is
+9.60 ps, 0.4 ps inside the limit, and errs on the safe side: the view asks for longer hold than the
netlist needs. The method check, in the views' own session, gives the tile's views back within 0.04 ps on
setup, hold and latency and 1.27 ps on clock to output. ``scan_en``'s arcs in the views are its real
setup against the functional clock (1,339 ps at SS for the block), which is pessimistic for the shift rate
at which it is used.

Chain hop across the seam
-------------------------

Two block views, the west instance's ``chain_out_*`` and ``chain_ret_in_*`` joined to the east instance's
``chain_in_*`` and ``chain_ret_out_*``, both clock pins on one ``reg_clk`` edge:

::

   pass chain_hop setup/west_to_east: 2689.19 (limit >= 0) slow view, west/chain_out_wdata[6] to east/chain_in_wdata[6], reg_clk 4069.02 ps
   pass chain_hop setup/east_to_west: 2866.36 (limit >= 0) slow view, east/chain_ret_out_rdata[14] to west/chain_ret_in_rdata[14], reg_clk 4069.02 ps
   pass chain_hop hold/west_to_east: 298.64 (limit >= 0) fast view, west/chain_out_wdata[9] to east/chain_in_wdata[9], reg_clk 4069.02 ps
   pass chain_hop hold/east_to_west: 275.19 (limit >= 0) fast view, east/chain_ret_out_rdata[9] to west/chain_ret_in_rdata[9], reg_clk 4069.02 ps

A request leaves the east pins 2 ``reg_clk`` cycles after it enters the west pins (record of the
two-instance bench run in the testbench document, section "Row of two instances"), within the three that
the requirements allow.

Abutment of two and four instances
----------------------------------

The abutment check on the block's GDS and abstract LEF passed every item: 83 chain pin pairs meet by layer,
offset and width, all 166 reach the outline and are drawn in metal with their labels, no supply shape
stands at the seam (the M7 straps keep 2.888 um from the west edge and 6.696 um from the east edge), no
other shape of 29 drawn layers lies within half its spacing of either edge, and no shape across the seams
of a pair and a row of four lies closer than the kit allows. Its first run failed the pair on two M4 edge
pairs 0.066 um apart, a signal wire that ends 0.061 um from the east edge one track above
``chain_out_wdata[26]``, which the neighbour's ``chain_in_wdata[26]`` then faces. The check had held every
M4 shape to the 0.072 um that the kit asks only of shapes wider than 0.024 um. Minimum-width shapes keep
0.048 um (the largest of the plain, end-of-line, corner and keepout distances), which that pair meets; a
bad case with such a wire ending 0.037 um from the edge fails.
