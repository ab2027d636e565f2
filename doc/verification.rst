Verification
============

The reference of Catshark-MLD is a bit-exact Python model (``model/catshark_model.py``) of the Catshark-MLD
specification and the Catshark-MLD interface. It uses integer arithmetic only in the datapath, with Python
integers in the front end and numpy 64-bit integers for the candidate distances, which stay below 2^38. The model
writes the expected LLR words and register read data of every test case, and it checks itself against a
floating-point brute-force detector before any case is trusted. Both scripts need Python 3.11 and numpy.

Model
-----

The functions below follow the formats of the specification and are imported by the unit tests of the tile and
the front end.

.. list-table::
   :header-rows: 1

   * - function
     - arguments
     - result
   * - ``front_end(chan_data, elem_data, mod)``
     - ``chan_data`` (256 bits), ``elem_data`` (128 bits), ``elem_mod`` (4 bits)
     - ``(beat_a, beat_b, exponent)``: two 130-bit operand beats and the signed exponent X
   * - ``tile(beat_a, beat_b)``
     - two operand beats
     - 16 signed values D[n], zero from n = Qm1 + Qm2
   * - ``llr(diffs, exponent, mod, scales, mask, zero)``
     - D[0..15], X, ``elem_mod``, the four ``SCALE`` values of the carrier, scrambling bit of position n in
       bit n of ``mask``, zero flag
     - the 96-bit ``llr_data`` word
   * - ``gold(c_init, count)``
     - c_init (31 bits), number of bits
     - c(0) to c(count - 1)
   * - ``candidates(beat_a, beat_b)``
     - two operand beats
     - levels of both layers and the distance of every candidate that the tile evaluates, order A first

An operand beat holds G in bits 15:0, S in 31:16, QR, QJ, CR, CJ, ER and EJ in the following 16-bit fields (two's
complement, G and S unsigned) and the sliced layer's modulation code in bits 129:128. The exponent is returned as
a signed integer. ``llr`` also takes it as a 6-bit field, and it takes D[n] either signed or as a 20-bit field.
``unpack_beat``, ``unpack_llr``, ``pack_chan`` and ``pack_elem`` convert between words and values.

The class ``Catshark`` holds the registers, the channel store of both carriers and the descramblers.

.. list-table::
   :header-rows: 1

   * - method
     - behaviour
   * - ``request(addr, write, wdata)``
     - claims a request with hop count 0 and returns its read data (zero for a write), or ``None`` for a request
       that is forwarded
   * - ``channel(carrier, slot, block, chan_data)``
     - stores the estimate of (carrier, slot parity, block), or discards it and counts it for a block of 273 or
       more
   * - ``element(carrier, slot, block, mod, first, elem_data)``
     - restarts the carrier's sequences for ``elem_first``, advances them, and returns the element's LLR word
       from the estimate of its entry as it stands, or zero for a block of 273 or more
   * - ``core_reset()``, ``reg_reset()``
     - clear the core state and the ``DROPPED`` count

Slot numbers may be passed in full, since only their parity is used. An element that reads an entry that holds no
estimate since the core reset raises an error, because the content of the store is not specified then. ``Row``
chains several instances, so that a request with hop count h is claimed by instance h, and ``expected_stream``
replays a parsed case file through a row and returns the expected words and read data.

Case files
----------

``model/gen_cases.py`` writes every case into ``tests/cases/`` from a fixed seed, and the files are committed with
it. The first line of each file names the generator and the seed, and the second line describes the case. A file
holds one record a line, with fields separated by one space, hex numbers without a prefix and decimal slot and
block numbers. A line starting with ``#`` is a comment.

.. list-table::
   :header-rows: 1

   * - record
     - meaning
   * - ``W aaaa dddddddd``
     - register write over the chain, hop count in address bits 15:12
   * - ``Q aaaa dddddddd``
     - register read, with the read data that the testbench must see
   * - ``C c s b h...``
     - channel estimate of carrier c, slot number s (the port takes s mod 2) and block b, ``chan_data`` as 64
       hex digits, most significant first
   * - ``E c s b m f h...``
     - element of carrier c, slot number s and block b, ``elem_mod`` m (one hex digit), ``elem_first`` f,
       ``elem_data`` as 32 hex digits
   * - ``L h...``
     - expected ``llr_data`` (24 hex digits) of the element on the line above
   * - ``B``
     - barrier: every record above it is accepted and every expected word above it is received before anything
       below it is sent
   * - ``S``
     - start of a section that needs none of the earlier state, where the testbench may reset the design

