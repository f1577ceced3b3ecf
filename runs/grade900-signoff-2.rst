grade900-signoff-2: the 900 MHz grade from the mended RTL
=========================================================

The grade was built from the RTL of release 1.2, with the mends of design review F1, F2 and F3,
and judged in a clean checkout of commit ``45b7c0b``: ``make GRADE=900 all slice-eco top-eco``
at ``THREADS=8`` from an empty build folder (23 minutes), then the commands of ``make
signoff-grade GRADE=900``, each configuration with ``signoff run --record``, the slices before
their tops, and ``signoff run --release`` on both slices. The tops' runs read the
configurations of commit ``ce5d475``, which doubles their time-outs; the layouts are those of
``45b7c0b``. The working tree built the same final DEFs and GDSs byte for byte.

======================  ======================================  ==========================
configuration           whole run (``--record``)                release run
======================  ======================================  ==========================
``acu_slice_900``       SIGNOFF PASS, 29 passed                 SIGNOFF PASS, 30 passed
``acu_slice_eco_900``   SIGNOFF PASS, 29 passed                 SIGNOFF PASS, 30 passed
``acu_top_900``         SIGNOFF PASS, 29 passed                 not run
``acu_top_eco_900``     SIGNOFF PASS, 30 passed (frozen: 0      not run
                        changes)
======================  ======================================  ==========================

A first whole run of ``acu_top_900`` at sign-off's default time-outs, beside the whole run of
``acu_top_eco_900`` and the release run of ``acu_slice_900``, stopped its constraint audit at SS
after 60 minutes in both modes, with 2,788 of 3,073 ports (functional) and 1,935 of 3,074
(shift) traced again after the exceptions, so ``clocks``, ``sdc``, ``exceptions`` and
``constrained`` ended in ERROR. The first run of ``acu_top_eco_900``, whose audit was further
behind, was stopped. With the
time-outs doubled (``patience = 6``), both tops' audits took about 66 minutes, each beside the
other top's run, and passed.

==========  ================================================================
level       final DEF, GDS (SHA-256, first 8 digits)
==========  ================================================================
slice       ``84982b18``, ``2d1d49b5``
eco slice   ``3b839cec``, ``f12ceec0``
top         ``3b48c8e6``, ``d157e1df`` (eco top: same DEF, GDS ``da7b946a``)
==========  ================================================================

The project's own checks (``make checks GRADE=900``, ``make checks GRADE=900 REVISION=_eco`` and
``make check-floorplan GRADE=900``):

==========================================  ==========================  ==========================
check                                       base stepping               next stepping
==========================================  ==========================  ==========================
flat timing, func SS setup / FF hold        +23.8 / +8.0 ps             +24.7 / +8.0 ps
flat timing, bank inputs SS setup / FF      +49.0 / +11.7 ps            +49.8 / +12.8 ps
hold
clock skew across the hierarchy SS / FF     34.6 / 32.1 ps              34.6 / 32.0 ps
SLVT share, slice / top / all               2.2 / 11.2 / 4.8%           2.2 / 11.2 / 4.7%
scan shift, 36 chains                       PASS                        PASS
four-state reset, RTL and netlists          PASS                        PASS
released pins, both levels                  PASS                        PASS
floorplan rules                             29 rules PASS               29 rules PASS
==========================================  ==========================  ==========================

The flat timing check's own fault (a driver without parasitics) failed as it should.

The grade's top (``runs/acu_top_900.png``, from ``make GRADE=900 top``):

.. image:: acu_top_900.png
   :width: 760

Figures
-------

Setup and hold are sign-off's worst slacks; power and leakage at TT; the drop static at TT with
the bump map of the integration notes.

=================================  ===========================  ===========================
figure                             ``acu_slice_900``            ``acu_slice_eco_900``
=================================  ===========================  ===========================
setup func SS / TT / FF (ps)       +138.3 / +235.2 / +276.0     +68.5 / +232.5 / +274.3
setup shift SS / TT / FF (ps)      +5019.7 / +5325.4 / +5491.1  +5018.1 / +5325.7 / +5490.9
hold SS / TT / FF, both modes      +31.6 / +21.1 / +9.9         +31.6 / +21.1 / +9.9
placed cells                       23,619                       23,717
cell area (um2)                    4,660.1                      4,670.3
power / leakage at TT (mW)         28.98 / 0.407                29.01 / 0.407
drop VDD / VSS (%)                 0.445 / 0.422                0.445 / 0.422
clock mean arrival SS / TT / FF    219.0 / 165.1 / 135.7        219.1 / 165.2 / 135.8
worst slew at SS (ps)              302.8 (a clock gate's SE)    302.8 (a clock gate's SE)
cells changed by the patch         --                           98 (at most 300)
=================================  ===========================  ===========================

The same-word loop keeps at least the slice's worst setup slack at SS: +138.3 ps in the base
slice, where the next stepping's patch needs 58.3 ps, and +68.5 ps after the patch. The patch
added 94 cells and one hold buffer, and the revised slice was proved equivalent to the revised
RTL (``EQUIVALENT``, exit 0). The slice's bench figures are those of the released grade: 5
cycles of request latency, 4 of response latency, 1.000 accepts per cycle, and in the extra runs
``error_rate`` (900 of 900 requests accepted in 900 cycles), ``error_wait`` (11 cycles) and
``error_backlog`` (3,839 of 3,839 cycles).

=================================  ===========================  ===========================
figure                             ``acu_top_900``              ``acu_top_eco_900``
=================================  ===========================  ===========================
setup func SS / TT / FF (ps)       +22.1 / +169.6 / +236.2      +22.1 / +169.6 / +236.2
setup shift SS / TT / FF (ps)      +3538.0 / +4261.3 / +4676.9  +3538.0 / +4261.3 / +4676.9
hold SS / TT / FF, both modes      +26.2 / +19.1 / +8.0         +26.2 / +19.1 / +8.0
placed cells                       76,475                       76,475
cell area (um2)                    12,433.3                     12,433.3
power / leakage at TT (mW)         273.64 / 0.120               273.93 / 0.120
drop VDD / VSS (%)                 1.264 / 1.254                1.265 / 1.256
clock mean arrival SS / TT / FF    621.9 / 488.3 / 412.8        621.9 / 488.3 / 412.8
worst slew at SS (ps)              288.6                        288.6
atomics per cycle, permutation /   8.000 / 5.312                8.000 / 5.312
uniform
hold buffers + flat-hold cells     6,819 + 664                  same layout
=================================  ===========================  ===========================

The revised top is the base top's layout with the revised slices merged in. Against the layout
of commit ``40e50b2`` (top900-route-4), the top has 76,475 placed cells against 77,275, 6,819
hold buffers and 664 flat-hold cells against 7,881 and 1,849, setup +22.1 ps at SS against
+1.7 ps, and the flat setup at SS is +23.8 ps against +0.7 ps.
