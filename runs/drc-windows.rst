Deck windows over several seeds
===============================

The sign-off deck runs on a sample of 10 um windows of the die (9 um for the tile): 36 of the tile's 54 and
292 of the block's 1,458 on each run. The drc check was run again with further seeds, each into its own
folder, on the layouts of the tile's fourth and the block's third whole sign-off run, which the release build
of commit 37e2747 repeated (the same final DEFs, and GDS records equal with the dates aside, record Release
runs):

::

   signoff run signoff/catshark_tile.toml --only drc --seed N -j 3 --out build/signoff/tile_drc_seedN
   signoff run signoff/catshark.toml --only drc --seed N -j J --out build/signoff/top_drc_seedN

Seeds 2 to 7 of the block ran with ``-j 3`` or ``-j 7``, seeds 8 to 15 with ``-j 7`` and seeds 17, 18 and 23
with ``-j 4``, beside other runs (27 to 50 minutes each, about 4.3 GB). Every run passed with no marker outside
the rules that stock blocks break. Seeds 16 and 19 were stopped unfinished once the count had passed three
fifths, and are not counted. Seeds 20 to 22 and 24 to 31 ran later, with ``-j 3``, three at a time (50 to 58 minutes each), on the
layout that ``make signoff`` rebuilt on a replaced machine from commit 151c61f, whose final DEF has the same
SHA-256 (record Release runs). Each passed with no marker outside the rules that stock blocks break. Their
windows were counted by ``scripts/drc_windows.py --covered runs/drc-windows.map`` on top of the map of the
earlier runs, and ``runs/drc-windows.map`` now holds the map after seed 31. The seeds are listed in the
order in which their windows were counted:

.. list-table::
   :header-rows: 1

   * - run
     - tile, windows covered so far
     - block, windows covered so far
   * - whole sign-off run
     - 36 of 54
     - 289 of 1,458
   * - seed 2
     - 47
     - 381
   * - seed 3
     - 49
     - 448
   * - seed 4
     - 52
     - 499
   * - seed 5
     - 53
     - 541
   * - seed 6
     - 54
     - 583
   * - seed 7
     -
     - 621
   * - seed 8
     -
     - 656
   * - seed 9
     -
     - 685
   * - seed 10
     -
     - 709
   * - seed 11
     -
     - 734
   * - seed 12
     -
     - 760
   * - seed 13
     -
     - 784
   * - seed 14
     -
     - 802
   * - seed 15
     -
     - 818
   * - seed 17
     -
     - 836
   * - seed 18
     -
     - 862
   * - seed 23
     -
     - 882
   * - seed 20 (rebuilt layout)
     -
     - 903
   * - seed 21 (rebuilt layout)
     -
     - 921
   * - seed 22 (rebuilt layout)
     -
     - 935
   * - seed 24 (rebuilt layout)
     -
     - 957
   * - seed 25 (rebuilt layout)
     -
     - 968
   * - seed 26 (rebuilt layout)
     -
     - 980
   * - seed 27 (rebuilt layout)
     -
     - 996
   * - seed 28 (rebuilt layout)
     -
     - 1,008
   * - seed 29 (rebuilt layout)
     -
     - 1,026
   * - seed 30 (rebuilt layout)
     -
     - 1,039
   * - seed 31 (rebuilt layout)
     -
     - 1,056

The windows covered are read by ``scripts/drc_windows.py`` from the window layouts that each run keeps. It
places a window by the extents of its clipped layers, so a few windows of each block run (two to seven of
292) fall on a grid cell that another window already took, and the block's figures may be a few windows low.
Every window of the tile has been checked. The block's windows were covered to 882 of 1,458 (60.5%) at the
release, more than the three fifths (875) wanted before a release, and to 1,056 (72.4%) after seeds 20 to 22
and 24 to 31. The draw favours the spine and the channels, where the logic
is densest, so each further seed added fewer new windows (92 at seed 2, about 20 from seed 13 on), and 402
windows were never checked at the block. Most of them lie over the tiles' wings, where the tile's own layout
was checked in full in the tile's runs, but the top's wiring over the tiles and the seams between them were
not. The covered windows of the block, north at the top:

::

   ##...########################################..#.#...#
   ####.#####.##.#.#.####.################....###########
   ##.#.#.#..##..#.#.#..#...######.#..###...#.###....###.
   #.#####.##.#...####..#...######.#..##.##....##.#...###
   ##.#.#####...######..#...######.#..####.#.####...#.#.#
   #####.#.###.#.###.#..#...######.#..##..##...#.###..#.#
   ###.#..#############.#...######.#.########.###.###.#..
   .###..#####.########.#...######.#.########.###.#######
   ##.#.######..######..#...######.#..#.##..####..#.###.#
   #..####..##..######..#...######.#..#.#####.###..#.#.##
   #...###.##.###.#.##..#...######.#..##.#.######.####.#.
   ##.##.#.###########..#...######.#..###...#.###..#.####
   #...##.###.#.######..#...######.#..#.#.#.##.##.###.#.#
   ####################.#...######.#.####################
   #####..######.#####..#...######.#..#####.#####.#.#####
   ###..#.##########.#..#...######.#..#.#..##########.###
   #.##.#.###.##.#####..#...######.#..#.##.#..######.#...
   .####.#####.###########.################.######.#....#
   #..##.####.##############################...###...####
   ..#######################################.######.#####
   ##..#######.##.##################################...##
   .###.#.#.#.#.##.####################...##.#.#.##.#####
   ####.#..####.####.######.#..#.###########...#####.#.#.
   #.##..#######..#.#######.#..#.############..#.#####.##
   .#######.##..#.#########.#..#.#########.#####..###..##
   #....#.###.#####.############.#########.######.#.####.
   ###.##.#####.#######################.###.##.#...##.##.

