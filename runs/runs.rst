Layout runs
===========

Each run that decided something has a record beside this file; ``place-1.rst`` covers the
first placement of both levels. Timing is at SS and FF
together, estimated on the placement or the global routes before routing and extracted
after it; the sign-off rows give sign-off's own setup (SS) and hold (FF). Area is the
utilization of the core by cells, taps and macros.

===============  ======================  =========  ===  =========  =====================  ===========  =====
run              stage reached           WNS        TNS  hold WNS   overflow               DRC          area
===============  ======================  =========  ===  =========  =====================  ===========  =====
slice-place-1    detailed placement      +78.6 ps   0    +18.7 ps   n/a                    n/a          47.8%
slice-cts-1      tree and repair         +44.8 ps   0    +8.0 ps    n/a                    n/a          51.5%
slice-route-1    detailed route          +62.9 ps   0    +10.1 ps   3 edges, free tracks   263 markers  52.2%
slice-route-2    detailed route start    n/a        n/a  n/a        n/a                    624 pins     n/a
slice-route-3    ECO reroute             +71.3 ps   0    +6.7 ps    17 edges, free tracks  4 markers    52.2%
slice-eco-1      GDS and views           +71.4 ps   0    +10.6 ps   n/a                    0 markers    54%
slice-signoff-1  whole sign-off          +88.8 ps   0    +10.2 ps   n/a                    0 markers    54%
slice-signoff-2  whole sign-off          +134.1 ps  0    +10.8 ps   10 edges, free tracks  3 markers    53.9%
slice-signoff-3  whole sign-off          +89.7 ps   0    +9.5 ps    11 edges, free tracks  0 markers    54%
slice-signoff-4  whole sign-off          +130.4 ps  0    +10.1 ps   7 edges, free tracks   0 markers    53.8%
eco-slice-1      whole sign-off (PASS)   +72.1 ps   0    +10.1 ps   n/a                    0 judged     53.9%
top-place-1      detailed placement      +42.6 ps   0    +13.9 ps   n/a                    n/a          68%
top-cts-1        tree (stopped)          -208.5 ps  n/a  -251.1 ps  n/a                    n/a          94%
top-cts-2        tree and repair         -70.1 ps   n/a  +4.1 ps    n/a                    n/a          94%
top-route-1      global route (stopped)  n/a        n/a  n/a        107,452 tracks         n/a          94%
top-route-2      global route (stopped)  +60.5 ps   0    +9.8 ps    403,457 tracks         n/a          90%
top-route-3      global route (stopped)  +82.1 ps   0    +9.6 ps    236,610 tracks         n/a          84%
top-route-4      global route (stopped)  +18.6 ps   0    +9.3 ps    34,091 tracks          n/a          79%
top-route-5      part of sign-off        +0.7 ps    0    +9.2 ps    3,471, free tracks     0 markers    70.9%
top-route-6      part of sign-off        +61.6 ps   0    +13.0 ps   4,240, free tracks     0 markers    n/a
top-route-7      physical checks         +40.9 ps   0    +15.8 ps   4,437, free tracks     0 markers    70.4%
top-route-8      whole sign-off (fails)  +8.2 ps    0    +13.7 ps   4,251, free tracks     70,511 deck  70.2%
top-route-9      whole sign-off (PASS)   +54.4 ps   0    +12.5 ps   5,708, free tracks     0 judged     70.7%
top-route-10     whole sign-off (PASS)   +79.8 ps   0    +4.0 ps    2,556, free tracks     0 judged     69.7%
acu_top_eco      whole sign-off (PASS)   +79.8 ps   0    +4.0 ps    n/a                    0 judged     69.7%
top-flathold-1   whole sign-off (PASS)   +60.3 ps   0    +8.6 ps    n/a                    0 judged     69.7%
clean-rebuild-1  four whole runs (PASS)  as above   0    as above   n/a                    0 judged     as above
flow-hooks-1     rebuild, no sign-off    as above   0    as above   n/a                    n/a          as above
gds-repeat-1     GDS only, no sign-off   as above   0    as above   n/a                    n/a          as above
slice-signoff-5  whole sign-off (PASS)   +80.8 ps   0    +11.1 ps   10 edges, free tracks  0 judged     51.9%
eco-slice-2      whole sign-off (PASS)   +42.0 ps   0    +11.1 ps   n/a                    0 judged     52.0%
top-flathold-2   whole sign-off (PASS)   +62.3 ps   0    +8.2 ps    5,554, free tracks     0 judged     69.8%
repair-1         eight runs (PASS)       as above   0    as above   n/a                    0 judged     as above
slice-signoff-6  whole sign-off (PASS)   +105.9 ps  0    +10.0 ps   14 edges, free tracks  0 judged     51.8%
eco-slice-3      whole sign-off (PASS)   +60.6 ps   0    +10.0 ps   n/a                    0 judged     51.9%
top-flathold-3   whole sign-off (PASS)   +2.9 ps    0    +7.8 ps    5,958, free tracks     0 judged     69.7%
repair-2         eight runs (PASS)       as above   0    as above   n/a                    0 judged     as above
===============  ======================  =========  ===  =========  =====================  ===========  =====