The testbench sends C and E records on their own ports concurrently, each port in file order, and sends W and Q
records only while both ports are idle. The expected words are defined only if the testbench also keeps the
following two rules, which the model assumes:

* an E record is sent only after every C record above it in its section has been accepted, so that an element
  always finds the estimates above it in the store;
* a C record for slot s of a carrier is sent only after every E record of that carrier with a slot of s - 2 or
  less above it has been accepted (the port rule of the interface).

The generator refuses a stimulus that breaks the port rule, that places a C record for an entry after an E
record of the same slot and entry with no barrier between them (nothing orders those two transfers), that puts
W or Q records between traffic and the next barrier, or that changes ``CONTROL`` without an ``elem_first`` on the
next element of each carrier. The one exception is revision 2's write in flight (``write_in_flight``), a W
record directly after an element's E and L records, which the testbench sends once the elements above it have
been accepted. The generator refuses it after anything but an element, and when that element's word would be the
same had the write come first, because such a write checks nothing. Every section after the first is also
replayed without the reset, and the generator refuses it if any expected word or read differs, so the sections
are independent whether or not the testbench resets at S. Register writes come first in each section, followed
by a barrier.

Cases
-----

Figures are from ``python3 model/gen_cases.py`` on the files in ``tests/cases/``. LLR magnitudes are counted over
the positions below Qm1 + Qm2, including the zero words.

.. list-table::
   :header-rows: 1

   * - case
     - seed
     - elements
     - estimates
     - saturated LLRs
     - content
   * - ``workload``
     - 101
     - 600
     - 50
     - 22.9%
     - Both carriers, 256QAM on both layers, one codeword, 25 blocks per carrier loaded before a barrier, then 12
       elements a block alternating between the carriers. Median LLR magnitude 14.
   * - ``mixed``
     - 102
     - 192
     - 16
     - 64.4%
     - Every modulation pair, including different modulations on the two layers, six elements per pair and
       carrier in random order, one codeword on both carriers.
   * - ``lte2cw``
     - 103
     - 160
     - 48
     - 61.3%
     - Carrier 0 with two codewords and every modulation pair, carrier 1 with one codeword, slots 0 to 3 with
       ``elem_first`` on the first element of each slot and once more within slot 2, eight different ``CINIT``
       values.
   * - ``pingpong``
     - 104
     - 200
     - 40
     - 44.1%
     - Carrier 0, slots 0 and 2 to 5. Slot 0 ends with an element L in block 0, slot 1 has no data, and slot 2
       starts with the estimate P of block 0 followed by the element E in block 0, which must use P while L must
       use the estimate of slot 0. From slot 3 on, the estimates of slot n + 2 follow the last element of slot
       n + 1 in the file, so the testbench sends them while slot n + 1 is still arriving.
   * - ``range``
     - 105
     - 150
     - 44
     - 37.0%
     - All four regions with blocks from 0 to 272, estimates of blocks 273, 320, 400 and 511 for every region
       during traffic, a quarter of the elements in blocks 273 to 511, then reads of ``CHAN_DISCARD`` (16) and
       ``ELEM_ZERO`` (39). Block 400 of carrier 0 and parity 1 would land on block 80 of carrier 1 and parity 0
       if it were stored, and elements read that block.
   * - ``full``
     - 106
     - 560
     - 20
     - 62.5%
     - Every modulation pair on both carriers after a barrier, more than the 512 words of the reorder buffer,
       for a run with an ``llr_ready`` stall.
   * - ``collide``
     - 107
     - 122
     - 106
     - 60.1%
     - Blocks spread over every SRAM pair of the store. Slot 0 is read while the estimates of slot 1 arrive,
       then each element of slot 2 follows the estimate of its own entry, one entry is written twice before its
       element, and slot 3's estimates are interleaved with them.
   * - ``chain``
     - 108
     - 40
     - 8
     - 62.3%
     - Reads of ``ID`` (0x4353_0401 for SLICES = 4) and ``DROPPED``, writes and reads of every register with bits
       outside each register set, writes to read-only and unused addresses, requests with hop counts 1 to 3
       that must be forwarded and not claimed, then traffic that depends on the own registers only, while one
       hop away other values are held.
   * - ``resets``
     - 109
     - 150
     - 30
     - 61.1%
     - Five sections of 30 elements, each writing all 17 core registers first. The first section has no
       ``elem_first``, so it checks that the sequences run from c_init = 0 after reset.
   * - ``stalls``
     - 110
     - 248
     - 40
     - 57.7%
     - Four slots on both carriers, carrier 1 with two codewords and every modulation pair, for random valid and
       ready stalls.

