Release runs
============

Release 1.0 is built from commit 37e2747. A fresh clone of that commit, beside the locked limits and with an
empty build folder, ran ``make signoff`` in the background, and the sign-off command then ran with the release
bars at both levels on that build. The commits after 37e2747 add proofs, bench runs, checks and documents, and
change no input of the flow or of the sign-off runs.

RTL freeze was declared at commit 78b7f40 (Catshark-MLD specification, section "RTL freeze"). In release 1.0
the tile is laid out at 1.5:1 (81.000 x 54.000 um) and the block from it at 2:1 (540.000 x 270.000 um), both
with ``scan_en`` timed, and the block carries a scripted hold ECO on the sign-off extraction of its routed
database. ``signoff/pending`` lists no item.

make signoff from a clean checkout
----------------------------------

``make signoff`` (each sign-off run with ``-j 8``) ran for 2 h 20 min and ended with exit status 0. Its
largest process took 14.0 GB. Three further drc runs of the block with other seeds shared the machine with it.

.. list-table::
   :header-rows: 1

   * - step
     - finished
     - result
   * - tile from RTL to GDS, views
     - 0:01
     - final DEF and GDS written
   * - top from RTL to GDS, the hold ECO included
     - 0:12
     - final DEF and GDS written
   * - ``signoff run signoff/catshark_tile.toml``
     - 0:21
     - SIGNOFF PASS, 28 checks
   * - ``signoff run signoff/catshark.toml``
     - 1:06
     - SIGNOFF PASS, 30 checks
   * - ``make handoff``
     - 1:15
     - 16 files in the manifest, the hand-off SDC checks passing
   * - own checks
     - 2:20
     - every check passes (below)

The final DEFs of both levels have the same SHA-256 as those of the recorded layouts (records Tile sign-off
run, fourth run, and Top sign-off runs, third run). The GDS files differ only in the dates of their library
and cell records: ``make -f scripts/checks.mk check-gds-same`` found 2,865,527 equal records for the tile and
19,242,715 for the block, the dates aside, against the working build on which the further drc seeds ran
(record Deck windows over several seeds).

::

   fc1bb61476b238c861eb...  build/catshark/final.def        (both builds)
   d5ddffa66632e6e02090...  build/catshark_tile/final.def   (both builds)

Both whole sign-off runs passed every check, the lock and the record of figures included. The tile's ends:

::

   PASS  drc          3 of 3 items passed, 583 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS catshark_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

and the block's:

::

   PASS  mutants      2 of 2 items passed, 2372 s
   PASS  drc          3 of 3 items passed, 2662 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_slices=2 bench_cycles_per_element=16 synth_cells=66203 die_area_um2=1.458e+05
            core_area_um2=1.4232e+05 cell_area_um2=15733 wire_length_um=1.1909e+06 power_mw=303.92
            period_ns=0.67817 setup_slack_ns=0.014097 hold_slack_ns=0.008485 timed_endpoints=83006
            exceptions=14 excepted_endpoints=30400 max_delays_ns=5.6782 cycles_per_element_times_slices=32
   SIGNOFF PASS catshark: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The block's mutants group caught 28 of the 30 drawn mutants (93.3%, 95% in control logic), and its
coverage is 99.4% of lines and 98.6% of branches. The survivors are the two clock-gate enables and the
pending slot, each with its own run or proof (Testbench, section Mutants).

The own checks that ``make signoff`` runs after the hand-off set all passed: floorplan, Vt and chain pins at
both levels (0 failures), scan shift through every chain (2,817 flip-flops in the tile, 14,985 at the top),
the four-state checks of both levels on both clocks, flat timing in func and shift at SS and FF (func setup
+12.68 ps at SS, hold +8.49 ps at FF on the top's logic and +8.98 ps inside the tiles), the clock checks at
SS, TT and FF, and the model checks of the tile's and the block's views at SS, TT and FF (block worst +9.60 ps
of hold at SS, within 10 ps).

Rebuild on a replaced machine
-----------------------------

The machine was later replaced, with an empty build folder. ``make signoff`` on commit 151c61f (whose changes
after 37e2747 are in proofs, benches, checks and documents) ran for 1 h 57 min and ended with exit status 0;
its largest process took 14.0 GB, beside the CI run below and further drc seeds. The final DEFs of both levels
again have the SHA-256 above (``fc1bb61476b238c861eb...`` and ``d5ddffa66632e6e02090...``). Both whole
sign-off runs said SIGNOFF PASS (tile 28 checks, block 30) with the figures of the block given above, and the
block's mutants group again caught 28 of its 30 drawn mutants. The hand-off set was built (16 files in the
manifest), and every own check passed, the model checks of both levels' views at SS, TT and FF among them.
The own checks now include the abutment check and the deck across the seam on the block (record Deck across
the seam), both of which passed.

