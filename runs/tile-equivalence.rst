Tile equivalence and the RTL check
==================================

The tile's synthesized netlist (18,403 cells) and its routed netlist (20,873 cells without taps,
fill and decaps) were proved equal to the RTL, and so was the top's synthesized netlist (64,499
cells, with the 16 tiles and 14 SRAMs compared at their pins). Every proof holds ``scan_en`` at 0,
lists every clock of its level and leaves registers free, so it does not depend on register names.
The settings are given in the Tools document, section "Equivalence settings".

.. list-table::
   :header-rows: 1

   * - netlist
     - result
     - wall time
     - peak memory
   * - tile, synthesized
     - equivalent
     - 10.7 s
     - 0.7 GB
   * - tile, routed
     - equivalent
     - 10.6 s
     - 0.7 GB
   * - top, synthesized
     - equivalent
     - 30.6 s
     - 2.0 GB
   * - tile, synthesized, with one AND gate made an OR (``make equiv-bad``)
     - not equivalent, first at ``res_data[0]``
     - 27.4 s
     - 0.8 GB

Two first attempts ended without an answer and count as failures. A tile reference that named array
bits by element, not as synthesis reads them, left the synthesis stages unusable as hints, and the
search ran out of its 540 s budget. The top, where the netlist had to agree with every value that
an unknown of the RTL could take, found no proof in 507 s. Its RTL leaves values open at the reorder
buffer's read past its queue and at four ``parallel_case`` items of the front end, and the proof now
lets an unknown value of the RTL match any value of the netlist.

Cause of the RTL check failure
------------------------------

The synthesis script already sets the register policy ``keep`` and keeps constant and equal
registers. Moving both settings ahead of reading the RTL gave the same netlist byte for byte. The
policy still joins rows of an array that only constant indexes reach, and ``u_minimum.leads`` is such
an array (``leads[10][0]`` is written as ``leads[1][8]``), which the synthesis log warns of. The
sign-off RTL reader keeps the rows apart, so 56 of its registers had no partner and the
``u_minimum.minimum`` bits that read them could not be paired. A synthesis under the policy ``free``
gave 18,089 cells and 2,758 registers, so ``keep`` costs 314 cells (1.7%) and stays.

Fix
---

The equivalence check proves the joined rows, so ``u_minimum.*`` is listed as moved in the tile's
sign-off configuration, and the pending row of the tile's RTL check is removed. The netlist and
layout did not change, so the routed tile of the earlier sign-off run was checked again.

::

   PASS  structure    7 of 7 items passed, 23 s
   PASS  equiv        5 of 5 items passed, 31 s
   PASS  crossings    2 of 2 items passed, 45 s
   PASS  rtl          6 of 6 items passed, 262 s
           note: not a full proof: 320 of 8533 compare points rest on 20000 random cycles

.. list-table::
   :header-rows: 1

   * - sign-off item
     - whole run before
     - logic group after
   * - rtl, registers
     - 602 of 2,755 differ
     - 2,497 of 2,817 proved
   * - rtl, random runs
     - 
     - 0 differences in 64 runs of 20,000 cycles
   * - equiv
     - pass
     - pass
   * - structure
     - pass
     - pass
   * - crossings
     - pass
     - pass

Open points
-----------

The sign-off RTL check rests 320 slice registers (``s2_cross``, ``s5_*_energy``, ``s6_*``) on its
random runs instead of a proof. The equivalence check proves them. Scan mode (``scan_en`` at 1) is not
compared by either check. The top's equivalence holds for the synthesized netlist only, since the top
is not routed, and with two asynchronous clocks it does not look for glitches on clocks and resets.
The top's sign-off logic group was not run. All runs use the working tree on top of commit 1289afa.
