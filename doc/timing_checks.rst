Timing checks across the hierarchy
==================================

Catshark-MLD is hardened as one macro ``catshark`` that holds 16 instances of the hardened tile
``catshark_tile`` (``u_tile_0`` to ``u_tile_15``), the top's own logic and 14 SRAMs. The sign-off command
times each level on its own and the top through the tile's Liberty views, so it judges neither the paths
inside the tiles at the top, nor the clock tree from the block's pins down to the tiles' flip-flops, nor
whether the views agree with the tile's layout. Three scripts in OpenSTA (``sta``) check these. Each writes
a figure file, which a judge reads line by line. A missing file, a run that stops, an empty section, a
required figure that is absent or a line that cannot be parsed fails the check, as does any figure beyond
its limit.

.. list-table::
   :header-rows: 1

   * - make rule
     - script
     - what it holds
   * - ``flat-timing``
     - ``scripts/flat_timing.tcl``
     - setup and hold of the flat top, modes ``func`` and ``shift``, corners SS and FF
   * - ``flat-timing-tile``
     - ``scripts/flat_timing.tcl``
     - the same on the tile alone
   * - ``clock-check-top``
     - ``scripts/clock_tree_check.tcl``
     - insertion delay and skew of the flat top, SS, TT and FF
   * - ``clock-check-tile``
     - ``scripts/clock_tree_check.tcl``
     - insertion delay and skew of the tile alone, SS, TT and FF
   * - ``model-check-tile``
     - ``scripts/model_check.tcl``, ``scripts/model_compare.py``
     - the tile's Liberty views against its extracted netlist, SS, TT and FF
   * - ``model-check-top``
     - ``scripts/model_check.tcl``, ``scripts/model_compare.py``
     - the block's Liberty views against the flat extracted netlist, SS, TT and FF
   * - ``model-check-method``
     - ``scripts/model_check_views.tcl``
     - the model check's measurement in the views' own session
   * - ``timing-bad-inputs``
     - ``scripts/make_timing_bad_inputs.py``
     - each check fails on an edited input

The rules live in ``scripts/timing.mk``, which the Makefile includes. Every run uses four threads and
writes to ``build/timing/``.

Inputs
------

Each level is read as sign-off extracted it: its netlist ``OUT/layout/final.v`` and its parasitics
``OUT/parasitics/CORNER.spef`` under ``build/signoff/NAME/``. At the top the tile's netlist is linked under
each instance, and the tile's SPEF is read once for every instance with ``read_spef -path``. ASAP7 has one
set of extraction rules, so the three SPEF files of a level hold the same parasitics. The make variables
``TILE_NETLIST``, ``TILE_SPEF``, ``TOP_NETLIST`` and ``TOP_SPEF`` name them (``CORNER`` in a path stands for
SS, TT or FF), and ``TILE_VIEWS`` and ``TOP_VIEWS`` the views under test (``VIEW`` stands for slow, typical or
fast).

The cells are read from the LVT and SLVT libraries of the corner. The sequential libraries are read from
run-time copies under ``build/timing/liberty/`` with the ``when`` condition of the clock gates' arcs taken
out, because the timer otherwise passes no rising edge through a gate whose enable is held at 1, and
leaves its flip-flops untimed. The SRAMs have a typical view only, which the SDC derates by 10% either way.
Each mode's committed SDC is read after ``clock_tree_built`` is set, so the port budgets count from the mean
clock arrival as in sign-off, and every clock is propagated.

Before the top has been extracted, ``make timing-top-estimate`` writes the netlist and the estimated
parasitics of the top's latest layout (``TOP_ESTIMATE_DEF``, the DEF after the clock tree by default) to
``build/timing/top_estimate/``, with the flow's wire settings. The top's rules then take
``TOP_NETLIST=build/timing/top_estimate/catshark.v TOP_SPEF=build/timing/top_estimate/catshark.spef``.

Flat timing
-----------

The check holds, in each mode and corner:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
   * - worst setup slack, ``setup_wns``
     - at least 0
   * - worst hold slack, ``hold_wns``
     - at least 0
   * - endpoints with negative setup or hold slack
     - none
   * - drivers with loads but no parasitics
     - none

The worst setup and hold slack is also given for each level, the top's own endpoints and those inside
each tile, an endpoint counting to the tile whose instance name begins its own. Drivers without a load
(the spare outputs of adders, unread inputs) need no parasitics and are not counted.

Insertion delay and skew
------------------------

The clock check reads, in functional mode, the late arrival of the rising edge at the clock pin of every
flip-flop. SRAMs and clock gates are not flip-flops and are left out.

.. list-table::
   :header-rows: 1

   * - figure
     - counted
     - limit
   * - insertion delay of the block
     - from the block's clock pin to the latest flip-flop, each clock
     - 640 ps
   * - insertion delay of a tile
     - from the tile's clock pin to its latest flip-flop
     - 380 ps
   * - skew
     - latest less earliest arrival over every flip-flop of the flat design, each clock
     - 120 ps