Release bars
------------

In the same clone, ``signoff run signoff/catshark_tile.toml --release -j 3`` and ``signoff run
signoff/catshark.toml --release -j 5`` ran, each into its own output folder.

::

   SIGNOFF PASS catshark_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   figures: bench_slices=2 bench_cycles_per_element=16 synth_cells=18403 die_area_um2=4374 core_area_um2=4087.1
            cell_area_um2=3003 wire_length_um=83265 power_mw=11.001 period_ns=0.67817 setup_slack_ns=0.014228
            hold_slack_ns=0.008984 timed_endpoints=14251 exceptions=2 excepted_endpoints=0

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 3228 s
   PASS  drc          3 of 3 items passed, 3901 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=303.92 period_ns=0.67817 setup_slack_ns=0.014097 hold_slack_ns=0.008485 ...
   SIGNOFF PASS catshark: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs passed every check with ``release: true`` in their reports, the lock and the record of figures
included; the tile's took 28 minutes and the block's 65 minutes (13.4 GB), beside further drc seeds. The
block's figures and its mutants (28 of 30 caught) are those of its ``make signoff`` run.

What release 1.0 closes
-----------------------

Release 1.0 meets every target of the requirements at both levels, by the sign-off command and by the own
checks on the same layouts. Beside the runs above, it rests on these checks:

* the abutment check of a pair and a row of four and the chain hop across the seam (record Timing checks,
  third run), and the flow's deck across the seam of a pair (record Deck across the seam)
* the two-instance bench run with its port gate sweep of both instances, and the gated-clock run
  (``make gating-bench``), which alone catches the two clock-gate enables that survive the mutant draw
* the proofs of the pending slot and of the round robin's 15-grant bound (``make formal``)
* equivalence of both levels' netlists with the RTL (``make equiv-tile equiv-top``)

The last three run in CI, which passed them (section "CI").

The sign-off deck samples windows on each run. Over the whole run and 28 further seeds it has checked every
window of the tile and 1,056 of the block's 1,458 (72.4%), all clean, of which 882 (60.5%) were covered at
the release (record Deck windows over several seeds).

Release 1.1
-----------

Release 1.1 is revision 2 of ``catshark``: release 1.0 with three status counters that a write clears and
``ID`` at revision 2 (Catshark-MLD specification, section "Revision 2"). It is made as an ECO on 1.0's final
routed database. The new fan-in of the changed registers (243 cells) is copied in, 177 dead gates are
removed, and 1,105 spare cells and 85 tie cells are added in free sites for later metal-only fixes. No 1.0
cell moves, and only the touched nets are routed again (record Revision 2 ECO). The tile is 1.0's.

Release 1.0 stays declared at commit 37e2747 and is built as before. Its RTL, testbench and constraints are
unchanged, because revision 2's changes to the RTL, the bench and the model are patches in ``eco/`` that the
build applies to copies.

Release 1.1 passed the release bars in a fresh clone of commit 1c7b7d7, made beside the locked limits with an
empty build folder and nothing else on the machine but the CI run below, which ran at lower priority. The
clone built 1.0's layouts of both levels, ran the tile's sign-off, built revision 2 (``make eco``), ran the
sign-off command on the ECO configuration with the release bars, and then ``make own-checks-eco``. These are
the steps of ``make signoff-eco``, with ``--release`` added to the sign-off run:

