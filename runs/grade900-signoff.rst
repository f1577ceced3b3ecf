grade900-signoff: the 900 MHz grade against the 800 MHz grade
===============================================================

The grade was built and judged in a clean checkout of commit ``40e50b2`` (``make GRADE=900`` for
the layouts, then ``signoff run --record`` on each configuration, the slices before their tops,
and ``signoff run --release``). The tops are top900-route-4. The slices' final DEFs are those
of commit ``960b958`` byte for byte (``acu_slice_900`` 61ad6fb07453b8f3, ``acu_slice_eco_900``
24084154); their GDS was streamed again from them, and the top's levels check asks for a slice
run that judged that very GDS, so the slices' whole and release runs were repeated. The working
tree's builds of the same commit gave the same final DEFs.

======================  ==============================================  ==========================
configuration           whole run (``--record``)                        release run
======================  ==============================================  ==========================
``acu_slice_900``       SIGNOFF PASS, 28 passed                         SIGNOFF PASS, 29 passed
``acu_slice_eco_900``   SIGNOFF PASS, 28 passed                         SIGNOFF PASS, 29 passed
``acu_top_900``         SIGNOFF OPEN, 27 passed, open: gatesim          FAIL, 28 passed, gatesim
``acu_top_eco_900``     SIGNOFF OPEN, 28 passed, open: gatesim          FAIL, 29 passed, gatesim
======================  ==============================================  ==========================

The open item of both tops is the bench fault in ``tb/pending`` (top900-route-2): the gate-level
shared-word run fails from random starts 2 and 3 at cycle 1744 (word 10000d9, lane 0, moved on
twice from 00000001). A release run allows nothing open, so both tops' release runs fail on that
item. The lock check is not applicable in a checkout without the locked files beside it; in the
working tree ``signoff lock`` passes. A first whole run of ``acu_top_900`` in the same checkout
failed its levels check alone, because the slice's GDS had been streamed again after the slice's
run; the slice's run was repeated and then the top's.

Release 1.0's layouts were rebuilt in the same checkout (``make all slice-eco top-eco``) after the
shared scripts changed (``flow/global_route.tcl``, ``flow/flat_hold.tcl``), and their final DEFs
are byte for byte those of clean-rebuild-1: ``acu_slice`` 9e6e1d9c74646bae, ``acu_top`` and
``acu_top_eco`` 118fcc52b87ced5b, ``acu_slice_eco`` d49d66a18d2d8546. The 800 MHz grade's
configurations did not change, so its release runs were not repeated.

The project's own checks (``make checks GRADE=900``, ``make checks GRADE=900 REVISION=_eco`` and
``make check-floorplan GRADE=900``):

==========================================  ==========================  ==========================
check                                       base stepping               next stepping
==========================================  ==========================  ==========================
flat timing, func SS setup / FF hold        +0.7 / +6.5 ps              +1.6 / +5.3 ps
clock skew across the hierarchy SS / FF     49.3 / 47.3 ps              49.3 / 47.2 ps
SLVT share, slice / top / all               1.2 / 10.0 / 3.7%           1.2 / 10.0 / 3.7%
scan shift, 36 chains                       PASS                        PASS
four-state reset, RTL and netlists          PASS                        PASS
released pins, both levels                  PASS                        PASS
floorplan rules                             29 rules PASS               29 rules PASS
==========================================  ==========================  ==========================

In the flat runs the bank outputs keep +249.8 ps of setup at SS and +27.9 ps of hold at FF (base
stepping; -18.7 and +102.8 ps in top900-route-3), and the bank inputs +34.8 and +9.7 ps.

TNS is zero at every corner and mode of every whole run above, since every WNS is positive.
Power and leakage are at TT, the drop is static at TT with the bump map of the integration
notes, and the register files' power for the drop is 1.69 and 2.25 mW at this grade.

acu_slice
~~~~~~~~~

===============================  ===========================  ===========================
figure                           800 MHz                      900 MHz
===============================  ===========================  ===========================
setup func SS / TT / FF (ps)     +130.4 / +313.0 / +385.0     +101.8 / +246.7 / +285.8
setup shift SS / TT / FF (ps)    +5474.5 / +5638.9 / +5725.7  +5506.1 / +5657.2 / +5738.1
hold func SS / TT / FF (ps)      +31.5 / +19.9 / +10.1        +35.7 / +21.1 / +10.9
hold shift SS / TT / FF (ps)     +31.5 / +19.9 / +10.1        +35.7 / +21.1 / +10.9
placed cells                     24,328                       24,210
cell area (um2)                  4,835.9                      4,825.3
power / leakage at TT (mW)       26.32 / 0.403                29.78 / 0.405
drop VDD / VSS (%)               0.397 / 0.376                0.445 / 0.422
clock latency SS / TT / FF (ps)  206.4 / 153.8 / 125.2        238.1 / 180.6 / 148.8
SLVT share (own check)           0.7%                         1.2%
hold buffers                     3,911                        3,701
same-word loop at SS (ps)        +130.4                       +113.5
===============================  ===========================  ===========================

