top-route-5: spine of 64.8 um, the first routed top
===================================================

Top-route-4 left 34,091 tracks of overflow at the first global route, spread over the middle
half of the strip (x = 200 to 550 um) and over the whole height of the spine. This run sizes the
spine from that map, routes the top for the first time, and reads sign-off's slack, electrical,
clock and drop checks on it.

Cause
-----

The overflow of top-route-4 was binned by position from its congestion report:

- 27,323 of the 31,678 tracks listed are horizontal, 4,355 vertical;
- nothing overflows west of x = 150 um or east of x = 575 um, and the middle bins carry 4,000 to
  6,000 tracks each (x = 300 to 350 and 400 to 450 um, beside the allocators' fence);
- in y, the overflow covers the whole spine (y = 60 to 110 um) evenly, not one row of gcells.

So the horizontal tracks that cross the middle of the strip are too few, by about 136 tracks a
cut at the worst bin (5,981 tracks over the 44 gcell columns of a 25 um bin). A 2D gcell edge
of the spine holds 27 tracks, so each 0.57 um of spine adds 27 tracks a cut.

Fix
---

Only the spine height changed, from 43.2 um to 54.0 and 64.8 um, with every other setting of
top-route-4. The first global route (before any repair) gave:

================  ====================  ==============  ===================================
spine             die                   overflow        worst gcells
================  ====================  ==============  ===================================
43.2 um           755.41 x 173.07 um    34,091 tracks   143%, 18% of the die above 100%
54.0 um           755.41 x 183.87 um    10,797 tracks   137%, 8.4% of the die above 100%
64.8 um           755.41 x 194.67 um    3,471 tracks    122%, 2.3% of the die above 100%;
                                                        every crowded edge has free tracks
================  ====================  ==============  ===================================

The run kept 64.8 um (240 rows). The ratio is 3.88:1 against the specification's "about 6:1".
The same runs at 4 and 8 threads gave the same netlist and the same overflow.

Result
------

============================================  =========================================
figure                                        top-route-5
============================================  =========================================
setup / hold WNS after the tree               +26.5 / +9.5 ps (SS and FF, estimated)
overflow, first global route                  3,471 tracks, all within free tracks
overflow after repair on the global routes    4,249 tracks, all within free tracks
setup / hold WNS after that repair            +13.5 / +10.0 ps
global route wire length                      1,991,680 um
detailed route                                0 markers after its last pass (3 minutes)
setup / hold WNS, extracted, after the ECO    +1.6 / +10.1 ps (the flow's own figures)
cells without fillers                         90,019, of which 20,423 hold buffers
============================================  =========================================

Sign-off's checks slack, electrical, clocks, levels and ir (``signoff run --only
slack,electrical,clocks,levels,ir``)::

    PASS  electrical   13 of 13 items passed, 408 s
    PASS  slack        36 of 36 items passed, 409 s
    FAIL  ir           0 of 2 items passed, 1033 s
            fail drop/VDD: 8.6536 % (at most 1.5), 60.6 mV at u_slice4 (91.776, 34.448)
            fail drop/VSS: 16.187 % (at most 1.5), 113 mV at input219 (733.779, 192.24)
    PASS  clocks       10 of 10 items passed, 2116 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: period_ns=1.25 setup_slack_ns=0.000672 hold_slack_ns=0.009205

Setup at SS met by 0.7 ps. The worst path runs from ``sm5_req_data[95]`` through three hold
buffers (133 ps) to the enable of a source-buffer slot's clock gate, whose clock arrives about
150 ps before the flops it gates. The hold buffers sit on the input net that also feeds the
slot's data flops, which need them.

The project's own checks on this layout (the slice from slice-signoff-4, parasitics from this
sign-off run): skew across the hierarchy 74.7 ps at SS and 74.0 ps at FF, within 100 ps. The
slices' flops came 11 to 44 ps before the top's (means 553 to 586 ps against 597 ps at SS).
Flat timing met setup at SS and FF and hold at SS, and missed hold at FF by 8.2 ps (TNS
-930.4 ps) at the top's SM input registers and by 4.5 ps at the bank inputs: in the flat design
the input budgets count from the mean over every register, which the early slices pull about
8 ps before the top's own mean.

Drop
----

The voltage map of the drop check, by 50 x 25 um bins, shows VDD high in the south (50 to 61 mV
in the south edge strip and the south slices) and VSS high in the north (58 to 113 mV in the
north edge strip, 25 to 36 mV at the north slices); everywhere else it is 5 to 17 mV.

The M8 straps alternated VDD and VSS every 5.4 um, each net every 10.8 um. Each 3 um edge strip
had one net's strap over it: VSS over the south strip and VDD over the north one. The strip's
own M5 straps are only 3 um long, since the slices block M5, so the other net's rails in the
strip were fed only through the channels between slices, 190 um apart. Sign-off loads each
slice at a single node, which read the same drop as its edge strip.

Three changes follow for the next run:

- M8 straps in VDD-VSS pairs (0.8 um each, 0.5 um apart) every 5.4 um, the same metal per net
  as before, with one pair centred on each edge strip. The strips grow to 3.24 um and the spine
  to 64.26 um, so that the north strip lies 35 pitches above the south one.
- M9 straps 4 um wide instead of 1.6 um, since each bump's current runs along them.
- Four rows of bumps centred on the die instead of three, each bump's 16 um pad given as four
  points along its strap (``scripts/bumps.py`` writes the section of ``signoff/acu_top.toml``).

Not checked: the whole sign-off run (DRC, LVS and the rest); equivalence of the routed top.
