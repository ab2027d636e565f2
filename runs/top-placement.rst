Top placement
=============

The top was taken from its synthesized netlist (tiles as black boxes, timed by the tile's views) through
floorplan, scan flip-flop swap, timing-driven global placement, scan stitching, design and timing repair
and legalization (``make top-floorplan top-place``). Setup is read at SS with 5% OCV and 20.34 ps of
setup uncertainty on ideal clocks, first on placement estimates and then on the estimates of a trial
global route, which also gives the congestion. Hold is read on ideal clocks at FF.

.. image:: top-placement.png
   :alt: placed top: two wings of eight tiles, the spine with ten channel SRAMs in two rows, the logic
         column and the reorder SRAMs at the south edge

Run 1: arithmetic in the slivers
--------------------------------

Timing repair ended at -47.9 ps, but legalization then moved cells up to 73 um and setup fell to
-826 ps:

::

       final |    4790 |   39219 |     5525 |      0 |   111 |    -0.1% |  -47.882 |    -5636.1 |    268 | ...
   max displacement           73.0 u
   worst slack max -826.0
   u_front_end.u_order_b.u_recip_g.divisor_norm[1] -> triple_pre[8]: FAx1 -> rebuffer -> FAx1 -> ... 1413.2 arrival

Global placement had put the carry chain of a reciprocal (``u_order_b.u_recip_g``) into the 10 um sliver
between the west wing and the SRAM rows (x = 189 um). Its repair buffers found no room there and were
legalized into the pin channel on the far side of an SRAM (x = 216 um), so that every stage of the chain
crossed the SRAM twice. The floorplan now puts soft placement blockages over the wings, the two slivers
and the SRAM pair channels, and setup repair runs after a first legalization.

Run 2: the channel read mux
---------------------------

Placement met the clock (+12.4 ps), but the trial route read -70.6 ps and -2,118 ps of TNS. The 74 worst
ends were the channel SRAMs' read mux:

::

   register                      end                                       slack  logic  buffer  wire   distance  ends
   u_feed.u_chan_store.fe_chan   u_feed.u_chan_store.fe_chan[114]$_DFF_P_/D  -70.6  292.7  212.5   131.7  60.27     74
   u_back_end.u_collect.beat_data  ...beat_data[3]$_DFFE_PP_/D               -21.2  257.3  192.5   131.4  99.39     3
   u_feed.u_chan_store.u_chan_ram_4.u_ram/wd_in  ...wd_in[42]                -16.1  24.9   509.7   44.5   167.99    2

The two SRAMs of a pair (low and high half of a word) stood on either side of one pin channel, so the five
sources of each bit of the 5:1 read mux lay in both pin channels and next to the logic column, up to
116 um apart, and every bit of write data went to both sides of the spine. The SRAMs are now grouped by
half: the low halves of pairs 0 to 3 share the west channel, the high halves the east channel, and pair 4
faces the logic column (Catshark-MLD floorplan, section SRAMs).

Runs 3 and 4
------------

Between runs 2 and 3 the tile was rebuilt (80.514 x 54.810 um before, 80.136 x 54.540 um after) and the
top synthesized again, so a trial placed the new netlist with the SRAMs still paired as in run 2. The
regrouping alone is worth 45 ps at the trial route, 135 mm of wire and 2,700 repair buffers. The new tile
is a whole number of M3 pitches wide, which put the mirrored tiles' south pins 0.018 um off the top's M3
tracks in run 3. Run 4 moves the west wing by that much (Catshark-MLD floorplan, section Outline of the
block), and its placement differs from run 3 by that and by the draw of the placer.

.. list-table::
   :header-rows: 1

   * - run
     - WNS, placement
     - WNS, trial route
     - TNS, trial route
     - hold, ideal clocks
     - wire length
     - repair buffers
   * - 1
     - -826.0 ps
     - not run
     -
     -
     -
     -
   * - 2
     - +12.4 ps
     - -70.6 ps
     - -2,118 ps
     - -8.3 ps
     - 1,430 mm
     - 32,358
   * - trial: run 3's netlist, SRAMs as in run 2
     - +16.2 ps
     - -35.1 ps
     - -77 ps
     - -8.4 ps
     - 1,460 mm
     - 33,062
   * - 3
     - +14.1 ps
     - +9.6 ps
     - 0
     - -8.3 ps
     - 1,325 mm
     - 30,354
   * - 4
     - +17.5 ps
     - +10.5 ps
     - 0
     - -8.3 ps
     - 1,336 mm
     - 30,047
   * - 5
     - +18.6 ps
     - +4.7 ps
     - 0
     - -8.4 ps
     - 1,326 mm
     - 27,923

Run 5: a gap between the SRAM rows
----------------------------------

Detailed routing of run 4 left five M4 spacing violations where the two rows of channel SRAMs abutted
(record Top routing). Run 5 places the rows 0.096 um apart and is otherwise run 4 again: +18.6 ps on
placement, +4.7 ps on the trial route, no TNS on either, -8.4 ps of hold on ideal clocks, 1,326 mm of
wire, 27,923 repair buffers and 0.3% SLVT. The trial route ended with no overflow, its tightest gcell
at 117% and 0.3% of the die above 100%. The picture above shows run 5.

Run 4 has no failing end on either reading. Its worst paths are a multiplier stage of the front end
(``u_order_b.u_m3.b_q[10]`` to ``u_m3.high[24]``, +17.5 ps on placement, +11.8 ps on the trial route) and,
on the trial route, the reorder buffer's head check (``head[3]`` to ``head_ready``, +10.5 ps), the result
mux of collect (+12.5 ps, 318 ps of it repeated wire from a tile's capture register) and the channel read
mux's select (+16.2 ps). No slew, capacitance or fanout limit is broken, and the power grid's check of
shape connectivity passes for ``VDD`` and ``VSS`` on the placed database. The top's own cells are 14,991
flip-flops, 30,047 repair buffers and 50,456 other cells, 13,954 um2 without taps, and SLVT takes 0.2% of
them.

The trial route ended after ten extra rounds with no overflow in its final report. The tightest gcell
(221.2, 176.7 um, over ``u_chan_ram_2`` where the two SRAM rows meet) is at 119% of what detailed routing
can fill, and 0.6% of the die is above 100%. Usage by layer in run 4 (resource, demand, usage):

::

   M2            2170969        164551         7.58%
   M3            2776651        439817        15.84%
   M4            2103655        367890        17.49%
   M5            2528660        297543        11.77%
   M6            3384276        436812        12.91%
   M7            3495642        286178         8.19%

Not covered
-----------

The clocks are ideal. There is no clock tree, so neither skew nor the port budgets' mean arrival are in
these figures. Hold is not repaired, and 753 ends miss it by up to 8.3 ps in run 4. Of these, 748 are the
first registers of the north ports (the skid buffers of ``chan_store`` and ``elem_input``, behind inputs
with no minimum delay), and 5 are SRAM write data pins. The tile's views come from its clock-tree stage
and include its insertion delay of 157 to 197 ps in every arc, which the top's ideal clock does not
offset. Paths from the tiles' outputs are therefore read pessimistically and paths into their inputs
optimistically, until the top's tree is built to lead the tiles by that delay. The clock tree and routing
of run 5 are recorded in Top clock tree and Top routing. The power grid was not analysed for drop,
and the sign-off command's early check was not run on these placements. Runs 1 to 4 used the working
tree on top of commit 41e4886, run 5 that on top of commit db910a0.