.. list-table::
   :header-rows: 1

   * - step
     - clone of 1c7b7d7
   * - 1.0's tile and top from RTL to GDS
     - 12 min, exit 0; final DEFs ``fc1bb61476b238c861eb...`` and ``d5ddffa66632e6e02090...``, as recorded
   * - ``signoff run signoff/catshark_tile.toml -j 8``
     - SIGNOFF PASS, 28 checks (12 min)
   * - ``make eco``
     - 10 min, exit 0; final DEF ``0b92b8822021107ee453...``, as in the working build; the GDS equal to the
       working build's, dates aside (``scripts/gds_compare.py``, 19,333,775 records)
   * - ``signoff run signoff/catshark_eco.toml --release -j 8``
     - SIGNOFF PASS, 31 checks, lock and record included (43 min)
   * - ``make -k own-checks-eco``
     - exit 0 (58 min): flat setup +12.89 ps (SS) and hold +8.49 ps (FF) in func, scan_en +1839.34 ps setup
       (SS); insertion delay 605.53 ps and skew 70.82 ps at SS; the block's views within 9.61 ps at SS, TT
       and FF; floorplan, Vt, chain pins, abutment, the deck across the seam, scan shift through all nine
       chains, the four-state check, the removed-cell list, the clear run on both RTLs, the clear proof,
       equivalence of the patched netlist and the cone check (14,941 registers keep their fan-in)

::

   PASS  frozen       7 of 7 items passed, 306 s
           note: clock_tree: frozen.except allows 170 changes
           note: placement: frozen.except allows 177 changes
   PASS  mutants      2 of 2 items passed, 2231 s
   PASS  drc          3 of 3 items passed, 2563 s
           note: the deck ran on 292 of the die's 1458 windows; --seed draws others
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=63993 ... power_mw=303.93 period_ns=0.67817 setup_slack_ns=0.014479
            hold_slack_ns=0.008485 timed_endpoints=83006 ...
   SIGNOFF PASS catshark_eco: 31 passed; not applicable: antenna, rebuilt, faults

The goals read 1,433 cells added, 177 removed, 0 moved, 0 resized and 817 nets routed again; the mutants 28
of 30 caught (one other proved equivalent) and 19 of 20 in control logic, with the survivors of release 1.0.

The ECO configuration's run closes what 1.1 adds to 1.0's checks. Its frozen check holds the ports, pins,
pin order, outline, clock tree and placement to 1.0's, and its goals count the cells added, removed, moved
and resized and the nets routed again. ``make eco`` built the hand-off set of 1.1 into ``build/handoff_eco``
with its hand-off SDC checks, and the clear run of ``make eco-bench-old`` failed on 1.0's RTL as it must.

Commit 1c7b7d7 differs from e644dc7 in the bench patch (the chain neighbour is held off until the first
register reset; Testbench, section "Start of a run"), ``make signoff-eco``'s tile run, a check, the CI script,
run records and documents, and in no input of the layouts.

Earlier attempts
~~~~~~~~~~~~~~~~

A fresh clone of commit e644dc7 had built 1.0's layouts of both levels and then revision 2, and the sign-off
command ran on the ECO configuration with the release bars. A second fresh clone, of commit ac4c643, rebuilt
release 1.0 and ran its sign-off runs.

.. list-table::
   :header-rows: 1

   * - step
     - clone of e644dc7
     - clone of ac4c643
   * - 1.0's tile and top from RTL to GDS
     - 16 min, exit 0
     - 15 min, exit 0
   * - final DEFs of 1.0
     - ``fc1bb61476b238c861eb...`` and ``d5ddffa66632e6e02090...``, as recorded
     - the same
   * - ``make eco``
     - 13 min, exit 0; final DEF ``0b92b8822021107ee453...``, as in the working build
     -
   * - ``signoff run signoff/catshark_tile.toml``
     - SIGNOFF PASS, 28 checks (22 min), run by hand after the first release run
     - SIGNOFF PASS, 28 checks (25 min)
   * - ``signoff run signoff/catshark.toml``
     -
     - first run killed by the out-of-memory killer (14.4 GB) beside the other runs; second run SIGNOFF PASS,
       30 checks, record of figures included (113 min, ``-j 3``)
   * - ``signoff run signoff/catshark_eco.toml --release``
     - first run FAIL (levels, record); second run killed by the out-of-memory killer after 23 min
     -

The first release run of revision 2 passed 29 checks and failed two:

::

   FAIL  levels       0 of 1 items passed, 0 s
           fail catshark_tile: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       17 of 18 items passed, 0 s
           fail power_mw: 127.91, recorded as 303.93 (within 6.08)