The block's limit is that of the integration notes (Catshark-MLD integration notes, section "Clocks and
resets"). Arrivals include the SDC's 5% late derate. At the top, a tile's insertion is counted from the
first cell behind its clock pin, because the timer has no arrival at a hierarchical pin. This leaves out
the wire from the pin to that cell. On the tile alone it is counted from the pin itself, and there the
SDC's port driver (``BUFx2_ASAP7_75t_L``) is in front of the pin, which adds its own delay. The run gives
both as ``entry``, the time from the pin to the first cell (7.5 ps at SS).

With ``CLOCK_LIST_SINKS=1`` the top's run also lists, without a limit, the arrival at each tile's first clock
cell (``pin_arrival/u_tile_N``) and the earliest and latest arrival over the top's own flip-flops of each
clock (``top_earliest/CLOCK``, ``top_latest/CLOCK``). ``catshark_k4`` feeds its tile clock pins from a tree of
their own, and these lines show the two trees side by side.

Liberty views against the netlist
---------------------------------

The model check times the extracted netlist at one operating point, a transition of 20 ps at every input
(the clock too) and 2.88 fF at every output, both grid points of the views' tables, and reads each view's
tables at the same point. For every arc in the view, and every path in the netlist, the two must agree
within 10 ps:

.. list-table::
   :header-rows: 1

   * - item
     - view
     - netlist
   * - setup, each input, rise and fall
     - ``setup_rising``
     - worst setup check from the input arriving at the clock's edge
   * - hold, each input, rise and fall
     - ``hold_rising``
     - worst hold check from the input arriving at the clock's edge
   * - recovery, each reset input
     - ``setup_rising`` (or ``recovery_rising``)
     - worst recovery check from the input, where that is its worst check
   * - removal, each reset input
     - ``hold_rising`` (or ``removal_rising``)
     - worst removal check from the input, where that is its worst check
   * - latest clock to output, each output
     - ``rising_edge``, group without ``sdf_cond``
     - latest arrival at the output after the clock's edge
   * - earliest clock to output, each output
     - ``rising_edge``, group with ``sdf_cond``
     - earliest arrival at the output
   * - clock latency, rise and fall
     - ``max_clock_tree_path`` and ``min_clock_tree_path``
     - latest and earliest arrival at the flip-flops, those inside the tiles included

A path without an arc, or an arc without a path, is a miss, and so is a kind of figure that the level
must have but that has no arc at all: setup, hold, clock to output and clock latency at both levels,
and recovery and removal at the top. Pulse width and minimum period are not compared. The SDC is read as
the views were written: without the port driver, with the scan pins false rather than held, without the
bound and the hold exception on the reset pins, and without clock uncertainty. The views carry the SDC's
derates in their setup and hold arcs but leave them out of clock to output and of the clock tree arcs,
which the top derates again, so the check times the check arcs with the derates and the rest without.

The inputs' figures come from the slack that the timer keeps at each input pin, with every input at
delay 0 against one clock and the paths into the other clocks false, so one timing update per clock serves
every port; the outputs' figures come from one path search per clock, edge and side over all outputs. On
the tile at SS this gives the per-port path searches' figures to 0.01 ps.

``write_timing_model`` takes an input's setup from its arrival, the clock latency and the flip-flop's own
check, whatever ``set_max_delay`` bounds the path. The check therefore takes the bound off the inputs that
``MODEL_BOUND_INPUTS`` names (``scan_en``, which both levels' SDCs bound with shift mode's budget), and
fails if one of them is not an input or still carries a path delay end. An input left out of that list
shows as a setup miss of several nanoseconds. The views hold ``scan_en`` at its functional setup, which
is tighter than the shift budget.

The reset pins ``core_rst_n`` and ``reg_rst_n`` reach only the asynchronous clears of the reset
synchronizers. In layout and sign-off they are bound by ``set_max_delay -ignore_clock_latency`` with
no hold check, which bounds the assertion. The views are written without both, so that the integrating
design times the release from its own reset tree against the synchronizers' recovery and removal checks,
which ``write_timing_model`` writes as setup and hold arcs. For every input that reaches an asynchronous
clear or preset the check finds the worst path on each edge and side and names the figure recovery or
removal where that path ends in such a check; it fails if that path's slack is not the pin's. The views'
setup and hold arcs of those inputs are then compared as recovery and removal.

The tile's views are written from the routed tile's sign-off extraction (``VIEW_SPEF``, the files that
``signoff run signoff/catshark_tile.toml --only parasitics`` writes to ``build/signoff/tile_parasitics``),
each in a session of its own; views from the router's own extraction came within 5.5 ps of the extracted
netlist, and views from the wire estimate of the clock-tree stage missed by up to 36.9 ps. The top's
views are written the same way from the sign-off extraction of the final top, after the ECO (the files
that ``signoff run signoff/catshark.toml --only parasitics`` writes to
``build/signoff/top_final_parasitics``); ``flow/top_views.tcl`` stops without it.

