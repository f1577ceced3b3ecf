top900-route-4: hold repair on the global routes timed on the placement's wire model
====================================================================================

The flat run of top900-route-3 missed setup at SS on the slices' bank outputs by 18.7 ps, through
about 400 ps of hold cells (three HB4 and two HB1 on each ``bank_cmd_data`` bit), while the
same paths kept 102.8 ps of hold at FF. This run traces where those cells came from, removes the
cause, and builds the top again (``make GRADE=900`` in a clean checkout of commit ``40e50b2``;
the working tree's build of the same commit gave the same final DEF, ``373a7546b9c303d9``).

Where the hold cells came from
------------------------------

The path ``u_slice0`` to ``bank0_cmd_data[109]`` was timed at FF through the slice's view at
three points of top900-route-3 (scratch sessions on the saved stages, with the stage's own
estimate):

===========================  ===================  =================  =========  ============
stage and parasitics         slice pin (ps)       reference (ps)     hold (ps)  cells on it
===========================  ===================  =================  =========  ============
tree stage, placement model  243.0                453.9              +26.6      one HB2
global routes, their model   274.7                593.0              +43.1      HB2, 3 HB4, HB1
final, sign-off parasitics   271.3                421.0              +183.5     HB2, 3 HB4, HB1
===========================  ===================  =================  =========  ============

The port budgets count from a register at the mean arrival of the top's flops, and the output's
hold check compares the slice's clock-to-output with that register's clock. On the global routes'
estimate that register's clock came about 140 ps later than on the placement's model or the
routed wires, while the slice pin moved about 30 ps, so hold repair there padded the path by
about 150 ps at FF. Over the whole top, on the same database (``groute.odb``):

==========================================  =================  =================
clock arrival, late at SS / early at FF     placement's model  global routes
==========================================  =================  =================
mean of the top's 18,083 flops (ps)         693.9 / 392.7      849.5 / 508.7
slice clock pins (ps)                       423 to 434 / 242   468 to 521 / 275
                                            to 249             to 314
==========================================  =================  =================

Sign-off reads the routed top's flops at 673.5 ps at SS. The placement's model, which the tree
stage's repairs use, stays within about 20 ps of it; the global routes' estimate puts the top's
flops about 156 ps late, and paths between the slices and the top 60 to 110 ps apart from the
routed tree. The released flow's hold repair on the global routes took 6,905 endpoints and added
6,297 hold buffers on that estimate.

What changed
------------

- ``flow/global_route.tcl``: a level may set ``hold_estimate``; hold repair on the global routes
  is then timed on that wire model. The 900 MHz top sets ``placement`` (``flow/acu_top_900.tcl``).
  Setup repair stays on the global routes' estimate. A first try timed both repairs on the
  placement's model: setup repair found one failing endpoint, and the routed top missed setup by
  123.4 ps (TNS -10.6 ns) before its repairs on extracted wires, so that try was stopped after
  its routed repair stage.
- ``flow/flat_hold.tcl``: a delay cell that would go in front of a driver whose other loads keep
  less than the 60 ps setup floor goes on the listed pins alone, if they keep the floor. In
  top900-route-3 the first round left 40 sites unpadded for that reason, and 114 pins stayed
  below the target; here no site is left.
- The released levels set neither, and their scripts take the same paths: release 1.0's four
  final DEFs were rebuilt byte for byte in the same checkout (below).

Flow
----

::

    hold repair call on the global routes: 166 endpoints, 99 buffers   (route-3: 6,905 and 6,297)
    routed, before repair:  setup -20.1 ps, hold -22.0 ps              (route-3: -16.5 and -11.9)
    after four rounds:      setup +0.6 ps, hold +10.1 ps
    slice clocks: round 1 added 14 buffers; slices +4.0 to +17.1 ps from the top's mean
    flat hold: 3,231 pins below 13 ps, 1,537 cells; then 372 pins, 312 cells; 0 sites skipped

The final top has 77,275 placed cells (81,811 in top900-route-3), with 7,881 hold buffers,
1,849 flat-hold delay cells and 26 slice clock delay buffers (12,906, 1,361 and 26).

Results
-------

``signoff run signoff/acu_top_900.toml --record`` in the clean checkout: SIGNOFF OPEN, 27
passed, open: gatesim (the bench fault of ``tb/pending``, see top900-route-2). A first whole run
failed its levels check alone, because the slice's GDS had been streamed again after the slice's
own run; both slices' runs were repeated (same figures as slice900-signoff-1 and
eco900-slice-1) and then this one.