Both come from the clone's build of revision 2 alone, which had not run the tile's sign-off: the levels check
wants the tile's own run on this GDS, and the block's power counts each tile with the power of that run, so
the 16 tiles were left out of it. ``make signoff`` runs the tile's sign-off before the ECO, and
``make signoff-eco`` now runs it first when it has not run (commit c968337). In the clone the tile's sign-off
was then run by hand and the release run repeated. That second run had passed 17 checks, the frozen check,
equivalence, slack, bench and coverage among them, when the out-of-memory killer stopped it (11.1 GB),
while the CI run below and the second clone's block sign-off shared the machine. No release run of revision
2 completed in that clone. The first release run's figures other than power are those of the working build.

The own checks of ``make own-checks-eco`` began in the clone of e644dc7 after the first release run, on its
netlist and extraction. Floorplan, Vt and chain pins, abutment, the deck across the seam, the scan shift
through every chain (14,985 flops and 170 spares) and the four-state checks passed; the timing checks were
stopped unfinished to leave the machine to the second release run. They had passed on the same layout in the
working build (record Revision 2 ECO).

In the working build, ``signoff run signoff/catshark_eco.toml -j 4 --record`` on the files of commit e644dc7
said SIGNOFF PASS with 30 checks, and wrote the same 16 figures as the first whole run:

::

   PASS  gatesim      24 of 24 items passed, 3069 s
   PASS  mutants      2 of 2 items passed, 4521 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: ... synth_cells=63993 ... power_mw=303.93 period_ns=0.67817 setup_slack_ns=0.014479
            hold_slack_ns=0.008485 ...
   SIGNOFF PASS catshark_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Earlier release runs
--------------------

A clean clone of commit ce42c02 had rebuilt both levels to the same final DEFs, and its release runs had
said SIGNOFF PASS at both levels (tile 28 checks, block 30). Its ``make signoff`` did not finish, because the
block's sign-off process (9.2 GB) was killed by the out-of-memory killer while a second block run, a tile run
and a CI run shared the machine. The clean checkout of 37e2747 ran ``make signoff`` with only drc seeds beside
it.

CI
--

``.ci/run`` was run in a fresh clone of commit ce42c02 with an empty environment apart from ``PATH`` and an
empty ``HOME``. It passed all 28 steps in about 32 minutes (function groups with mutants at both levels 707 s,
the tile's flow 78 s, the block's flow through the ECO and GDS 705 s, equivalence 36 s). The later commits add
three CI steps (``make formal``, the GDS comparison's bad input and the two-instance bench's new bad inputs),
which were run alone and passed.

