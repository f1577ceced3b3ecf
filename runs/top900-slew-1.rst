top900-slew-1: slew on the 900 MHz grade's routed top
=====================================================

Built from the mended RTL (commit ``15c0ae0``), the grade's top failed sign-off's electrical
check at SS in both modes:

    fail slew/func/SS: 1 pins over; worst _047119_/A 0.3202 ns (at most 0.32)
    fail slew/shift/SS: 1 pins over; worst _047119_/A 0.3202 ns (at most 0.32)

This run finds the cause, measures how far this flow's extraction and sign-off's part on slew,
and gives the routed top a margin on its slew and capacitance limits. The layouts were built in
the working tree with ``make GRADE=900`` at ``THREADS=8``; the run of ``15c0ae0`` gave the
final DEF ``59e6b131`` and ``signoff run --only electrical`` on it failed as above.

Cause
-----

``_047119_`` is an ``INVx1`` 31 um from its driver, the ``QN`` output of the scan flop
``u_config.age_limit[27]`` (``SDFHx1``, the smallest scan flop with ``QN`` only), and feeds ``cfg_age_limit`` of
``u_slice6``. On this flow's extraction at SS the pin read:

==========================================  ===========  =========
stage                                       slew (ps)    wire (fF)
==========================================  ===========  =========
eco, ports, clocks                          163.3        --
flat-hold stage and final                   319.96       19.6
sign-off's extraction of the final layout   320.2        --
==========================================  ===========  =========

The cells are the same at every stage. The first flat-hold round put 564 delay cells on the
routed top and routed their nets again, and the router laid this net anew on M6 and M7, about
30 um south of both its pins and back. The stage had no check of the limits, and every repair
of the flow worked to the limit itself, so the pin kept 0.04 ps on this flow's reading and
missed by 0.2 ps on sign-off's.

Extraction gap
--------------

Over the 1,268 input pins that read more than 200 ps of slew at SS on this flow's extraction of
that layout, sign-off's SS parasitics (``parasitics/SS.spef`` of the electrical run) read at most
1.8% more slew (3.9 ps, ``rebuffer20469/A``); the 99th percentile is +0.36% and the median
-5.9%. The timer and the netlist were the same in both readings (a scratch session, not kept).

Change
------

- Each routed top has a margin on its slew and capacitance limits, ``limit_margin``: 5% at the
  900 MHz grade (``flow/acu_top_900.tcl``), almost three times the widest gap above, and 0 at
  the released grade (``flow/acu_top.tcl``), whose layouts stay as released.
- Each flat-hold round (``flow/flat_hold.tcl``), after routing its cells, repairs slew and
  capacitance on the extracted wires to that margin with ``scan_en``'s case analysis lifted,
  places the repair's cells with every other cell held, routes their nets, and fails if a pin
  still keeps less than the margin (``flow/limits.tcl``).
- ``make top-limits``, part of ``make top``, reads the final database in a session of its own
  and fails on the same terms (``flow/check_limits.tcl``). On the final layout of ``15c0ae0`` it
  failed (``limits: worst slew slack 0.01%``, exit 1); on the new one it passes.

Result
------

==========================================  ======================  ======================
figure (flow's extraction, SS and FF)       commit ``15c0ae0``      this change
==========================================  ======================  ======================
flat-hold delay cells, rounds 1 / 2 / 3     564 / 6 / 0             564 / 100 / 0
limits repair, round 1                      --                      2 nets, 2 buffers, 3
                                                                    cells resized
worst slew slack, share of the limit        0.01%                   7.42% (7.28% final, in
                                                                    both modes)
worst capacitance slack, share              39.57%                  39.57%
setup / hold WNS at the flat-hold stage     +15.5 / +10.0 ps        +15.5 / +10.0 ps
sign-off electrical, worst slew at SS       320.2 ps (fails)        288.6 ps (passes)
final DEF                                   ``59e6b131``            ``3b48c8e6``
==========================================  ======================  ======================

The repair buffered ``_006385_`` (the net above) and ``net3156``, and changed the size or
flavour of three inverters, two of them on the ``scan_en`` tree. The second round's 100 delay cells follow
from the port budgets: they count from a reference register at the mean clock arrival over both
levels, and after the repair the mean moved by 0.001 ps and another register was taken, whose
arrival at FF is 1.1 ps earlier, so 118 pins in functional mode and 120 in shift mode read below
13 ps of flat hold after the first round (10 and 11 at ``15c0ae0``). The third round found
none.

The released grade, built again with a margin of 0, gave release 1.2's final DEF and GDS of all
four levels byte for byte (top ``a964ae34``). Its flat-hold rounds add no cell and read the worst
slew slack at 2.42% of the limit, and ``make top-limits`` reads 2.06% on its final layout, on
this flow's extraction; release 1.2's sign-off runs passed it (``repair-2.rst``).