::

    OPEN  gatesim      19 of 20 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF OPEN acu_top_900 (not signed off): 27 passed; open: gatesim; not applicable: lock, frozen, antenna, rebuilt, faults, record

====================  ============================  ============================
mode                  setup SS / TT / FF            hold SS / TT / FF
====================  ============================  ============================
func                  +1.7 / +145.9 / +224.1 ps     +34.0 / +20.2 / +6.8 ps
shift                 +5440.8 / +5584.9 / +5663.1   +34.0 / +20.2 / +6.8 ps
====================  ============================  ============================

The worst setup path at SS runs from ``sm2_req_data[92]`` through two hold buffers and the
request decode to the enable of ``g_column[2]``'s slot 0 clock gate (+1.7 ps); the next at +2.2,
+7.9 and +10.9 ps are the same class. The drop is 1.299% on VDD and 1.289% on VSS. Power at TT
is 280.3 mW, of which the slices take 238.2 mW, and leakage 0.112 mW. The clock arrives at the
top's flops at 673.6 / 532.8 / 453.5 ps (SS / TT / FF), with 49.2 ps of skew among them.

``acu_top_eco_900`` (this top with eco900-slice-1 merged, frozen netlist and tree: 0 changes):
SIGNOFF OPEN, 28 passed, open: gatesim; timing as above, drop 1.301% / 1.290%, 280.6 mW.

Flat timing and skew
--------------------

``make checks GRADE=900`` and ``make checks GRADE=900 REVISION=_eco`` (sign-off's netlists and
parasitics of both levels), all PASS:

::

    flat_timing func  SS setup WNS      0.7 ps  PASS      (next stepping  1.6 ps)
    flat_timing func  SS setup bank outputs    249.8 ps  PASS
    flat_timing func  SS setup bank inputs      34.8 ps  PASS
    flat_timing func  FF hold  WNS      6.5 ps  PASS      (next stepping  5.3 ps)
    flat_timing func  FF hold  bank inputs       9.7 ps  PASS
    flat_timing func  FF hold  bank outputs     27.9 ps  PASS
    clock_skew SS skew    49.3 ps  (limit 100 ps)  PASS
    clock_skew FF skew    47.3 ps  (limit 100 ps)  PASS
    slvt_share acu_top    SLVT  7721  cells  77275  SLVT  10.0 %  (limit 32 %)  PASS
    slvt_share overall    SLVT 10137  cells 270955  SLVT   3.7 %  (limit 32 %)  PASS

The bank outputs now keep 27.9 ps of hold at FF where they kept 102.8 ps, and their setup at SS
went from -18.7 to +249.8 ps. Scan shift through all 36 chains, the four-state reset check, the
released pins and the floorplan rules passed on both steppings; ``make check-flat-timing-fault``
caught its dropped net again.

Margins left
------------

Setup at SS is thin on both views: +1.7 ps in sign-off and +0.7 ps flat, on SM inputs into the
request buffers' clock-gate enables. Those inputs also feed the slot registers behind the gates,
which the tree clocks later than the mean, so hold repair put buffers on the path's shared part
(one after the port, two on the decode). Bringing those registers to the mean (an earlier tap,
or the gate moved) would take the buffers off this path; it was not tried.

Release run
-----------

``signoff run signoff/acu_top_900.toml --release`` in the same checkout, after the whole run:

::

    FAIL  gatesim      19 of 20 items passed
            fail final/test=shared: fails from seed2, seed3: BENCH FAIL at cycle 1744, after: ERROR cycle 1744 slice 2: 2 requests moved shared word 10000d9 lane 0 on from 00000001
    PASS  record       16 of 16 items passed
    SIGNOFF FAIL acu_top_900 (not signed off): 28 passed; failed: gatesim; not applicable: lock, frozen, antenna, rebuilt, faults

The release bars allow nothing open, so the bench fault of ``tb/pending`` fails it; every other
check passed, and the record check found the figures within 2% of the whole run's.

``signoff run signoff/acu_top_eco_900.toml --release`` after it: SIGNOFF FAIL, 29 passed, failed:
gatesim (the same item), with frozen, levels and record passing.
