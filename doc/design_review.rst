Design review
=============

The plan was reviewed against the requirements before design work, and a second time after the first
specification, by readers who had no part in it and worked concrete cases through it. Each finding is a row
below with the failing case, its severity, the fix (or the reason for none) and the test or run that covers
it. The last column says whether that test or run exists yet and what it showed, with the run that showed it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 20 10

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - R1
     - high
     - With x = x_int / sqrt(N), scaling g and s by the inverse of the norm makes distances sqrt(N) too
       large (13 times at 256QAM), or mis-slices at 16QAM if the norm is taken as N. Bit-exact tests cannot
       see it, since the model follows the specification.
     - c and e are multiplied by sqrt(N) and g and s by 1 / N, with constants per layer (specification,
       section "Number formats").
     - model self-test against a floating-point brute-force detector over all candidate pairs at every
       modulation pair, and noise-free elements giving the sent bits' signs (``model/test_model.py``)
     - passes (11 checks, 21 planted model faults caught)
   * - R2
     - medium
     - 256QAM fills the 96-bit reorder entry, so per-word output tags had no storage (512 x 4 bits in
       flip-flops, about 4,500 cells).
     - The LLR port carries no tags. Words leave in element order and the modem knows each word's carrier
       and modulation.
     - bench run ``full`` (mixed modulations on both carriers, every word compared in order)
     - passes in the bench group of the sign-off run at commit 7601f9d
   * - R3
     - high
     - LTE rank 2 with two codewords has a Gold sequence per layer, so one sequence per carrier flips about
       half the signs from the second element on.
     - Codeword mode per carrier, a second c_init per carrier and slot parity, and in two-codeword mode each
       layer's sequence advances by its own Qm per element.
     - bench run ``lte2cw``, model self-test of the sequences
     - passes in the bench group of the sign-off run at commit 7601f9d; the model's own sequence test passes
   * - R4
     - high
     - A core reset just after a core-register request is taken leaves the request high. The late
       acknowledge then merges onto the chain during the master's next request to another hop.
     - Four-phase handshake. On the synchronized core reset the register side drops the request without
       acknowledge and counts it in ``DROPPED``, and the core acts only on a request that it has seen low
       since leaving reset.
     - bench run ``core_reset`` (reset at each of the 48 core-cycle offsets of a read and a write, each
       followed by a request to hop 1)
     - passes in the bench group of the sign-off run at commit 7601f9d
   * - R5
     - high
     - A synchronous reset cannot reach flip-flops behind a closed clock gate, so a written register
       survives reset and gated valid bits keep random start values.
     - Every clock-gate enable is ORed with its domain's reset.
     - four-state simulation from X with no control output unknown after reset; gate-level runs from random
       starts; write, reset and read-back in ``core_reset``
     - ``xcheck-top`` and ``xcheck-tile`` pass on RTL and netlists; ``core_reset`` in the bench group of the sign-off run at commit 7601f9d; gate-level runs from random starts pass at both levels (24 of 24 runs each, the tile's whole sign-off run on the files of commit 3deb3e3 and the top's gatesim group on commit 78b7f40)
   * - R6
     - high
     - With the reset pipelined to the far flip-flops, the port handshakes stay active for a few edges after
       the reset asserts, so transfers complete into logic that is being cleared.
     - A port flag per domain gates ``elem_ready``, ``chan_ready``, ``llr_valid`` and the chain outputs at
       the pins. Its timing was changed again by finding D4.
     - bench runs ``core_reset``, ``reg_reset`` and ``both_resets`` with the no-handshake monitor
     - passes in the bench group of the sign-off run at commit 7601f9d
   * - R7
     - medium
     - Under a long ``llr_ready`` stall, slot n + 2's estimates can overwrite a region while the tail of
       slot n still waits in the modem. Releasing a region on the next element of the other parity
       deadlocks when a slot has no data.
     - The interface states the port rule (estimates for slot n + 2 only after the last element of slot n
       of that carrier). The block guards accepted elements, and the testbench checks its own stimulus
       against the rule.
     - bench run ``pingpong``
     - passes in the bench group of the sign-off run at commit 7601f9d
   * - R8
     - medium
     - ``chan_block`` of 400 in region 1 lands in region 2, and blocks 320 to 511 of region 3 address past
       the 1,280 entries.
     - Estimates with a block of 273 or more are discarded and counted. Elements with such a block return
       a zero word and are counted.
     - bench run ``range`` (blocks 273, 400 and 511 during traffic)
     - passes in the bench group of the sign-off run at commit 7601f9d
   * - R9
     - high
     - Two rows of five 84 um channel SRAMs (168 um) do not fit the spine's north half, and with the reorder
       row the SRAMs leave no room for issue and collect.
     - The SRAM rows take the spine's full height with a logic column beside them. The spine is about
       150 x 240 um and the block about 480 x 240 um.
     - macro floorplan by query with halos and pin channels, ``check_placement``, the floorplan check in CI
       and the early sign-off run on the placed DEF
     - the floorplan check passes on the placed top and the early sign-off run passes as far as it goes
   * - R10
     - high
     - A 258-bit operand bus, an 84-bit result bus and controls need 345 pins on the 45 um spine-facing tile
       edge, which holds 234 at one pin per four M4 tracks.
     - Operands in two beats of 130 bits and results of 81 bits, 214 bus pins. Clock, reset and scan pins
       are on other edges.
     - tile pin placement and the pin-spacing check in CI
     - the floorplan check passes on the placed tile (closest bus pins 4.0 M4 tracks apart)
   * - R11
     - medium
     - With the scan flip-flop's clock-to-output, setup, clock OCV and the 5% data derate, a tile stage has
       about 500 ps of logic, not 560, and a spine-to-tile path keeps about 360 ps after skew and OCV.
     - Budgets restated. Slice, minimum loop and front-end stages are designed to them, and spine-to-tile
       paths carry wire only.
     - placed timing of both levels at SS with derates (run records in ``runs/``)
     - met: tile routed at +8.0 ps, top placed at +17.5 ps (run records tile-route and top-placement)
   * - R12
     - medium
     - A registered ``chan_ready`` cannot fall in time when an accepted write collides with a read, so the
       next beat is accepted with nowhere to go.
     - Two-entry skid buffer on ``chan_*`` with ``chan_ready`` from its registered occupancy.
     - bench run ``collide``; timing shows no path from a ``chan_`` input to a ``chan_`` output
     - ``collide`` passes in the bench group of the sign-off run at commit 7601f9d; the absence of a ``chan_`` input to ``chan_`` output path is not checked by a run yet
   * - R13
     - medium
     - The SRAMs have 1,612 input pins with 50 ps of hold, about 8,000 hold buffers that the pin channels
       and cell estimates did not allow for.
     - Hold buffers are budgeted in channel area and cell counts. SRAM clocks are hung on the register tree
       after clock tree synthesis with a lead of about 50 ps.
     - top layout with all 14 SRAMs, counting hold buffers after repair, and hold on SRAM pins at the fast
       corner
     - top routed with 6,536 hold buffers in the route stage and the SRAM clock pins 46 to 66 ps ahead of the flip-flops; sign-off hold at FF meets on all but one end, a scan input 0.48 ps short (run records top-route and top-clock-tree)
   * - R14
     - medium
     - Port registers of ``core_clk`` on the north and south edges differ by about 100 ps of route from the
       southwest pin, and a tree that meets 120 ps of global skew can leave them 60 ps apart against the
       30 ps rule.
     - The port registers of each clock are balanced as one group at both levels.
     - port skew figures of the sign-off timing run at both levels, and the project's skew script
     - port registers of core_clk lie within 12.0 ps of their mean in the sign-off timing run of the routed top (limit 33.9 ps); the tile's port registers pass in its whole sign-off run

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 20 10

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - D1
     - high
     - With the LLR port stalled, L (carrier 0's last element of slot 0) waits for its read. Carrier 0 has no
       slot 1, so the modem sends slot 2's estimate P for block 0, which is held for L, and then slot 2's
       first element E in block 0. E has the same parity and also holds P off, so after L reads, E reads
       slot 0's estimate and its LLRs are wrong without any report.
     - A held estimate waits only for the elements of its region accepted before it, and an element's read
       waits for every estimate accepted before it. The interface states that an element may follow as
       soon as its estimate is accepted.
     - bench run ``pingpong`` with that sequence
     - passes in the bench group of the sign-off run at commit 7601f9d
   * - D2
     - high
     - LTE rank 2 with two codewords carries an MCS per codeword, so 64QAM on layer 1 with 16QAM on layer 2
       is ordinary traffic. One modulation tag for both layers enumerates and slices layer 2 on the wrong
       constellation, spoils layer 1 through the cancellation, and advances the descrambler by the wrong
       count.
     - ``elem_mod`` carries a modulation per layer (4 bits). Each layer is enumerated and sliced on its own
       constellation, the operands take per-layer constants, and Qm1 + Qm2 LLRs are packed and descrambled.
     - bench runs ``mixed`` and ``lte2cw`` with unequal modulations, and the model self-test at every
       modulation pair
     - passes in the bench group of the sign-off run at commit 7601f9d (``mixed``, ``lte2cw``) and in the model self-test at every modulation pair
   * - D3
     - high
     - Both reset synchronizer flip-flops have an asynchronous clear, so the internal reset can fall at any
       point of the cycle while every other flip-flop takes it as synchronous data. A register-domain reset
       just before the edge that launches a core write can load a mixed word of new request and reset
       fields, which the core then writes into a live register.
     - Two plain flip-flops follow the cleared pair in each domain, and only their output is the internal
       reset, so that it both asserts and ends on a clock edge.
     - bench runs ``reg_reset`` and ``both_resets`` at every offset; the reset structure is checked by the
       crossing check of the sign-off run
     - the RTL has the fix; ``reg_reset`` and ``both_resets`` pass in the bench group of the sign-off run at commit 7601f9d
   * - D4
     - high
     - A port flag cleared asynchronously by the reset pin makes ``elem_ready``, ``chan_ready``,
       ``llr_valid`` and ``chain_out_req`` change at any time, so the modem's or the neighbour's registers
       can take a half-changed value while they keep running.
     - The ports close on a clock edge from the synchronized reset, and the internal reset starts after
       they have closed. Transfers accepted before then are discarded, and the no-handshake monitor starts
       at the fifth edge after the pin falls.
     - bench runs ``core_reset``, ``reg_reset`` and ``both_resets``
     - passes in the bench group of the sign-off run at commit 7601f9d (``core_reset``, ``reg_reset``, ``both_resets``)

Review of the landed design
---------------------------

The design that had been signed off at both levels was read again against the requirements and its own
records. The findings and their status follow.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 20 10

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - L1
     - medium
     - The tile was 80.136 x 54.540 um, 1.469:1 (its core 1.489:1), where the requirements ask for a 1.5:1
       tile at 68% starting utilization, and the floorplan check allowed 3% of aspect error.
     - The tile's die is derived at 1.5:1 on the row and site grids, 81.000 x 54.000 um with the four-row
       margin (67.9% of the core), and the block's outline again from it: 540.000 x 270.000 um (145,800
       um2), channels of 10.044 and 10.800 um. The floorplan check holds the die's width to one site of the
       aspect times the height, on whole rows for the tile.
     - floorplan check (``make -f scripts/checks.mk check-floorplan-tile check-floorplan-top``) and its
       bad input ``tile_outline_147`` (the old 1.469:1 die); the outline goals of both levels' sign-off runs
     - fixed: the check passes on both levels and fails on the 1.469:1 tile; goals pass in the tile's
       fourth sign-off run (4,374 um2) and the top's third (145,800 um2)
   * - L2
     - high
     - ``scan_en`` was held by case analysis in both modes at both levels and set false in layout, so its
       network to every flip-flop and the capture cycle after a shift were never timed.
     - Shift mode holds only ``scan_mode`` and times ``scan_en`` from its port on the shift clocks with
       1000 ps outside. Layout and the views time it with the same budget under a ``set_max_delay`` of
       4850 ps, so its tree is built and hold-repaired at both levels, and the tile's views carry its arcs.
     - shift mode of both levels' sign-off runs; flat timing in shift mode at SS and FF, which quotes the
       worst ``scan_en`` paths; the model check of both levels' views
     - fixed: shift mode passes in both sign-off runs; flat, the worst ``scan_en`` setup is +1840.85 ps (SS)
       and hold +24.00 ps (FF) at the top, and +3289.28 / +21.51 ps in the tile alone (record Timing
       checks, third run)
   * - L3
     - low
     - The top synthesized to far more than its planned 30,000 cells and placement added a quarter again,
       and the specification gave no table of where the cells go.
     - The specification's section "Size" corrects the planned size and gives the top's cells by unit
       at synthesis and placement's repair cells by net class, with the spine-to-tile buses' cells and
       power.
     - ``scripts/top_size.py`` on the synthesized, placed and final netlists; the power check's instance
       table
     - fixed: 66,203 cells at synthesis, 31,378 added by placement, bus buffers 9,305 cells and 0.59 mW
       in the final layout
   * - L4
     - medium
     - After the ECO, hold was +10.1 ps at the top and +7.7 ps flat at FF, with the worst ends inside the
       tiles.
     - The tile's hold repair keeps 10 ps instead of 5 ps.
     - hold at every corner in both sign-off runs and in flat timing
     - held at or above 0 at every corner: tile +9.0 ps, top +8.5 ps (FF), flat +8.49 ps at FF on the
       top's own logic and +8.98 ps inside the tiles
   * - L5
     - high
     - The block's views missed its extracted netlist at SS on 2,239 of 2,795 figures (hold up to 28 ps,
       clock to output 14.7 ps, earliest latency 116 ps low), and TT and FF were not run.
     - The views are written from the sign-off extraction of the final block, with the clock stopped at the
       SRAM pins (the writer counted the SRAMs' clock pins, fed about 50 ps early for hold, as the earliest
       latency, while it already carried the tiles' own latency), and with the reset pins' recovery and
       removal checks in place of the bound that layout reads.
     - ``make model-check-top`` at SS, TT and FF, which also checks the recovery, removal and ``scan_en``
       arcs; bad inputs for a missing removal arc, a bound left on and an unknown bound name
     - fixed: every figure within 10 ps at each corner, worst +9.60 ps of hold at SS on the safe side
       (record Timing checks, third run); the pending row is gone
   * - L6
     - high
     - Abutment of two instances was stated, not shown: no check held the chain pins, the seam or the
       supply pins of a built pair, and the chain hop across the seam was not timed.
     - none to the design; an own abutment check, a timing run of the hop and a two-instance bench run
     - ``make -f scripts/checks.mk check-abutment`` on the block's GDS and LEF (pair and row of four) and
       its bad inputs (a pin one track off, a fill shape at the seam, a minimum-width wire too near the
       seam and ten more); ``make -f scripts/checks.mk check-seam-deck`` and its bad inputs (the
       flow's deck across the seam of a pair); ``make chain-hop`` and its bad inputs; ``make pair-bench`` and
       ``pair-bench-bad``
     - fixed: abutment passes; hop setup +2689 / +2866 ps (SS) and hold +299 / +275 ps (FF); a request
       reaches the east pins in 2 ``reg_clk`` cycles, against the three allowed; requests beyond the row
       and the reset of one instance give the interface's outcomes. The first abutment run held minimum-width
       shapes to the wide-metal spacing and failed on a legal wire; that was corrected in the check. The
       bench's port gate sweep (91 reads against a register reset of the west instance and 65 against one of
       the east instance) shows ``chain_out_req`` and ``chain_ret_out_ack`` low while the reset instance's
       chain is closed, and fails in each half on RTL copies without either gate, which the first bench run
       did not exercise. The flow's deck on the pair's 6 um seam strip shows no marker that the two
       edges do not show alone (record Deck across the seam)
   * - L7
     - medium
     - Four mutants survived at the block, and the testbench document said why the bench missed them rather
       than why they may stay.
     - none to the design or the draw; better tests and a proof (testbench document, section Mutants)
     - the ``mixed`` run's turns (round robin); ``make gating-bench`` and ``gating-bench-bad`` (the two clock
       gate enables); ``tb/formal/rob_pending.py`` (pending slot) and the new ``full`` sequence;
       ``tb/formal/rr_bound.py`` (the round robin's bound, ``make formal``)
     - the round-robin mutant is caught in the sign-off mutants group (28 of 30); the pending-slot mutant is
       proved equivalent by k-induction; the two clock-gate mutants change no port and still survive the
       sign-off draw, which reads only ports, while the gated-clock run catches them. The 15-grant bound of
       the round robin is proved by k-induction (grants counted as the round robin's choices) and the
       proof fails on a fixed-priority choice
   * - L8
     - medium
     - The deck ran on 308 of the block's 1,540 windows and 36 of the tile's 54.
     - further sign-off drc runs with other seeds, each with its own output folder
     - ``signoff run ... --only drc --seed N --out build/signoff/..._drc_seedN`` at both levels
     - tile: all 54 windows checked over the whole run and seeds 2 to 6, every run clean. Block: 882 of
       1,458 windows (60.5%) over the whole run and 17 further seeds (2 to 15, 17, 18 and 23), every run
       clean, past the three fifths wanted; later seeds 20 to 22 and 24 to 31 on the rebuilt layout took it
       to 1,056 (72.4%), all clean; 402 windows, most over the tiles' wings, were never checked at the
       block (record Deck windows over several seeds)

Revision 2 review
-----------------

Revision 2 (Catshark-MLD specification, section "Revision 2") was reviewed once, by a reader with no part in
the change, who worked the interface's meeting cases through the RTL patch cycle by cycle and read the ECO
plan and its scripts (run record Revision 2 ECO). The reading found no fault in the
RTL patch. A reading of release 1.0 gave the last two rows.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 20 10

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - V1
     - low
     - A register reset that starts just after ``xfer_req`` rises for a clearing write to ``CHAN_DISCARD``
       closes the chain before the acknowledge leaves, while the core clears the counter within a few
       ``core_clk`` edges. The master times out with the counter cleared, and the interface's table said only
       that a write arriving in register reset clears nothing.
     - The interface's Revisions table gives the case its own row: the counter may or may not be cleared,
       and no acknowledge is given, as for any core register write in flight.
     - none beyond the statement; the outcome is free
     - stated in the interface
   * - V2
     - low
     - An element of block 273 or more that waits in the element input stage behind an output stall counts in
       ``ELEM_ZERO`` when it leaves the stage, after its acceptance, while the model counts it on acceptance.
       A clearing write between the two leaves the RTL at 1 and the model at 0.
     - The interface states when an estimate and an element count and that the modem clears a counter while
       its ports are idle and every LLR word has returned. The model is left as it is, since no case clears a
       counter with traffic in flight.
     - the bench's clear tests clear each counter after its traffic has drained (Testbench, section "Revision
       2 counters")
     - see the testbench document
   * - V3
     - low
     - The ECO plan said that goals bound the cells added, moved and rerouted, and the ECO configuration had
       no goal.
     - goals for cells added, removed and moved and for nets routed again, from the plan's figures
     - the goals check of the ECO configuration's sign-off run
     - see the run record Revision 2 ECO
   * - V4
     - low
     - The plan gave 10,357 of 14,991 registers as restructured by synthesis, where 10,407 are and 10,357 of
       them lie outside the plan.
     - corrected in the run record Revision 2 ECO, section "Cones and sweep"
     - ``build/catshark_eco/cones.txt`` of the ECO stage
     - corrected
   * - V5
     - high
     - Revision 2 read ``CONTROL`` when an element left the tag stage, ``CINIT`` at the head of the input buffer
       and ``SCALE`` when the LLRs were formed, so a register write between slots reached the last elements
       of the earlier slot behind a backlog (found by a probe after release 1.1).
     - the element's own tags look the registers up on the acceptance edge or the edge after it, and the
       values travel with the element (``eco/rtl_accept.patch``; interface, section "Registers")
     - four sections of the bench's ``lte2cw`` run, which fail on the RTL before the repair (Catshark-MLD
       testbench, section "Registers taken at acceptance")
     - closed: revision 2's layout and ``catshark_k4``'s top said SIGNOFF PASS with the repair (records
       Revision 2 layout and Derivative top clock tree and routing)
   * - F9
     - medium
     - The README's weaknesses left out that the top meets timing with 31,378 placement repair cells on its
       66,203 synthesized cells (47%), 13,455 of them timing repair of its own logic, and that the
       spine-to-tile buses are repeated by the repair step and not at planned points (specification, section
       Size).
     - listed among the known weaknesses with these figures (Verification, section "Known weaknesses")
     - none; a statement
     - listed
   * - F10
     - medium
     - Release 1.0 has no spare cells, so no fix to it can be metal-only.
     - Revision 2's ECO stage adds 1,105 spare cells in 85 clusters with a tie cell each, over the logic
       column, the band, the SRAM-row channels and the port regions (Catshark-MLD floorplan, section
       "Revision 2 layout").
     - the ECO stage's log (``spares: 1105 cells and 85 tie cells in 85 clusters``) and revision 2's sign-off
       run
     - see the run record Revision 2 layout


Derivative review
-----------------

The derivative ``catshark_k4`` (Catshark-MLD specification, section "Derivative catshark_k4") was reviewed in
one round, by reading, against the requirements, the derivative's limits and the budgets of its plan. The
outline was recomputed from the stated cell area and held (102.06 x 68.04 um tiles, 112.104 and 77.76 um
pitches, a die of 645.84 x 322.92 um), as did the rate (184.32 against 183.46 M elements/s), the collect unit
(six cycles for a four-beat element, within eight) and the drop shares. Rows D1 to D4 are that reading's
findings.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 20 10

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - D1
     - high
     - A clock plan that caps the top's own flip-flops at the tile pins' 420 ps fails the 120 ps skew, since
       the tiles' flip-flops land 176 to 200 ps behind their pins, up to about 620 ps. Release 1.0's tile
       pins arrived at 347 to 365 ps over 690 um of path, and the derivative's 825 um scales to about 415 to
       435 ps.
     - Tile clock pins at most 420 ps, the top's flip-flops (the collect unit's gated subtrees included)
       balanced to the pin time plus the tiles' latency, every flip-flop between about 500 and 620 ps, 640 ps
       flat. The tile pins have a tree of their own (specification, section "Derivative catshark_k4").
     - the flat insertion and skew script on the derivative's routed block, with the tile pins' arrival and
       the top's earliest and latest sinks
     - clock trials: tile pins 384 to 386 ps, top flip-flops 537 to 556 ps before repair (record Derivative
       clock tree); the routed block is not yet measured
   * - D2
     - high
     - The farthest tile's bus pins lie about 300 to 320 um of wire from the logic column, against about
       258 um in release 1.0, whose collect result path closed at +12.5 ps over 318 ps of repeated wire, so
       16% more wire gives about -38 ps.
     - A register stage per wing at the spine's edge on the operand and result buses (the derivative's RTL
       patch), with the credit loop derived again
     - placed timing of the derivative's top at SS with the farthest tile's bus paths listed
     - without the stage the first placement missed by 31.3 ps on the operand bus to tile 7 (501 um of wire)
       and 22.1 ps on the result bus of tile 4 (400 um); with the stage held in the channels no bus path is
       among the placement's failing ends (record Derivative top placement, run 6); not yet routed
   * - D3
     - low
     - Neither derivative limits file bounds ``clock_latency_ns`` or ``clock_skew_ns``, so a 700 ps tree
       could pass the command.
     - Not adopted: the command's clock figures count one level's own registers, not the tiles' flip-flops,
       so the flat figures of the project's own script are the measure, as for ``catshark``.
     - the flat insertion and skew script in the own checks
     - not yet run on the derivative
   * - D4
     - low
     - The tile's ``cells`` of 62,000 lets the size check allow 93,000 synthesized cells, three times the
       measured 30,545.
     - Not adopted: ``cells`` is twice the level's estimate, as for ``catshark_tile``, and the outline goal of
       7,000 um2 at 68% bounds the tile far below that.
     - the tile's outline goal in its sign-off run
     - passes, 6,944.2 um2 (the tile's first whole sign-off run)

The derivative's specification and floorplan were then read once more, before the top was laid out, by a
reviewer with no part in them, against the first placement and the clock trials. Rows K1 to K6 are that
reading's findings.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 20 10

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - K1
     - medium
     - The tiles' own clock tree and the top's share only the port net and are balanced at SS alone. The
       tiles' tree is mostly wire and scales from SS to FF by 0.76, the top's by 0.64, so the tiles'
       flip-flops lag the top's mean by about 28 ps at SS and 54 ps at FF. Hold from the top's flip-flops
       into the tiles at FF then needs about 30 ps of path where the single tree needed 1 ps, on 2,136 tile
       inputs, and on-chip variation takes about 47 ps of every path between the trees.
     - A tap from the tree builder's trunk was tried (clock trial 8) and was later, not better balanced. The
       layout keeps the own trunk and leaves the hold to repair, with the stage register halving every bus
       path's length for setup.
     - hold at FF on the tile inputs after the tree stage and after routing; the flat hold check
     - routed: hold +2.3 ps on the router's extraction, and 651 hold buffers added by the ECO on the sign-off
       extraction; tiles' and top's flip-flops within about 10 ps of each other at FF (record Derivative top
       clock tree and routing); flat hold at FF +3.45 ps
   * - K2
     - medium
     - The flat timing check takes the port reference from the mean over every flip-flop, tiles included.
       The later tiles move it by about 22 ps at SS and 42 ps at FF against the top's own mean, which sign-off
       uses, so output hold at FF reads about 45 ps worse flat than in sign-off.
     - Take the flat check's reference from the top's own flip-flops, or balance the two means.
     - the flat timing check on the routed block, with a bad input that delays the tiles' clock
     - on the routed wires the tiles' flip-flops come about 30 ps before the top's mean at SS and with it at
       FF; the flat check passed in the functional mode, setup +12.62 ps at SS and hold +3.45 ps at FF; the bad
       input not yet run
   * - K3
     - high
     - ``elem_valid`` into ``u_feed.u_elem_input.head_cinit_*`` missed by 49.1 ps at placement and 64.7 ps
       after the stock tree; the registers stood 186 um south of the pin.
     - A region that held the whole element input under its pins made its other paths worse (-75.4 ps) and
       was taken out. A region that holds only the 62 head registers under the element pins stands in its
       place (``flow/top_stages.tcl``).
     - placed and routed timing of the derivative's top without ``head_cinit`` among the failing ends
     - open: a smaller region that holds only the 62 head registers under the pins took the path to -5.5 ps at
       placement and -4.3 ps routed (record Derivative top placement, run 8, and Derivative top clock tree and
       routing)
   * - K4
     - medium
     - ``scan_out[1,3,5,7]`` end on the scan tails of tiles 2, 6, 10 and 14, 166 um north of their pins, and
       missed the 305 ps output budget of the functional mode by 24.6 ps at placement.
     - The tails are routed on M6 and M7 from the tree stage on, as in ``catshark``.
     - placed and routed timing without ``scan_out`` among the failing ends
     - routed: no ``scan_out`` among the failing ends on the router's extraction; -24.2 ps at placement
   * - K5
     - low
     - The clock budget of 420 ps to the last tile pin plus 200 ps in a tile is 620 ps midway, and the
       clock check counts late arrivals with the 5% derate, 651 ps.
     - The budget is stated in late terms: the tile pins at most about 409 ps midway with 200 ps in the tile.
       Trial 7 gives 386 ps.
     - the flat insertion figure at SS
     - routed: tile pins 285 to 290 ps at SS on the router's extraction; the flat figure not yet run
   * - K6
     - low
     - The floorplan's derivative section named a bus plan that it did not give, and no script placed the wing
       stages at the spine's edge; along the channel SRAM rows that edge is the 10 um channel under a soft
       blockage.
     - The bus plan is given in the floorplan document: exclusive regions in the channels between the wings
       and the spine hold the stages by tile row, and the nets at the tiles' bus pins are planned on M6
       and M7. The repair places the repeaters.
     - placed timing of the bus paths (record Derivative top placement)
     - placed: no bus path among the failing ends; the repeaters are the repair's, not planned points