``write_timing_model`` counts every clocked pin of a macro in the clock tree arcs: a tile's clock pin
with the clock tree arcs of the tile's own view added, so the tiles' flip-flops are included, and an
SRAM's clock pin as it is. The SRAMs take their clock about 50 ps ahead of the flip-flops for hold at
their inputs, and would set the earliest latency. The top's view session therefore stops the clock at
the SRAMs' clock pins (``set_sense -type clock -stop_propagation``) before the views are written. No port
path starts or ends at an SRAM, so this changes no other arc. The session writes the clock latency
before and after the stop to ``views_latency_CORNER.txt`` beside the views.

``model-check-method`` runs the same measurement in the tile views' own session (the routed tile's
database, the view's wires, the view's constraints), where it must give the views' own tables back. On
the views from the sign-off extraction it does so within 0.07 ps for setup, hold and clock latency and
within 2.42 ps for clock to output at SS, TT and FF, which bounds the error of the method itself (run
record "Timing checks, second run"). Only one operating point is compared, so the tables' slopes are not
checked. The method has no run at the top, where the session times the tiles by their views and the
measurement would see the tiles' clock pins, not their flip-flops.

Where two inputs of a cell switch together, the views' session shortens the cell's early delay, which
the flat timer does not. A view's hold requirement can therefore lie several ps above the netlist's,
on the safe side for hold at the top. On the tile's hold arc from ``rst`` this was traced to one
``AO32x1`` whose early delay the session takes 10.9 ps shorter.

Bad inputs
----------

``make timing-bad-inputs`` writes edited copies of the tile's inputs to ``build/timing/bad/`` with
``scripts/make_timing_bad_inputs.py`` and expects each check to fail on the named item. The unedited view
must first pass against the method's figures.

.. list-table::
   :header-rows: 1

   * - case
     - edit
     - expected failure
   * - ``model_arc``
     - slow view, setup arc of ``op_data[7]`` (rise) 20 ps later
     - exactly that arc, and no other
   * - ``clock_leaf``
     - tile SPEF, sixty times the capacitance of ``clknet_leaf_0_core_clk``
     - ``skew/core_clk``
   * - ``flat_slow_net``
     - tile SPEF, forty times the capacitance of the net into the worst setup endpoint
     - ``setup_wns``
   * - ``flat_missing_spef``
     - a SPEF path that does not exist
     - cannot read
   * - ``judge_unparsed``
     - a figure file with a line of free text
     - unparsed line
   * - ``judge_no_end``
     - a figure file without its end line
     - no end line

Limits
------

The flat run reads the port budgets as sign-off does, from the mean clock arrival over every flip-flop
of the design. At the top that mean takes in the tiles' flip-flops, which sign-off's top run, timing the
tiles by their views, leaves out, so a port path can read up to about 10 ps apart from sign-off's. Paths
between registers are not affected. The model check reads setup, hold, recovery, removal, clock to output and
clock tree arcs; a view with a combinational arc stops it with a message that the type is not compared.

Figures of the last run
-----------------------

The figures below are from the run record "Timing checks, first run": the tile as routed and extracted
by sign-off, with the views of ``make tile-views`` written from the clock-tree stage, and the routed top as
extracted by sign-off, flat with the 16 tiles.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - tile alone, insertion delay (limit 380 ps)
     - 185.9 ps
     - 137.0 ps
     - 109.4 ps
   * - tile alone, skew (limit 120 ps)
     - 7.4 ps
     - 5.8 ps
     - 5.8 ps
   * - tile alone, setup / hold WNS, ``func``
     - +14.8 / +24.6 ps
     -
     - +144.3 / +7.7 ps
   * - tile views against the netlist, worst setup / hold
     - -36.9 / +35.2 ps
     - -25.8 / +24.6 ps
     - -20.0 / +19.1 ps
   * - tile views against the netlist, worst clock to output / clock latency
     - +25.7 / +9.1 ps
     - +18.7 / +6.4 ps
     - +14.5 / +5.3 ps
   * - tile model check
     - fails, 466 arcs
     - fails, 366 arcs
     - fails, 106 arcs
   * - top, ``core_clk`` insertion delay (limit 640 ps) / skew (limit 120 ps)
     - 589.5 / 44.8 ps
     - 442.1 / 32.3 ps
     - 358.5 / 26.2 ps
   * - top, ``reg_clk`` insertion delay / skew
     - 324.1 / 8.5 ps
     - 245.4 / 7.4 ps
     - 201.0 / 7.7 ps
   * - top, insertion inside a tile, worst of 16 (limit 380 ps)
     - 178.3 ps
     - 131.5 ps
     - 105.1 ps
   * - flat top, setup WNS, ``func`` / ``shift``
     - +13.5 / +3,066.7 ps
     -
     - +173.1 / +3,418.9 ps
   * - flat top, hold WNS, ``func`` / ``shift``
     - -8.4 / -8.4 ps
     -
     - -8.1 / -8.1 ps

A positive difference is a view value above the netlist's. The tile's views miss because they are
written from the wire estimate of an earlier stage, not from the extracted parasitics. The flat top's hold
miss at SS is a port path, from ``scan_in[1]`` to ``u_back_end.u_reorder_buffer.llr_data[31]``, which
sign-off's top run passes by 0.2 ps with its own reference register (see Limits). The four endpoints that
miss at FF have not been traced.
