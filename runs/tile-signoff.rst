Tile sign-off run on the routed tile
====================================

The routed tile (``make tile-gds``) was run through the whole sign-off configuration twice. The first
run failed two checks that the pending list did not cover:

::

   fail port_buffers: 2 ports meet logic with no buffer or pad between: op_valid, res_ready
   fail registers: 1643 of 2705 registers' next states differ from the RTL

Placement now puts a buffer on every input and output port (``buffer_ports`` after global
placement), and synthesis names the bits of unpacked arrays by first index and bit, as the sign-off
reader does. In the second run every layout, timing and deck check passed:

::

   figures: synth_cells=18403 die_area_um2=4370.6 core_area_um2=4084.4 cell_area_um2=3061.8
            wire_length_um=84505 setup_slack_ns=0.014795 hold_slack_ns=0.007713
   SIGNOFF OPEN catshark_tile (not signed off): 18 passed; open: design, bench, coverage, mutants,
            gatesim, rtl, power, ir, record

.. list-table::
   :header-rows: 1

   * - check
     - first run
     - second run
   * - electrical
     - 2 ports without a buffer
     - pass
   * - rtl
     - 1,643 of 2,705 registers differ
     - 602 of 2,755 differ
   * - slack (setup, SS)
     - +15.9 ps
     - +14.8 ps
   * - slack (hold, FF)
     - +7.9 ps
     - +7.7 ps
   * - drc, lvs, routing, grid, clocks
     - pass
     - pass

The remaining rtl difference is in ``u_minimum``: synthesis joins the rows of ``leads`` and
``minimum`` into wider rows (``leads[2][0]`` is written as ``leads[0][8]``), which the sign-off
reader keeps apart, so 56 registers find no partner and their readers differ. Equivalence of the
layout with the synthesized netlist passed. The tile has no testbench of its own, so the function
checks, power and IR drop were not run in the first two runs, and neither was recorded.

Third run: whole and recorded
-----------------------------

The third run (``signoff run signoff/catshark_tile.toml -j 8 --record``) was made on the same routed
tile with the files of commit a4e6850, after the top's gate-level fixes (the
front end's one-hot selects and the top's assertions armed by the first reset), with the tile's
pending rows removed. Every check passed:

::

   PASS  gatesim      24 of 24 items passed, 1187 s
   PASS  power        3 of 3 items passed, 1035 s
   PASS  ir           2 of 2 items passed, 1074 s
   PASS  rtl          6 of 6 items passed, 1097 s
           note: not a full proof: 320 of 8533 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 1028 s
           note: the deck ran on 36 of the die's 54 windows; --seed draws others
   figures: bench_slices=2 bench_cycles_per_element=16 synth_cells=18403 die_area_um2=4370.6
            core_area_um2=4084.4 cell_area_um2=3061.8 wire_length_um=84505 power_mw=11.223
            period_ns=0.67817 setup_slack_ns=0.014795 hold_slack_ns=0.007713 timed_endpoints=11432
   SIGNOFF PASS catshark_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
            goals, faults, record

The figures are in ``runs/signoff.csv``. Power (11.2 mW) is that of ``u_tile_0`` on the top's
``workload`` run, at TT. The rtl check rests 320 of its 8,533 compare points on random runs rather than
a proof, as its note says; equivalence of the routed netlist with the synthesized one is proved.

Fourth run: the 1.5:1 outline
-----------------------------

The tile was laid out again on its 81.000 x 54.000 um die with ``scan_en`` timed (record Tile routing, run
on the 1.5:1 outline with scan enable timed), and the whole configuration was run on it with the new
outline goal (``signoff run signoff/catshark_tile.toml -j 6 --record``, files of commit bd9cf7b). Shift mode
now holds only ``scan_mode`` and times ``scan_en`` from its port. Every check passed, the goal included:

::

   PASS  goals        1 of 1 items passed, 0 s
   PASS  drc          3 of 3 items passed, 941 s
           note: the deck ran on 36 of the die's 54 windows; --seed draws others
   PASS  rtl          6 of 6 items passed, 629 s
           note: not a full proof: 320 of 8533 compare points rest on 20000 random cycles
   figures: bench_slices=2 bench_cycles_per_element=16 synth_cells=18403 die_area_um2=4374 core_area_um2=4087.1
            cell_area_um2=3003 wire_length_um=83265 power_mw=11.001 period_ns=0.67817 setup_slack_ns=0.014228
            hold_slack_ns=0.008984 timed_endpoints=14251 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS catshark_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - third run (80.136 x 54.540 um)
     - fourth run (81.000 x 54.000 um)
   * - die area
     - 4,370.6 um2
     - 4,374.0 um2 (goal at most 4,400)
   * - setup slack, SS
     - +14.8 ps
     - +14.2 ps
   * - hold slack, FF
     - +7.7 ps
     - +9.0 ps
   * - timed endpoints
     - 11,432
     - 14,251
   * - cell area
     - 3,061.8 um2
     - 3,003.0 um2
   * - power, TT
     - 11.22 mW
     - 11.00 mW

The timed endpoints grew by the scan enable pins of the flip-flops and clock gates, which shift mode now
times. The figures are in ``runs/signoff.csv``.
