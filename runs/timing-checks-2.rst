Timing checks, second run
=========================

The project's timing checks of the hierarchy were run again on the frozen RTL's layouts: the routed tile
as its whole sign-off run of the files of commit 3deb3e3 extracted it (``build/signoff/catshark_tile``),
and the routed and patched top as its first whole sign-off run extracted it (a copy of its ``layout`` and
``parasitics`` folders in ``build/signoff/top_extracted``; the layout is the one that the second whole run
judged). The tile's views are those the top uses, written from the tile's sign-off extraction. Commands,
on the working tree of commits 4b6b778 to ba15551 (the checks' scripts did not change in between):

::

   make model-check-tile
   make model-check-method
   make flat-timing clock-check-tile clock-check-top TOP_NETLIST=build/signoff/top_extracted/layout/final.v \
     TOP_SPEF=build/signoff/top_extracted/parasitics/CORNER.spef
   make top-views
   make -k model-check-top TOP_NETLIST=build/signoff/top_extracted/layout/final.v \
     TOP_SPEF=build/signoff/top_extracted/parasitics/CORNER.spef

Tile views against the extracted netlist
----------------------------------------

.. list-table::
   :header-rows: 1

   * - figure (view less netlist)
     - SS
     - TT
     - FF
   * - setup, worst of 270 arcs
     - -0.07 ps
     - +0.07 ps
     - +0.06 ps
   * - hold, worst of 270 arcs
     - +5.56 ps
     - +3.67 ps
     - +2.83 ps
   * - latest clock to output, worst of 168 arcs
     - -2.07 ps
     - -1.42 ps
     - -1.04 ps
   * - earliest clock to output, worst of 168 arcs
     - -2.45 ps
     - -1.62 ps
     - -1.20 ps
   * - clock latency
     - -0.05 ps
     - -0.02 ps
     - -0.02 ps
   * - verdict (limit 10 ps)
     - PASS
     - PASS
     - PASS

In the views' own session the method gives the views back within 0.07 ps for setup, hold and latency and
within 2.42 ps for clock to output. The views' hold requirements lie above the netlist's and their earliest
clock to output below it, so both err on the side of hold at the top.

Flat timing of the top with its 16 tiles
----------------------------------------

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS
     - hold WNS
     - worst hold in the top's own logic
     - verdict
   * - ``func`` SS
     - +13.61 ps
     - +24.59 ps
     - +28.68 ps
     - PASS
   * - ``func`` FF
     - +157.38 ps
     - +7.71 ps
     - +10.05 ps
     - PASS
   * - ``shift`` SS
     - +3,136.03 ps
     - +24.59 ps
     -
     - PASS
   * - ``shift`` FF
     - +3,465.80 ps
     - +7.71 ps
     -
     - PASS

The worst hold ends lie inside the tiles (``g_slice[1].u_slice.s1_level_j[3]``, the same in each), as in
the tile alone. The port paths that missed by up to 8.4 ps in the first run pass: the ECO stage repaired hold
on the sign-off extraction to a 3 ps margin and padded 349 narrow ends.

Insertion delay and skew
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - SS
   * - tile alone, insertion delay (limit 380 ps) / skew (limit 120 ps)
     - 185.9 / 7.4 ps (TT 137.0 / 5.8 ps, FF 109.4 / 5.8 ps)
   * - top, ``core_clk`` insertion delay (limit 640 ps) / skew over every flip-flop (limit 120 ps)
     - 531.2 / 24.9 ps
   * - top, ``reg_clk`` insertion delay / skew
     - 274.5 / 10.7 ps
   * - top, insertion inside a tile, 16 tiles (limit 380 ps)
     - 176.0 to 177.8 ps

At TT the top's ``core_clk`` insertion delay is 402.2 ps and its skew 19.1 ps (``reg_clk`` 214.6 / 8.6 ps);
at FF 332.7 / 19.5 ps (``reg_clk`` 181.2 / 9.4 ps). Every clock check passed at SS, TT and FF.

Top views against the extracted netlist
---------------------------------------

The top's views (``make top-views``, each corner in a session of its own, without the port driver, from
the router's extraction of the patched top) were compared with the flat extracted netlist at SS. The
measurement now ends in 9 minutes (545 s), where the first run's per-port searches were stopped after 12.
The check fails on 2,239 of its 2,795 figures:

.. list-table::
   :header-rows: 1

   * - figure (view less netlist)
     - arcs
     - worst
   * - setup
     - 1,015
     - -3,607.75 ps at ``reg_rst_n`` (a reset under ``set_max_delay``); +17.93 ps at ``chain_in_addr[0]``
   * - hold
     - 1,012
     - -28.05 ps at ``scan_in[8]``
   * - latest / earliest clock to output
     - 382 each
     - -14.00 / -14.67 ps at ``llr_data``
   * - clock latency, latest / earliest
     - 2 each
     - -9.14 / -116.15 ps

Three causes are known: the views are written from the router's extraction, not sign-off's (the tile's
came within 5.6 ps once written from sign-off's); the views' clock latency ends at the tiles' clock pins,
where the flat netlist goes on to the tiles' flip-flops (the earliest latency differs by the tiles' own
insertion); and the netlist's figures for inputs under ``set_max_delay`` read the exception. TT and FF were
not run. The item stays open in ``signoff/pending``.
