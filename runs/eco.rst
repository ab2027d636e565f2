Revision 2 ECO
==============

Revision 2 was made by ``make eco-route`` on release 1.0's final routed top (``build/catshark/final.odb``,
final DEF SHA-256 ``fc1bb61476b238c861eb...``), with the patched RTL synthesized by 1.0's script. The stage
ran in 30 s with 4 threads. The runs below use the files of commits c5e07f0 to e644dc7, whose ECO stage
gives the same final DEF (SHA-256 ``0b92b8822021107ee453...``) at each of them.

.. image:: eco-spine.png
   :width: 400
   :alt: the spine of the ECO layout, the cone cells in yellow in the logic column and the spare clusters in green

Cones and sweep
---------------

Synthesis of the patched RTL gave 63,993 cells against 1.0's 66,203, and the fan-in of 10,407 of its
14,991 registers differs in structure from 1.0's netlist, 10,357 of them outside the ECO plan
(``build/catshark_eco/cones.txt``). The stage therefore copies only the 50 planned registers' cones.

::

   registers in the patched netlist: 14991
   registers whose synthesized fan-in differs from 1.0's: 10407
   registers in the ECO plan: 50
   differing registers outside the plan: 10357 (synthesis restructures them, and the ECO keeps 1.0's)
   cells in the planned cones: 243

::

   ECO: 1433 cells added, 177 removed, 457 nets routed again
   [INFO DRT-0199]   Number of violations = 39.
   ...
   [INFO DRT-0199]   Number of violations = 0.

The first trial, without spares, added the 243 cone cells and removed the same 177 gates, two of them 1.0's
hold buffers on ``chan_discard[1]``. On the router's extraction the worst setup slack through a new cell was
+59.9 ps and the worst hold slack +17.0 ps, and the block's worst slacks stayed at 1.0's (+7.94 ps setup,
+9.28 ps hold). No timing repair was needed.

.. list-table::
   :header-rows: 1

   * - figure
     - plan (goal)
     - ECO stage
     - sign-off (frozen check)
   * - cells added
     - 1,433
     - 1,433 (243 cone cells, 1,105 spares, 85 ties)
     - 1,433
   * - cells removed
     - 177
     - 177
     - 177
   * - cells of 1.0 moved or resized
     - 0
     - 0
     - 0 and 0
   * - nets routed again
     - at most 914
     - 457
     - 817

Sign-off runs
-------------

``signoff run signoff/catshark_eco.toml --only frozen`` first failed on the trial with spares:

::

   fail clock_tree: 170 changes: spare_dff_0000 (added), spare_dff_0001 (added), ... and 165 more

The spare flip-flops have their clock pins tied low, so they join no clock tree, but the item counts every
added flip-flop as a sink. They stand under ``frozen.except`` with that reason, beside the 177 removed gates,
whose list ``scripts/eco_except.py`` writes from the stage's record and checks in the own checks.

The first whole run (``signoff run signoff/catshark_eco.toml -j 8 --record``, files of commit 5d8d301)
passed 29 checks and failed gatesim:

::

   fail synth/test=workload,seed=1,case_dir=cases: fails from seed2: BENCH FAIL 1.017 ns: llr: extra word
     fc1f794f3debac2daddb1334

The bench had taken a word from ``llr_valid``'s random start before the first reset closed the port. The
patched bench now holds ``llr_ready`` low until then (Testbench, section "Revision 2 counters"), and
``--only design,bench,gatesim`` (files of commit 79913e6 with that change) then passed 48 of 48
gate-level runs. The same run gave:

::

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        7 of 7 items passed
   figures: cells_added=1433 cells_removed=177 cells_resized=0 cells_moved=0 nets_rerouted=817
     setup_slack_ns=0.014479 hold_slack_ns=0.008485 clock_skew_ns=0.068382 power_mw=303.93 ir_drop_pct=1.411

The mutant draw of the ECO configuration took mutants in ``dropped``, ``chan_discard`` and ``elem_zero``,
all caught, and its three survivors are 1.0's (two clock-gate enables and the reorder buffer's pending slot).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (record Top sign-off runs)
     - revision 2 ECO
   * - setup, SS
     - +14.1 ps
     - +14.5 ps
   * - hold, FF
     - +8.5 ps
     - +8.5 ps
   * - clock skew (own flip-flops)
     - 68.4 ps
     - 68.4 ps
   * - cells at synthesis
     - 66,203
     - 63,993 (not laid out; the ECO copies 243 of them)
   * - placed cells
     - 110,840
     - 112,096
   * - power, TT workload
     - 303.9 mW
     - 303.9 mW
   * - static IR drop
     - 1.41%
     - 1.41%

The second whole run, with ``--record``, and the release run of a clean checkout are in the record Release
runs, section "Release 1.1".

Own checks
----------

The own checks ran on the layout of the first whole run (``make own-checks-eco`` with that run's netlist and
extraction). Floorplan, Vt, chain pins, abutment and the deck across the seam passed. The floorplan check and
the scan trace first failed on the 170 spare flip-flops, which are on no chain:

::

   FAIL scan_chains: 170 scan flops on no chain, e.g. spare_dff_0000
   FAIL scan flops: 15155, of which 14985 on chains

Both now take a scan flip-flop off the chains as a spare only when its name says so and its clock, data,
enable and scan inputs are on a tie cell. A new bad case of the floorplan check, a spare with its clock on
``reg_clk``, fails on ``scan_chains``. The scan shift then passed through every chain (14,985 flops on nine
chains, 170 spares), and the four-state check and flat timing in both modes at SS and FF passed.

What was not checked: the deck samples windows of the ECO layout on each run, as it does on 1.0's, and no
seed was run to cover the windows of the ECO's changes in particular.
