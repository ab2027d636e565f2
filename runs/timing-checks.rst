Timing checks, first run
========================

The three timing checks of the hierarchy (flat timing, insertion delay and skew, Liberty views against the
extracted netlist) were run on the routed tile as sign-off extracted it, and on the top, first after its
clock tree with estimated wires and then routed and extracted. The working tree's commit moved from
1289afa to 3726eb5 during the runs, and the constraints they read did not change. The tile's views are
those of ``make tile-views``, written from the clock-tree stage (``TILE_VIEW_STAGE = cts``).

::

   make model-check-method clock-check-tile flat-timing-tile model-check-tile
   make timing-top-estimate
   make -k flat-timing clock-check-top TOP_NETLIST=build/timing/top_estimate/catshark.v \
     TOP_SPEF=build/timing/top_estimate/catshark.spef
   make -k flat-timing clock-check-top model-top-SS TOP_NETLIST=build/timing/top_extracted/catshark.v \
     TOP_SPEF=build/timing/top_extracted/CORNER.spef
   make timing-bad-inputs

Tile
----

Flat timing of the tile alone gives back sign-off's own slack at every mode and corner (setup +14.8 ps at
SS, hold +7.7 ps at FF), and its clock tree is far inside its limits.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - insertion delay (limit 380 ps)
     - 185.9 ps
     - 137.0 ps
     - 109.4 ps
   * - skew (limit 120 ps)
     - 7.4 ps
     - 5.8 ps
     - 5.8 ps
   * - pin to first clock cell, port driver included
     - 7.5 ps
     - 5.6 ps
     - 4.4 ps
   * - setup WNS, ``func`` / ``shift``
     - +14.8 / +3,572.5 ps
     -
     - +144.3 / +3,696.4 ps
   * - hold WNS, ``func`` / ``shift``
     - +24.6 / +24.6 ps
     -
     - +7.7 / +7.7 ps

The model check fails at every corner. The method run, in the views' own session, gives the views' tables
back (setup, hold and clock latency within 0.1 ps, clock to output within 2.5 ps), so the misses are in
the views and not in the measurement:

::

   tile/SS setup         270 arcs, worst  -36.85 ps at op_data[86] fall (model -45.47, netlist -8.62)
   tile/SS hold          270 arcs, worst  +35.22 ps at op_data[86] fall (model 103.95, netlist 68.73)
   tile/SS output_max    168 arcs, worst  +25.65 ps at scan_out[1] rise (model 345.37, netlist 319.72)
   tile/SS output_min    168 arcs, worst  +25.60 ps at scan_out[1] rise (model 327.72, netlist 302.12)
   tile/SS latency_max     2 arcs, worst   +8.77 ps at core_clk rise (model 179.24, netlist 170.47)
   tile/SS latency_min     2 arcs, worst   +9.14 ps at core_clk rise (model 160.81, netlist 151.67)
   model check tile/SS: FAIL, 466 misses, limit 10 ps, slew 20 ps, load 2.88 fF

The views are written from the wire estimate of the clock-tree stage. Two further sets of views were
written into ``build/timing/`` by the flow's view script and compared against the same netlist figures:
one from the routed database with the same estimate, and one in a session of its own from the routed
database with sign-off's SPEF read in place of the estimate.

.. list-table::
   :header-rows: 1

   * - worst difference at SS (misses at SS, TT, FF)
     - clock-tree stage, estimated
     - routed, estimated
     - routed, sign-off SPEF
   * - setup
     - -36.9 ps
     - -14.0 ps
     - -0.1 ps
   * - hold
     - +35.2 ps
     - +13.9 ps
     - +5.6 ps
   * - clock to output, latest
     - +25.7 ps
     - +25.6 ps
     - -8.0 ps
   * - clock to output, earliest
     - +25.6 ps
     - +25.6 ps
     - -8.4 ps
   * - clock latency
     - +9.1 ps
     - +9.2 ps
     - -0.1 ps
   * - arcs beyond 10 ps
     - 466, 366, 106
     - 138, 12, 4
     - 0, 0, 0

Only views written from the extracted parasitics meet the 10 ps. The views' earliest clock to output
lies up to 14 ps above the netlist's at FF, so the top, which is timed by them, sees its hold on the
tiles' result paths as better than it is. The views script is the layout's, and it is left as it is here:
the model check stays a listed miss until the views are written from sign-off's SPEF.

Top
---

The top was first read from its DEF after the clock tree (``build/catshark/cts.def``) with wires estimated
by OpenROAD's ``estimate_parasitics -placement`` and the flow's wire settings, since no extracted top
existed then. Once the top was routed, sign-off's extraction of it (layout ``final.v`` and
``parasitics/CORNER.spef`` of its run ``top_timing_layout``) was copied to ``build/timing/top_extracted/``
and every top check was run again on it. Each tile is read from its netlist and sign-off SPEF in both.
A flat run of the top takes 8 to 10 minutes on two threads, most of it in the timer's first update and in
reading every endpoint.

