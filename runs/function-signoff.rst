Function groups of the sign-off command
=======================================

The sign-off command's function checks were run on both levels once the testbench passed, each group with
its own output folder, on the working tree of commit 7601f9d (RTL as in 9630770).

::

   signoff run signoff/catshark.toml --only lock,design,bench
   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 17 items passed, 162 s
   figures: bench_slices=2 bench_cycles_per_element=16

   signoff run signoff/catshark.toml --only mutants -j 4
   FAIL  mutants      2 of 3 items passed, 933 s
           fail pending/*: nothing fails under the pending row catshark:mutants: remove the row
           note: survivor 7 (all): rtl/catshark_tile.sv:72: u_tile_9.slice_busy stuck at 1 ...
           note: survivor 15 (all): rtl/reorder_buffer.sv:49: ... stuck at 1 ...
           note: survivor 17 (all): rtl/issue_round_robin.sv:17: bit 0 of a constant inverted ...
           note: survivor 100 (control): rtl/catshark_tile.sv:79: ... stuck at 1 in 'stage_valid[STAGES] | rst' ...

   signoff run signoff/catshark.toml --only coverage -j 4
   figures: lines_percent=99.14 branches_percent=98.50

   signoff run signoff/catshark_tile.toml --only coverage,gatesim -j 6
   fail synth/test=workload,seed=1: fails from seed1, seed2, seed3, ones: %Error: fe_gram.sv:57:
     Assertion failed in catshark_tb.dut.u_front_end.u_gram.g_antenna[0]: unique case, but multiple
     matches found

The only failing items of the first three runs were pending rows that no longer matched anything, which
were then removed. Both mutant bars are met at both levels (the tile's run listed no survivor). The four
survivors at the top are described in the testbench chapter, section Mutants.

Gate-level simulation fails in every run from every random start. The front end's phase selects use
``unique case (1'b1)``, whose assertion fires while the random start state has several phase bits set, before
reset has acted. The netlist itself was not judged past that point. The fix is a plain ``case`` on a one-hot
select in ``fe_gram`` and ``fe_order``, an RTL change left for the next revision, and the item stays in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - check
     - tile
     - top
   * - design, bench
     - pass
     - pass, 16 cycles per element at 2 slices
   * - mutants
     - pass
     - pass, 4 survivors
   * - coverage
     - pass
     - pass, lines 99.1%, branches 98.5%
   * - gatesim
     - fail (random starts)
     - not run
