top900-route-2: the 900 MHz top with the released pins and the new grid
========================================================================

The top was built again in a clean checkout (``make GRADE=900``) on the slice rebuilt with the
released pins (slice900-signoff-1), with the M9 grid of top900-grid-1 and the pins placed from
``constraints/acu_top.pins``. Its synthesis now reads that slice's timing view. A working-tree
top built earlier from a synthesis against the first slice's view came out with other cells, so
the Makefile now rebuilds a grade's top synthesis when its slice changes.

Whole sign-off run
------------------

The whole run was stopped after these results, because the layout was to change:

::

    FAIL  gatesim      19 of 20 items passed
            fail final/test=shared: fails from seed2, seed3: BENCH FAIL at cycle 1744, after:
            ERROR cycle 1744 slice 2: 2 requests moved shared word 10000d9 lane 0 on from 00000001
    ERROR power        0 of 1 items passed
            error run: macro.report: there is no file build/signoff/acu_slice_900_full/report.json

- The power and drop checks ran before the slice's own run in the same checkout had written its
  report: the two runs had been started together by hand, where ``make signoff`` runs the top
  after the slice.
- The gate simulation of the shared-word run fails from two of its three random starts on the
  final netlist. The same bench run fails on the RTL for stimulus seeds 5 and 9 of 2 to 11, at
  1.111 ns and at 1.25 ns, with power-up state zeroed or random, and on the synthesized netlist
  for seeds 5 and 9. The sign-off's own bench run (seed 1) passes. The check takes it that no
  lane comes back to an earlier value. The first exchange on each word returns the bank's initial
  lane value, which for words with address bits 1:0 = 01 is 0 to 15 or an 8-bit value, and the
  signed-min descent from 300 to -275 can land on exactly that value: word 10000c9 lane 1 from
  0x000000ad (seed 5, RTL) and word 10000d9 lane 0 from 0x00000001 (start 2, final netlist), both
  signed-min words. Two requests then moved the lane on from the same value, which the check
  refuses. This is a fault of the bench, which is locked, so the item is listed in ``tb/pending``
  for both steppings' tops. Release 1.0 passed it because its three random starts missed such
  seeds.

Flat timing
-----------

``make checks`` on this layout (sign-off's netlists and parasitics of both levels) failed:

::

    flat_timing func  SS setup bank outputs     -7.5 ps  FAIL
    flat_timing func  FF hold  WNS    -13.0 ps  FAIL
    flat_timing func  FF hold  TNS   -551.8 ps  FAIL
    clock_skew SS top       18083 flops  min   652.5  mean   673.5  max   702.9 ps
    clock_skew SS u_slice0   8009 flops  min   622.0  mean   633.2  max   642.1 ps
    clock_skew SS u_slice1   8009 flops  min   643.5  mean   654.7  max   663.6 ps
    clock_skew SS skew    81.1 ps  (limit 100 ps)  PASS

The slices' flops arrived 19 to 40 ps before the top's at SS, where the tree stage had set them
within 9 ps of the top's mean on the placement's estimate. The routed tree of the top's own
flops came out slower than that estimate, and the slice pins' short paths much less so. With
the flat mean pulled early by the slices' 64,072 flops, the top's SM port registers sat late
against it, and the flat-hold stage, held back by its 60 ps setup floor, left 485 pins under
its 13 ps target. The bank outputs lost setup the same way, launched early from the slices
against the top's budget.

Fix
---

``flow/slice_clocks.tcl`` runs on the routed top before the flat-hold stage. It measures each
slice's offset on the extracted wires (clock pin arrival plus the slice view's insertion, against
the top's flop mean) and puts delay buffers in front of the slice's clock pin to bring it 12 ps
after the top's mean. The 12 ps covers the difference between the two extractions: on this
layout sign-off's flat run put each slice 9 to 17 ps earlier than the flow's measure. One buffer
added 18 ps on the routed top. The result is top900-route-3.
