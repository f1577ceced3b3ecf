repair-1: error responses and scan_en, laid out and signed off again
====================================================================

Two faults found after RTL freeze (design review, Findings after freeze) changed the slice's
fan-out and the shift-mode constraints, so every level was laid out and judged again. This is
release 1.1 of both steppings at 800 MHz.

Error responses
---------------

The fan-out sent the oldest queued error only in a cycle without a record read. Two slice runs
were written from the specification's new rule (Fan-out and responses) and run on the RTL before
and after the change, in the simulator, with the base stepping's bench:

==================  =====================================  =========================  ==================
run                 measure                                before                     after
==================  =====================================  =========================  ==================
``error_rate``      requests accepted per cycle, 900 req.  0.699 (fails, at least     1.000 (passes)
                                                           0.99)
``error_wait``      cycles from the error becoming the     3,251 (fails, at most 11)  11 (passes)
                    queue's oldest to its response
==================  =====================================  =========================  ==================

Both runs are in every slice sign-off as extra bench runs, since the design's list of twelve
runs is full. The next stepping's bench patch sends a misaligned OR in ``error_wait`` where the
base sends a SATADD.

scan_en
-------

With the case analysis gone from the shift SDCs, a first timing run of the slice (layout of the
mended RTL, flow unchanged) failed on the new paths::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    fail hold/shift/SS: -0.055151 ns (at least 0), scan_en to u_ingress.g_slot[3].data[99]$_DFF_P_/SE; 2 of 24728 endpoints miss

The flow now frees ``scan_en`` for the port buffers after the first placement, and the routed
repair stage gives it shift mode's hold budget from the registers' mean arrival, with no setup
at ``clk_core``. The same budget reaches the top's flat-hold stage, which had stopped on
``reset_stage1``'s SE pin, listed by the flat shift-mode run and untimed in the functional
session. The top's scan reorder had also stopped on chain 34, whose scan output had a repeater
between its port buffer and its pin; it now walks past such repeaters.

The next stepping's patch
-------------------------

The functional patch of the revised slice came out right (4,096 random patterns, 0 differences
against the revised synthesis), but the proofs of the patched netlist and the patched database
ended without an answer, with 2,907 points unpaired, while the base slice's routed netlist proved
equivalent. With the revised synthesis's stages as hints in place of the base synthesis's, the
same netlist proved equivalent in under two minutes. The Makefile now gives every proof of the
revised slice those hints.

Pins
----

The first complete layouts passed sign-off but moved 378 of the slice's 403 pins and 1,964 of
the top's 3,075 against release 1.0, which ``make checks`` (check-pins) refused. Both levels now
take their pins from the released tables in the released grade too, as the 900 MHz grade did,
and the layouts below were made that way.

Layouts
-------

The slice is a new run from the mended RTL with the repaired flow (slice-signoff-5), the next
stepping's slice is the functional patch on it (eco-slice-2), and the top is a new run around the
new slices (top-flathold-2). The next stepping's top is the base top's database with eco-slice-2's
views and GDS. A clean checkout of commit ``5e993e6`` built all four from an empty build folder
(``make slice-gds slice-views slice-eco eco-sources top-gds top-eco``, ``THREADS=8``, 13 minutes
with sign-off runs beside it):

=============  ==================  ==================  ===========================================
level          final DEF sha256    final GDS sha256    layout
=============  ==================  ==================  ===========================================
acu_slice      6fe3047a7bf9aa72    a9550768ed284578    slice-signoff-5: 23,453 cells, 51.9%
acu_slice_eco  9fcf07f9ecc3128e    63863f5a9626e1eb    eco-slice-2: 105 cells added, none moved
acu_top        21b534e818f6bc6e    111a0ff40fadc3aa    top-flathold-2: 77,568 cells, 69.8%
acu_top_eco    21b534e818f6bc6e    cb81c494f356b7b1    the base top's DEF, eco-slice-2's GDS
=============  ==================  ==================  ===========================================

The working tree's slices came out byte for byte the same. Its top did not: it had been
synthesized against the first repaired slice's view, before the pins were held, and make did
not synthesize it again when the view changed. The Makefile now does (commit ``3600172``), and
only the clean checkout's top was judged.

The top has 8,769 hold buffers and 388 flat-hold delay cells (384 in the first round, 4 in the
second, none in the third). In the working tree's earlier top the two rounds had left five
SM-input pins below the flow's 9 ps target, and the project's flat check read -0.4 ps at FF on
one of them, which the third round mended there (2 cells).

Sign-off
--------

The runs were made in the clean checkout of commit ``5e993e6``, where the ``lock`` check ran, the
slices before their tops, with ``--record`` for the whole runs and ``--release`` for the release
runs:

=============  ==================================  =================================  ============================
run            whole run (``--record``)            release run                        setup SS / hold FF, func
=============  ==================================  =================================  ============================
acu_slice      SIGNOFF PASS, 29 passed             SIGNOFF PASS, 30 passed            +80.8 / +11.1 ps
acu_slice_eco  SIGNOFF PASS, 29 passed             SIGNOFF PASS, 30 passed            +42.0 / +11.1 ps
acu_top        SIGNOFF PASS, 29 passed             SIGNOFF PASS, 30 passed            +62.3 / +8.2 ps
acu_top_eco    SIGNOFF PASS, 30 passed             SIGNOFF PASS, 31 passed            +62.3 / +8.2 ps
=============  ==================================  =================================  ============================

The first whole run of ``acu_top`` in the checkout started before the slice's run had written
its report, and failed on power, drop and levels, which read that report; it passed every other
check on the same layout, and was run again once the slice's report was there (the table). The
revised top's runs count one more item because its [frozen] table is judged: netlist and clock tree show 0
changes against the base top. The revised top's first release run was stopped by the kernel's
out-of-memory handler while it overlapped the base top's whole run (two top runs and a slice run
held about 42 GB); it was made again with one other run beside it.

Shift mode now times ``scan_en`` at both levels. Its worst shift-mode path at the top runs from
``scan_en`` to an SM request register's SE pin, with +3,580.5 ps of setup at SS against the
4.0 ns budget; hold in shift mode equals functional hold at every corner (slice +40.4 / +23.7 /
+11.1 ps, top +33.7 / +19.3 / +8.2 ps), and the electrical check finds a buffer behind every
port.

``make checks`` (base) and ``make checks REVISION=_eco`` passed in the same checkout:

================================  ====================  ====================
own check                         base stepping         next stepping
================================  ====================  ====================
flat setup WNS, SS (func)         +69.6 ps              +40.8 ps
flat hold WNS, FF (both modes)    +3.1 ps               +2.1 ps
flat shift setup WNS, SS          +3,000.3 ps           +2,999.7 ps
clock skew across the hierarchy   41.5 ps SS, 30.3 FF   41.5 ps SS, 30.3 FF
SLVT share, overall               2.0%                  2.1%
scan shift, four-state reset,     PASS                  PASS
released pins, floorplan rules
================================  ====================  ====================

``make handoff HANDOFF_SUFFIXES=`` wrote the hand-off of all four levels in the same checkout, and
all 24 hand-off SDC checks passed (project and hand-off sessions equal to the last digit written).
With ``scan_en`` free in shift mode, the timer now finds a rising ``scan_clk`` edge at every flop
of both levels (8,013 in the slice, 18,083 in the top), where it had found none behind the clock
gates while ``scan_en`` was held high.

Not run: the 900 MHz grade, whose layouts predate the mend; DRC seeds beyond the sign-off's own
draw (36 of the slice's 133 windows and 304 of the top's 1,520); the gate-level and scan checks
of the working tree's earlier top, which was replaced.
