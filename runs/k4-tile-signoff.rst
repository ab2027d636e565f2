Derivative tile sign-off
========================

The derivative's tile ``catshark_k4_tile`` was synthesized from the derived RTL at four slices (30,545
cells, 3,749 flip-flops), laid out with release 1.0's tile scripts on the outline that they derive from
the netlist (102.060 x 68.040 um, 67.6% at the floorplan) and routed to GDS (``make k4-tile``). Placement met
the clock at the ideal clock (+0.4 ps), the tree stage left +11.6 ps of setup and +10.0 ps of hold, and the
router ended at +6.2 ps and +10.2 ps with no violation. The tile's clock tree reaches its flip-flops at 179
to 222 ps at SS on the tree stage's estimate.

The first whole sign-off run failed its mutants check alone:

::

   FAIL  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (7 others proved equivalent)

The eight survivors were the tile's per-bit lead logic, one comparator of the pair network and the
residual saturation of slices 2 and 3. At four slices the four slices of a group share some label bits,
so those decisions never reached a word in the cases of release 1.0's bench. The derivative's range run
gained seven elements, each sent to every tile, that expose them (``k4/cases.patch``, Catshark-MLD
testbench). The second run, with ``--record``, on the files of commit e87ed17 with the tile layout unchanged:

::

   PASS  slack        30 of 30 items passed
   PASS  ir           2 of 2 items passed
         drop/VDD 0.29743 % (at most 1), drop/VSS 0.34757 % (at most 1)
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
         all: 100 % (at least 85), 30 of 30 caught (7 others proved equivalent)
         control: 100 % (at least 70), 20 of 20 caught
   figures: bench_slices=4 bench_cycles_per_element=8 synth_cells=30545 die_area_um2=6944.2
            core_area_um2=6581.4 cell_area_um2=4903.5 wire_length_um=1.5463e+05 power_mw=17.06
            setup_slack_ns=0.012622 hold_slack_ns=0.009683 timed_endpoints=18903
   SIGNOFF PASS catshark_k4_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
            faults, record

.. list-table::
   :header-rows: 1

   * - check
     - first run
     - second run
   * - mutants, all
     - 25 of 30 (83.3%)
     - 30 of 30
   * - mutants, control
     - 17 of 20
     - 20 of 20
   * - setup, SS
     - +12.6 ps
     - +12.6 ps
   * - hold, FF
     - +9.7 ps
     - +9.7 ps

The project's own checks on the same tile (``make own-checks-k4-tile``) passed: insertion delay 214.1 ps and
skew 13.1 ps at SS, the views within 4.4 ps of the extracted netlist at SS, TT and FF, flat setup +12.62 ps at
SS and hold +9.68 ps at FF, SLVT 2.3%, scan shift through both chains, the four-state reset check and
equivalence of both netlists (Layout checks, section "Derivative catshark_k4").

Not covered here: the deck ran on 36 of the tile's 77 windows, as the command draws them. The
``--release`` bars were not run.
