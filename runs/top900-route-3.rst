top900-route-3: the 900 MHz top as signed off
==============================================

This is top900-route-2 with ``flow/slice_clocks.tcl`` between the port buffers and the flat-hold
stage, built in a clean checkout of commit ``960b958`` (``make GRADE=900``). The working tree's
build of the same commit gave the same final DEF (``ee0bdec9debf1973``).

::

    slice clocks: round 1, u_slice0 flops -30.7 ps from the top's mean, 2 buffers added
    slice clocks: round 1, u_slice1 flops -2.1 ps from the top's mean, 1 buffers added
    slice clocks: round 1, u_slice2 flops -19.9 ps from the top's mean, 2 buffers added
    slice clocks: round 2, u_slice0 flops +5.0 ps from the top's mean, 0 buffers added
    slice clocks: round 2, u_slice3 flops +17.4 ps from the top's mean, 0 buffers added

Fourteen buffers went in, on top of the twelve that the tree stage had put in front of the slice
pins. The flat-hold stage then took 2,280 pins below 13 ps and added 1,111 delay cells, and a
second round 250 more; 114 pins stayed below the target, their setup at SS under the stage's
60 ps floor.

Results
-------

``signoff run signoff/acu_top_900.toml --record`` in the clean checkout: SIGNOFF OPEN, 27
passed, open: gatesim (the bench fault of ``tb/pending``, see top900-route-2).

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
func                  +3.4 / +148.4 / +225.2 ps     +37.2 / +21.2 / +7.8 ps
shift                 +5384.5 / +5587.4 / +5664.2   +37.2 / +21.2 / +7.8 ps
====================  ============================  ============================

The worst setup path at SS runs from ``sm2_req_data[92]`` to the enable of a request buffer's
clock gate, which the tree clocks about 160 ps before the leaves. The drop is 1.299% on VDD and
1.289% on VSS (9.09 and 9.02 mV), as the grid study estimated. Power at TT is 280.7 mW, of which
the eight slices take 238.2 mW, and leakage 0.112 mW. The top has 81,811 placed cells with
12,906 hold buffers, 1,361 flat-hold delay cells and 26 slice clock delay buffers. The clock
arrives at the top's flops at 673.5 ps at SS, with 50.3 ps of skew among them and 39.5 ps of
clock-pin slew at TT.

Flat timing and skew
--------------------

``make checks`` with ``GRADE=900`` (sign-off's netlists and parasitics of both levels):

::

    clock_skew SS skew    50.4 ps  (limit 100 ps)  PASS
    clock_skew FF skew    47.2 ps  (limit 100 ps)  PASS
    flat_timing func  SS setup bank outputs    -18.7 ps  FAIL
    flat_timing func  FF hold  WNS     -0.9 ps  FAIL
    flat_timing func  FF hold  bank inputs       8.8 ps  PASS
    flat_timing func  FF hold  bank outputs    102.8 ps  PASS

At SS the slices' flop means now lie within 7 ps of the top's (666.4 to 679.9 ps against
673.5 ps); at FF they lie 8 to 18 ps before it. Scan shift through all 36 chains, the four-state
reset check, the SLVT share, the released pins and the floorplan rules passed.

Two misses remain in the flat run:

- Setup at SS on the bank outputs, -18.7 ps. The slices' ``bank_cmd_data`` leaves through about
  400 ps of hold cells at SS (three HB4 and two HB1), which repair on the global routes put in
  against the top's view of the slice. The flat run reads those paths with 102.8 ps of hold to
  spare at FF, so that repair, which times the slice through its view, padded them far beyond
  what the flat design needs; where the view and the flat design part was not traced. Bringing the slices later on the routed top (this stage) cost those paths the
  setup that the earlier slices had left them (-7.5 ps in top900-route-2).
- Hold at FF on SM inputs into the request buffers' registers, -0.9 ps (from -13.0 ps). The
  flat-hold stage could not pad these pins without taking their setup at SS under 60 ps.

Sign-off's own timing of the top, through the slice views, passes at every corner. The flat
misses are listed as open.

A third attempt set the slices' clock pins on the global routes, before the hold repair there,
so that the repair would see the slices where they end up (tried in the working tree, not kept).
The global-route estimate read every slice 66 to 115 ps before the top's mean and took 46
buffers; on the routed top the slices then came out 67 to 93 ps after it, which the routed
stage cannot undo. The global routes' clock estimate is not close enough for this, and the
attempt was dropped. Bringing the request buffers' port registers to the mean was not tried.

Extraction gap
--------------

``make top-extraction-gap`` with ``GRADE=900``, over 8,731 endpoints below 30 ps at FF: the flow
read min -7.65, median 2.39, 90th percentile 4.18, 99th 4.83 and max 6.41 ps more than sign-off,
in both modes. The 13 ps target covers it (6.41 + 2.5 + 1 ps). The flat hold miss comes from
the pins the stage could not pad, not from the gap.
