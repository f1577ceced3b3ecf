repair-2: error responses behind a backlog, laid out and signed off again
=========================================================================

Release 1.1 bounded the wait of an error response by stopping every record read once the
oldest error had waited 8 cycles. An error whose wait ran out while records were read in the
two cycles before then cost three response-register cycles: the skipped read freed the slot
two cycles later, where the error went, and the reads of the next two cycles were skipped too,
because the wait cleared only after the pop. After a backlog of bank responses nearly every
error waited out its bound, so the backlog never drained, the records stayed full and S1 was
held (design review, F3).

The fix
-------

A record read now gives way to the waiting error only when records were read in both cycles
before, which frees the register slot two cycles later, or when the slice holds a single
response credit, which the error needs in its slot. Other reads go ahead. The interface
specification (Fan-out and responses) states the rule, the bound is the same, and the slice
model follows it. The next stepping's RTL and bench patches were made again on the new base
with the same content.

The new slice run ``error_backlog`` sends adds to two words at full rate with one request in
ten misaligned, holds the bank's answers for 300 cycles, and then counts, over 4,000 cycles,
the cycles in which a bank response waits to be read and those with a response on ``xrsp``.
It was run in the simulator on the fan-out and model before and after the change, with four
bench seeds each, which gave the same counts:

==================  ==========================================  ==================  ===============
run                 measure                                     before              after
==================  ==========================================  ==================  ===============
``error_backlog``   responses per cycle with a bank response    0.953 (3,810 of     1.000 (3,839 of
                    waiting                                     4,000; fails, at    3,839)
                                                                least 0.99)
``error_rate``      requests accepted per cycle, 900 requests   1.000               1.000
``error_wait``      cycles from the error becoming the queue's  11                  11
                    oldest to its response
==================  ==========================================  ==================  ===============

The three runs passed in the whole sign-off runs of both slices, with the figures of the
"after" column. ``make check-error-bound`` proves the bound for every input of the fan-out on
both steppings (verification notes, Error-response bound); it fails when the read rule lacks
the single-credit term, on a counterexample of 16 cycles.

Layouts
-------

The slice is a new run from the mended RTL with the flow of release 1.1 (slice-signoff-6), the
next stepping's slice is the functional patch on it (eco-slice-3), and the top is a new run
around the new slices (top-flathold-3). The next stepping's top is the base top's database with
eco-slice-3's views and GDS. A clean checkout of commit ``49d1361`` built all four from an
empty build folder (``make slice-gds slice-views slice-eco eco-sources top-gds top-eco``,
``THREADS=8``, 13 minutes), and the working tree built the same bytes:

=============  ==================  ==================  ===========================================
level          final DEF sha256    final GDS sha256    layout
=============  ==================  ==================  ===========================================
acu_slice      5d1e9c231e9b35a5    1b38b6699f92d8bd    slice-signoff-6: 23,057 cells, 51.8%
acu_slice_eco  1e3badd4367949d8    7149569da060f287    eco-slice-3: 99 cells added, none moved
acu_top        a964ae344a2ecc8f    b1ce93df5d77a6d9    top-flathold-3: 79,007 cells, 69.7%
acu_top_eco    a964ae344a2ecc8f    aaf2ef9747c9c4d5    the base top's DEF, eco-slice-3's GDS
=============  ==================  ==================  ===========================================

The slice's flow report gave +103.8 ps of setup at SS and +10.2 ps of hold at FF, and its global
route ended with 14 edges over capacity and free tracks around them. The top's three flat-hold
rounds found no input-port pin below the 9 ps target, so they added no cell; the top has
10,983 hold buffers from its repair stages (8,769 in release 1.1).

Sign-off
--------

The runs were made in the clean checkout of commit ``49d1361``, where the ``lock`` check ran,
the slices before their tops, with ``--record`` for the whole runs and ``--release`` for the
release runs:

=============  ==================================  =================================  ============================
run            whole run (``--record``)            release run                        setup SS / hold FF, func
=============  ==================================  =================================  ============================
acu_slice      SIGNOFF PASS, 29 passed             SIGNOFF PASS, 30 passed            +105.9 / +10.0 ps
acu_slice_eco  SIGNOFF PASS, 29 passed             SIGNOFF PASS, 30 passed            +60.6 / +10.0 ps
acu_top        SIGNOFF PASS, 29 passed             SIGNOFF PASS, 30 passed            +2.9 / +7.8 ps
acu_top_eco    SIGNOFF PASS, 30 passed             SIGNOFF PASS, 31 passed            +2.9 / +7.8 ps
=============  ==================================  =================================  ============================

The revised top's runs count one more item because its [frozen] table is judged: netlist and
clock tree show 0 changes against the base top. Its first release run was stopped by the
kernel's out-of-memory handler about 15 minutes in, while the base top's release run and the
hand-off ran beside it; it was made again alone.

The top's setup margin at SS fell from +62.3 ps (release 1.1) to +2.9 ps. Its worst paths now
run from the bank response inputs into the slices, with two hold buffers on each::

    0.6000    1.2403 v input external delay
    0.0020    1.2423 v bank2_rsp_valid (in)
    0.0174    1.2597 v input198/Y (BUFx3_ASAP7_75t_SL)
    0.0271    1.2868 v hold42576/Y (HB1xp67_ASAP7_75t_R)
    0.0343    1.3211 v hold32845/Y (HB1xp67_ASAP7_75t_R)
   -0.2537    1.3240   library setup time
              0.0029   slack (MET)

The new slice's view asks for more at ``bank_rsp_valid`` than release 1.1's did. Rebuilt from
commit ``5e993e6`` for the comparison (the same bytes as release 1.1's slice), the two views give
at SS, for the smallest slew and load:

======================  ===========  ===========
``bank_rsp_valid``      release 1.1  release 1.2
======================  ===========  ===========
setup time, SS          185.8 ps     226.9 ps
hold time, SS           72.5 ps      86.5 ps
setup time, FF          71.2 ps      89.0 ps
hold time, FF           61.1 ps      75.6 ps
======================  ===========  ===========

The window that the top must meet at that pin is therefore about 55 ps wider at SS. The slice's
own worst path at SS also starts at ``bank_rsp_valid`` and ends in ``u_fanout.buffer_fill``,
with +105.9 ps against the slice's own budget. The changed read enable drives ``complete``,
which meets ``bank_rsp_valid`` in that count's update, and the slice was synthesized and
placed anew, so either may have lengthened the path; the two were not separated. The top meets it with the hold buffers that its repair put there, and the flat
run agrees (+9.2 ps of setup at SS and +6.1 ps of hold at FF on the bank inputs). The flow was
not changed to win the margin back.

``make checks`` (base) and ``make checks REVISION=_eco`` passed in the same checkout:

================================  ====================  ====================
own check                         base stepping         next stepping
================================  ====================  ====================
flat setup WNS, SS (func)         +9.2 ps               +9.4 ps
flat hold WNS, FF (both modes)    +5.2 ps               +5.5 ps
flat shift setup WNS, SS          +2,921.0 ps           +2,921.3 ps
clock skew across the hierarchy   52.4 ps SS, 41.5 FF   52.3 ps SS, 41.5 FF
SLVT share, overall               2.2%                  2.2%
scan shift, four-state reset,     PASS                  PASS
released pins, floorplan rules
================================  ====================  ====================

``make handoff HANDOFF_SUFFIXES=`` wrote the hand-off of all four levels in the same checkout, and
all 24 hand-off SDC checks passed.

Not run: the 900 MHz grade, whose layouts predate all three mends; DRC seeds beyond the
sign-off's own draw.
