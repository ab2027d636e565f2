Scan and reset checks
=====================

Every flip-flop of Catshark-MLD outside the reset synchronizers' cleared stages is an ASAP7 ``SDFH`` scan
flip-flop. The cell has only the inverted output ``QN``, so each stage of a chain inverts the shifted bit, and
a chain of odd length returns its input inverted. The tile ``catshark_tile`` has two chains on ``core_clk``.
The top ``catshark`` has nine: chains 0 to 7 on ``core_clk`` each take a share of the top's own flops and then
both chains of two tiles (the northern tile first), and chain 8 holds the ``reg_clk`` flops. The chains are
stitched in layout, so the RTL ties every ``scan_out`` low.

Two simulation checks cover what the sign-off command does not. The scan shift check shifts a pattern
through every chain of the stitched netlists. The reset check simulates the design from an unknown state and
requires the control outputs to be known from the end of the shortest legal reset on. Both run in the
simulator's four-state mode, and both exit non-zero on any failure.

.. list-table::
   :header-rows: 1

   * - make rule
     - design simulated
     - input (make variable and default)
   * - ``scan-shift-tile``
     - the tile's routed netlist
     - ``SIM_TILE_DEF`` (``build/catshark_tile/final.def``), ``SIM_TILE_LOG``
       (``build/catshark_tile/place.log``)
   * - ``scan-shift-top``
     - the top's placed netlist, with the 16 tiles as their routed netlist
     - ``SIM_TOP_DEF`` (``build/catshark/placed.def``), ``SIM_TOP_LOG`` (``build/catshark/place.log``) and
       the tile's inputs
   * - ``xcheck-top``
     - the top RTL, then the top's synthesized netlist with the tiles as their routed netlist
     - ``SIM_TOP_SYNTH`` (``build/catshark/synth.v``) and the tile's routed netlist
   * - ``xcheck-tile``
     - the tile RTL, then the tile's routed netlist
     - ``SIM_TILE_DEF``
   * - ``sim-bad-inputs``
     - the bad inputs listed under `Bad inputs`_
     - the netlists above and ``tests/cases/xcheck/``

