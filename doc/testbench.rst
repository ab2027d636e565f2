Catshark-MLD testbench
======================

The top-level testbench ``catshark_tb`` drives one ``catshark`` instance at its pins, as the modem and the
register master would, and compares every LLR word with the expected words of a case file from the model. It
instantiates the design once as ``dut``, overrides no parameter and reads no signal inside it. It writes no
file and needs no DPI, so the same sources run in Verilator (``--binary --timing``) and in the four-state
simulator.

Structure
---------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/catshark_bench_pkg.sv``
     - register addresses, chain and reset timing, the error counter and a seeded xorshift generator
   * - ``tb/catshark_tb.sv``
     - clocks, reset pins, the case reader, the port drivers, the chain master and the runs
   * - ``tb/handshake_monitor.sv``
     - protocol check of one valid/ready port
   * - ``tb/reset_monitor.sv``
     - closing and opening of one reset domain's ports
   * - ``tb/chain_monitor.sv``
     - forwarding, return path and acknowledges of the register chain
   * - ``tb/chain_neighbour.sv``
     - three modelled instances east of the design
   * - ``tb/gating/catshark_gating_tb.sv``
     - a top around ``catshark_tb`` that counts each tile's gated clock edges; not part of the sign-off bench
   * - ``tb/formal/rob_pending.py``, ``tb/formal/rob_pending_top.sv``
     - the proof that the reorder buffer's surviving mutant changes none of the buffer's pins
   * - ``tb/formal/rr_bound.py``, ``tb/formal/rr_bound_top.sv``
     - the proof of collect's grant bound (see `Grant bound`_)
   * - ``tb/catshark_pair_tb.sv``
     - two abutted instances on the register chain (see `Row of two instances`_)

