Tile placement and the SLVT share
=================================

The first placement of the two-slice tile (timing-driven global placement, scan stitching, design
and timing repair with both Vt flavours free) met the clock at the slow corner with 5% OCV but left
30.6% of the cells in SLVT, over the limit of a quarter:

::

   [INFO RSZ-0051] Resized 14642 instances: 2499 up, 0 up match, 1734 down, 10409 VT
   worst slack max 26.4
   slvt 5822 of 19017 cells, 30.6%

Timing-driven placement also swaps flavours (its own sizing), so a repair without Vt swaps still
ended at 25.9%, and barring SLVT everywhere gave -26.6 ps. The flow now bars SLVT through global
placement, design repair and a first timing repair, then frees it for a second repair that changes
only the cells of failing paths.

.. list-table::
   :header-rows: 1

   * - repair
     - WNS
     - TNS
     - SLVT share
   * - SLVT free throughout
     - +26.4 ps
     - 0
     - 30.6%
   * - no Vt swap in timing repair
     - +15.0 ps
     - 0
     - 25.9%
   * - SLVT barred throughout
     - -26.6 ps
     - -1,114 ps
     - 0.4%
   * - SLVT barred, then freed for failing paths (the flow)
     - +4.1 ps
     - 0
     - 3.7%

Clocks are ideal at this stage, so the slack has no skew or insertion delay in it yet. The worst
path of the flow's run goes through the weight products of a slice
(``g_slice[0].u_slice.s5_error_energy[14]`` to ``s6_error_high[15]``, +8.1 ps on the latest RTL).
