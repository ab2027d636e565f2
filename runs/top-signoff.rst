Top sign-off runs on the routed top
===================================

The routed top after its hold ECO (route run 4, record Top routing) was run through the whole sign-off
configuration twice, with ``--record``. The tile is timed by its views written from its own sign-off
extraction, and counted in power with its own run's 11.22 mW.

First run
---------

The first run (``signoff run signoff/catshark.toml -j 8 --record``, files of commit 189ebad) passed 25
checks and failed four:

::

   FAIL  gatesim      0 of 24 items passed
           fail synth/test=workload,seed=1: fails from seed1, seed2, seed3: %Error: tile_result.sv:126:
             Assertion failed in catshark_tb.dut.u_u_tile_10.u_result
   FAIL  equiv        5 of 6 items passed
           fail macros: 32 of 3834 macro inputs differ from the synthesised netlist: u_tile_9/scan_in[0], ...
   FAIL  rtl          4 of 6 items passed
           fail registers: 6 of 14998 registers' next states differ from the RTL: u_back_end.u_issue.held[0], ...
   FAIL  levels       0 of 1 items passed
           fail catshark_tile: build/signoff/catshark_tile/report.json says PASS, but changed since:
             rtl/tile_operands.sv, rtl/tile_result.sv

* gatesim: the top's gate-level runs keep the tiles as RTL, and the tiles' assertions fired before the
  reset had reached them. They are now armed by the first reset, as the top's are (simulation-only code;
  both netlists byte-identical). The top's gatesim group then passed 24 of 24 on its own
  (``--only gatesim``).
* equiv and rtl, macro inputs: the RTL ties each tile's scan inputs to 0 and layout drives them from the
  chains. The tiles leave them unread with ``scan_en`` at 0, which the tile's own equiv and rtl checks
  prove, so ``[[inserted]]`` holds them at 0 in the functional comparison.
* rtl, registers: synthesis names the credit counters' bits ``held[bit][tile]``, the RTL reader
  ``held[tile][bit]``; they are listed under ``[[retimed]]``, and ``make equiv-top`` proves the synthesized
  top equal to the RTL with registers free. equiv then passed 6 of 6 and rtl 7 of 7 on their own.
* levels: the tile's whole run was repeated on the changed tile RTL (record Tile sign-off run, third run
  and its repetition on commit 3deb3e3), and said PASS.

Second run
----------

The second run (files of commit 3deb3e3) passed every check:

::

   PASS  slack        39 of 39 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
           note: compared only with scan_en = 0, scan_mode = 0, u_tile_*/scan_in* = 0
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 803 of 49026 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 4347 s
   PASS  drc          3 of 3 items passed, 5224 s
           note: the deck ran on 308 of the die's 1540 windows; --seed draws others
   PASS  levels       1 of 1 items passed
   figures: bench_slices=2 bench_cycles_per_element=16 synth_cells=64427 die_area_um2=1.4638e+05
            core_area_um2=1.429e+05 cell_area_um2=15815 wire_length_um=1.1924e+06 power_mw=307.32
            period_ns=0.67817 setup_slack_ns=0.013607 hold_slack_ns=0.010051 timed_endpoints=67958
            exceptions=14 excepted_endpoints=304 max_delays_ns=5.6782 cycles_per_element_times_slices=32
   SIGNOFF PASS catshark: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - sign-off figure (report.json)
     - value
   * - setup slack, SS
     - +13.6 ps
   * - hold slack, FF
     - +10.1 ps (SS +28.7 ps, TT +16.8 ps)
   * - clock latency / skew over the top's flip-flops / port registers' skew
     - 479.3 / 24.3 / 5.2 ps
   * - clock slew
     - 25.2 ps
   * - static drop
     - 1.36% (9.5 mV)
   * - power, TT workload
     - 307.3 mW, of which 272.0 mW in macros (the 16 tiles at 11.22 mW each and the SRAMs)
   * - coverage, lines / branches
     - 99.1% / 98.4%
   * - mutants killed, all / control
     - 90% / 95%
   * - cells over both levels
     - 358,544
   * - router violations / deck violations
     - 0 / 0

Four mutants survive: ``slice_busy`` and the enumerator's ``rst`` stuck at 1 in a tile's clock-gate
enables (the gates then stay open, which changes power, not function), the reorder buffer's pending-slot
condition stuck at 1, and a constant bit in the collect unit's round-robin compare. They are listed in the
testbench document (section Mutants) as misses of the bench.

