Release runs
============

The design was built again from a clean checkout and signed off, and both levels were then run with the
sign-off command's release bars.

Clean checkout
--------------

A fresh clone of commit ce42c02 ran ``make signoff`` with an empty environment apart from ``PATH``
(``env -i HOME=<empty folder> PATH=$PATH make signoff``). It synthesized and laid out both levels, the hold
ECO on the block included, and wrote the same final layouts as the recorded runs: the final DEF of each level
has the same SHA-256 as that of the layouts in the records Tile sign-off run (fourth run) and Top sign-off
runs (third run):

::

   fc1bb61476b238c861eb...  build/catshark/final.def        (both builds)
   d5ddffa66632e6e02090...  build/catshark_tile/final.def   (both builds)

The tile's whole run in that build said SIGNOFF PASS with 27 checks (``lock`` not applicable, since the clone
stood apart from the locked limits), and its record check found all 16 recorded figures unchanged. The
block's whole run was killed 6 minutes in by the kernel's out-of-memory killer (a 9.2 GB sign-off process),
while a second block run, a tile run and the end of a CI run shared the machine:

::

   Out of memory: Killed process 8578 (python3) total-vm:13332716kB, anon-rss:9192540kB
   make: *** [Makefile:151: signoff] Killed

So ``make signoff`` did not finish from the clean checkout, and its hand-off set and own checks were not run
there. They were run in the working checkout on the same layouts (records Timing checks, third run, and the
integration notes' hand-off section).

Release bars
------------

A second clone of commit ce42c02, beside the locked limits and with its build folder linked to the clean
build, ran ``signoff run signoff/catshark_tile.toml --release -j 3`` and ``signoff run signoff/catshark.toml
--release -j 6``, each into its own output folder.

::

   SIGNOFF PASS catshark_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   figures: bench_slices=2 bench_cycles_per_element=16 synth_cells=18403 die_area_um2=4374 core_area_um2=4087.1
            cell_area_um2=3003 wire_length_um=83265 power_mw=11.001 period_ns=0.67817 setup_slack_ns=0.014228
            hold_slack_ns=0.008984 timed_endpoints=14251 exceptions=2 excepted_endpoints=0

The tile's release run passed every check, the lock and the record of its figures included (report
``release: true``).

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 2412 s
           note: survivor 7 (all): rtl/catshark_tile.sv:72: u_tile_9.slice_busy stuck at 1 in 'slice_busy | rst'
           note: survivor 15 (all): rtl/reorder_buffer.sv:49: ... in the logic of u_back_end.u_reorder_buffer.pending_slot
           note: survivor 100 (control): rtl/catshark_tile.sv:79: ... in the logic of u_tile_14.u_minimum_gate.enable
   PASS  drc          3 of 3 items passed, 2926 s
           note: the deck ran on 292 of the die's 1458 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_slices=2 bench_cycles_per_element=16 synth_cells=66203 die_area_um2=1.458e+05
            core_area_um2=1.4232e+05 cell_area_um2=15733 wire_length_um=1.1909e+06 power_mw=303.92
            period_ns=0.67817 setup_slack_ns=0.014097 hold_slack_ns=0.008485 timed_endpoints=83006
            exceptions=14 excepted_endpoints=30400 max_delays_ns=5.6782 cycles_per_element_times_slices=32
   SIGNOFF PASS catshark: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The block's release run passed every check (report ``release: true``), its record check finding the 18
recorded figures unchanged. With the mixed run's turns and the full run's new sequence, 28 of the 30 drawn
mutants are caught (93.3%, 95% in control logic) and coverage is 99.4% of lines and 98.6% of branches. The
three survivors are the two clock-gate enables and the proved pending slot (testbench document, section
Mutants).

Release 1.0 is not declared. ``make signoff`` did not run to its end from the clean checkout, and the
block's deck windows are checked to 42.6%, short of the three fifths wanted before a release (record Deck
windows over several seeds). Both release runs pass on the clean checkout's build, so the next step is
``make signoff`` alone on the machine (each block sign-off process takes about 9 GB) and further drc seeds.

CI
--

``.ci/run`` was run in a fresh clone of commit ce42c02 with an empty environment apart from ``PATH`` and an
empty ``HOME``. It passed all 28 steps in about 32 minutes (function groups with mutants at both levels 707 s,
the tile's flow 78 s, the block's flow through the ECO and GDS 705 s, equivalence 36 s).