The ten files hold 2,422 elements and 402 estimates. The channels are Rayleigh per block with a noise standard
deviation of 200 per part, at 6, 13, 19 and 26 dB (plus or minus 3 dB) for the higher modulation of an element.
``SCALE`` of modulation m is set to g(m) / (2 x 200^2) with g = 1.0, 0.6, 0.5 and 0.35, which places the median
256QAM LLR near 14. Elements with a low modulation on a channel drawn for a higher one saturate more often.

Hop counts 1 to 3 of the ``chain`` case reach neighbours that the testbench models. They are sent only to
read-write registers, with values inside each register's bits, so that a neighbour modelled as a register file
and one modelled as another instance give the same read data. A testbench built with SLICES = 2 must expect
0x4353_0201 from ``ID``.

Self-test
---------

``python3 model/test_model.py`` runs the checks below, prints one line each and ends with ``N passed, M failed``.
It exits non-zero on any failure, and the same checks run as a pytest module. The float reference forms the Gram
matrix and the matched filter from the integer estimates, evaluates abs(y - Hx)^2 over all M1 x M2 pairs of
unit-energy points, subtracts the constant abs(y)^2 - u^H G^-1 u and asserts that the result equals the quadratic
form (x - x_zf)^H G (x - x_zf). The bit labels of the reference are built forward from the level formulas of
TS 38.211, section 5.1, independently of the model's inverse labelling.

Channels of the operating range have a per-part standard deviation of 2^9 to 2^12, up to 6 dB between the layers,
abs(g12)^2 at most 0.8 g11 g22 and max(g11, g22) of at least 2^16, so the normalization keeps 16 bits. An element
carries an SNR of 0 to 30 dB, and its samples fit in 16 bits. The range also requires abs(g_ij) / g_ii sqrt(N_i /
N_j) below 15 in both orders, because Q saturates at 16 in its 16 bits with 11 fraction bits.

A candidate's distance is d = G abs(eps)^2 + S abs(del)^2 in grid units, where the levels are odd integers. If t
and e are held to rho per real part and the weights to a relative error w, the model's distance differs from the
float distance by at most

   delta(d) = 1 + w d + 2 sqrt(2) rho (sqrt(G) + sqrt(S)) sqrt(d) + 2 rho^2 (G + S)

least significant bits of d, where the 1 is the final floor. The bound uses rho = 2^-4, because t and e carry 6
fraction bits and four terms contribute at most 2^-6 each in the operating range: the floors of C and E, the
floor of (Q x) >> 5, the 11 fraction bits of Q times a level of up to 15, and the reciprocals, the normalization
and the constant tables together. For each order, w = 2^-11 + 1 / min(G, S) + 8 / s, where s is the normalized
Schur term, because the weights are floored to an integer and s carries the floors of a, b, p and the reciprocal.
A candidate whose float eps or del exceeds 15.5 in a part saturates at 11 bits, and it is only required to lie
beyond 200 min(G, S). Minima below that reach must agree within delta at each minimum, and D[n] within the sum of
both, after the 20-bit saturation of D.

