Catshark-MLD specification
==========================

Catshark-MLD is a two-layer max-log MIMO soft detector and descrambler for NR and LTE PDSCH. One macro
(``catshark``) serves 100 MHz carriers at 30 kHz spacing with four receive antennas and two layers. It holds the
whitened channel estimates of two carriers, detects every resource element with a max-log search over all
candidates of one layer and a slicer on the other, scales the bit metrics to 6-bit LLRs, descrambles them with
each carrier's Gold sequences and returns them in element order. The macro is built on ASAP7 from 16 copies of
one hardened tile (``catshark_tile``), the top's own logic and 14 SRAMs, and runs on a 1474.56 MHz core clock,
twelve times the 122.88 MHz sample rate. The modem places the macros side by side in its detector row.

Ports, registers and the rules at the ports are given in the interface document (Catshark-MLD interface).

Rate
----

Each candidate slice of a tile evaluates one candidate per cycle. With K slices (the parameter ``SLICES``) a tile
spends (M1 + M2) / K cycles on an element whose layers carry M1- and M2-point constellations, and the 16 tiles
together take one 256QAM element every 512 / (16 K) = 32 / K cycles. One carrier of 273 resource blocks at 30
kHz spacing carries at most

   273 x 12 x 14 x 2000 = 91.73 M elements/s.

K is 2, the value that brings the tile nearest its planned 19,000 cells at the first synthesis (18,623 cells
at K = 2 against 30,747 at K = 4, both at the slow corner with the same script). The block then takes one
256QAM element every 16 cycles, 1474.56 / 16 = 92.16 M elements/s, which serves one carrier with 0.47% of spare
rate, so the modem arrays four instances for two carriers. The 256QAM path runs without an idle cycle in
steady state. The front end takes one element every 8 cycles whatever the modulations, which is the rate of
two carriers at K = 4.

Algorithm
---------

For one element the top forms the Gram matrix G = H^H H and the matched-filter output u = H^H y. For each of
two layer orders it completes the square without square roots. With i the sliced and j the enumerated layer,

   g = g_ii,  s = g_jj - abs(g_ij)^2 / g_ii,  q = g_ij / g_ii,  c = u_i / g_ii,  e = (u_j - g_ji u_i / g_ii) / s,

and for a candidate x_j the tile computes t = c - q x_j, slices x_i as the nearest constellation point of t and
forms d = g abs(t - x_i)^2 + s abs(x_j - e)^2. Both orders give the quadratic form (x - x_zf)^H G (x - x_zf),
which differs from abs(y - H x)^2 by a constant of the element, so the candidates of both orders update one
shared set of minima. Order A slices layer 1 and enumerates layer 2; order B slices layer 2 and enumerates
layer 1.

Each layer carries its own constellation, x_l = x_int / sqrt(N_l), with N = 2, 10, 42 and 170 for QPSK to
256QAM. The top multiplies c by sqrt(N_i), e by sqrt(N_j), q by sqrt(N_i / N_j), g by 1 / N_i and s by 1 / N_j,
so that tiles enumerate and slice plain odd integers.

For every LLR position n and bit value v the tile keeps the least distance M[n][v] of the candidates whose bit
n is v, and returns the difference M[n][1] - M[n][0]. The top scales it to an LLR, rounds, saturates and flips
its sign where the carrier's scrambling sequence is 1 (TS 38.211, section 5.2.1, and TS 36.211, section 7.2).

Number formats
--------------

Every value is an integer. ``x >> n`` shifts right arithmetically (it rounds towards minus infinity),
``sat(x, w)`` limits x to the signed range of w bits, ``usat(x, w)`` to 0 .. 2^w - 1, ``clamp(x, lo, hi)`` to
lo .. hi, and ``bitlen(v)`` is the number of bits of v >= 0 (``bitlen(0)`` is 0). A complex value z has parts
zR and zJ.

