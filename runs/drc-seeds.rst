drc-seeds: DRC windows beyond the sign-off's sample
===================================================

Sign-off runs the ASAP7 deck on a sample of each die's windows, 36 of the slice's 133 and 304
of the top's 1,520, and ``--seed`` draws another sample. We ran the drc group alone with four
further seeds at each level, each into its own folder, on the signed-off layouts::

    signoff run signoff/acu_slice.toml -j 4 --only drc --seed N --out build/signoff/drcseeds/acu_slice_sN

``scripts/drc_windows.py`` places each kept window on the die's grid from the span of its
small shapes and counts the distinct windows over the runs.

Slice
-----

The layout of slice-signoff-4 (final DEF and GDS unchanged since).

=========================  ===========  ==============  ===================  ===========
run                        windows      judged markers  stock-rule markers   deck time
=========================  ===========  ==============  ===================  ===========
slice-signoff-4 (default)  36           0               12,479               415 s
seed 1                     36           0               12,958               345 s
seed 2                     36           0               12,139               367 s
seed 3                     36           0               11,807               332 s
seed 4                     36           0               13,166               397 s
all five                   98 of 133                                         73.7%
=========================  ===========  ==============  ===================  ===========

Every run also passed the GDS-against-database items (no wire, via, pin or cell missing).
No judged marker was found, so nothing needed fixing. The 35 windows never drawn are listed
by no run, and their rules are unchecked there.

Top
---

The layout of top-flathold-1. Earlier attempts at the top (on top-route-9 and top-route-10)
were stopped for layout changes, a full disk and CPU, and are not counted.

=========================  ===========  ==============  ===================  ===========
run                        windows      judged markers  stock-rule markers   deck time
=========================  ===========  ==============  ===================  ===========
top-flathold-1 (default)   304          0               199,235              1,276 s
seed 1                     304          0               193,834              3,649 s
seed 2                     304          0               193,125              3,494 s
all three                  531 of 1520                                       34.9%
=========================  ===========  ==============  ===================  ===========

Seed 1 ran beside the whole sign-off runs of the clean rebuild, which made its deck take
3,649 s against the whole run's 1,276 s. Seed 2 was stopped twice by a guard on free memory while two whole top runs
shared the machine, and finished on its third start beside the last release run. Seed 3 had not
finished at this commit, and seed 4 was not run. The samples overlap, so 65% of the top's
windows have never been drawn.