.. list-table::
   :header-rows: 1

   * - check
     - content
     - result
   * - ``operands``
     - C, Q and E of both orders against the float completion of the square, 12 elements per modulation pair.
       Each must lie in its floor interval, [-1, 0] LSB for C and E and [-1 - QR/4096, 0] LSB for Q, widened by
       the relative and normalization errors.
     - 2,304 operands inside
   * - ``distances``
     - every candidate distance of both orders times 2^X against the float quadratic form, 12 elements per
       modulation pair
     - 13,239 candidates within delta (worst 0.22 of delta), 19,401 saturated candidates beyond reach
   * - ``maxlog``
     - D[n] 2^X against the max-log differences of the brute force, 10 elements per modulation pair
     - 1,381 differences within the bound (worst 0.13 of it), 219 with one minimum beyond reach checked on one side
   * - ``noise_free``
     - elements without noise, 12 per modulation pair and a large scale: every LLR is non-zero and negative
       exactly where the sent bit is 1
     - 192 elements
   * - ``gold``
     - ``gold`` against a direct implementation of TS 38.211, section 5.2.1, with x1 and x2 as bit lists, for
       c_init of 0, 1, 0x12345678, 2^31 - 1 and four random values, 3,000 bits each
     - 8 sequences equal
   * - ``codewords``
     - 120 noise-free elements on both carriers, carrier 0 with two codewords, random modulation pairs, restarts
       in both slot parities and eight different ``CINIT`` values: each LLR sign against the sent bit and the
       directly computed sequence bit
     - 1,174 LLRs
   * - ``reset_sequence``
     - elements without ``elem_first`` after reset use c_init = 0
     - 4 elements
   * - ``range``
     - estimates of blocks 273, 320, 400 and 511 leave the store unchanged and count, elements of those blocks
       give zero words, count, and advance the sequence of the noise-free elements after them
     - 16 estimates, 16 zero words
   * - ``llr``
     - scaling, rounding half away from zero, saturation, negation and zero words against exact rationals, half
       of the words with values exactly halfway
     - 4,000 words
   * - ``case_files``
     - every L and Q record of ``tests/cases/`` against a replay through the model, and the first line of each
       file
     - 10 files, 2,422 words
   * - ``mutants``
     - every mutant below must fail its check
     - 21 mutants caught

The figures are from ``python3 model/test_model.py`` on the files of this chapter (11 passed, 0 failed, 9 s).

Every check was seen to fail on a mutant of the model. A mutant either changes a constant table or replaces one
expression in the model's source for the duration of its check.

.. list-table::
   :header-rows: 1

   * - mutant
     - caught by
   * - g and s times 1 / sqrt(N) instead of 1 / N (distances sqrt(N) too large)
     - ``distances``, ``maxlog``
   * - the norm taken as N instead of sqrt(N) on c and e
     - ``distances``, ``noise_free``
   * - QR table transposed
     - ``distances``
   * - C, Q or E one LSB high
     - ``operands``
   * - max-log difference taken as M[n][0] - M[n][1]
     - ``maxlog``
   * - label bit b0 inverted
     - ``noise_free``
   * - N_C of 1601, or x2 without its tap at n + 2
     - ``gold``
   * - codeword 1 restarted without the slot parity, or one codeword advancing by Qm1 only
     - ``codewords``
   * - sequences after reset from c_init = 1 instead of 0
     - ``reset_sequence``
   * - block limit of 272 or 274, or a zero element that holds its sequence
     - ``range``
   * - rounding offset one LSB low, or layer 2 scaled with the modulation of layer 1
     - ``llr``
   * - LLR limit of 30
     - ``case_files``

The ``mutants`` check itself failed on an earlier form of ``llr``, whose random values almost never fell exactly
halfway, so the rounding mutant survived. Half of its words now carry small products that do.

The float checks cannot see an error below their bound. A one-LSB error in G, S or in a tile distance passes
them, and so does a different but equally accurate rounding anywhere in the front end. Such errors are found
only by the bit-exact comparison of the testbench, which takes the model as the reference. Channels outside the
operating range are not covered by the float checks. In particular Q saturates, and the distances of that order
are wrong, when abs(g_ij) / g_ii sqrt(N_i / N_j) reaches 16, which can happen with QPSK on one layer and 256QAM
on the other when the sliced layer is the weaker one. The cases take their channels as drawn, so they can hold
such elements, and their words are still bit-exact to the specification.

