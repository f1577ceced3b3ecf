shared-check-1: the shared-word check's correction, against the locked bench
============================================================================

The 900 MHz tops stay SIGNOFF OPEN, and their release runs fail, on the gate-level run of the
top bench's shared-word test alone (``tb/pending``). The check takes it that no lane comes back
to a value it held, but the first exchange on a lane returns the bank's initial value, which
later requests can reach. The bench is locked, so the correction is kept as patches in
``tests/shared_check`` for the lock's renewal, and ``tb/``, ``eco/tb.patch`` and
``tb/pending`` are unchanged. The check and its correction are described in
``doc/verification.rst`` (Top bench, Shared words) and the finding is V1 of
``doc/design_review.rst``. Every figure here comes from commit ``38b0408``. The first round of
runs, at ``7e16102``, whose check patch differed only in one comment, gave the same results.

Where the premise fails
-----------------------

Each opcode of the shared run has its own word in each of three rounds, so the question is
which of those 60 lanes hold an initial value that their opcode's requests can reach.
``python3 scripts/shared_initial_values.py`` lists every lane; the summary:

=========  ==============  ======================================  ===========================
opcode     words, bits     initial values of the lanes             reached after the exchange
           1:0
=========  ==============  ======================================  ===========================
smin       c9, d9, e9, 01  0x0b, 0xad, 0x01, 0x1e, 0x04, 0xfb      yes, all six lie in the
                                                                   descent from 300 to -275
smax       ca, da, ea, 10  lane 0 0x8000xxxx; lane 1 22536,        no: outside -300 to 275
                           -32802, 60562
or         ce, de, ee, 10  lane 0 0x8000xxxx; lane 1 0xffffdf78,   only if the bits are set in
                           0xffffff74, 0xffffa7bb                  that order, at most 1.6e-5
                                                                   a run
xor        cf, df, ef, 11  lane 0 0xfffffff6, 0xfffffff7,          no: the run toggles bits 0
                           0xfffffff2; lane 1 0xa5694635,          to 23 only
                           0xcbebe3a3, 0x1463bca6
add        c8, d8, e8, 00  random 32-bit values                    no: the climb stays within
                                                                   0x1001 to 0x4fc0
and        cd, dd, ed, 01  0, 12, 13, 15, 55, 120                  only if the bits clear in
                                                                   that order; 0 at 4.2e-3 a
                                                                   run
umin,      their own       far from their ranges                   no
umax,
xchg, cas
=========  ==============  ======================================  ===========================

Three cases were suspected: signed min and max passing through small initial values, or and
xor setting single bits from 0 through them, and add meeting a sign-extended 16-bit value.
Only the signed-min case occurs often, and it is the only one seen. Signed max and add cannot
occur in this run, because their words' address bits give initial values outside their
ranges, and xor cannot, because its values keep bits 24 to 31 clear while every xor lane
starts with some of them set. Or and and can occur, rarely. The directed run ``shared_collide`` makes the signed-min, signed-max,
or, xor and add cases occur on purpose.

RTL seeds
---------

``make check-shared-patch`` (890 runs in the simulator, two and a half minutes on 12 cores)
runs ``test=shared`` for stimulus seeds 1 to 100 at 1.25 and 1.111 ns on both steppings, with
the locked bench and with the corrected one:

==========  =========  ====================  =======================
stepping    clock      locked bench          corrected bench
==========  =========  ====================  =======================
base        1.25 ns    77 of 100 pass        100 of 100 pass
base        1.111 ns   77 of 100 pass        100 of 100 pass
next        1.25 ns    77 of 100 pass        100 of 100 pass
next        1.111 ns   77 of 100 pass        100 of 100 pass
==========  =========  ====================  =======================

The locked bench fails the same 23 seeds in all four, each with two requests that moved a
signed-min lane on from its initial value:

==========================  ==========================================================
word, lane, value           seeds
==========================  ==========================================================
10000c9 lane 0, 0x0000000b  2
10000c9 lane 1, 0x000000ad  14, 34, 35, 38, 41, 45, 47, 54, 68, 82, 95
10000d9 lane 0, 0x00000001  46, 67, 77, 89, 99
10000d9 lane 1, 0x0000001e  13
10000e9 lane 0, 0x00000004  21, 48, 70
10000e9 lane 1, 0x000000fb  10, 91
==========================  ==========================================================

The simulator draws the stimulus with its own generator, so its seed numbers differ from those
of the sign-off's simulator, where seeds 5 and 9 of 2 to 11 failed (``top900-route-2.rst``).
The words, lanes and values are the same.

Directed runs and faults
------------------------

The same target runs the directed cases at both clocks on both steppings, and the faults at
1.25 ns. Every run ended as expected:

=====================================================  =========================================
run                                                    result
=====================================================  =========================================
``shared_collide``, locked bench                       fails, "2 requests moved shared word
                                                       1000401 lane 0 on from 0000000c", and so
                                                       on all five lanes
``shared_collide``, corrected bench                    passes
``shared_return``, corrected bench                     fails, "came back to 00000222, which it
                                                       held before: the bench cannot order its
                                                       responses"
