clean-rebuild-1: both steppings from a clean checkout
======================================================

We cloned the repository at commit ``c687ad5`` into an empty folder, with ``build/`` a new empty
folder, and rebuilt and judged every level there at the pinned thread count (``THREADS=8``):

    make slice-gds slice-views top-gds slice-eco eco-sources top-eco
    make signoff
    make THREADS=4 handoff
    signoff run signoff/NAME.toml -j 4 --release --out ...     (acu_slice; -j 6 for the others)

These runs make release 1.0 of both steppings.

The checkout has no lock folder beside it, so sign-off's ``lock`` check was not applicable in
these runs (28 passed in place of 29). The working tree's own runs check the lock.

Layouts
-------

The final DEFs of slice-signoff-4's slice, top-flathold-1's top and eco-slice-1's revised slice
came out identical byte for byte to those built in the working tree and judged there. The
revised top's DEF is the base top's (``118fcc52b87ced5b``). The working tree's revised top had
been judged on top-route-10's DEF, so this rebuild is the first run that judged the revised top
with the flat-hold cells. The GDS files differ only in their time stamps. The digests of the DEF
and GDS match the input digests of each whole run's report.

=============  ==================  ==================================================
level          final DEF sha256    source
=============  ==================  ==================================================
acu_slice      9e6e1d9c74646bae    slice-signoff-4
acu_top        118fcc52b87ced5b    top-flathold-1
acu_slice_eco  d49d66a18d2d8546    eco-slice-1
acu_top_eco    118fcc52b87ced5b    the base top's DEF, with the revised slice's views
=============  ==================  ==================================================

Sign-off
--------

``make signoff`` ran ``signoff run --record`` on the four configurations in turn, then
``make checks`` on both steppings. The figures it recorded equal those in ``runs/signoff.csv``.

=============  =====================================  ==================================
run            verdict                                setup / hold WNS (SS func / FF)
=============  =====================================  ==================================
acu_slice      SIGNOFF PASS, 28 passed                +130.4 / +10.1 ps
acu_top        SIGNOFF PASS, 28 passed                +60.3 / +8.6 ps
acu_slice_eco  SIGNOFF PASS, 28 passed                +72.1 / +10.1 ps
acu_top_eco    SIGNOFF PASS, 29 passed                +60.3 / +8.6 ps
=============  =====================================  ==================================

The revised top's run counts 29 because its [frozen] table is judged: netlist and clock tree
show 0 changes against the base top.

``make checks`` (base) and ``make checks REVISION=_eco`` both passed:

================================  ===================  ===================
own check                         base stepping        next stepping
================================  ===================  ===================
flat hold WNS, FF / SS            +3.4 / +25.8 ps      +2.7 / +25.8 ps
flat setup WNS, SS                +70.0 ps             +69.6 ps
clock skew across the hierarchy   40.3 ps SS, 39.9 FF  40.3 ps SS, 39.9 FF
SLVT share, slice / top / all     0.7 / 1.6 / 1.0%     0.7 / 1.6 / 1.0%
scan shift, 36 chains             PASS                 PASS
four-state reset                  PASS                 PASS
slice floorplan rules             29 rules PASS        29 rules PASS
================================  ===================  ===================

Hand-off
--------

``make handoff`` wrote the four folders and timed each of the 24 hand-off SDCs against the
project's own: every worst slack agreed to 0.001 ps (``doc/integration.rst``, section
Constraints). The revised top's LEF, netlist, DEF, SPEF and SDCs are identical to the base top's.

Release runs
------------

=============  ==========================================================
release run    verdict
=============  ==========================================================
acu_slice      SIGNOFF PASS, 29 passed; lock, frozen, antenna, rebuilt and
               levels not applicable
acu_top        SIGNOFF PASS, 29 passed; lock, frozen, antenna, rebuilt and
               faults not applicable
acu_slice_eco  SIGNOFF PASS, 29 passed; lock, antenna, rebuilt, levels and
               faults not applicable
acu_top_eco    SIGNOFF PASS, 30 passed; lock, antenna, rebuilt and faults
               not applicable
=============  ==========================================================

Each compared its figures with the record that ``make signoff`` had just written, and the record
check passed. The first attempts at the last three were stopped by a guard on free memory while
two whole top runs shared the machine, and were started again with fewer at a time.

The revised top again
---------------------

The next stepping's top bench list (``designs/acu_top_eco.json``) had left out the base top's
shared run, the independent order check on shared words, although the patched bench carries
it. With the run added (commit ``11bf59b``), the same checkout was brought to commit ``b8686e3``
and ``acu_top_eco`` was judged again on the same layouts and views, first with ``--record`` and
then with ``--release``. Between the two commits no RTL, bench, patch, constraint, flow script or
sign-off configuration changed, only that list.

==========================  ================================  ================================
run                         commit ``c687ad5``                commit ``b8686e3``
==========================  ================================  ================================
whole run (``--record``)    SIGNOFF PASS, 29 passed           SIGNOFF PASS, 29 passed
release run                 SIGNOFF PASS, 30 passed           SIGNOFF PASS, 30 passed
bench runs                  11 (9 base, 2 SATADD)             12 (10 base, 2 SATADD)
coverage, lines/branches    567/567, 205/205                  567/567, 205/205
mutants, all / control      30 of 30 / 20 of 20               30 of 30 / 20 of 20
figures                     as in the table above             equal, recorded values unchanged
==========================  ================================  ================================

The shared run placed 3,990 responses in a serial order. The release run's record check
passed (16 of 16 items), since every recorded figure came out unchanged.

