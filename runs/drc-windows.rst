Deck windows over several seeds
===============================

The sign-off deck runs on a sample of 10 um windows of the die (9 um for the tile): 36 of the tile's 54 and
292 of the block's 1,458 on each run. The drc check was run again with further seeds, each into its own
folder, on the layouts of the tile's fourth and the block's third whole sign-off run:

::

   signoff run signoff/catshark_tile.toml --only drc --seed N -j 3 --out build/signoff/tile_drc_seedN
   signoff run signoff/catshark.toml --only drc --seed N -j 3 --out build/signoff/top_drc_seedN

Every run passed with no marker outside the rules that stock blocks break:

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
     -

The windows covered are read by ``scripts/drc_windows.py`` from the window layouts that each run keeps. It
places a window by the extents of its clipped layers, so a few windows of each block run (three to five of
292) fall on a grid cell that another window already took, and the block's figures may be a few windows low.
Every window of the tile has been checked. The block's windows are covered to 37.1%, short of three fifths:
the draw favours the spine and the channels, where the logic is densest, so each further seed added fewer
new windows (92, 67, 51 and 42). About eight more seeds at an hour each would be needed, and they were not
run. The covered windows of the block, north at the top:

::

   .#...###.#.....#.##.################.##..##.#....#....
   .....#..#...#........#.########.#.###........#..#....#
   ...#..............#..#...#####..#..#.....#............
   .........#......#....#...######.#..#........#..#....#.
   ...#..#..#...........#...######.#...#.......#.........
   .........#..#.#......#...######.#...........#.........
   .........#.#...##.#..#...######.#...#.#.##............
   .#.......##....#.##..#...######.#..#####....#....#.#.#
   #.......#....#....#..#...######.#..#.............#.#..
   ...##....#....#..##..#...######.#...........##........
   .........#.....#.##..#...######.#..#......#......#....
   #........#....##..#..#...######.#..#.......#.........#
   ................#.#..#...######.#..#.#...#......#.....
   ##.#..#######....##..#...######....##....#.##....##...
   ....#.........#......#...######.#...#.......#..#.#...#
   ..#......##.....#.#..#...######.#..#.....####.#..#....
   ..#....#.#....#.#.#..#...######.#..#.......#..#.......
   ..###..###..#....###.##..###########.....#..##.......#
   ........#.......#.###################.......#.........
   ...#.##.##.##.##.####################..#....#.##..#...
   ......#..#.......###################..#...#..#.#......
   .....#...#........##################........#..#...##.
   .#........##.#....######......#######..##.......#.....
   #..#...#.##.#.....######.#....#######.......#.##....#.
   ...####..#......########.#..#.######.......#........##
   .........#.......#######..#.#.#######...............#.
   #.#..#.#.#...#..####################..#..##.#.........