Regeneration
------------

``python3 model/gen_cases.py`` rewrites every case, and ``python3 model/gen_cases.py NAME`` one of them.
``--out DIR`` writes elsewhere. The output is the same for every run, so a changed case file in the repository
shows a changed model or generator, and the ``case_files`` check fails until the cases are written again.

Known weaknesses
----------------

The releases meet every target of the requirements, and the weaknesses below are left that no target
catches. Each is given with its figure and the run or document that gives it. The first group holds for
releases 1.0 and 1.1, the second for revision 2 alone, and the rows marked Derivative for ``catshark_k4``,
which is not released.

.. list-table::
   :header-rows: 1

   * - weakness
     - figure
     - source
   * - The sign-off rtl check rests some compare points on random cycles, not on a proof.
     - block 803 of 49,026, tile 320 of 8,533, each on 20,000 random cycles
     - block, second whole run (record Top sign-off runs), tile, third and fourth runs (record Tile sign-off
       run on the routed tile)
   * - The sign-off deck samples windows on each run, and some of the block's windows were never checked.
       Most lie over the wings, where the tile's own layout was checked in full, but the top's wiring over
       the tiles and the seams between them were not.
     - 402 of 1,458 never checked, 1,056 (72.4%) checked clean over the whole run and 28 further seeds
     - record Deck windows over several seeds
   * - The SRAMs have no layout in the platform, so their cells stay empty in the GDS and their power and
       timing are estimates from typical views.
     - 14 SRAMs at 2.5 mW each in the drop analysis
     - record Top sign-off runs on the routed top, section "Not covered", and Integration notes, section
       "Power"
   * - The block's ``core_clk`` tree is uneven behind the collect unit's per-tile clock gates, which the tree
       builder balances against the free branches only coarsely.
     - skew 68.4 ps over the block's own flip-flops (70.8 ps flat) against 120 ps, insertion delay 605.5 ps
       at SS against 640 ps
     - third whole run (record Top sign-off runs on the routed top), record Timing checks, third run
   * - The two clock-gate enables held at 1 change no port and survive the sign-off mutant draw. Only the
       gated-clock run (``make gating-bench``) catches them.
     - 28 of 30 drawn mutants caught at the block, both enable copies caught by the gated-clock run at
       54.6 ns
     - record Release runs, Catshark-MLD testbench, section "Gated clocks"
   * - The round robin's bound is proved in grants, not in elements, so the tile before a waiting one may
       take more than one element under one grant (Catshark-MLD testbench, sections "Mutants" and "Grant
       bound").
     - 15 grants, and at most two elements a grant by an argument from the credits that no run has checked
     - ``make formal``
   * - The block's views carry the setup of ``scan_en`` against the functional clock, which is pessimistic
       at the shift rate.
     - 1,339 ps of setup at SS
     - record Timing checks, third run
   * - The abutment check's seam distances are its own reading of the rules of the technology LEF, and the
       deck across the seam runs on a strip of the pair, not on a whole pair's GDS.
     - strip 6 um wide, 3 um each side of the seam
     - record Deck across the seam
   * - The top meets timing only with the repair cells that placement adds, and the buses between the spine
       and the tiles are repeated by that repair, not at planned points on planned layers (Catshark-MLD
       specification, section "Size").
     - 31,378 repair cells on 66,203 synthesized cells (47%), 13,455 of them timing repair of the top's
       own logic
     - route run 5 (record Top routing), counted in Catshark-MLD specification, section "Size"
   * - The register reads at acceptance rest on the four sections of the ``lte2cw`` run, seed 1 only, without
       output stalls and at the RTL alone. Their backlog sizes were chosen by trial on the RTL before the
       repair, so a timing change could move the one-element slots out of the queue's waits unnoticed. At K = 4
       no backlog forms, so the ``CINIT`` section passes on the derivative's RTL before the repair too, and the
       derivative's ``CINIT`` read point rests on the shared patch and on revision 2's run.
     - before the repair revision 2 fails all four sections (4, 3, 15 and 40 words), catshark_k4 three
       (4, 4 and 31 words)
     - Catshark-MLD testbench, section "Registers taken at acceptance"
   * - The routed tops' proofs take the tiles' scan inputs off the chains. The netlist under test has them
       tied low, as the RTL does, so their function in the routed top rests on the tile's own proof with
       ``scan_en`` at 0.
     - 32 tile scan inputs at each routed top
     - Tools, section "Equivalence settings" (``make equiv-top-layout``)
   * - A routed top's proof can end without an answer on a faulty netlist instead of naming the difference.
       The target fails either way, but the faulty point is not named.
     - one gate swapped: release 1.0's top named in 426 s under 540 s, and exit 2 at 240 s under the
       routed budget; the derivative's routed top exit 2 after 499 s, so ``make k4-top-equiv-layout-bad``
       fails
     - Tools, section "Equivalence settings", runs on layouts of commit 14198b1
   * - Revision 2: the bench cannot tell a clear that keeps the event of its own edge from one that loses
       it and lands an edge later, so that rule rests on the proof (``make eco-formal``).
     - the copies "same edge lost" and "``DROPPED`` edge lost" pass all 12 sign-off runs and the
       ``make eco-bench`` run
     - Catshark-MLD testbench, section "Bad copies"
   * - Revision 2: the clears at saturation run only in ``make eco-bench``, not in the sign-off runs, whose
       gate-level copies they would hold up.
     - about 17 minutes a gate-level run
     - Catshark-MLD testbench, section "Runs and targets"
   * - Revision 2: the spare flip-flops have their clocks tied low, so a fix that uses one must connect its
       clock too, and must clear the dont_touch of the spare and of its tie net first.
     - 170 spare flip-flops of 1,105 spares
     - record Revision 2 ECO
   * - Revision 2: the model counts ``ELEM_ZERO`` when an element is accepted, the RTL when it leaves the
       element input stage. The interface states this, and no case exercises it (Design review, row V2).
     - none
     - Design review, section "Revision 2 review"
   * - Revision 2: the deck samples windows on each run, and revision 2's layout has had one whole run and one
       further seed. Release 1.1's ECO layout had more seeds.
     - 378 of the block's 1,458 windows checked on revision 2's layout over the whole run and seed 2; on
       1.1's ECO layout 193 of the 205 changed windows and 655 of 1,458 over the whole run and seeds 2 to 8
     - record Deck windows over several seeds, sections "Layout of revision 2" and "ECO layout of revision 2"
   * - The bench's ``mixed`` case (and the ``full`` and ``chain`` cases) send elements whose two layers carry
       different modulations on a carrier with one codeword, which the interface does not allow (Catshark-MLD
       interface, section "Modulation codes"). The block and the model both detect each layer with its own
       modulation, so the runs pass, but that stimulus lies outside the port's rules.
     - every modulation pair on both carriers in ``mixed``
     - the case generator (``model/gen_cases.py``), read for the derivative's range elements
   * - Derivative: the repeaters on the spine-to-tile buses are placed by the repair, not at planned points;
       the plan holds only the stage registers and their regions.
     - 21,511 repair cells at placement on 68,184 synthesized cells
     - record Derivative top placement, run 8; Catshark-MLD floorplan, section "Bus plan of the derivative"
   * - Derivative: the tiles' clock tree and the top's share only the port net, so every path between a tile
       and the top pays the derates on both trees' whole latency, and the two trees scale differently
       between corners.
     - tiles' flip-flops about 30 ps before the top's mean at SS and with it at FF, on the routed wires
     - record Derivative top clock tree and routing; Design review, rows K1 and K2
   * - Derivative: the ECO's second round repairs setup with a 10 ps margin because the ECO's own timing read
       the input ports about 6 ps better than sign-off on the same extraction; the cause of the difference
       is not known.
     - -5.6 ps in sign-off against +0.11 ps in the ECO session, at ``elem_data`` into the element skid
     - record Derivative top clock tree and routing, section "Hold and setup ECO"
   * - Derivative: the grant-bound proof behind the wing stages uses a wrapper derived from the released
       one, which models the stage's handshake registers by hand rather than instancing the stage.
     - none
     - ``k4/formal/rr_bound_stage_top.sv`` (``make k4-formal``)