900 MHz grade
-------------

Timing at 1.111 ns; the sign-off rows give sign-off's own setup (SS) and hold (FF). A summary of
the grade against the 800 MHz grade, level by level, is in ``grade900-signoff.rst``.

==================  ===========================  =========  ===  =========  =========================
run                 stage reached                WNS        TNS  hold WNS   result
==================  ===========================  =========  ===  =========  =========================
slice900-signoff-1  whole sign-off (PASS)        +101.8 ps  0    +10.9 ps   loop +113.5 ps
eco900-slice-1      whole sign-off (PASS)        +40.9 ps   0    +10.9 ps   101 cells added
top900-route-1      timing and drop runs         +19.7 ps   0    +7.9 ps    drop 1.57% / 1.59% (fails)
top900-grid-1       solver study                 n/a        n/a  n/a        1.29% / 1.28% estimated
top900-route-2      whole run, stopped           n/a        n/a  n/a        flat hold -13.0 ps at FF
top900-route-3      whole sign-off (OPEN)        +3.4 ps    0    +7.8 ps    flat -18.7 / -0.9 ps
top900-route-4      whole sign-off (OPEN)        +1.7 ps    0    +6.8 ps    flat +0.7 / +6.5 ps
top900-slew-1       flat-hold stage, electrical  +15.5 ps   0    +10.0 ps   slew 288.6 ps at SS (passes)
grade900-signoff-2  four whole runs (PASS)       +22.1 ps   0    +8.0 ps    slices' release runs PASS
==================  ===========================  =========  ===  =========  =========================

Top900-route-1 had the first 900 MHz slice, whose pins the placer had moved; from
top900-route-2 on, both levels keep the released pins. Top900-slew-1's timing is the flow's own at its last
flat-hold round, and its result is sign-off's electrical check alone.

From top-route-5 on, the overflow is that of the first global route, and every crowded gcell
edge still had free tracks; DRC gives the router's markers, or for a sign-off run the markers of
the judged deck rules in its windows; area is the placer's utilization of the core after the
repairs on the global routes, slices included. Top-route-7 ran only sign-off's placement, grid,
LVS and routing checks (its deck was stopped); its timing is the flow's own. Eco-slice-1 is the revised slice, a functional patch routed
incrementally on slice-signoff-4; its figures are those of its whole sign-off run after the
rebuild that escaped the new registers' names. Acu_top_eco was first signed off as top-route-10
unchanged with eco-slice-1's views and GDS merged in (the row above). Top-flathold-1 is
top-route-10 with 497 delay cells added on the routed database for hold in the flat design, and
it is the signed-off top of both steppings. Since then acu_top_eco is top-flathold-1 with
eco-slice-1's views and GDS, signed off in clean-rebuild-1. Clean-rebuild-1 rebuilt all four
layouts from a clean checkout, byte for byte (the revised top's DEF is the base top's), and
signed them off again; its revised top (``acu_top_eco``) reads +60.3 ps setup and +8.6 ps hold.
Flow-hooks-1 rebuilt every layout after the router's own commands moved to the hooks file, and
every DEF, view and netlist came out identical to clean-rebuild-1's. Gds-repeat-1 streamed the
eight released levels of both grades twice with the GDS time stamps left out. Each level gave
the same bytes both times and the same shapes as its released GDS.

Slice-signoff-5, eco-slice-2 and top-flathold-2 are release 1.1, laid out again after the
error-response and ``scan_en`` repairs, with release 1.0's pins; repair-1 is their whole and
release runs in a clean checkout (``repair-1.rst``). Slice-signoff-6, eco-slice-3 and
top-flathold-3 are release 1.2, laid out again after the read rule's repair, and repair-2 is
their whole and release runs (``repair-2.rst``). The layout pictures are ``acu_slice.png``
(slice-signoff-6, routed with fillers) and ``acu_top.png`` (top-flathold-3, routed with
fillers). ``signoff_excerpts.rst`` holds
the lines of the whole sign-off runs.