acu_slice_eco
~~~~~~~~~~~~~

=================================  ===========================  ===========================
figure                             800 MHz                      900 MHz
=================================  ===========================  ===========================
setup func SS / TT / FF (ps)       +72.1 / +312.8 / +386.1      +40.9 / +246.8 / +285.6
setup shift SS / TT / FF (ps)      +5474.9 / +5638.7 / +5726.8  +5504.0 / +5657.4 / +5737.9
hold func SS / TT / FF (ps)        +32.0 / +19.8 / +10.1        +35.7 / +21.1 / +10.9
hold shift SS / TT / FF (ps)       +32.0 / +19.8 / +10.1        +35.7 / +21.1 / +10.9
placed cells                       24,428                       24,311
cell area (um2)                    4,846.1                      4,835.4
power / leakage at TT (mW)         26.35 / 0.403                29.81 / 0.405
drop VDD / VSS (%)                 0.397 / 0.376                0.445 / 0.422
clock latency SS / TT / FF (ps)    206.6 / 153.9 / 125.3        238.3 / 180.7 / 148.9
ECO cells added / moved / resized  100 / 0 / 0                  101 / 0 / 0
same-word loop at SS (ps)          +72.1                        +44.8
=================================  ===========================  ===========================

acu_top
~~~~~~~

==================================  ===========================  ===========================
figure                              800 MHz                      900 MHz
==================================  ===========================  ===========================
setup func SS / TT / FF (ps)        +60.3 / +233.3 / +326.4      +1.7 / +145.9 / +224.1
setup shift SS / TT / FF (ps)       +5386.2 / +5559.3 / +5649.5  +5440.8 / +5584.9 / +5663.1
hold func SS / TT / FF (ps)         +25.7 / +21.2 / +8.6         +34.0 / +20.2 / +6.8
hold shift SS / TT / FF (ps)        +25.7 / +21.2 / +8.6         +34.0 / +20.2 / +6.8
placed cells                        73,410                       77,275
cell area (um2)                     12,553.8                     12,638.4
power / leakage at TT (mW)          247.22 / 0.043               280.30 / 0.112
drop VDD / VSS (%)                  1.419 / 1.437                1.299 / 1.289
clock latency SS / TT / FF (ps)     602.5 / 472.7 / 399.9        673.6 / 532.8 / 453.5
SLVT share, top / all (own check)   1.6% / 1.0%                  10.0% / 3.7%
hold buffers + flat-hold cells      5,332 + 497                  7,881 + 1,849
skew across hierarchy SS / FF (ps)  40.3 / 39.9                  49.3 / 47.3
flat setup SS / hold FF (ps)        +70.0 / +3.4                 +0.7 / +6.5
==================================  ===========================  ===========================

acu_top_eco
~~~~~~~~~~~

The revised top is the base top's layout with the revised slices merged in; its frozen check
found 0 changes of netlist and tree.

===============================  ===========================  ===========================
figure                           800 MHz                      900 MHz
===============================  ===========================  ===========================
setup func SS / TT / FF (ps)     +60.3 / +233.3 / +326.5      +1.7 / +145.9 / +224.1
setup shift SS / TT / FF (ps)    +5386.2 / +5559.3 / +5649.5  +5440.8 / +5584.9 / +5663.1
hold func SS / TT / FF (ps)      +25.7 / +21.2 / +8.6         +34.0 / +20.2 / +6.8
hold shift SS / TT / FF (ps)     +25.7 / +21.2 / +8.6         +34.0 / +20.2 / +6.8
placed cells                     73,410                       77,275
power / leakage at TT (mW)       247.48 / 0.043               280.57 / 0.112
drop VDD / VSS (%)               1.421 / 1.438                1.301 / 1.290
clock latency SS / TT / FF (ps)  602.5 / 472.7 / 399.9        673.6 / 532.8 / 453.5
flat setup SS / hold FF (ps)     +70.0 / +2.7                 +1.6 / +5.3
===============================  ===========================  ===========================
