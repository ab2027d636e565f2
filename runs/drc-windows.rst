Deck windows over several seeds
===============================

The sign-off deck runs on a sample of 10 um windows of the die (9 um for the tile): 36 of the tile's 54 and
292 of the block's 1,458 on each run. The drc check was run again with further seeds, each into its own
folder, on the layouts of the tile's fourth and the block's third whole sign-off run:

::

   .#...###.#.....#.###################.##..##.#....#....
   .....#..#...#........#.########.#.####.......#..#..#.#
   #..#..............#..#...#####..#..#.#...#........##..
   .........#.....##....#...######.#..#........#..#....#.
   ...#..##.#...........#...######.#...#...#...#......#..
   .#..#....#..#.#...#..#...######.#...........#.........
   ........##.#...#####.#...######.#...#.#.##...#..#.....
   .#.......##...##.###.#...######.#..#####.#..#....#.#.#
   ##......#....#....#..#...######.#..#.......#.....#.#..
   ...##....##...#.###..#...######.#..#..###...##........
   .........#.....#.##..#...######.#..#......#.#...##....
   #........#....##.##..#...######.#..###.....#......#..#
   .........#.#....#.#..#...######.#..#.#.#.##.....##....
   ##.#..#######...###..#...######.#..##..#.#.#####.##...
   ....#.........#..#...#...######.#..##.......#..#.#...#
   #.#......##.....#.#..#...######.#..#.#...####.##.#....
   ..#....###....###.#..#...######.#..#.......#..#.......
   ..###..###..#...####.##..###########.....#.###.......#
   ...#....##......#.###################.......#.........
   ...####.##.#####.####################..#....####.###..
   ....#.#..#.......###################..#...#..#.#......
   .....#...#.#....####################........#..#...##.
   .#........##.#....######.#..#.#######..##......##.....
   #..#..##.##.#.....######.#..#.#######.......#.###...##
   ...#####.#......########.#..#.######.......#........##
   #........#.......#######..#.#.#######........#......#.
   #.#..#.#.###.##.####################..#..##.#.........