Constants
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - modulation code m
     - Qm
     - L
     - N
     - SQ[m] = round(4096 sqrt(N))
     - IN[m] = round(2^24 / N)
   * - 0
     - 2
     - 2
     - 2
     - 5793
     - 8388608
   * - 1
     - 4
     - 4
     - 10
     - 12953
     - 1677722
   * - 2
     - 6
     - 8
     - 42
     - 26545
     - 399458
   * - 3
     - 8
     - 16
     - 170
     - 53405
     - 98690

QR[mi][mj] = round(4096 sqrt(N_mi / N_mj)), with rows for the sliced modulation mi and columns for the
enumerated modulation mj:

.. list-table::
   :header-rows: 1

   * - mi
     - mj = 0
     - mj = 1
     - mj = 2
     - mj = 3
   * - 0
     - 4096
     - 1832
     - 894
     - 444
   * - 1
     - 9159
     - 4096
     - 1999
     - 993
   * - 2
     - 18770
     - 8394
     - 4096
     - 2036
   * - 3
     - 37763
     - 16888
     - 8241
     - 4096

Gram matrix and matched filter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With h(r, l) the estimate of antenna r and layer l and y(r) the samples, exactly:

   g11 = sum over r of h(r,1)R^2 + h(r,1)J^2, and g22 alike for layer 2

   g12R = sum over r of h(r,1)R h(r,2)R + h(r,1)J h(r,2)J

   g12J = sum over r of h(r,1)R h(r,2)J - h(r,1)J h(r,2)R

   u(l)R = sum over r of h(r,l)R y(r)R + h(r,l)J y(r)J

   u(l)J = sum over r of h(r,l)R y(r)J - h(r,l)J y(r)R

Normalization
~~~~~~~~~~~~~

   E = max(0, bitlen(max(g11, g22)) - 16)

   a = g11 >> E,  b = g22 >> E,  pR = g12R >> E,  pJ = g12J >> E

   u1R = sat(u(1)R >> E, 20), and u1J, u2R and u2J alike

a and b lie below 2^16 and pR and pJ fit in 18 bits.

Reciprocal
~~~~~~~~~~