ECO layout of revision 2
------------------------

Revision 2 changes the block's base layers where its cone cells, spares, ties and fill went, and its wiring
on the nets routed again, so the windows that it changed were counted and checked apart from 1.0's.
``scripts/eco_windows.py`` compares 1.0's final DEF with the ECO's: 4,921 cells added, removed or moved
(the fill that the ECO placed again included) and the routing of 817 nets, both old and new, fall in 205 of
the block's 1,458 windows. It fails on a DEF that it cannot read, and a DEF cut short after 50 MB failed
("NETS is not closed").

The drc check was run on the ECO layout of the working build (final DEF ``0b92b8822021107ee453...``, the
clean checkout's of commit 1c7b7d7) with seeds 2 to 8, each alone with ``-j 3``, three or four at a time
(56 to 58 minutes each):

::

   signoff run signoff/catshark_eco.toml --only drc --seed N -j 3 --out build/signoff/eco_drc_seedN

Each passed with no marker outside the rules that stock blocks break. ``scripts/drc_windows.py`` counted the
windows of the whole run and of each seed, and ``runs/drc-windows-eco.map`` holds the map after seed 8:

.. list-table::
   :header-rows: 1

   * - run
     - block, windows covered so far
     - windows that the ECO changed, covered so far
   * - whole sign-off run (the same windows in the release run)
     - 289
     - 152 of 205
   * - seeds 2 to 4
     - 499
     - 186 of 205
   * - seeds 5 to 8
     - 655
     - 193 of 205 (94.1%)

The 12 changed windows never checked lie in the spine, between 180 and 390 um from the west edge, the ``o``
marks of the map below (``#`` changed and checked, ``+`` checked only, north at the top):

::

   .+...+++.+..+..+.+++++++++++++++++++++++.++.+....+....
   ..+..++.+...+.....++.+.++#####+.+.++++.......+..+.++.+
   +..+..............+..+...#####o.+..+.+...+........++..
   .....++..+.....++....+...######.+..+........+..+....+.
   ...+.+++.+...+.......+...###+++.+...+...+...+......+..
   .+..+....+..+.+...#o.#...++#+++.#..#........+.........
   ........++.+...+++++.+...++##++.+...+.+.++...+..+.....
   .+.......++...++.+++.#o.o#####+.+..+++++.+..++.+.+.+.+
   ++......+++..+..+.+..#...######.+..+.......++....+.+..
   ...++....++...+.+++..+...+####+.+..+.++++...++........
   .........+.....+.++..+...######.#..+......+.+...++....
   +.......++....++.++..+...#####+.+..+++.....+......+..+
   .........+.+....+.#..+...+#####.#..+.+.+.++.....++....
   ++++..+++++++...++#o.#...#####+.#.+##.++.+.+++++.++...
   ....+......++.+..+o..+...#####+.+..++.......+..+.+...+
   +.+......++.....+.+..+...######.+..+.+...++++.++.+....
   ..+....+++..+.+++.+..+...######o+..+.......+..+.......
   ..+++..+++..+...++#+.++..###+#++++++.....+.+++.......+
   ...+....++......+.##################+.+.....+.........
   ...++++.++.+++++.+##################ooo+....++++.+++..
   .+..+.+..+.......+##################..+...+..+.+......
   .....+...+.+....++###++++##++++####+........+..+...++.
   .+.......+++.+....#####+.#o.#.+#####+..++......++...+.
   +..+..++.++.+..+..+#++#+.+..#.+#+++++.......+.+++...++
   ...+++++.+......++######.#o.#.######.......+........++
   +........+.+.....+++++++..++#.##+#+++........+....+.+.
   +.+..+.+.+++.++.++++++++++##++++++++..+..++.+.........

Layout of revision 2
--------------------

Revision 2 is now laid out by the top's own flow (record Revision 2 layout), so every window of its layout is
new. Its whole sign-off run covered 289 of the 1,458 windows. Seed 2 ran alone with ``-j 3``
(``signoff run signoff/catshark_rev2.toml --only drc --seed 2 -j 3 --out build/signoff/rev2_drc_seed2``, 2 h
36 min beside CI and other runs) and passed with no marker outside the rules that stock blocks break, which
brings the windows covered to 378 of 1,458 (25.9%), as ``scripts/drc_windows.py`` counted them. Seeds 3 and
4 were stopped unfinished at about half of their windows, to leave the machine to CI, and are not counted.
