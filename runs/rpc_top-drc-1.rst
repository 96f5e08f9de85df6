==============================================
Top DRC 1: further draws on the release layout
==============================================

The sign-off's DRC of the top runs the kit's deck on 330 of the die's 1,650 windows of 10 um, drawn anew with
each ``--seed``. Top sign-off 7 recorded three draws on the release 1.0 layout (the default, seeds 2 and 3),
which named 573 windows together. This record adds the draws made since, each a ``signoff run
signoff/rpc_top.toml --only drc --seed N`` with its own ``--out`` in the whole run's clone of commit f45fc4c,
beside other runs. The release 1.1 layout is the same: the whole run of commit bda10db rebuilt a final DEF
byte for byte equal to it (Release 1.1). ``scripts/drc_windows.py`` names the windows that each run drew, from
the window files it leaves, and their union.

Draws
=====

.. list-table::
   :header-rows: 1

   * - Draw
     - Threads
     - Time
     - Verdict
     - Windows not drawn before
     - Union
   * - default (Top sign-off 7)
     - 12
     - in the whole run
     - PASS
     - 330
     - 330 (20.0%)
   * - ``--seed 2``
     - 14
     - 2,990 s
     - PASS
     - 143
     - 473 (28.7%)
   * - ``--seed 3``
     - 4
     - 8,621 s
     - PASS
     - 100
     - 573 (34.7%)
   * - ``--seed 4``
     - 5
     - 6,344 s
     - PASS
     - 96
     - 669 (40.5%)
   * - ``--seed 5``
     - 5
     - 6,260 s
     - PASS
     - 60
     - 729 (44.2%)

A further draw, ``--seed 6`` on three threads, was stopped after 169 of its 330 windows, when it could no
longer end before the release runs were recorded; it gave no verdict and counts for nothing here.

No draw found a marker outside the 16 rules that stock blocks break too, which the sign-off does not judge
(221,176 such markers in each of seeds 4 and 5). Each draw cost 530 to 700 thread-minutes here.

The union still grows, by fewer windows each time: 143, 100, 96 and 60 new windows for the last four draws.
Independent uniform draws of 330 from 1,650 would add about 264, 211, 169 and 135 windows for the second to the
fifth; these draws repeat windows far more often, so they are weighted towards some parts of the die. At 60 new windows a
draw, the remaining 921 windows would take many more draws, and some may never be drawn.

Where the draws reach
=====================

The union after five draws, north up, west left, one character a window of 10 um (``#`` drawn, ``.`` not),
from ``scripts/drc_windows.py --map``:

.. code-block:: text

    21 .#....##.######.##.#.........#............#..#...#...#.##..#.#.#.......#...
    20 ....#..########...##...#.........#.#..............#.#...#.#####.....#.....#
    19 .#...#.#.########.#.....#........##...#....#..#.#................##....#.##
    18 ....#..#.#######...#.#..#.........#.........#.##.....#..##.#....#.....#....
    17 .........#######.#.......#...###.#.............#..............###......#...
    16 .....#..########...##......#..#####....#...##...#......#.#...#..#.......#..
    15 #.......########...#......#.#...#..##.......#.#.#..#...#..#..##..###...#...
    14 ......#..#..####...##.......#.#................#..#...#.##...#..#.#......#.
    13 ##.##.#.......##...##..#..#.##.#.......#....#..........#.......##.....#..#.
    12 ......#.....####.....##..#..#..#....#..##....#...#...##.....#.#.#..#.....#.
    11 .#.#.#.#.....###..##.##..####...####.#####.##..##.#...#.#.##.##......#..#..
    10 ......#.....#################################.########################..##.
     9 ..........#.####.#.#########################.#######################.##..##
     8 .......##....#####..##..####.##..#################.#....##....#.##..#.#.#..
     7 #...####....####.....##.#.##.....#############.####..#.####...#.#..#..#...#
     6 ...#....#..#.####..#.........#..#....#####.##.................####.##..##..
     5 ....##..#...######.#.#.#.#...#...##..##.##.#......#.....#...##..#..###.#...
     4 ....#.....##.###..##.#...##..#.#.######.##.##...##..#.#...#....##.....#....
     3 .#..#.#....###..####.....##..#....#####.#.#.##..###.#..##.#.#..###....#....
     2 ....##....#..##...##.....###.###.###.########...###.#.####.#...##.#...##...
     1 ...#.#...##.#####.###..#.################.###.####..######.#...#.#...####..
     0 .......###..##########.#######################################.###...#.###.

.. list-table::
   :header-rows: 1

   * - Part of the die
     - Windows drawn
   * - Top-logic channel, rows 9 and 10
     - 118 of 150 (79%)
   * - South edge, rows 0 and 1
     - 108 of 150 (72%)
   * - Depth copies and color banks, rows 2 to 8
     - 240 of 525 (46%)
   * - Control logic at the west end, rows 11 to 21, columns 0 to 15
     - 87 of 176 (49%)
   * - Over the tile row, rows 11 to 21, columns 16 to 74
     - 176 of 649 (27%)

The draws favour the top's own logic: the channel between the rows and the south edge. They reach least the
tile row and the SRAM rows. The tiles' interiors are the tile's own layout, whose sign-off DRC checks all of its
36 windows (Tile sign-off 5, and its ``--seed 2`` run); what the top adds there are its straps, vias and the
wires that cross the tiles. Over the SRAMs, which are black boxes without layout here, the top adds its grid and
its wires. Those parts of the top's own layout are checked only where a draw fell.

Not checked
===========

921 of the 1,650 windows have not been run through the deck at the top. Two further draws were completed where
six were planned: each takes 100 to 145 minutes on four or five threads, and the whole run and the release runs
of release 1.1 took the machine's other threads.