On the replaced machine, ``.ci/run`` ran in the same way in a fresh clone of commit 151c61f and passed all 30
steps in 31 min 31 s (the function groups with mutants at both levels 103 s and 528 s, the tile's flow 58 s,
the block's flow through the ECO and GDS 619 s, ``make formal`` 174 s). A fresh clone of commit b677327, which adds the deck
across the seam on the block and its bad inputs, passed all 32 steps in 36 min 2 s (the deck across the
block's seam 112 s, its bad inputs 13 s). The later commits change only run records and documents.

A fresh clone of commit c968337, which adds the revision 2 steps, passed all 43 steps in 46 min 0 s, beside
the two clean builds above. The new steps took: the ECO configuration's lock, design and bench groups 190 s,
the clear runs on both RTLs 26 s, the proof 8 s, the ECO on the routed top with its GDS 38 s, its frozen
check 176 s, the cone check 18 s and the equivalence of the patched netlist 18 s. The run is longer than the
30 minutes aimed at, and most of it is 1.0's function groups (778 s) and the block's flow (705 s).

From commit 1c7b7d7, CI runs its steps in two lanes after the model and the patched copies: the RTL, bench
and proof steps (the sign-off function groups at ``-j 6``) beside the layout steps (the flow at 8 threads).
A lane that stops before its last step counts as a failed step; a copy of the script with every step stubbed
and one lane ended early reported that lane and exited 1. A fresh clone of commit 1c7b7d7, run with an empty
environment apart from ``PATH`` and an empty ``HOME`` at lower priority beside the clean build of release 1.1
(section "Release 1.1"), passed all 43 steps in 1,558 s (26 min). The layout lane was the longer; its largest steps were the
block's flow (688 s), the ECO's frozen check (171 s) and the block's early check (170 s), and the function
lane's were the block's function groups (685 s) and ``make formal`` (211 s).

Revision 2 repaired
-------------------

Release 1.1 read ``CONTROL`` when an element left the tag stage, ``CINIT`` when an element came to the head of
the input buffer and ``SCALE`` when the LLR unit formed an element's LLRs, so a register write between slots
reached the last elements of the earlier slot whenever the element queue was backed up. Revision 2 now looks
them up by the element's own tags on the acceptance edge or the edge after it and carries them with the
element (``eco/rtl_accept.patch``), and its bench checks the rule in four sections of the ``lte2cw`` run
(``eco/tb_accept.patch``, ``eco/model_accept.patch``). The wider metadata can't be carried by an ECO on 1.0's
routed top, so revision 2 is laid out by the top's own flow (record Revision 2 layout). Release 1.1's ECO
scripts run at commit 618b098 and stay outside the build. The repaired revision 2, laid out by ``make rev2`` at
commit ffe3af9, said SIGNOFF PASS in a whole run with ``--record`` (29 checks, setup +9.62 ps, hold +8.51 ps
at FF, 308.7 mW at TT). It is not released: no clean-checkout run with ``--release`` has been made.

Release 2.0
-----------

Release 2.0 is the derivative ``catshark_k4`` (Catshark-MLD specification, section "Derivative
catshark_k4"). It is not declared. Both levels were laid out again on this machine with the register repair
of revision 2 and the even scan cut (``flow/scan.tcl``): the tile to the same final DEF and figures, and the
top through its two ECO rounds, with scan chains of 2,360 and 2,361 flip-flops, which the project's floorplan
check now passes. The tile's whole sign-off run with ``--record`` said SIGNOFF PASS (27 checks), and the top's
whole run with ``--record`` said SIGNOFF PASS with 29 checks (lock, design, size, structure, placement, equiv, bench, lvs, grid, crossings, power, parasitics, electrical, slack (39 of 39), corners, coverage, macros, rtl, ir, gatesim (24 of 24), routing, exceptions, constrained, clocks (16 of 16), sdc and mutants; setup +10.9 ps, hold +8.9 ps at FF) (record Derivative top clock tree and routing, section "Layout with the register repair"). Still open
for the release is the release run, which must build both derivative levels from RTL in a clean checkout
(``make signoff-k4``) and run both configurations with ``--release``, the project's own checks and the
hand-off set there. On the working build the top's own checks all pass: layout checks (floorplan, Vt, chain
pins, abutment, seam deck), scan shift of all 9 chains, the four-state check, the proof of its final routed
netlist (EQUIVALENT), flat timing in both modes at SS and FF, insertion and skew, the views at SS, TT and FF,
the chain hop and the hand-off SDC checks (same record, files of commit ffe3af9).

The derivative's flow shares release 1.0's scripts, which now take the level names and the derivative's
steps from the environment, with release 1.0's names and steps by default. A clean checkout of commit 2698d23
rebuilt release 1.0's tile and top to their final DEFs, and a clean checkout of commit 1f42dcf the ECO of
revision 2 on them. The three DEFs carry the recorded SHA-256: ``d5ddffa6...`` (tile), ``fc1bb614...``
(top) and ``0b92b882...`` (ECO).

CI gained the derivative's steps at commit ac073a9: its sources, the lock, design, bench and mutant groups of
both derivative configurations, the grant-bound proof and the two-instance bench in the function lane, and a
third lane with the tile to GDS, its early sign-off, floorplan, Vt and equivalence checks, and the top
through placement with its early sign-off. The top is not yet routed in CI. A fresh clone of commit e3c7835,
with an empty ``HOME`` and at lower priority beside the derivative's layout runs, passed all 54 steps in 2,398
s (40 min). The new steps took: the derivative's function groups 337 s (tile) and 758 s (top), the proof 50 s,
the tile's flow 103 s and its early check 67 s, the top's synthesis and placement 95 s and its early check
364 s. The placed top's DEF in that clone equalled the working build's.

A fresh clone of commit 8b63a17, which routes the derivative's top in detail in CI, passed all 55 steps in
2,627 s (44 min), at lower priority beside the derivative's own layout runs; the top's route took 289 s.
