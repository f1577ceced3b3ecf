drc-seeds: DRC windows beyond the sign-off's sample
===================================================

Sign-off runs the ASAP7 deck on a sample of each die's windows, 36 of the slice's 133 and 304
of the top's 1,520, and ``--seed`` draws another sample. The drc group ran alone with eight
further seeds at the slice and sixteen at the top, each into its own folder, on the signed-off
layouts::

    signoff run signoff/acu_slice.toml -j 4 --only drc --seed N --out build/signoff/drcseeds/acu_slice_sN
    signoff run signoff/acu_top.toml -j 7 --only drc --seed N --out build/signoff/drcseeds/acu_top_sN

``scripts/drc_windows.py`` places each kept window on the die's grid from the span of its
small shapes and counts the distinct windows over the runs (with ``JOBS=14`` for the top). A
window that lay mostly over a memory macro could be placed in a neighbouring cell of the grid;
the placement is the same in every run, so the count can only be low, never high. Each run's
own windows all came out distinct.

The runs read the layouts in ``build/flow`` at commits ``7448a11`` to ``f60a00c``, which build
the same layouts; their final DEFs are the ones that clean-rebuild-1 recorded (SHA-256 ``9e6e1d9c74646bae`` for the slice and
``118fcc52b87ced5b`` for the top).

Slice
-----

The layout of slice-signoff-4 (final DEF and GDS unchanged since). The default run is the
whole sign-off run of the base slice with the die-area limits.

=========================  ===========  ==============  ===================  ===========
run                        windows      judged markers  stock-rule markers   deck time
=========================  ===========  ==============  ===================  ===========
slice-signoff-4 (default)  36           0               12,479               416 s
seed 1                     36           0               12,958               345 s
seed 2                     36           0               12,139               367 s
seed 3                     36           0               11,807               332 s
seed 4                     36           0               13,166               397 s
seed 5                     36           0               13,174               324 s
seed 6                     36           0               12,172               296 s
seed 7                     36           0               12,378               304 s
seed 8                     36           0               13,175               304 s
all nine                   105 of 133                                        78.9%
=========================  ===========  ==============  ===================  ===========

Every run also passed the GDS-against-database items (no wire, via, pin or cell missing).
No judged marker was found, so nothing needed fixing. The windows drawn, top row first
(``#`` drawn by some run, ``.`` by none; printed by ``scripts/drc_windows.py``)::

    ..##.#############.
    .##############.##.
    .###.###.######.##.
    .######..######.##.
    .#######.######.#..
    #######.##########.
    .##########.###.##.

Seeds 5 to 8 added 7 windows to the first five runs' 98. Of the 28 never drawn, 13 lie in the
first and last columns; their rules are unchecked there.

Top
---

The layout of top-flathold-1. The default run is its whole sign-off run. Earlier attempts at
the top (on top-route-9 and top-route-10) were stopped for layout changes, a full disk and CPU,
and are not counted.

=========================  ==============  ==============  ===================  ===========
run                        windows         judged markers  stock-rule markers   deck time
=========================  ==============  ==============  ===================  ===========
top-flathold-1 (default)   304             0               199,235              3,775 s
seed 1                     304             0               193,834              3,649 s
seed 2                     304             0               193,125              3,494 s
seed 3                     304             0               194,934              4,264 s
seed 4                     304             0               194,718              2,477 s
seed 5                     304             0               197,131              2,503 s
seed 6                     304             0               195,228              2,474 s
seed 7                     304             0               196,854              2,492 s
seed 8                     304             0               195,807              2,476 s
seed 9                     304             0               191,628              2,501 s
seed 10                    304             0               196,597              2,634 s
seed 11                    304             0               196,179              3,018 s
seed 12                    304             0               196,860              2,109 s
seed 13                    304             0               196,783              2,104 s
seed 14                    304             0               196,141              2,422 s
seed 15                    304             0               198,291              2,413 s
seed 16                    304             0               196,686              3,141 s
all seventeen              1,032 of 1,520                                       67.9%
=========================  ==============  ==============  ===================  ===========

Seeds 1 to 3 ran at four or five threads beside other runs, seeds 4 to 9 two at a time at
seven threads each, seeds 10 and 11 at six and five threads beside the slice's seeds 5 to 8,
seeds 12 and 13 two at a time at seven threads, seeds 14 and 15 two at a time at six
threads, and seed 16 at six threads beside a whole sign-off run; the thread count changes only
the time. Every run passed the GDS-against-database items and
found no judged marker, so nothing needed fixing.

The windows drawn, top row first, on a grid of 76 x 20 windows of 9.94 x 9.76 um::

    ..#.#######..########.##..###.#########.###..#####..########.#.#.###.##.##..
    .#........#.###.#########..#..#.###.#.##.#.......##.####.#.#.###..##...#....
    ..#....#.##.#...#..#.#....#..###.###.#.##.#.#.##.#.#.#..###....##..###.#...#
    #.##..#....#.#...#.###..###.##....#.##.###.###.#.......##...#.##..##........
    #...#...#####....####..#...##.####.######.##.#.##.###...###.###..#..#..##.##
    ##.....#.#####...#...#.#.#.###########.##############...##.#########..#.####
    ###.#########.#############################################.#####.########..
    ..#.##############################################################.##..###..
    .#..#.##.#########################################################.#.##...##
    ..#...##.###########.###############################.#.###########.#.#.#####
    #....#.############.##############################################.###...#..
    #.......#############################################################..#.#.#
    ####....#############################################################..##..#
    .#..#######.###.########################################.##..####..####.####
    ......####.##..##.###...##############.###########.#.#.#.##.....##..##.###..
    #.#.##..#.##.###.###...#..####.#####.#..######.#..#..#..##...###.#....##....
    .##..##...###..#...##.##..####.##..#.........#....#.##.#####.....##..#...##.
    ..#...##..#.#.#..#.####........##...#......##...#...###...##...#####....#..#
    ##.....##.###.#.#.#..###....#.##..#.##...#.###..#.###...#.#####...####....#.
    #.##...##.##.#.####..#...#.###.############.######.###########.#.####.######

Sign-off's draw is not uniform over the die. In the default run and in seed 1, 224 and 208 of
the 304 windows lay in the six rows wholly inside the spine (rows 8 to 13 from the top), and
the ten rows wholly over the slices got 1 to 6 windows each. Over all seventeen runs:

===========================================  ===========  ===========
rows of the grid                             windows      drawn
===========================================  ===========  ===========
six rows wholly in the spine                 456          395 (87%)
two rows across the spine's edges            152          135 (89%)
ten rows wholly over the slices              760          390 (51%)
two edge rows (port-buffer strips, slices)   152          112 (74%)
===========================================  ===========  ===========

The top's cells, its port buffers and its wiring in the spine have thus been drawn nearly
whole. Over the slices, the slices' own cells and wires up to M5 are checked in the slice's
runs (105 of its 133 windows); what the top adds there, M6 to M9 and the power grid over the
slices and the slice-to-top edges, has been drawn in 51% of those windows. The 488 windows
never drawn are unchecked.