prefix taken after the waiter's own step, RTL and      fails in ``shared_collide`` (no serial
model                                                  order); in ``shared`` and ``hot_slice``
                                                       the scoreboard stops the run first
lone command with its lanes swapped, RTL and model     fails in ``shared_collide`` (no serial
(initial value returned again)                         order); the scoreboard in the others
odd tags left out of the combined operand, RTL and     fails in ``shared_collide`` ("2 requests
model (lost mover)                                     moved"); the scoreboard in the others
one lane value raised by 1, each of ten opcodes        30 of 30 fail in the shared-word check,
                                                       on both benches
two lane values of one SM on one lane swapped, ten     as above
opcodes
a response given its lane's initial value, ten         as above
opcodes
=====================================================  =========================================

The faults in the RTL are made in the model as well, because the bench compares the design
with the model every cycle and would otherwise stop at the first difference, before the
shared-word check runs. The bench stops at its first error, so in runs with private words the
scoreboard, which checks those at once, fails first. ``shared_collide`` sends shared words only.

The next stepping's bench patch ``eco/tb.patch`` applies after both patches with offsets and
no fuzz, so it needs no new version. To renew the lock, ``collide.patch`` and then
``check.patch`` are applied to ``tb/``, and the two rows of ``tb/pending`` are removed.

The check of these runs, ``scripts/shared_check.py``, was seen to fail on bad input: with one
corrected seed's log replaced by a failing one it reported ``shared_check: FAIL`` with that
run as a miss, and again with a log removed.

Sign-off items in a scratch copy
--------------------------------

A clone of commit ``38b0408`` had both patches applied to ``tb/`` and its pending rows removed,
and read the layouts of the clean checkout of ``40e50b2`` (release 1.0's and the grade's).
Each configuration ran ``signoff run --only`` once, with its own ``--out``:

=================  ===========================  ======  ===========  ============  ==========
configuration      items                        bench   gatesim      coverage      mutants
=================  ===========================  ======  ===========  ============  ==========
acu_top            design, bench, gatesim,      PASS    PASS, 20     PASS          PASS
                   coverage, mutants                    of 20
acu_top_eco        as above                     PASS    PASS, 24     PASS          PASS
                                                        of 24
acu_top_900        as above                     PASS    PASS, 20     PASS          PASS
                                                        of 20
acu_top_eco_900    as above                     PASS    PASS, 24     PASS          PASS
                                                        of 24
acu_slice          design, bench, coverage,     PASS    not run      PASS          PASS
                   mutants
acu_slice_eco      as above                     PASS    not run      PASS          PASS
=================  ===========================  ======  ===========  ============  ==========

The last lines of the gate-level runs (``--only`` runs end as SIGNOFF PARTIAL, since they
leave checks out)::

    acu_top_900      PASS  gatesim      20 of 20 items passed, 348 s
    acu_top_eco_900  PASS  gatesim      24 of 24 items passed, 363 s
    acu_top          PASS  gatesim      20 of 20 items passed, 336 s
    acu_top_eco      PASS  gatesim      24 of 24 items passed, 354 s

The gate-level shared run passes from seed1, seed2, seed3 and ones on the synthesized and the
final netlists of all four tops. In the first round the 900 MHz tops' runs still carried the
pending rows, and sign-off failed them only because nothing failed under the rows. The other items (lock, layout, timing, drop and the rest) were
not run: the patch changes only the bench.

Mutant figures against the last whole runs of each configuration (the clean checkout of
``40e50b2`` for the grade, the whole runs kept in the working build for the 800 MHz
configurations):

=================  ======================  =====================  ============================
configuration      before, all / control   with the patch         mutants the shared run
                                                                  caught before
=================  ======================  =====================  ============================
acu_top            30 of 30 / 20 of 20     30 of 30 / 20 of 20    1, caught again by it
acu_top_eco        30 of 30 / 20 of 20     30 of 30 / 20 of 20    list not kept; 1 now
acu_top_900        30 of 30 / 20 of 20     30 of 30 / 20 of 20    1, caught again by it
acu_top_eco_900    30 of 30 / 20 of 20     30 of 30 / 20 of 20    1, caught again by it
acu_slice          30 of 30 / 19 of 20     30 of 30 / 19 of 20    none (no shared run)
acu_slice_eco      30 of 30 / 19 of 20     30 of 30 / 19 of 20    none (no shared run)
=================  ======================  =====================  ============================

The draw is the same mutant for mutant in every configuration whose list was kept, and every
verdict is the same. The whole run of ``acu_top_eco`` kept only its report, and in the new run
its shared run reported mutant 1, as in the other tops.
The slices' survivor is the waiter macro's read enable, as before (``doc/verification.rst``).
In the first round ``acu_top_eco_900`` named ``test=records`` for mutant 1, since sign-off names
one failing run; repeating the shared run from its command file with that mutant on gave
``BENCH FAIL`` at cycle 607. The 900 MHz slices, whose bench and RTL are those of the
800 MHz slices, were not run.