For 0 <= v < 2^16, ``recip(v)`` gives (R, k): with v' = max(v, 1), k = 16 - bitlen(v') and
R = floor((2^31 - 1) / (v' << k)). R lies in 2^15 .. 2^16 - 1 and 1 / v' is close to R 2^(k - 31).

One order
~~~~~~~~~

An order takes (gi, gj, P, ui, uj, mi, mj). Order A takes (a, b, p, u1, u2, m1, m2) and order B takes
(b, a, conj(p), u2, u1, m2, m1), where m1 = ``elem_mod[1:0]``, m2 = ``elem_mod[3:2]`` and conj(p) has parts
pR and -pJ.

   (R, k) = recip(gi)

   q0R = sat((PR R) >> (20 - k), 24), and q0J alike (11 fraction bits)

   cR = sat((uiR R) >> (17 - k), 24), and cJ alike (14 fraction bits)

   s = usat(gj - (((PR^2 + PJ^2) R) >> (31 - k)), 16)

   wR = sat(ujR - ((PR cR + PJ cJ) >> 14), 21)

   wJ = sat(ujJ - ((PR cJ - PJ cR) >> 14), 21)

   (Rs, ks) = recip(s)

   eR = sat((wR Rs) >> (17 - ks), 24), and eJ alike (14 fraction bits)

The operands of the order are

   QR = sat((q0R QR[mi][mj]) >> 12, 16), and QJ alike (11 fraction bits)

   CR = sat((cR SQ[mi]) >> 20, 16), and CJ alike (6 fraction bits)

   ER = sat((eR SQ[mj]) >> 20, 16), and EJ alike (6 fraction bits)

   Gf = gi IN[mi],  Sf = s IN[mj]

Element exponent
~~~~~~~~~~~~~~~~

The four weights of both orders share one exponent:

   F = max(Gf and Sf of both orders),  E2 = max(0, bitlen(F) - 16)

   G = Gf >> E2,  S = Sf >> E2 (each below 2^16)

   X = E + E2 - 24

A distance d of the tile times 2^X is the distance in squared units of the channel estimates with unit-energy
constellations.

Candidate distance
~~~~~~~~~~~~~~~~~~

For a candidate x_j of the enumerated layer, with odd integer parts in -(Lj - 1) .. Lj - 1:

   tR = CR - ((QR xR - QJ xJ) >> 5)

   tJ = CJ - ((QR xJ + QJ xR) >> 5)

   x_iR = clamp(2 (tR >> 7) + 1, -(Li - 1), Li - 1), and x_iJ alike

   epsR = sat(tR - 64 x_iR, 11), and epsJ alike

   delR = sat(64 xR - ER, 11), and delJ alike

   d = usat((G (epsR^2 + epsJ^2) + S (delR^2 + delJ^2)) >> 12, 20)

Bit labels and minima
~~~~~~~~~~~~~~~~~~~~~

A point's bits follow TS 38.211, section 5.1. The in-phase level carries the even bits and the quadrature level
the odd bits. For the in-phase part:

.. list-table::
   :header-rows: 1

   * - modulation
     - level
   * - QPSK
     - (1 - 2 b0)
   * - 16QAM
     - (1 - 2 b0) (2 - (1 - 2 b2))
   * - 64QAM
     - (1 - 2 b0) (4 - (1 - 2 b2) (2 - (1 - 2 b4)))
   * - 256QAM
     - (1 - 2 b0) (8 - (1 - 2 b2) (4 - (1 - 2 b4) (2 - (1 - 2 b6))))

and the quadrature part alike with b1, b3, b5 and b7.

LLR position n is bit n of layer 1 for n < Qm1 and bit n - Qm1 of layer 2 for Qm1 <= n < Qm1 + Qm2. A candidate
of either order is the pair (x_i, x_j), and it updates M[n][v] for each position n with that position's bit v
of the pair. Every M[n][v] starts at 2^20 - 1 for each element. The tile returns

   D[n] = sat(M[n][1] - M[n][0], 20)

for n = 0 .. 15, which is zero for n >= Qm1 + Qm2.

LLR
~~~

Position n of an element of carrier c takes the scale of its layer's modulation m, ``SCALE`` of (c, m) as it
stood when the element was accepted, with mantissa A (16 bits) and shift h (6 bits), both unsigned. With r = h - X and P = D[n] A:

   v = P 2^(-r) for r <= 0, else v = sign(P) ((abs(P) + 2^(r - 1)) >> r)

   LLR = clamp(v, -31, 31)

which rounds half away from zero. The LLR is then negated where the scrambling bit of position n is 1. An
element with a block of 273 or more gives zero at every position.

Scrambling
~~~~~~~~~~

Each sequence is the Gold sequence c(i) of TS 38.211, section 5.2.1, with N_C = 1600, x1(0) = 1 and x1(i) = 0
for i = 1 .. 30, and x2 set from c_init. A carrier with one codeword (``CONTROL`` bit c low) has one sequence,
from c_init = ``CINIT`` (c, 0, p). Position n of the k-th element after a restart takes c(B + n). A carrier
with two codewords has two sequences, from ``CINIT`` (c, 0, p) and (c, 1, p). Position n < Qm1 takes
c0(B0 + n) and position Qm1 + n takes c1(B1 + n). B, B0 and B1 count the positions that each sequence has
given since the restart, so a change of ``CONTROL`` without a restart continues each sequence where it stood,
and in one-codeword mode the second sequence holds its position. An element with ``elem_first`` restarts its
carrier's sequences from the registers of its slot parity p, and its own first position takes c(0). After a
core reset each carrier's sequences stand as restarted with c_init = 0. Every accepted element advances its
carrier's sequences, whatever its block.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - element input
     - ``elem_input``
     - two-entry skid buffer on ``elem_*``, tag checks, reorder-slot allocation, scrambling mask of each
       element
   * - channel store
     - ``chan_store``
     - two-entry skid buffer on ``chan_*``, five pairs of 256x128 SRAMs by region, the ordering rules between
       estimates and elements, the read for each element and the feed of the front end
   * - front end
     - ``front_end``
     - Gram matrix, matched filter, normalization, reciprocals and the operands of both orders, one element
       every 8 cycles
   * - issue
     - ``issue``
     - per-tile credits (2 per tile), round-robin choice, registered operand buses per wing, two beats per
       element
   * - tile
     - ``catshark_tile``
     - two operand entries, candidate enumerator, K slices, minimum unit and result register
   * - collect
     - ``collect``
     - arbitration of the 16 result ports and per-tile in-order metadata
   * - LLR
     - ``llr_unit``
     - scaling, rounding, saturation, descrambling and packing into 96 bits
   * - reorder buffer
     - ``reorder_buffer``
     - 512 entries in two banks, in-order release, registered ``llr_*`` outputs
   * - chain and registers
     - ``reg_chain``, ``core_regs``
     - chain registers and hop decode on ``reg_clk``, own registers, four-phase handshake to the core
       registers
   * - wrappers
     - ``sram_256x128``, ``sram_256x64``, ``sram_256x32``, ``clock_gate``, ``sync_bit``, ``reset_sync``
     - SRAMs, the integrated clock gate with its test enable, synchronizers and reset synchronizers

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - organization
   * - channel store
     - ``fakeram_256x128``
     - 10
     - five pairs of 256 x 256 bits. Region 2 x carrier + slot parity starts at entry 320 x region, an entry
       is region x 320 + block, and entry e lies in pair e / 256 at address e mod 256.
   * - reorder buffer, bits 63:0
     - ``fakeram_256x64``
     - 2
     - one per bank; bank = slot mod 2, address = slot / 2
   * - reorder buffer, bits 95:64
     - ``fakeram7_256x32``
     - 2
     - one per bank, beside the 256x64 of its bank

Every SRAM is single-ported. A write to a channel pair that collides with an element's read waits one cycle.

Clocks and resets
-----------------

``core_clk`` (1474.56 MHz) clocks the datapath and the core registers. ``reg_clk`` (245.76 MHz) clocks the
register chain and its own registers. The clocks are asynchronous. The only crossings are the four-phase
handshake of the core registers (request and acknowledge through two-stage synchronizers, address and data
held while the request is high), and the core reset taken into the ``reg_clk`` domain. In the ``shift`` mode
both clocks run at 200 MHz with ``scan_mode`` high, and ``scan_en`` comes from the tester, high while the chains
shift and low for the capture cycle that follows. It is timed from its port like the scan inputs, with
1000 ps of the 5000 ps period outside, so its own network to every flip-flop and the capture cycle are timed
at the shift rate. The ``func`` mode holds both pins low.

Each reset is taken into its domain by two flip-flops with an asynchronous clear followed by two plain
flip-flops, and only the last stage's output is used, as a synchronous reset, so the internal reset asserts
and ends on a clock edge. ``scan_mode`` blocks the clear. Every flip-flop outside the synchronizers is a scan
flip-flop without asynchronous reset. The port flag of each domain closes its ports on the edge at which the
synchronized reset is seen and opens them a fixed number of cycles after it ends, once the reset has reached
every pipelined destination. Every clock-gate enable is ORed with its domain's reset.

Clock gates with the test enable on ``scan_en`` sit on the slices and minimum unit of each tile, on the front
end, on the LLR unit and on the register banks that are written rarely.

Clock gating and arbitration bounds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tile's slice clock is enabled while one of its groups is in the enumerator or in slice stages 1 to 7, and its
minimum clock while a group is at stage 8. The enumerator starts a group only from a full operand entry, and the
result of an element is captured only after the minimum unit has taken its last group, so a tile that holds no
element has no group in flight. Outside reset, neither clock of a tile has a rising edge in a cycle in which the tile
holds no element, that is, from the edge that takes the last beat of its last result until the edge that brings
the first beat of its next operand. During reset both clocks run, since every enable is ORed with the reset.

Collect grants one result port at a time. A new grant goes to the first tile after the last granted one, in
cyclic order, whose port holds a beat. The granted tile keeps the grant until the last beat of its element has
been taken, and the grant still out after that beat takes its next element if that is already in its output
register. A tile with a beat waiting is therefore granted after at most 15 grants to other tiles. Issue chooses
tiles by the same cyclic rule among those with a credit. Neither rule favours a tile, so a sequence of elements
sent into a drained block gives the same port timing whichever tile takes its first element, when the last issue
and the last grant both went to the tile before that one.

Size
----

The plan gave each tile 19,000 cells and the top's own logic 30,000, about 335,000 in all. The tile came to
18,403 cells at synthesis, near its plan. The top's own logic comes to 66,203 standard cells at synthesis,
more than twice its plan, and placement adds 31,378 repair cells to it (run record Top routing, run 5). The
planned size of the top is corrected to about 66,000 cells at synthesis and 98,000 after placement, and the
block to about 360,000 cells at synthesis (16 x 18,403 + 66,203 = 360,651). The plan had costed the front
end's multipliers and the LLR unit at a fraction of what their widths need. Most of the gap lies there.

The top's cells at synthesis, by unit, are given below. Synthesis names registers and clock gates after
their unit and numbers the logic, so a numbered cell is counted with the unit of the registers that it
drives, through any buffers. Cells that placement rewrote into other logic have no such path left and are
counted apart. The counts come from ``scripts/top_size.py`` on the synthesized and placed netlists.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - front end, Gram matrix (``u_front_end.u_gram``)
     - 9,764
   * - front end, first order (``u_front_end.u_order_a``)
     - 9,324
   * - front end, second order (``u_front_end.u_order_b``)
     - 9,447
   * - front end, control and operands (``u_front_end``)
     - 3,600
   * - LLR unit (``u_back_end.u_llr_unit``)
     - 9,334
   * - collect (``u_back_end.u_collect``)
     - 7,004
   * - reorder buffer (``u_back_end.u_reorder_buffer``)
     - 5,138
   * - channel store (``u_feed.u_chan_store``)
     - 3,112
   * - element input (``u_feed.u_elem_input``)
     - 2,870
   * - issue (``u_back_end.u_issue``)
     - 1,969
   * - core registers (``u_core_regs``)
     - 1,113
   * - register chain (``u_reg_chain``)
     - 553
   * - resets, synchronizers and port flags
     - 84
   * - logic into SRAM inputs, tile inputs and block ports
     - 690
   * - logic rewritten by placement
     - 2,201
   * - total
     - 66,203

Placement adds cells for three causes: the limits of slew, load and wire length (``load_slew`` and
``max_length`` cells of the design repair), timing (``rebuffer`` cells and ``remap`` logic of the timing
repair) and hold (``hold`` cells). They are counted below by the nets that they serve. A tree of repair cells
belongs to the first class in the table that one of its pins reaches.

.. list-table::
   :header-rows: 1

   * - net class
     - cells
     - cause
   * - tile operand buses (``op_data``, ``op_valid``)
     - 3,929
     - 2,122 for timing, 1,801 for slew and length, 6 other buffers
   * - tile result buses (``res_data``, ``res_valid``, ``res_ready``)
     - 6,217
     - 4,146 for timing, 2,071 for slew and length
   * - tile scan, reset and clock pins
     - 1,991
     - 1,829 for timing, 162 for slew and length
   * - SRAM pins
     - 3,587
     - 3,311 for timing, 261 for slew and length, 15 for hold
   * - block ports
     - 1,942
     - 1,419 for timing, 509 for slew and length, 13 for hold, 1 scan output buffer
   * - other logic
     - 13,712
     - 13,455 for timing, 246 for slew and length, 11 cloned registers
   * - total
     - 31,378
     -

The buses between the spine and the tiles are not repeated at planned points on planned layers. The design
repair buffers them for slew and wire length, and the timing repair then splits and resizes those trees,
on the layers that the router chooses. They take 10,146 cells after placement, a third of what placement
adds. In the final layout, after the clock tree, routing and the hold ECO, they are 9,305 cells (3,684 on the
operand buses and 5,621 on the result buses, 174 of them hold buffers), and they take 0.59 mW (0.45 mW on the
operand buses) of the 35.5 mW of the top's own standard cells at TT on the ``workload`` run (instance table
of the power check in the top's sign-off run on the 540 x 270 um outline).

RTL freeze
----------

The RTL is frozen at commit 78b7f40. The runs that the first full pass called for were made on it: both
levels laid out to GDS, the tile's whole sign-off run (PASS), the top's whole sign-off run, gate-level runs
from random starts at both levels, equivalence of both levels' netlists with the RTL, and coverage and
mutants at both levels. The last changes before the freeze each had a reason from a run:

* the front end selects its multipliers' operands by AND-OR of the one-hot phase, where a unique case had
  asserted on the unknown phase before reset in gate-level runs;
* the reorder buffer writes and reads its three-entry queue by explicit compares, where a two-bit pointer
  had indexed past the queue (a synthesis warning, and unknown values that equivalence had to leave open);
* the element input looks up the port's and the queued entry's c_init words side by side, where the top's
  global routes had missed setup by 39.4 ps from ``elem_valid``;
* the RTL's assertions are armed by the first reset, where they had fired from random starts in gate-level
  runs (simulation-only code; both netlists are byte-identical with it).

Any later RTL change needs a reason from a report, a review finding or a failing test, and is listed here.

Revision 2
----------

Release 1.0 is revision 1. Revision 2 lets a write of any value clear ``DROPPED``, ``CHAN_DISCARD`` and
``ELEM_ZERO``, so that the modem's driver can restart the counts between slots without a reset, and ``ID``
reads revision 2. A counted event on the edge of the clearing write is kept, a clearing write at saturation
clears, and a write that the instance drops clears nothing (Catshark-MLD interface, section "Revisions", gives
the edge of each clear and every case). Revision 2 also reads ``CONTROL``, ``CINIT`` and ``SCALE`` when an
element is accepted and carries the values with the element, so that a write between slots never reaches the
earlier slot. Every other register, port and timing figure, and the tiles, are as in revision 1.

Revision 2 is made the way a released block is changed. The RTL, the testbench and the model of release 1.0
stay as they are, so that the build still makes 1.0's databases, and the change is a set of patches that the
build applies to copies. The RTL patch touches the register chain (``DROPPED`` and the ``ID`` value) and the
core registers (the two counters and their write strobes), and the element input, the package's element
metadata and the LLR unit (the register reads at acceptance). The block is laid out by the top's own flow from
the patched RTL on 1.0's tile (Catshark-MLD floorplan, section "Revision 2 layout").

The tile's die is 1.5:1 on the row and site grids, 81.000 x 54.000 um with the scan netlist at 67.9% of
its core. The block's outline is derived at 2:1 from that tile, the channels and the spine (Catshark-MLD
floorplan, section "Outline of the block"), and is 540.000 x 270.000 um, a die area of 145,800 um2.

Derivative catshark_k4
----------------------

``catshark_k4`` is revision 2 at four slices a tile (``SLICES = 4``), a second macro for the modem's
detector row, where two instances serve two carriers. Its tile is ``catshark_k4_tile``. Module, macro, LEF,
GDS and Liberty cell names differ from ``catshark`` and ``catshark_tile`` so that one library holds both
macros. Ports, widths, pin order, modes, clocks, resets, scan ports, registers and their rules are those of
revision 2, and ``ID`` reads 0x4353_0402 (slices in bits 11:8, revision in bits 7:0).

At K = 4 a tile spends 128 cycles on a 256QAM element, and the 16 tiles together take one every 8 cycles,
1474.56 / 8 = 184.32 M elements/s against the 183.46 M of two carriers of 273 resource blocks. The front end
already takes one element every 8 cycles, so issue, collect, LLR and reorder must run without an idle cycle at
that rate. The derivative's sustained 256QAM workload measures 8 cycles per element.

Sources
~~~~~~~

The derivative's RTL, testbench and model are not kept as files of their own. The build derives them from
release 1.0's sources and revision 2's patches (``make k4-sources``, ``scripts/derive_k4.sh``): the package
is set to four slices, the two hardened modules and their files are renamed, and the derivative's own RTL
patches in ``k4/`` are applied, each with its reason below. ``rtl/``, ``tb/`` and ``constraints/`` stay as
released, and ``catshark`` keeps building to the same layouts. The derivative's constraints stand in ``k4/``
and are those of ``catshark`` with the same clocks, budgets and exceptions.

Spine stage
~~~~~~~~~~~

The derivative's die is 645.840 x 322.920 um (Catshark-MLD floorplan, section "Derivative catshark_k4"), and
the farthest tile's bus pins lie 390 to 415 um from the issue and collect registers as placed in the logic
column. Placed at SS without a further register, the operand bus to tile 7 missed by 31.3 ps over 501 um of
repeated wire and the result bus from tile 4 by 22.1 ps over 400 um (``place_failing.tsv`` of the
derivative's first placement, on commit a7b657e). Each wing's operand and result buses therefore pass one
register stage placed at the spine's edge, so that each leg of the path is about half as long. The stage adds
one cycle to each direction (``rtl/wing_stage.sv``, instances ``u_west_stage`` and ``u_east_stage``). The stage
keeps two copies of the operand register, one for the wing's two southern rows and one for its two northern
rows, so that each copy stands between the four tiles that it feeds. Collect sees a beat three cycles after
it grants it, where ``catshark``'s collect saw it one cycle after. Holding a
grant until the last beat is seen would then keep the result bus about ten cycles for a four-beat element,
more than the eight available, so the derivative's collect grants a tile for exactly its element's beat count,
(M1 + M2 + 3) / 2 by the modulations kept with the element's metadata at issue, and then moves on. A tile
with a grant anywhere on the way out to it and back is not granted again, and grant windows start at least
four cycles apart. A tile with a beat waiting is then granted after at most 15 grants to other tiles, as in
``catshark``, and a four-beat element holds the bus four cycles. Assertions check that every grant takes a
beat, that a window's last grant takes the element's last beat and that the grants seen at the tiles are one-hot.

Issue is unchanged. A tile's credit now comes back 12 cycles after collect captures its result (9 in
``catshark``), the element that the credit releases reaches the tile 53 cycles later, and the tile could start
it 68 cycles after the capture while it needs it only at 120, when its next 256QAM element ends. Two credits a
tile therefore keep the rate at 8 cycles an element. The bench's sustained 256QAM workload on the patched RTL
measures 8.000 cycles an element (sign-off run of the design and bench groups on the derived sources).

Clock
~~~~~

The clock enters at the southwest corner, and the die is about 19% longer each way than ``catshark``'s. A
tree built for the whole die from the corner pin reached the tile clock pins at 461 ps and the spine's
flip-flops, balanced to the tiles' own latency of 168 to 191 ps behind the pin, at 644 ps on average, past
the 640 ps cap. The tiles' clock pins therefore have a tree of their own, built after the tree of the top's
flip-flops:

* a root buffer at the pin, and a trunk along the south margin and up the channel between the west wing and the
  spine to the middle of the tile pins, with a buffer every 88 um or so;
* from there an arm of two stages to the middle of each wing's column channel, a buffer for each pair of rows,
  and equal branches of 95 um to the four pins of the pair;
* SLVT buffers (BUFx12f and BUFx16f) on M6 and M7, since the buffers' own delay is most of each stage.

The farthest pin then has no more wire from the corner than its own distance, and every pin the same. The
tree builder builds the top's own tree without the tiles, the collect unit's gated subtrees included, and
buffers are then put in front of its root until the top's flip-flops meet the tile pins' arrival plus the
tiles' own latency of 187 ps at SS (the views' clock tree paths, midway). On the routed block's wires the
tile pins are reached at 285 to 290 ps and the top's flip-flops at 491 to 540 ps at SS, and at 203 to 208 ps
and 309 to 331 ps at FF (record Derivative top clock tree and routing). The budget is at most 200 ps inside a
tile and 420 ps from the block's pin to the last tile pin, so that every flip-flop lands between about 500 and
620 ps, late derates included.