The rules stand in ``tools/sim.mk`` and write to ``build/scan/``. A netlist is written from its DEF by
OpenROAD's ``write_verilog`` (``scripts/write_netlist.tcl``). The cell models are generated from the
slow-corner Liberty of the LVT and SLVT cells by ``scripts/cell_models.py`` into ``build/scan/cells.v``: each
cell's ``function``, its ``ff`` group (clock, next state, clear and preset) and, for the clock gate, a latch
that is open while the clock is low. Fill, decap and tap cells become empty modules. The SRAMs use
``macros/*.sv`` and the RTL's clock gates ``tb/cells/ICGx1_ASAP7_75t_L.sv``.

Scan shift check
----------------

``scripts/scan_shift.py`` first traces each chain in the netlist. From each ``scan_in`` bit it follows the net
through buffers, inverters and assignments to the one scan input that it reaches (a flop's ``SI`` or a tile's
``scan_in``), counts the stage and its inversion, and goes on from the flop's ``QN`` or the tile's matching
``scan_out``. A net that reaches no scan input, or more than one, ends the trace with a failure. The tile is
traced first and its two chains are counted into the top's. The traced lengths must equal those that the
layout step printed when it stitched the chains, and every scan flop of the level must lie on a chain.

The script then writes a testbench. Both clocks run at 200 MHz, ``reg_clk`` a quarter period after
``core_clk``, with ``scan_en`` and ``scan_mode`` high, the resets inactive and every other input low. On each
falling edge of its chain's clock the testbench samples the chain's ``scan_out`` and drives the next bit of a
pseudo-random sequence (a 32-bit xorshift, one seed per chain) into its ``scan_in``. Every chain is shifted for
its traced length plus 256 cycles. A chain of length L and inversion P passes when:

* every sample from cycle L on equals the bit driven L cycles earlier, inverted where P is set, and
* a search over every delay and both polarities, on the last 256 samples, finds exactly L and P.

A chain that is cut, shortened, lengthened or inverted fails, and the search reports what it found instead.
Where the trace fails, the testbench is still written with the layout's length, so that the simulation shows
the fault too.

.. list-table:: Chains, from the run below
   :header-rows: 1

   * - level
     - chain
     - clock
     - own flops
     - tile stages
     - length
     - output
     - result
   * - tile
     - 0
     - ``core_clk``
     - 1409
     -
     - 1409
     - inverted
     - pass
   * - tile
     - 1
     - ``core_clk``
     - 1408
     -
     - 1408
     - not inverted
     - pass
   * - top
     - 0 to 6
     - ``core_clk``
     - 1840 each
     - 5634
     - 7474 each
     - not inverted
     - pass
   * - top
     - 7
     - ``core_clk``
     - 1839
     - 5634
     - 7473
     - inverted
     - pass
   * - top
     - 8
     - ``reg_clk``
     - 266
     -
     - 266
     - not inverted
     - pass

All 2817 scan flops of the tile and all 14,985 of the top lie on chains. The six cleared flops of the top's
reset synchronizers have no scan twin and are on no chain. The tile stages of a top chain are the four tile
chains that it passes (2 x 1409 + 2 x 1408), each inverting as in the tile, so the pattern crosses 32 tile
chains in all.

Reset check
-----------

``scripts/xcheck.py`` writes the testbench of each level. No register, memory or testbench variable has an
initial value, so the design starts unknown. The clocks run at their functional periods (678.17 ps and
4069.0 ps). Every valid, request and acknowledge input is low, ``scan_en``, ``scan_mode`` and ``scan_in``
are low, and every data input is unknown, as the port rules allow while its valid is low.

At the top, both reset pins are high for two ``reg_clk`` cycles, then low together for 8 ``reg_clk``
cycles (32.552 ns, the shortest pulse in the interface's "Resets" section), then high. The check starts
when the pins rise and lasts 300 ``reg_clk`` cycles (1220.7 ns). ``chan_ready``, ``elem_ready`` and
``llr_valid`` are sampled on every falling edge of ``core_clk``, ``chain_out_req`` and ``chain_ret_out_ack``
on every falling edge of ``reg_clk``, and any sample that is not 0 or 1 fails.

The tile's ``rst`` is high for 47 ``core_clk`` cycles. At the top's shortest reset the tile sees its
pipelined reset for 8 x 4069.0 / 678.17 = 48.0 cycles, and one fewer where the phases fall badly. The check
samples ``res_valid`` on every falling edge for 400 cycles from the end of ``rst``.

The ready input of each level (``llr_ready``, ``res_ready``) is low for the first half of the check and
pseudo-random afterwards, so that a flag without reset is not cleared by an early transfer.

.. list-table:: First known sample after the reset pin fell, from the run below
   :header-rows: 1

   * - output
     - RTL
     - netlist
     - value at the end
   * - ``chan_ready``
     - 1.735 ns
     - 1.735 ns
     - 1
   * - ``elem_ready``
     - 1.735 ns
     - 1.735 ns
     - 1
   * - ``llr_valid``
     - 1.735 ns
     - 1.735 ns
     - 0
   * - ``chain_out_req``
     - 3.879 ns
     - 3.879 ns
     - 0
   * - ``chain_ret_out_ack``
     - 12.017 ns
     - 12.017 ns
     - 0
   * - ``res_valid`` (tile)
     - 0.678 ns
     - 0.678 ns
     - 0

Every output was known from the end of reset to the end of the check, in the RTL and in the netlists. The
top's netlist is the synthesized one with the tiles as their routed netlist.

Bad inputs
----------

``sim-bad-inputs`` builds each bad input in ``build/scan/bad/`` and counts it as caught only when its check
fails on the chain or output named. The netlists are cut by ``scripts/cut_scan_link.py`` at the middle own
flop of the chain. The RTL copies are made by ``scripts/patch_rtl.sh`` from the patches in
``tests/cases/xcheck/``.

.. list-table:: From the run below
   :header-rows: 1

   * - case
     - fault
     - result
   * - ``tile_cut``
     - the tile's chain 0 has one flop's ``SI`` left open
     - caught: the trace stops after 704 stages, and the pattern never returns (256 of 256 bits wrong)
   * - ``top_cut``
     - the top's chain 5 has one flop's ``SI`` left open
     - caught: the trace stops after 920 stages, and the pattern never returns
   * - ``top_bypass``
     - the top's chain 8 skips one flop (its successor takes the same ``SI`` net)
     - caught: the trace finds one net on two scan inputs, and the simulation finds 265 stages, inverted
   * - ``tile_res_valid_no_reset``
     - ``res_valid`` in the tile's result unit has no reset
     - caught: ``res_valid`` unknown in 201 of 400 samples
   * - ``top_llr_valid_no_reset``
     - ``llr_valid_raw`` in the reorder buffer has no reset
     - caught: ``llr_valid`` unknown from 7.8 ns after the reset, and ``elem_ready`` later through the
       reorder slots

Limits
------

* The simulation has no delays. It proves the connection, order and polarity of each chain and the working
  of the clock gates' test enable in shift, but no shift timing (hold on the scan paths is the timing
  analysis's).
* The top's netlist is the placed one, before its clock tree and routing. The check must be repeated on the
  routed top, whose hold repair adds buffers on the scan paths.
* Only shift is simulated. Capture and the effect of ``scan_mode`` on the reset synchronizers are not.
* The reset check applies one reset from power-up with idle inputs. Reset in the middle of traffic, and a
  reset pin that changes close to a clock edge, are not covered by this check.
* In the RTL an unknown ``if`` condition takes the ``else`` branch, which can hide an unknown. The netlist
  runs do not share that optimism in the logic, but the generated flip-flops with clear and preset take an
  unknown clear or preset as inactive.

Run record
----------

The figures above come from runs of ``make scan-shift-tile scan-shift-top xcheck-top xcheck-tile
sim-bad-inputs`` on commit 1289afa with these checks added, two simulator threads each. The tile's routed DEF
had 36,184 components and the top's placed DEF 112,995 (the layout logs give chains of 1409 and 1408 flops
in the tile, and 1840 x 7, 1839 and 266 at the top). The times below are those of a run from an empty
``build/scan/``. Later runs reuse the netlists and cell models.

.. list-table::
   :header-rows: 1

   * - make rule
     - time
     - note
   * - ``scan-shift-tile``
     - 24 s
     - includes writing both netlists (7 s) and the cell models (13 s); the simulation takes under 1 s
   * - ``scan-shift-top``
     - 12 s
     - trace 6 s, simulation 6 s (7730 ``core_clk`` cycles)
   * - ``xcheck-top``
     - 2.5 s
     - RTL and synthesized netlist
   * - ``xcheck-tile``
     - 0.8 s
     - RTL and routed netlist
   * - ``sim-bad-inputs``
     - 43 s
     - five cases