.. list-table::
   :header-rows: 1

   * - figure
     - after the clock tree, estimated
     - routed, extracted
   * - ``core_clk`` insertion, SS (limit 640 ps)
     - 707.8 ps
     - 589.5 ps
   * - ``core_clk`` skew, SS (limit 120 ps)
     - 101.0 ps
     - 44.8 ps
   * - ``core_clk`` insertion / skew, FF
     - 459.1 / 76.1 ps
     - 358.5 / 26.2 ps
   * - ``reg_clk`` insertion / skew, SS
     - 426.9 / 6.8 ps
     - 324.1 / 8.5 ps
   * - tile insertion, worst of 16, SS (limit 380 ps)
     - 179.5 ps
     - 178.3 ps
   * - first clock cell of a tile, SS
     - 435.9 to 473.4 ps
     - 375.8 to 401.7 ps
   * - setup WNS, ``func``, SS
     - -53.9 ps (265 endpoints)
     - +13.5 ps
   * - setup WNS, ``func``, FF
     - +122.5 ps
     - +173.1 ps
   * - hold WNS, ``func``, SS
     - +4.2 ps
     - -8.4 ps (1 endpoint)
   * - hold WNS, ``func``, FF
     - -13.2 ps (251 endpoints)
     - -8.1 ps (4 endpoints)
   * - setup / hold WNS, ``shift``, SS
     - not run
     - +3,066.7 / -8.4 ps
   * - setup / hold WNS, ``shift``, FF
     - +3,422.2 / -13.2 ps
     - +3,418.9 / -8.1 ps

The estimated top missed the block's insertion limit, and its hold at FF on the tiles' result paths into
``u_back_end.u_collect``. OpenROAD's estimate is not the place-and-route tool's (the flow reported
-20.8 ps of setup at that stage, the flat run -53.9 ps), so these figures only showed that the scripts read
the top. On the routed and extracted top the clock tree meets every limit at every corner, and every tile
gives its own slack again (setup +14.8 ps at SS, hold +7.7 ps at FF).

The flat hold check fails at both corners. The miss at SS is a port path:

::

   0.00  490.78 v input external delay
   3.79  494.57 v scan_in[1] (in)
   ...
   6.09  593.70 v u_back_end.u_reorder_buffer.llr_data[31]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
         -8.39   slack (VIOLATED)

Sign-off's own top run passes the same path by 0.2 ps, with its input delay counted from a register at
499.3 ps. The flat run counts it from 490.8 ps, because the mean clock arrival that the SDC takes as the
port reference then includes the tiles' flip-flops. The four FF misses (worst -8.1 ps, on the same
endpoint) have not been traced to their start points, and stay listed as misses of the flat check.

Bad inputs
----------

The first run of ``make timing-bad-inputs`` missed one case: forty times the capacitance of the net into
the tile's worst setup endpoint left +0.5 ps of slack, so the check passed correctly on an input that was
not bad enough. The case now takes two hundred times, and every case fails on its item:

::

   clean  model_good
   caught model_arc: FAIL method/SS setup op_data[7] core_clk rise: model -28.03 ps, netlist -48.01 ps, +19.98 ps
   caught clock_leaf: FAIL clock/tile/SS skew/core_clk: 5563.67 (limit <= 120) ...
   caught flat_slow_net: FAIL flat/tile/func-SS setup_wns: -88.17 (limit >= 0) func SS
   caught flat_missing_spef: Error: flat_timing.tcl, 1 cannot read build/timing/bad/absent.spef
   caught judge_unparsed: FAIL unparsed: cannot read: build/timing/bad/unparsed.tsv:2: unparsed line 'setup slack 14.80'
   caught judge_no_end: FAIL no_end: cannot read: build/timing/bad/no_end.tsv: no end line, the run stopped early
   timing-bad-inputs: 0 missed

The edited view fails on the edited arc alone.

Open
----

``model-check-top`` has not given a result. The block's views (``build/catshark/catshark_VIEW.lib``,
written by the layout from its own extraction) appeared during the runs. The first run at SS stopped on
an input delay with a reference pin that the timer could not replace; with the port delays read as before
the tree it ran, but was stopped after 12 minutes with about 300 of some 1,800 figures written, since the
per-port queries take about 0.6 s each at the top's size. The TT and FF corners were not started.

The model check compares one operating point (20 ps, 2.88 fF), so the slopes of the views' tables are
unchecked. The tile's clock checks at TT and FF ran before macros and memories were taken out of the
flip-flop list, and the tile's model check before port delays were read as before the tree. Neither
change touches what the tile's runs measure (the tile holds no macro, and the check replaces every port
delay), but those runs have not been repeated. The bad-input rule has not been run again since its
directory variable was renamed to ``TIMING_BAD``.