Not covered
-----------

The deck checks ran on a sample of windows, as their note says. The SRAMs have no layout in the platform,
so their cells are black boxes taken as their LEF pins in LVS and DRC, and their power and timing rest on
typical views. Timing of the top reads the tiles through their views; flat timing across the hierarchy is
the project's own check (record Timing checks, second run).

Third run: the block at 540 x 270 um
------------------------------------

The block laid out on the 1.5:1 tile (route run 5, record Top routing) was run through the whole
configuration with the outline goal (``signoff run signoff/catshark.toml -j 7 --record``, files of commit
bd9cf7b with the views-only reset branch of the functional constraints that commit cf67ec7 holds). The tile
is the one of its fourth run (record Tile sign-off run). Every check passed:

::

   PASS  slack        39 of 39 items passed, 795 s
   PASS  gatesim      24 of 24 items passed, 1694 s
   PASS  mutants      2 of 2 items passed, 2661 s
   PASS  drc          3 of 3 items passed, 3074 s
           note: the deck ran on 292 of the die's 1458 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
           goals die_area_um2 | 1.458e+05 (at most 1.464e+05)
   figures: bench_slices=2 bench_cycles_per_element=16 synth_cells=66203 die_area_um2=1.458e+05
            core_area_um2=1.4232e+05 cell_area_um2=15733 wire_length_um=1.1909e+06 power_mw=303.92
            period_ns=0.67817 setup_slack_ns=0.014097 hold_slack_ns=0.008485 timed_endpoints=83006
            exceptions=14 excepted_endpoints=30400 max_delays_ns=5.6782 cycles_per_element_times_slices=32
   SIGNOFF PASS catshark: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - sign-off figure (report.json)
     - second run (541.08 x 270.54 um)
     - third run (540 x 270 um)
   * - die area
     - 146,384 um2
     - 145,800 um2 (goal at most 146,400)
   * - setup slack, SS
     - +13.6 ps
     - +14.1 ps
   * - hold slack, FF (SS, TT)
     - +10.1 ps (+28.7, +16.8)
     - +8.5 ps (+27.3, +16.0)
   * - shift mode, setup at SS / hold at FF
     - ``scan_en`` held at 1
     - +1946.0 / +8.5 ps, ``scan_en`` timed
   * - clock latency / skew over the top's flip-flops
     - 479.3 / 24.3 ps
     - 518.9 / 68.4 ps
   * - port registers' skew, func, core_clk at SS (limit 33.9 ps)
     - 5.2 ps
     - 17.9 ps
   * - clock slew
     - 25.2 ps
     - 31.0 ps
   * - static drop
     - 1.36%
     - 1.41% (9.9 mV on VSS)
   * - power, TT workload
     - 307.3 mW
     - 303.9 mW, of which 268.4 mW in macros
   * - coverage, lines / branches
     - 99.1% / 98.4%
     - 99.1% / 98.4%
   * - mutants killed, all / control
     - 90% / 95%
     - 90% / 95%
   * - cells over both levels
     - 358,544
     - 360,258
   * - timed endpoints / excepted endpoints
     - 67,958 / 304
     - 83,006 / 30,400

The excepted endpoints grew by the scan enable pins. Shift mode times ``scan_en`` against both clocks, and
its arrival on the other clock's flip-flops falls under the crossings' bound and hold exception (the count
is read from the figure, not from a listing of the ends). The shift mode's port figure (49.1 ps at SS over 14,719 port registers, limit 250 ps) now counts every flip-flop
that ``scan_en`` reaches. The clock tree is wider than in the second run: the latest flip-flops are the
capture registers of the collect unit (``u_back_end.u_collect.g_capture[2].beat[14]`` at 605.5 ps flat at
SS), and the skew over the top's own flip-flops rose from 24.3 to 68.4 ps, inside the 120 ps limit. Those
registers stand behind the per-tile clock gates of the collect unit, and each gate drives a subtree of its
own: ``g_capture[2]`` takes four buffer levels after its gate (530.6 ps of latency at SS on the sign-off
extraction), more than other branches. The tree builder balances gated against free branches only coarsely,
and the second run's database, which would show how its subtrees compared, is no longer at hand. ``make clock-check-top`` read the spread
and held it to its limit; no change was made for it. The same four mutants survive as in the second run.