The package must be compiled before the other bench files, which the alphabetical order of ``tb/*.sv`` gives.
``core_clk`` runs at the period given by ``+period_ns`` (0.67817 ns by default) and ``reg_clk`` at 4.06902 ns,
started 0.1234 ns later. Both half periods are rounded to 1 ps, so the two clocks drift against each other.
``scan_en``, ``scan_mode`` and ``scan_in`` are held low.

A run is selected with ``+test=NAME`` and seeded with ``+seed=N`` (default 1). Each port has its own random
stream, so a seed gives the same stimulus in every simulator. ``+case_dir=DIR`` reads the case files from
another folder than ``tests/cases``.

Case files
----------

The reader accepts the record format of the case files (``W``, ``Q``, ``C``, ``E``, ``B``, ``L``, ``S``, and
``#`` comments). Each field is checked for its number of hex digits and its range, and a line that does not
parse fails the run. The records between two ``S`` lines form a section. Inside a section, each maximal group
of ``C``, ``E`` and ``L`` lines is a phase, and a ``W``, ``Q`` or ``B`` line waits until every estimate and
element of the phases before it has been accepted and every word before it has been received.

Within a phase the estimate and element ports run concurrently, each in file order, with these dependencies:

* An element is offered only after every estimate before it in the file has been accepted.
* An estimate for slot n + 2 of a carrier is offered only after every element of slot n of that carrier in the
  section has been accepted (Catshark-MLD interface, "Channel store rules"). A case in which such an element comes
  after the estimate in the file fails when it is read.

Each ``S`` line after the first section is preceded by a core reset of minimum length, because the model's
counters and sequences start from reset values at a section start. After every core reset the estimates of the
next section are offered at once, and its elements only after its register writes.

Stimulus
--------

Valid gaps and ``llr_ready`` stalls are drawn per port from one of three profiles.

.. list-table::
   :header-rows: 1

   * - profile
     - gap before an estimate or element
     - ``llr_ready``
   * - none
     - 0
     - always high
   * - light
     - 0 (60%), 1 to 4 (30%), 5 to 20 (10%)
     - high 70% of the draws for 1 to 25 cycles, else low for 1 to 7
   * - heavy
     - 0 (30%), 1 to 8 (40%), 9 to 60 (30%)
     - high for 1 to 13 cycles, else low for 1 to 41, and 40 to 300 in 15% of the low draws

While ``valid`` is low, the data and tag inputs carry random values. The chain master drives random
``chain_in_*`` fields while ``chain_in_req`` is low and random ``chain_in_wdata`` with reads.

Checks
------

LLR words
~~~~~~~~~

Every word is compared with the next ``L`` line of the current section (four-state compare). A word beyond the
section's expected words, or with no accepted element outstanding, is an extra word. At the end of a run all
expected words must have arrived, no stimulus may be pending, and no word may appear during 200 further cycles
with ``llr_ready`` high. An element accepted while 512 are outstanding is an error.

Monitors
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - monitor
     - checks
   * - handshake (``chan``, ``elem``, ``llr``)
     - ``valid`` and the data are held until the transfer, except while ``core_rst_n`` is low; no unknown
       ``valid``, ``ready`` or data while valid; the design's ``ready`` (or ``llr_valid``) changes only in the time
       step of a rising ``core_clk`` edge
   * - reset, core ports
     - ``chan_ready``, ``elem_ready`` and ``llr_valid`` are 0 from the 5th ``core_clk`` edge after
       ``core_rst_n`` falls until it rises; ``chan_ready`` and ``elem_ready`` have been high by the 14th edge after
       it rises; none of them is unknown once the first reset has acted
   * - reset, chain
     - the same for ``chain_out_req`` and ``chain_ret_out_ack`` on ``reg_clk`` edges
   * - chain
     - every request entering on ``chain_in_*`` leaves on ``chain_out_*`` exactly two ``reg_clk`` edges later,
       hop count minus one (modulo 16), direction and address equal, write data equal for writes, and nothing
       else leaves; every acknowledge on ``chain_ret_in_*`` leaves on ``chain_ret_out_*`` two edges later with its
       data; an own acknowledge only for a hop-0 request, within 16 edges, and not at the same edge as a forwarded
       one
   * - chain, core reset
     - no own acknowledge for a core register from the 5th ``reg_clk`` edge after ``core_rst_n`` fell behind the
       request, and none for a core-register request that entered 5 or more edges into a core reset

Turns
~~~~~

In the ``mixed`` run, every phase with elements in the case's last section is a turn. A turn runs with no
gaps on any port and ``llr_ready`` high, and the time of each of its words is counted in ``core_clk`` cycles
from the acceptance of its first element. Every turn must give the first turn's times, word for word. The 16
turns of ``mixed.txt`` send one sequence of 49 elements each, so that each turn starts one tile further on
than the one before, and the check holds the design to the tile symmetry of issue and collect (Catshark-MLD
specification, section "Clock gating and arbitration bounds"). The run fails if its last section has fewer
than 16 turns.

Gated clocks
~~~~~~~~~~~~

``catshark_gating_tb`` instantiates ``catshark_tb`` and watches every tile through hierarchical names, which
the sign-off bench may not use. It counts a tile's operand beats and the last beats of its results, and
from these the cycles in which the tile holds no element. A rising edge of the tile's slice or minimum clock
in such a cycle, outside reset, is a failure (the bound of the specification's section "Clock gating and
arbitration bounds"). It takes the same plusargs as the bench and prints ``GATING PASS`` only when no such edge
was seen and every tile was idle for at least one cycle. ``make gating-bench`` runs it in the simulator on the
``workload`` and ``mixed`` cases, and ``make gating-bench-bad`` holds the slice or the minimum gate's enable at
1 in a copy of the tile and passes only when both copies fail (both fail at 54.6 ns, "tile 0 slice clock rose
while the tile held no element"). Both run in CI.

The RTL holds its own assertions besides: one tile's beats do not interleave with another's and at most
one tile is granted (collect), credits and starts keep to the issue window (issue), and the reorder buffer's
write and output queues never overflow (reorder buffer), with the operand and result checks of the tile.
Each assertion is live only from the first clock edge at which its domain's reset is seen, since in
gate-level runs from random starts the reset synchronizer's last stage may read low before the reset has
reached it (the tile's gate-level runs keep the top as RTL, and the top's keep the tiles as RTL); this
arming is simulation-only code that synthesis leaves out, and both levels' netlists are byte-identical
with and without it.

The chain master times a request out after 16 + 4h ``reg_clk`` cycles for hop count h. ``ID`` and ``DROPPED``
must answer exactly 3 cycles after the request entered. A write must return zero data. ``DROPPED`` is compared
with the bench's own count of timed-out hop-0 core-register requests since the last register reset.

The modelled neighbours answer hop counts 1 to 3, as the model's row of four instances does. Registers below
address 0x100 answer after 3 cycles, others after 3 to 16 cycles drawn at random, and each hop adds 4 cycles.
Written values are read back, and unwritten registers read a fixed pattern (``0xE0 + hop`` in bits 31:24, the
address in bits 11:0). Nothing answers hop counts 4 to 15.

The bench also checks its own stimulus. When an estimate is accepted, every element of slot n - 2 and below of
its carrier in the section must have been accepted. A ``chan_ready`` that stays low for more than 4 cycles is
an error while the offered estimate cannot be waiting on an element. The bench takes that to be the case when
every element accepted in the estimate's region has already left the LLR port, and the same has held for 16
cycles for the regions of all estimates accepted before it.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - case file
     - stimulus
     - checks beyond the common ones
   * - ``workload``
     - ``workload.txt``
     - none
     - prints ``FIGURE slices`` and ``FIGURE cycles_per_element``
   * - ``mixed``
     - ``mixed.txt``
     - light, none in the turns
     - words, then the 16 turns of its second section
   * - ``lte2cw``, ``range``
     - own name
     - light
     - words, counters read by ``Q`` lines
   * - ``full``
     - ``full.txt``
     - light, ``llr_ready`` held low first
     - 512 elements outstanding with ``elem_ready`` low for 64 cycles; fails if the port stalls for 256 cycles with
       fewer outstanding, or if the case ends first. The last 98 elements, sent while the buffer drains, bring a
       word into the reorder buffer while the write before it waits on a read of its bank
   * - ``pingpong``
     - ``pingpong.txt``
     - estimates and elements without gaps, light ``llr_ready``
     - ``llr_ready`` low from the start until 64 elements past the first slot boundary of the first element's
       carrier, the buffer is full, or 6,000 cycles have passed
   * - ``collide``
     - ``collide.txt``
     - light
     - the ``chan_ready`` bound must have been applied on at least one cycle
   * - ``chain``
     - ``chain.txt``
     - light
     - before the case: ``ID`` fields, read-only ``ID``, ``DROPPED``, ``CHAN_DISCARD`` and ``ELEM_ZERO``, all ones
       and a random value through every ``CONTROL``, ``CINIT`` and ``SCALE`` (unlisted bits read zero), unmapped
       addresses, hops 1 to 3, time-outs at hops 4, 9 and 14
   * - ``stalls``
     - ``stalls.txt``
     - heavy
     - as ``mixed``
   * - ``core_reset``
     - ``resets.txt``
     - none, light in the last section
     - see below
   * - ``reg_reset``
     - ``resets.txt``
     - none, light in the last section
     - see below
   * - ``both_resets``
     - ``resets.txt``
     - none, light in the last section
     - see below

Every run reads ``ID`` after power-up and checks 0x4353 in bits 31:16, zero in bits 15:12, a ``SLICES`` value
of 2 or 4 and revision 1.

Reset runs
~~~~~~~~~~

Power-up asserts both reset pins 0.3 ns after time zero for 12 ``reg_clk`` cycles. Resets in the runs are
asserted between clock edges and last at least 8 ``reg_clk`` cycles and 50 ps (minimum length) or 24
cycles (long).

In mid-traffic, a reset is asserted when the section has accepted 12 elements, p cycles after an element
transfer (p = 0 to 7, the phases of the 8-cycle element cadence), with the next element's ``valid`` high.

* ``core_reset``: 8 phases at minimum length and 8 long. Words received before the ports close must match the
  expected words in order, and the bench then restarts from the next section. Then a core reset, of minimum
  and long length alternately, is asserted at each of the 48 ``core_clk`` offsets (plus a quarter cycle) after
  a write and after a read of ``CINIT`` (1, 1, 1) has entered the chain. An acknowledge is allowed only before
  the reset reaches the register side and must carry the right data. A request to hop 1 follows once the reset
  is asserted, and only the neighbour may answer it. A core-register request during a long reset must time
  out. After the reset the register reads 0 and ``DROPPED`` equals the number of timed-out core-register
  requests.
* ``reg_reset``: 8 phases, minimum length and long alternately, with a read of ``CONTROL`` in flight. Traffic
  continues and every word is compared. During a long reset a request to hop 1 must not be forwarded or answered.
  The first request after the chain opens (entering on the 14th ``reg_clk`` edge after the pin rises) reads
  ``DROPPED`` as 0 in exactly 3 cycles, then hop 1 and ``CONTROL`` (unchanged by the reset) are read. The 96
  offset cases follow as for ``core_reset``, where the scratch register then reads its old value, or the new one
  for a write.
* ``both_resets``: both pins together, 8 phases at minimum length and 2 long, with a read of ``CONTROL`` in
  flight, then the register checks of ``reg_reset`` and ``CONTROL`` reading 0.

After each core reset the next section's first estimate is offered from the moment the pin rises, so it must
transfer on the first edge with ``chan_ready`` high. Where the section's first element of that estimate's carrier
has ``elem_first``, an extra element (modulation 0, carrier, slot and block of that estimate) follows as soon as
the estimate has been accepted, because the SRAMs keep their contents through a core reset and an unwritten entry
gives an unspecified word. With ``SCALE`` still at its reset value its word must be zero. The last section of each
reset run then runs to its end with light stalls.

Figures
-------

.. list-table::
   :header-rows: 1

   * - line
     - run
     - meaning
   * - ``FIGURE slices K``
     - ``workload``
     - ``SLICES`` from bits 11:8 of ``ID``, read over the chain
   * - ``FIGURE cycles_per_element X``
     - ``workload``
     - ``core_clk`` cycles between LLR words over the middle half of the run's words, with ``llr_ready`` always
       high

The workload run also prints the shortest and longest distance between two words in the measured range. Each
run prints its counts of estimates, elements, words, mismatches, chain requests, time-outs and resets, and how
often the ``chan_ready`` bound was applied.

Pass and fail
-------------

A failed check prints a line starting with ``BENCH FAIL``. After 25 failures the run stops. A run passes only
when its last line is ``BENCH PASS``. A watchdog fails the run when it exceeds 20 us plus 60 ``core_clk``
cycles per record and 80 ``reg_clk`` cycles per register line (four times that plus 400 us in the reset runs,
100 us more in ``chain``), or when no transfer or chain request has been seen for 20 us.

Limits
------

* The ``chan_ready`` bound is applied only where the bench can prove that the estimate waits on no element, so
  a colliding write that overlaps outstanding elements of its region is not held to 4 cycles.
* The bench cannot see when the register side takes a core reset; it allows acknowledges up to the 4th
  ``reg_clk`` edge after the fall.
* The extra element after a core reset is checked only through its zero word, so a design whose ``SCALE`` is
  not cleared shows as a mismatch, not as a lost transfer.
* The forwarded ``chain_out_wdata`` of a read is not compared, because the master defines it only for writes.
* The modelled neighbours drive ``chain_ret_in_rdata`` low while ``chain_ret_in_ack`` is low, so a design that
  merges return data without the acknowledge is not caught.
* The bench prints ``cycles_per_element`` and ``slices`` but does not hold them to the rate goal.
* The turns check compares one sequence at 16 tile positions, and a fault that slows every tile alike passes
  it. The bound of 15 grants, which the ports do not show, is proved apart from the bench (`Grant bound`_).
* Nothing at the ports shows that ``full.txt`` reaches the write queue's second entry. The sequence was placed
  by trial, and a probe of the frozen RTL saw the entry taken twice in the ``full`` run; a change of the design's
  timing can lose it without any check failing.
* The gated-clock bound is checked only by ``catshark_gating_tb``, which the sign-off command does not run.
* ``scan_out`` is not checked.

Grant bound
-----------

The specification (section Clock gating and arbitration bounds) bounds collect's arbitration: a tile with a
beat waiting is granted after at most 15 grants to other tiles. ``tb/formal/rr_bound.py`` proves it on the RTL
with SymbiYosys and Yices (``make formal``, which also runs the pending-slot proof; a CI step). The script
derives a copy of collect from ``rtl/collect.sv`` in which each tile's capture clock gate becomes the enable
that it latches and the round robin's last pick and choice are ports, and ``rr_bound_top.sv`` counts, for each
tile, the new grants to other tiles (the round robin's choices, each counted in the cycle in which it raises
the chosen tile's ``res_ready``) while the tile's ``res_valid`` is high and its ``res_ready`` low. The count
restarts when the tile stops waiting and at reset. Under any inputs after a first reset cycle, k-induction of
depth 8 proves that the count, with the current cycle's grant, never exceeds 15, strengthened by the
statement that each counted grant moved the last pick at least one place on from the waiting tile in cyclic
order without reaching it. The same set-up with a fixed-priority choice ends in a counterexample at step 48
of a bounded check; the script passes only when both verdicts are as expected (``GRANT BOUND PROOF PASS``,
build/formal/rr_bound, about 3 minutes).

What the proof leaves out:

* The grant still out after a last beat takes the same tile's next element without a new choice, as the
  specification states. The proof counts choices, so it bounds grants, not elements: the tile before a waiting
  one may take several elements under one grant. A tile holds at most two elements (its credits), so that is
  at most two, by an argument from the credits that no run has checked.
* It bounds the count, not the time: a grant lasts as long as the granted tile's beats take.
* Issue's use of the same round robin is not covered.
* A first bounded check of mutant 17 against the bound reached step 58 in 30 minutes without a counterexample
  and was stopped. The mutant may keep the bound, since a tile that was granted in the last cycle is not
  eligible; it is caught by the turns of the ``mixed`` run.

Row of two instances
--------------------

The testbench ``catshark_pair_tb`` places two ``catshark`` instances, ``u_west`` and ``u_east``, in a row as
the integration notes give it (Integration notes, section "Row assembly"). The west instance's
``chain_out_*`` drive the east instance's ``chain_in_*``, and the east instance's ``chain_ret_out_*`` drive the
west instance's ``chain_ret_in_*``. The east instance's ``chain_out_*`` are left open and only watched, and its
``chain_ret_in_*`` are tied low except in the port gate sweep (below). Both instances run on the clocks of
``catshark_tb`` and have reset pins of their own. Their core ports are idle with ``llr_ready`` high, and
``llr_valid`` must stay low. Each instance has its own chain monitor and chain reset monitor (see Monitors).
The run reads no case file and is started with ``make pair-bench``, which writes to ``build/pair``
(``PAIR_OUT``).

The master sends one request at a time into the west instance's ``chain_in_*``, with random fields while
``chain_in_req`` is low and a time-out of 16 + 4h cycles. It drives and samples on falling edges of
``reg_clk``, because simulators order the processes of a rising edge differently, and it follows each request
at the west pins, at the seam between the instances and at the east end of the row.

.. list-table::
   :header-rows: 1

   * - step
     - requests
     - expected outcome
   * - reset values
     - ``ID``, ``DROPPED``, the 17 read-write core registers, ``CHAN_DISCARD`` and ``ELEM_ZERO`` of each
       instance
     - ``ID`` reads 0x4353_0001 plus ``SLICES`` of the RTL package in bits 11:8, everything else zero
   * - read and write
     - a random value written to every ``CONTROL``, ``CINIT`` and ``SCALE`` of the west instance and then of
       the east instance, all read back afterwards; writes of all ones to ``ID``, ``DROPPED``,
       ``CHAN_DISCARD`` and the unmapped addresses 0x002 and 0x132 of each instance, then read back
     - the written values within each register's bits; read-only registers unchanged, unmapped addresses zero
   * - beyond the row
     - a read of ``ID`` and a write of ``CONTROL`` at hop counts 2, 3 and 15
     - the request leaves the east end 4 cycles after it entered, its hop count two lower, and no
       acknowledge comes back; ``ID``, ``DROPPED`` and five core registers of each instance unchanged
   * - resets
     - six resets, each of one instance (below)
     - see the table of resets
   * - port gate sweep
     - 91 reads, each against a register reset of the west instance, then 65 reads, each against a register
       reset of the east instance (below)
     - the reset instance's ``chain_out_req`` and ``chain_ret_out_ack`` low while its chain is closed

Each reset takes the ``core_rst_n``, the ``reg_rst_n`` or both pins of one instance. The pins fall 1 ns after
a read of an east core register has entered the west pins. That read must be answered when the west core
alone is reset, because it only passes through the west instance's chain. In the other resets it may be
answered, with the right data, or dropped, and a drop under an east core reset is counted in the east
instance's ``DROPPED``. Five edges after that read has ended, the master sends reads of ``ID`` and
``CONTROL`` and a write of a ``CINIT`` to the reset instance, then reads of ``ID`` and a ``SCALE`` and a write
of a ``CINIT`` to the other instance. The pins rise after these requests. The first request after the reset,
a read of the reset instance's ``CONTROL`` after a core reset and of its ``DROPPED`` after a register reset,
enters the west pins on the 14th ``reg_clk`` edge after the pins rise. Then ``ID``, ``DROPPED``, ``CONTROL``,
``CINIT`` 0x110 and 0x117 and ``SCALE`` 0x120 and 0x127 of both instances are read, as is the ``CINIT`` of the
other instance that was written during the reset.

.. list-table::
   :header-rows: 1

   * - reset
     - requests to the reset instance
     - requests to the other instance
     - after the reset
   * - ``core_rst_n``
     - own registers answer; core registers are dropped and counted in ``DROPPED``, which reads the count
       during the reset
     - answered, whether they pass through the reset instance or not
     - the reset instance's core registers read zero and ``DROPPED`` holds the count; the other instance is
       unchanged
   * - ``reg_rst_n``
     - dropped
     - west reset: dropped, not forwarded, and the write is lost; east reset: answered
     - the reset instance's ``DROPPED`` reads zero and its core registers keep their values; the other
       instance is unchanged
   * - both
     - dropped
     - as for ``reg_rst_n``
     - the reset instance's core registers and ``DROPPED`` read zero; the other instance is unchanged

Every request outside the reads in flight and the port gate sweep is held to the following:

* read data as expected, and zero data for a write;
* the acknowledge of an own register exactly 3 + 4h cycles after the request entered the west pins, and that of
  a core register exactly 7 + 4h cycles, at the clock periods of ``catshark_tb``;
* the request at the seam exactly 2 cycles after it entered and at the east end 2 cycles later, its hop count
  one lower at each and its other fields equal, but none at the seam while the west instance is in register
  reset and none at the east end while either instance is;
* an acknowledge from the east instance at the seam exactly 2 cycles before it reaches the west pins, and none
  at the seam for a request to the west instance;
* at most one acknowledge per request, and none at the west pins between requests.

The pin-to-pin figures below come from ``make pair-bench`` (seed 1) with the bench of this section, on the RTL
of commit 78b7f40, which is unchanged at commit 022f391. The run made 494 requests, of which 33 timed out as
expected, and 162 resets in 8,408 ``reg_clk`` cycles, and every figure was the same on every request of its
kind. The 156 reads of the port gate sweep (91 against the west instance's reset, 21 of them answered, and 65
against the east instance's, 13 of them answered) are not counted as time-outs.

.. list-table::
   :header-rows: 1

   * - path
     - requests
     - measured, ``reg_clk`` cycles
     - interface
   * - hop 0, own register, west pins to west pins
     - 30
     - 3
     - 3
   * - hop 0, core register
     - 121
     - 7
     - 7
   * - hop 1, own register
     - 28
     - 7
     - 3 + 4
   * - hop 1, core register
     - 118
     - 11
     - 7 + 4
   * - request, west pins to the seam, and seam to the east end
     - all forwarded
     - 2 and 2
     - 2 each
   * - acknowledge, seam to west pins
     - all from the east instance
     - 2
     - 2
   * - east instance, its west pins to its acknowledge, own and core register
     - 28 and 118
     - 3 and 7
     - 3 and 7

A hop therefore adds 4 cycles to the round trip, 2 on the way east and 2 on the way back. A request leaves
an instance's east pins 2 cycles after it entered its west pins, within the three cycles that the
requirements allow.

The port gate sweep makes the port flag's gating of ``chain_out_req`` and ``chain_ret_out_ack`` visible at the
pins. It holds the west instance's ``reg_rst_n`` low for the minimum of 8 ``reg_clk`` cycles against one read at
a time, at 13 offsets for each of seven reads: ``ID`` and ``CONTROL`` of each instance and ``ID`` at hops 2, 3
and 4. It then does the same with the east instance's ``reg_rst_n`` against the five of those reads that reach
the east instance (all but the two at hop 0), and watches the east instance's ``chain_out_req`` (the east end
of the row) and ``chain_ret_out_ack`` (the seam). ``+sweep=west`` or ``+sweep=east`` runs one half alone. The offset counts the cycles from the falling edge on which the read is driven to the one on which the
pin falls, from -3 to 9, so at offset 0 the read enters on the first rising edge after the fall. During the
sweep the east instance's ``chain_ret_in_*`` are driven by the neighbour model of ``catshark_tb``, which
answers hops 2 to 4 at the interface's latencies.

The pin falls and rises on falling edges of ``reg_clk``, half a period from every rising edge. The bench
therefore takes the edges of the register chain as it does those of the core ports (Catshark-MLD interface,
"Resets"), where the fourth and thirteenth edges are allowed only for a pin that moves close to an edge. At
every falling edge from the third rising edge after the pin falls to the eleventh after it rises, the reset
instance's ``chain_out_req`` and ``chain_ret_out_ack`` must be low. A read may be answered or dropped, but at
most once and with the right data, which at hops 2 to 4 is the model's pattern for an unwritten register.
After each half of the sweep, ``ID``, ``DROPPED`` and five core registers of each instance are read, and the
reset instance's ``DROPPED`` must read zero.

A copy of the bench that also watched ``east_req``, ``ret_west_ack`` and ``open`` inside the west instance's
``reg_chain`` was run on the RTL of commit 022f391 and not kept. In 18 of the 91 cases a register in front
of a gate held a 1 while the port was closed, for one cycle each:

.. list-table::
   :header-rows: 1

   * - register
     - cases
     - reads and offsets
     - cycle with the port closed
   * - ``east_req``
     - 7
     - every read at offset -1
     - third to fourth edge after the pin falls
   * - ``ret_west_ack``
     - 5
     - west ``ID`` at offset 0, west ``CONTROL`` and east ``ID`` at 4, east ``CONTROL`` and hop 2 at 8
     - third to fourth edge after the pin falls
   * - ``ret_west_ack``
     - 6
     - hop 3 at offset 0, hop 4 at offsets 0 to 4
     - from the seventh, eighth, ninth, tenth or eleventh edge after the pin rises to the next

``make pair-bench-bad`` repeats the run with each of two bench faults, and twice on each of two copies of the
RTL, once with ``+sweep=west`` and once with ``+sweep=east``. It passes only when all six runs end in ``PAIR
FAIL``, each run of a copy with a failure of the port gate check of the instance that its half of the sweep
resets. With
``+fault=return_crossed`` the master takes the east instance's ``chain_ret_out_*`` and the west instance's
``chain_ret_in_*`` are tied low. With ``+fault=hop_swap`` the bench takes the east instance to be hop 0 and the
west instance hop 1. The copies are made by ``scripts/patch_rtl.sh`` from the patches in ``tests/cases/pair``:
``chain_out_req_ungated`` drives ``chain_out_req`` from ``east_req`` alone, and ``chain_ret_out_ack_ungated``
drives ``chain_ret_out_ack`` from ``ret_west_ack`` alone. The faults are caught on the first requests of the
run. In the west half, the copies fail the port gate check in exactly the cases of the table above, 7 for
the first and 11 for the second, which also fails the chain monitor once. In the east half, the first copy
fails it on each of the five reads at offset 1, and the second in 4 cases: read 1000 at offset 2, read 1100
and hop 2 at offset 6, and hop 4 at offset 2, seven edges after the pin rises; the west instance's chain
monitor also sees the acknowledge of read 1000 at offset 2 as unexpected. The east half's offsets lie two
cycles after the west half's, the two cycles that a request takes to the seam:

.. code-block:: text

   caught return_crossed: BENCH FAIL 195.483 ns: reset value: west read 0000 not acknowledged
   caught hop_swap: BENCH FAIL 158.853 ns: reset value: west read 1000: acknowledge at the seam after 5 cycles, expected none
   caught chain_out_req_ungated, west sweep: BENCH FAIL 14513.743 ns: port gate: read 0000, west reg_rst_n falling at offset -1: chain_out_req 1 chain_ret_out_ack 0 3 edges after the pin fell
   caught chain_out_req_ungated, east sweep: BENCH FAIL 14717.243 ns: port gate: read 1000, east reg_rst_n falling at offset 1: chain_out_req 1 chain_ret_out_ack 0 3 edges after the pin fell
   caught chain_ret_out_ack_ungated, west sweep: BENCH FAIL 14611.423 ns: port gate: read 0000, west reg_rst_n falling at offset 0: chain_out_req 0 chain_ret_out_ack 1 3 edges after the pin fell
   caught chain_ret_out_ack_ungated, east sweep: BENCH FAIL 14823.063 ns: port gate: read 1000, east reg_rst_n falling at offset 2: chain_out_req 0 chain_ret_out_ack 1 3 edges after the pin fell

A failure prints a ``BENCH FAIL`` line as in ``catshark_tb``. The run ends with the single line ``PAIR PASS`` or
``PAIR FAIL``, also when the package stops it after 25 failures or when its 40 us watchdog fires, and
``make pair-bench`` passes only when the simulator exits with 0 and that line is ``PAIR PASS``.

The run has these limits:

* The interface does not state in one sentence what becomes of a request whose hop count lies beyond the row.
  The bench expects what its forwarding and claiming rules give with the last instance's ``chain_ret_in_*``
  tied low.
* The copy without the gate of ``chain_out_req`` is caught only because the bench takes the third edge after
  the pin falls as exact. ``east_req`` is high behind the closed gate for one cycle at most, up to the fourth
  edge, and a copy of the bench that allowed the fourth edge passed that copy of the RTL. The interface
  allows the fourth edge only where the pin falls close to an edge, and the bench moves the pin half a
  period from every rising edge, so the third edge is the one that holds; a pin that falls close to an edge
  is not swept.
* The sweep resets one instance at a time, for the minimum time and against reads only, and the east half
  takes no read at hop 0, which does not reach the east instance.
* The ``reg_reset``, ``both_resets`` and ``chain`` runs of ``catshark_tb`` (seed 1) pass both copies of the RTL,
  so only this run catches them.
* The read in flight is taken at one offset from the reset. A copy of ``reg_chain`` whose register side still
  takes the core's acknowledge after the core reset has reached it passes this run. The ``core_reset`` run of
  ``catshark_tb``, which sweeps the offsets, fails on it.
* The messages of the chain monitors do not name the instance. The bench's own messages do.
* The run covers the RTL alone, at the nominal clock periods and with the core ports idle. The seed changes
  only the written values and the idle ``chain_in_*`` fields. ``make test`` runs ``pair-bench`` and
  ``pair-bench-bad`` as steps of their own, but the run is not among the sign-off command's bench runs.

Mutants
-------

The sign-off command's mutant check passes at both levels (runs of its mutants group at commit 7601f9d, and the
whole runs of both levels on the files of commit 3deb3e3). At the top, the draw leaves four survivors on the
frozen RTL. The runs below are ``signoff run signoff/catshark.toml --only mutants -j 2 --out FOLDER`` on commit
05acbd4, first with the bench and cases as committed (``build/mutants/run0``: 27 of 30 caught over all
modules, one proved equivalent, and 19 of 20 in control logic), then with the turns and the new sequences of
``mixed.txt`` and ``full.txt`` (``build/mutants/run1``: 28 of 30 and 19 of 20). With the same files the
tile's mutants group catches 30 of 30 and 20 of 20 (``build/mutants/tile_run1``), and the design and bench
groups pass at both levels (``build/mutants/bench1`` and ``build/mutants/tile_bench1``).

.. list-table::
   :header-rows: 1

   * - mutant
     - effect at the ports
     - test or proof
     - result
   * - 7: tile 9's slice clock enable stuck at 1 (``slice_busy | rst``, ``rtl/catshark_tile.sv`` line 72)
     - none (argument below)
     - the gated-clock bound in ``catshark_gating_tb``
     - survives run0 and run1. With the enable tied high in tile 9 of a copy of the RTL, the ``workload`` and
       ``mixed`` runs of ``catshark_gating_tb`` fail at 54.6 ns ("tile 9 slice clock rose while the tile held no
       element", 1,608 and 7,274 such edges); on the RTL all 12 runs print ``GATING PASS``
   * - 100: tile 14's minimum clock enable stuck at 1 (the reset input of ``stage_valid[STAGES] | rst``, line 79)
     - none (argument below)
     - the gated-clock bound in ``catshark_gating_tb``
     - survives run0 and run1. With the enable tied high in tile 14 of a copy of the RTL, the same two runs fail
       at 54.6 ns (1,608 and 7,597 edges)
   * - 15: the write of ``pending_slot[1]`` enabled by every word, not only when the entry condition is false
       (``rtl/reorder_buffer.sv`` line 49)
     - none (proved)
     - ``tb/formal/rob_pending.py``, and the new sequence of ``full.txt``
     - survives run0 and run1, since the sign-off's prover does not decide it in its time. The proof passes
       (below). The ``full`` run now takes the write queue's second entry, and it fails when every word is sent
       to entry 0 in a copy of the RTL, which the committed ``full.txt`` did not catch
   * - 17: in collect's round robin, the constant 6 read as 7 in ``W'(i) > last`` (``rtl/issue_round_robin.sv``
       line 17), so that tile 6 can be granted again before the tiles above it
     - word times only, in states that no earlier run reached
     - the turns of the ``mixed`` run
     - caught in run1 by ``test=mixed`` ("turn 12: word 11 left 441 cycles after the turn's first element, 433 in
       the first turn")

Mutants 7 and 100 change no port, by an argument from the RTL that no tool has checked. A register on a tile's
slice clock holds the data of one group at one stage, and it is read only while that stage holds a valid
group. The slice clock runs at every edge at which one of stages 0 to 7 holds a group, which includes every
edge at which a group moves into a register, so an extra load while the gate would be closed is overwritten
before a valid group reads it. The minimum clock loads each minimum with the smaller of itself and its lead's
distance, and with the lead's distance when ``first`` is set. Between groups the leads are either zero (the
slice clock ran with no valid group) or those of the last group, whose distances are not below the minima
that they produced, so an extra edge loads the same values. The sign-off's prover compares the enables of the
clock-gate cells, which it cuts out, and so cannot prove either mutant, and the sign-off bench may not look
inside the design. The specification's bound on gated edges is checked by ``catshark_gating_tb`` instead,
which the sign-off command does not run.

Mutant 15 is equivalent, and ``tb/formal/rob_pending.py`` proves it. The script derives two copies of the
reorder buffer from ``rtl/reorder_buffer.sv``: the RTL, and the RTL with the mutant's change. In both the four
SRAMs become ports and the pin register's clock gate becomes the enable that it latches. Both copies read the
same SRAM data, and the proof (k-induction of depth 3 with SymbiYosys and Yices, from a start of zeros, under
any inputs and resets) shows that the buffer's outputs and the SRAM pins that the macros use (enables, the
address while enabled, the data while writing) are equal in every cycle. It holds because the mutant writes
entry 1 only while entry 1 is empty, and an empty entry is never read into a pin. The induction is strengthened
by the equality of every other register and of each entry while it is pending. The same set-up with every word
sent to entry 0 ends in a counterexample at step 3 of a bounded check, and the script passes only when both
verdicts are as expected (``ROB PROOF PASS``, run with ``--out build/mutants/formal_rob``).

Revision 2 counters
-------------------

Revision 2 clears ``DROPPED``, ``CHAN_DISCARD`` and ``ELEM_ZERO`` on a write of any value, keeps an event of
the clearing edge, and reports revision 2 in ``ID``. Its bench is the patch ``eco/tb.patch``, which
``make eco-sources`` applies with the RTL and model patches to copies in ``build/catshark_eco/src``. The
package then holds ``ID_REVISION`` 2, so every run checks revision 2 in ``ID``. The counter checks run inside
the ``chain`` run, after its register checks and before its case, so the sign-off bench of revision 2
(``designs/catshark_eco.json``) keeps twelve runs. ``+test=clear`` runs the counter checks alone, without a
case file, and ``+saturate=1`` adds the saturation checks. The sign-off runs of revision 2 read the patched
model's cases with ``+case_dir=build/catshark_eco/src/tests/cases``, because ``chain.txt`` in ``tests/cases``
reads revision 1 from ``ID``.

Traffic of the counter checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The checks begin with a core reset and then drive the core ports from the bench instead of a case. With
``SCALE`` at its reset value every LLR is zero (Catshark-MLD specification, section LLR), so every word must be
zero and no model is needed. Estimates go to blocks 0 to 3 of the four regions, unwritten entries first, and
an element reads only an entry written since the last core reset, since an unwritten entry gives an
unspecified word. Estimates and elements with a block from 273 to 511 are the counted events, and the bench
notes the time of every such transfer. Gaps and ``llr_ready`` follow the light profile. In a burst the port
offers a counted event on every edge it can, which is every ``core_clk`` cycle for estimates and every 8
cycles for elements.

Before a counter is read, the bench stops offering counted events and estimates. It waits until every
zero element's word has left the LLR port, as has every element accepted before the last estimate, and then
16 cycles more. Other elements keep flowing. A discarded estimate can wait behind an earlier estimate that
waits on elements, and a first version of the check that did not wait for them read ``CHAN_DISCARD`` one
short. A clearing write has taken effect once its acknowledge has left the instance (Catshark-MLD interface,
section Revisions), and the bench relies on it for the events after a clear.

.. list-table::
   :header-rows: 1

   * - check
     - sequence
     - expected
   * - clear in traffic, ``CHAN_DISCARD`` and ``ELEM_ZERO``
     - at least 8 events, a read, the clear, at least 6 events, a read; counted events pause from the first
       read until the clear is acknowledged
     - the first read gives every event so far, the second the events after the clear
   * - clear in a burst, each core counter at offsets 0 to 7
     - 16 events of a burst and 0 to 7 more cycles, a read, the clear while the burst goes on, 48 cycles, a
       read
     - the first read is above the count before the burst, and the second lies between the events
       transferred after the clear's acknowledge and those that the first read had not counted
   * - ``DROPPED`` in a core reset
     - in one core reset, reads of ``CONTROL`` and ``CHAN_DISCARD`` and a write of ``SCALE``, the clear, then
       clearing writes of ``CHAN_DISCARD`` and ``ELEM_ZERO``
     - no acknowledge for the core requests; ``DROPPED`` reads 3 before the clear, 0 after it and 2 after the
       two clearing writes
   * - clears in a register reset
     - clearing writes of ``CHAN_DISCARD``, ``ELEM_ZERO`` and ``DROPPED`` during a register reset of 64
       ``reg_clk`` cycles, from its 7th edge, with counted events running
     - no acknowledge; after the reset ``DROPPED`` reads 0 and the core counters every event
   * - clears at the end of a core reset
     - 32 core resets of 10 ``reg_clk`` cycles, each with one clearing write of a core counter entering on
       ``reg_clk`` edge -2 to 13 from the pin's rise (edge 1 is the first after it), and counted events from
       the rise
     - a write that entered during the reset is not acknowledged; for a dropped write the counter holds every
       event since the reset, for an acknowledged one at least the events after its acknowledge; each drop
       counts in ``DROPPED``
   * - ``DROPPED`` in traffic
     - after those resets, with the core running, a read, the clear and a read
     - the drops so far, then 0
   * - saturation (``+saturate=1``)
     - 65,537 events of each core counter in bursts and 65,537 dropped core requests in one core reset, then
       for each counter a read, the clear, a read, and 3 events (one drop) and a read
     - 0xFFFF, 0, and then exactly the events after the clear
   * - ``ID``
     - every run, after power-up
     - 0x4353_0002 plus ``SLICES`` in bits 11:8

The clears at the end of a core reset show when a dropped clear still reaches the core once it leaves reset.
In the ``chain`` run (seed 1) on the patched RTL, the writes entering on edges -2 to 3 were dropped and those on
edges 4 to 13 were taken, for both counters.

Same-edge events
~~~~~~~~~~~~~~~~

The bursts put a counted event on the edge of every clear of a core counter, but the bench cannot tell which
edge that is. The interface places the clear on the ``core_clk`` edge on which the core takes the write,
after the request has crossed into the core domain and before the acknowledge leaves (Catshark-MLD
interface, section Revisions). It gives no count of edges from a port for that edge, nor for the edge on
which an event counts, and the two clocks are asynchronous. A design that loses the event of the clearing
edge therefore reads as one that clears an edge later, and the burst checks hold the count only to the window
between the first read and the clear's acknowledge. ``DROPPED`` is cleared on the edge on which the request
is claimed, but a drop on that edge needs a core request in flight or claimed on the same edge, and the chain
carries one request at a time, so a master that keeps to the interface never sends the two together. Neither
same-edge rule is checked by the bench. Both are proved on the RTL instead (`Proof of the clear rules`_).

Runs and targets
~~~~~~~~~~~~~~~~

``make eco-bench`` runs ``+test=clear +seed=1 +saturate=1`` in the simulator on the patched RTL and passes only
when the simulator exits with 0, the run prints ``BENCH PASS`` and no ``BENCH FAIL``. ``make eco-bench-old``
runs the same bench on the RTL of release 1.0 and passes only when the run completes and ends in its
``BENCH FAIL`` verdict. A build failure, a crash or a run without its verdict fails both targets. Both
depend on ``make eco-sources``.

The figures below come from runs of this change's files on top of commit d5271c4. The sign-off bench
(``signoff run signoff/catshark_eco.toml --only design,bench -j 2``) passed all twelve runs on the patched
RTL in Verilator, 5.1 s of run time in all, of which the ``chain`` run took 1.6 s for 49 us of simulated
time. ``make eco-bench`` passed in 15 s, with 5.2 ms of simulated time, most of it the 65,537 drops of
17 ``reg_clk`` cycles each. The saturation checks are left out of the sign-off runs, because a gate-level
run, at about 5 us of simulated time per second, would take some 17 minutes for them.

Bad copies
~~~~~~~~~~

Five copies of the RTL were run through the twelve sign-off runs (``signoff run`` on a copy of the
configuration, ``--only bench -j 2``) and through the run of ``make eco-bench``.

.. list-table::
   :header-rows: 1

   * - copy
     - change
     - sign-off runs
     - ``make eco-bench`` run
   * - release 1.0
     - ``rtl/`` as released
     - caught, all 12 runs ("ID reads 43530201"); the ``chain`` run also fails its clears
     - caught ("CHAN_DISCARD in traffic: after the clear: read of 0130 gave 0000000f, expected 00000007")
   * - same edge lost
     - a clear of ``CHAN_DISCARD`` or ``ELEM_ZERO`` loads 0 instead of the event of its edge
     - missed, all 12 pass
     - missed, passes
   * - clear at saturation
     - a clear of any of the three counters does nothing while it holds 0xFFFF
     - missed, all 12 pass
     - caught ("DROPPED: after the clear at saturation: read of 0001 gave 0000ffff, expected 00000000", and
       both core counters)
   * - ``DROPPED`` edge lost
     - a clear of ``DROPPED`` loads 0 instead of the drops of its edge
     - missed, all 12 pass
     - missed, passes
   * - dropped clear taken
     - a clear of a core counter dropped in core reset is kept and handed to the core, without an
       acknowledge, once the register side sees the core out of reset
     - caught by the ``chain`` run ("register reset: ELEM_ZERO kept: read of 0131 gave 0000001a, expected
       00000020", the clear dropped in the ``DROPPED`` check reaching the core after that reset, then the
       clears from edge -2 on); the other 11 runs pass
     - caught ("CHAN_DISCARD clear entering on reg_clk edge -2 after the core reset pin rose: reads 4 after a
       dropped clear, expected 6")

The two misses are the rules of `Same-edge events`_, which the interface gives the bench no edge to test.
Both copies fail the proof (`Proof of the clear rules`_), as does the clear at saturation.

Proof of the clear rules
~~~~~~~~~~~~~~~~~~~~~~~~

``tb/formal/counter_clear.py``, which the patch adds, proves the clear rules on the patched ``core_regs`` and
``reg_chain``. It copies both modules with the registers that the rules name brought out as ports, and
``tb/formal/counter_clear_top.sv`` states each rule from the register values and inputs of one edge to the
counter after it. A clear of ``CHAN_DISCARD`` or ``ELEM_ZERO`` is an edge on which the core takes a write
(``state`` is ``ACCESS`` and ``write`` is set) to address 0x30 or 0x31. A clear of ``DROPPED`` is an edge on
which the instance claims a local write to offset 0x001. Out of reset, a clear must load the event of its own
edge, or for ``DROPPED`` the drops of its own edge, whatever the counter held, 0xFFFF included. On any other
edge the counter must count and hold at 0xFFFF as in release 1.0, and after a reset edge it must read 0.

The proof is a bounded check of two steps with SymbiYosys and Yices in which no register of the blocks has an
initial value, so the first step is any state and any inputs. Each rule relates only two consecutive edges, so
two steps reach every pair of state and inputs and the check is complete. A pass therefore holds in every
reachable state. A failure can start from a state that no run reaches. The failures below need a counter at
0xFFFF or a drop on the edge of a ``DROPPED`` clear, which can both be reached from reset by reasoning on the
RTL, though no trace from reset was made. The drop needs a master that sends a local write while a core
request is in flight and a core reset starts. Both blocks run on one clock with every port free, because no
rule involves the other clock domain. The configuration registers feed no counter, so their clock gates
become wires.

.. list-table::
   :header-rows: 1

   * - input
     - change
     - result
   * - patched RTL
     - none
     - passes all 12 assertions
   * - same edge lost, one copy for each core counter
     - a clear of ``CHAN_DISCARD`` or ``ELEM_ZERO`` loads 0 instead of the event of its edge
     - caught, the clear assertions of that counter fail with and without saturation
   * - clear at saturation, one copy for each of the three counters
     - a clear does nothing while the counter holds 0xFFFF
     - caught, the saturated clear assertion of that counter fails
   * - ``DROPPED`` edge lost
     - a clear of ``DROPPED`` loads 0 instead of the drops of its edge
     - caught, both clear assertions of ``DROPPED`` fail
   * - release 1.0
     - ``rtl/`` as released, where a write clears nothing
     - fails the six clear assertions and no other

``make eco-formal`` runs the script on the patched RTL, where it passes only when the RTL passes and every bad
copy fails on exactly the assertions listed, and then with ``--rtl rtl --expect-fail``, where release 1.0 must
fail every clear assertion. A check that ends in an error, a time-out (600 s) or no verdict fails the target.
On commit 5d8d301 with this change's files the target passed in 12.6 s, with ``make eco-sources`` remaking
the copies, and each check took 0.6 to 0.8 s.

Start of a run
~~~~~~~~~~~~~~

The patched bench holds ``llr_ready`` low until ``core_armed`` is set on the fifth ``core_clk`` edge after
``core_rst_n`` first falls, while its draws for ``llr_ready`` run as before, so no word is taken before the
first reset has closed the LLR port and the stalls after that reset are unchanged. It was changed because the
sign-off command's gate-level runs of the synthesized patched netlist from random start ``seed2`` found
``llr_valid`` high on the second edge after the pin fell, before the port closes (Catshark-MLD interface,
section Resets), and the ``workload``, ``core_reset``, ``reg_reset`` and ``both_resets`` runs counted it as an
extra word at 1.017 ns. With the change on commit 79913e6, ``signoff run signoff/catshark_eco.toml --only
design,bench,gatesim -j 3`` passed all 48 gate-level runs of each netlist, and every run printed the counts
and figures of the earlier run except that those four no longer counted the extra word.

The patched bench also holds the modelled chain neighbour off until ``reg_armed`` is set in the first register
reset, so that it takes no request before the reset has closed the chain, as a neighbour in the same reset
would not. Without that, every run from random start 22 (``+verilator+rand+reset+2 +verilator+seed+22``) of
the synthesized patched netlist failed at 6.228 ns ("chain neighbour: second request before the first was
answered"), because the random ``chain_out_req`` of the first nanoseconds read as two requests. With the
change, the twelve runs passed from each of the random starts 4 to 23 (240 runs) on that netlist, start 22
among them.

Limits
~~~~~~

* The event of a clearing edge is placed but not checked by the bench (`Same-edge events`_), and a ``DROPPED``
  drop on the edge of its clear is never placed. Both rules are proved on the RTL alone.
* The proof reads the blocks' own signals (``state``, ``write``, ``addr``, ``local_claim``, ``west_write``,
  ``offset`` and ``drops``). It shows what a clear does to its counter, and not which edge a write at the ports
  reaches, which is left to the bench.
* The saturation checks run only in ``make eco-bench``, in the simulator and on the RTL, and never at gate
  level.
* A ``DROPPED`` clear dropped in a register reset cannot show, because the register reset clears ``DROPPED``
  as well. A core-register clear dropped in a core reset shows only if it reaches the core after the reset,
  since the core reset clears the core counters.
* The counter checks run at seed 1 only, in one run, with light stalls.
* Release 1.0's bench is locked and keeps its neighbour as it was (`Start of a run`_). Its gate-level runs were
  not tried from random start 22.

Registers taken at acceptance
-----------------------------

Revision 2 takes ``CONTROL``, ``CINIT`` and ``SCALE`` with each element when it is accepted or on the next
``core_clk`` edge, and a write takes effect two or more edges after it enters the block (Catshark-MLD
interface, section Registers), so a write between two slots of a carrier reaches no element of the earlier
slot. The patch ``eco/tb_accept.patch`` lets the bench send such a write right after a slot's last acceptance,
while that slot's elements are still in flight, and ``eco/model_accept.patch`` adds four sections of such
writes to the ``lte2cw`` case. Both are applied after the other patches in ``eco/``, and the derivative takes
them with the rest of revision 2's sources. The ``lte2cw`` run reads the new sections after its own, in the
way the counter checks ride in the ``chain`` run, so the sign-off bench keeps its twelve runs.

Cases
~~~~~

The four sections follow the first section of ``lte2cw.txt``, whose records are unchanged, and are drawn from
the same seed. Each begins with an ``S`` line and a comment that names it, writes all 17 core registers and sends its
estimates before its elements. The generator places every write in flight with ``write_in_flight``
(Verification, section "Case files"). The model applies every record in file order, so the elements above the
write are computed with the old value and those below it with the new one, which is the rule at acceptance.
No change of the model itself is needed.

.. list-table::
   :header-rows: 1

   * - section
     - ``S`` line
     - elements
     - content
   * - ``control_burst``
     - 389
     - 46
     - Carrier 0 with one codeword. Four bursts of 9 to 12 16QAM elements, each a slot of its own sent into the
       idle block after a barrier, with ``CONTROL`` toggled after each burst's last element. A slot of 4
       elements on the last value.
   * - ``cinit_backlog``
     - 511
     - 123
     - A 256QAM backlog on carrier 1 in the parts of ``control_backlog``. After each part a slot of one element
       of carrier 0 (two codewords, ``elem_first``) in alternate slot parities, and after that element a new
       ``CINIT`` of carrier 0 and that parity, for codeword 0 twice and codeword 1 twice in turn. Two slots of
       2 elements on the last words.
   * - ``control_backlog``
     - 799
     - 123
     - Carrier 0 with two codewords and 256QAM. A backlog of 40 elements and then 12 parts of 4 to 7, each part
       followed by a slot of one element with ``elem_first`` and ``CONTROL`` toggled after that element. A slot
       of 4 elements on the last value.
   * - ``scale_backlog``
     - 1087
     - 48
     - Carrier 0 with two codewords. A slot of 40 256QAM elements, then ``SCALE`` of carrier 0 and 256QAM
       (0x123) with half the mantissa and the same shift, then a slot of 8 elements on the new value.

The parts of 4 to 7 elements place the one-element slots at different depths of the element queue. The 40
elements before them fill the tiles at ``SLICES`` = 2, from where the queue backs up. The case grows from 160
to 500 elements and from 48 to 74 estimates, and every other case file is unchanged.

Writes in flight
~~~~~~~~~~~~~~~~

A section in which a ``W`` line directly follows elements runs with no gaps on either port and with
``llr_ready`` high, whatever the run's profile. Other sections keep the profile, so the first section of
``lte2cw`` runs with light stalls as before. In such a section a ``W`` line that directly follows elements is driven on the ``core_clk`` edge of the phase's
last acceptance, instead of on the master's next ``reg_clk`` edge, so that it enters on the first rising edge
of ``reg_clk`` after that acceptance, the earliest at which a modem can send it. The phase does not wait for
its words, and the elements below the write are offered only after its acknowledge. A write driven on an edge
that coincides with a rising edge of ``reg_clk`` enters on the edge after it, because the design samples the
pins before the bench's nonblocking update.

A run fails when the first write after a phase is acknowledged after every word of the elements before it
has left, since that write met no element in flight, and when the chain master is busy at the phase's last
acceptance. The ``lte2cw`` run also fails when a section after its first holds no such write, and when its
case holds none at all. Each section with such writes ends with a line that gives their number and the least
and the most words outstanding at their acknowledges:

.. code-block:: text

   in flight: section at line 511, 13 writes, 34 to 40 words outstanding at their acknowledges

Sections without such a write run as before. The other eleven runs printed the same logs in the simulator with
and without this patch, in both configurations, and so did the ``lte2cw`` run on its case without the new
sections, up to its verdict (see `Bad inputs`_).

Results
~~~~~~~

The runs below used this change's files on commit 618b098. For the RTL as it stood, the sources were made as
``make eco-sources`` and ``make k4-sources`` make them, but without ``eco/rtl_accept.patch`` and with the
derivative's spine stage patch of commit 618b098, whose context predates the repair. The RTL patch is
``eco/rtl_accept.patch`` of commit 84c750c, with ``k4/spine_stage.patch`` of commit ec1a564. The words below
are numbered from 0 in the case, as the run prints them.

.. list-table::
   :header-rows: 1

   * - section
     - revision 2, RTL as it stood
     - derivative, RTL as it stood
     - with the RTL patch
   * - ``control_burst``
     - fails on the last word of each burst (words 168, 178, 189 and 201)
     - fails on the same 4 words
     - passes in both
   * - ``cinit_backlog``
     - fails on 3 one-element slots (words 277, 309 and 324)
     - passes
     - passes in both
   * - ``control_backlog``
     - fails on 15 words, 10 of the 13 one-element slots and 5 elements of parts that waited in the queue
     - fails on 4 of the one-element slots (words 369, 395, 421 and 447)
     - passes in both
   * - ``scale_backlog``
     - fails on all 40 words of the slot, which take the new mantissa
     - fails on 31 of the 40 words (words 461 to 491)
     - passes in both

The runs on the RTL as it stood were made in the simulator. The run stops after 25 failures, so it reports
the first three sections of revision 2 in full and only the first 3 words of ``scale_backlog``, and in the
derivative the first 17 words of ``scale_backlog``. The counts of the table come from a copy of the bench with
a higher limit, which failed 62 words on revision 2 and 39 on the derivative and nothing else. These are the
same words of each section, counted from the section's first element, as those of a first form of these
checks that ran each section as a run of its own. The first failure of each section read as follows:

.. code-block:: text

   revision 2
   BENCH FAIL 2686.575 ns: llr: word 168 (line 429) is 0000000000001761c5d07176, expected 000000000000176e45d07176
   BENCH FAIL 4764.645 ns: llr: word 277 (line 688) is 1f71c4baebaee83bccb92b92, expected 1f71c4baebaee8344cbaeb92
   BENCH FAIL 6641.349 ns: llr: word 369 (line 909) is e84107baeb92084dbeb9210f, expected e84139baebae084dbeb9210f
   BENCH FAIL 8468.559 ns: llr: word 452 (line 1117) is fbd087e89241fbe141dfb049, expected f3a10ed52482f3c2c3bb7092
   derivative
   BENCH FAIL 2586.231 ns: llr: word 168 (line 429) is 0000000000001761c5d07176, expected 000000000000176e45d07176
   BENCH FAIL 5597.907 ns: llr: word 369 (line 909) is e84107baeb92084dbeb9210f, expected e84139baebae084dbeb9210f
   BENCH FAIL 6968.145 ns: llr: word 461 (line 1135) is 1860f23febae13abc5e6e4ae, expected 2cc1e47bb86123484ace17e1

With the RTL patch, the sign-off command passed the lock, design and bench groups of both configurations
(``signoff run signoff/catshark_rev2.toml --only lock,design,bench -j 4`` and the same with
``signoff/catshark_k4.toml``). Verilator and the simulator printed the same lines in the ``lte2cw`` run of
both. An earlier run of the same bench and cases under more load took 7.2 s and 8.6 s of simulation.

.. list-table::
   :header-rows: 1

   * - configuration
     - design check
     - bench
     - simulation of all runs
     - ``lte2cw`` run
   * - revision 2
     - 14 of 14, ``bench/runs`` 12 runs
     - 16 of 16
     - 5.4 s
     - 9 us simulated in 0.40 s
   * - derivative
     - 14 of 14, ``bench/runs`` 12 runs
     - 16 of 16
     - 6.6 s
     - 7 us simulated in 0.38 s

A copy of the bench that watched the element input stage and the LLR unit was run on the RTL as it stood when
each section was still a run of its own, and was not kept. A write driven at the acceptance edge changed its
register 17 to 22 ``core_clk`` cycles after the acceptance. ``CONTROL`` was taken when the element left the
input stage, 23 cycles after its acceptance in a stream, so the last element of each burst of
``control_burst`` took the new value (22 and 23 cycles in the first burst). ``CINIT`` was taken when the
element moved on from the head of the input buffer, 8 cycles earlier, and ``SCALE`` when the LLRs were
formed, 89 to 329 cycles after the acceptance. In the 256QAM backlog at ``SLICES`` = 2, the three one-element
slots of ``cinit_backlog`` that failed had waited 120 to 143 cycles in the input buffer, and the others 1 to
15. At ``SLICES`` = 4 the tiles take a 256QAM element every 8 cycles, the rate of the element port, so no
backlog forms. There the one-element slots moved on 1 to 15 cycles after their acceptance and the ``CINIT``
writes landed 17 to 20 cycles after it, so ``cinit_backlog`` cannot fail on the derivative's RTL as it stood.

Bad inputs
~~~~~~~~~~

Each check of this change was seen to fail, on revision 2 with the RTL patch unless stated.

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - ``write_in_flight`` with ``CONTROL`` at its own value, with the 256QAM ``SCALE`` after 16QAM elements,
       after an estimate and with no traffic before it, and a read in flight
     - all refused by the generator, in a script that was not kept
   * - ``lte2cw`` run at ``+period_ns=0.1``
     - fails on the 4 writes of ``control_burst`` ("in flight: write at line 430 acknowledged after every word
       before it had left"). The backlog sections still had 5 to 18 words outstanding at that period
   * - ``lte2cw`` run on the case without the new sections
     - fails at 1993.659 ns with "in flight: the case holds no write after traffic" (1898.061 ns on the
       derivative), and prints the other lines of the bench without this patch
   * - ``lte2cw`` run on a copy of the case with a barrier before each write of ``cinit_backlog``
     - fails with "in flight: section at line 511 holds no write after traffic", and every word matches
   * - a copy of the bench that queues a read of ``ID`` as each phase before a write in flight begins
     - fails 19 of the 31 writes with "in flight: the chain master was busy at the last acceptance", 3 of
       ``control_burst`` and 8 of each backlog section

Open points
~~~~~~~~~~~

* The ``cinit_backlog`` section does not fail on the derivative's RTL as it stood (see `Results`_). The
  derivative's ``CINIT`` read point is held only by the shared RTL patch and by revision 2's run.
* The part sizes of the backlog were chosen by trial on revision 2's RTL as it stood. A change of the
  design's timing can move the one-element slots out of the queue's waits without any check failing, and
  ``cinit_backlog`` would then pass that RTL while the other sections still fail on it.
* The margin of ``control_burst`` on that RTL was one cycle in the probe. A first version of the check, whose
  write was sent by the master on its next ``reg_clk`` edge as in the other runs, passed that RTL.
* The probe's cycle counts were taken when each section was a run of its own, after power-up. In ``lte2cw``
  each section follows a core reset, and only the failing words, not the cycles, were compared.
* The sections run at seed 1 and without stalls. An output stall combined with a write in flight is not run.
* The sections were not run at gate level.
