Sign-off excerpts
=================

top-flathold-2 (release 1.1), acu_top, ``signoff run signoff/acu_top.toml --record`` in the clean
checkout of ``5e993e6``; long lines are cut at 150 characters::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 33 s
            note: cells inside acu_slice are not counted
    PASS  structure    6 of 6 items passed, 46 s
    PASS  design       14 of 14 items passed, 62 s
    PASS  placement    4 of 4 items passed, 68 s
    PASS  bench        14 of 14 items passed, 89 s
    PASS  coverage     3 of 3 items passed, 90 s
    PASS  crossings    4 of 4 items passed, 163 s
            note: scan_en is taken as 0, so paths along the scan chains are not searched
            note: scan_in[0] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[1] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[2] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[3] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[4] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[5] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[6] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[7] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[8] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[9] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[10] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[11] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[12] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[13] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[14] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[15] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[16] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[17] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[18] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[19] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[20] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[21] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[22] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[23] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[24] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[25] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[26] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[27] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[28] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[29] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[30] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[31] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[32] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[33] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[34] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[35] is taken as 0, so paths along the scan chains are not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
    PASS  equiv        6 of 6 items passed, 355 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 31 more
    PASS  parasitics   3 of 3 items passed, 383 s
    PASS  electrical   13 of 13 items passed, 384 s
            note: neither Liberty nor the SDC limits fanout
    PASS  corners      11 of 11 items passed, 388 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  slack        36 of 36 items passed, 391 s
            note: timed by the project's Liberty views as given, not flat: acu_slice
    PASS  grid         7 of 7 items passed, 426 s
    PASS  rtl          6 of 6 items passed, 441 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 31 more
    PASS  macros       7 of 7 items passed, 519 s
            note: fakeregfile_64x64 is not placed at this level, so its views were not compared
            note: fakeregfile_128x64 is not placed at this level, so its views were not compared
    PASS  lvs          7 of 7 items passed, 829 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
            note: traced to their pins, and not checked inside: acu_slice
    PASS  power        3 of 3 items passed, 1048 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: each acu_slice counts with the 25.74 mW of its own run
    PASS  ir           2 of 2 items passed, 1332 s
            note: static, with ideal supplies: VDD at the 180 points of power.sources; VSS at the 180 points of power.sources
    PASS  gatesim      22 of 22 items passed, 1388 s
    PASS  routing      6 of 6 items passed, 1779 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  exceptions   3 of 3 items passed, 2300 s
    PASS  clocks       10 of 10 items passed, 2301 s
    PASS  constrained  19 of 19 items passed, 2302 s
    PASS  sdc          20 of 20 items passed, 2303 s
    PASS  mutants      2 of 2 items passed, 2579 s
    PASS  drc          3 of 3 items passed, 3776 s
            note: the deck ran on 304 of the die's 1520 windows; --seed draws others
            note: 208443 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_atomics_per_cycle=8 bench_uniform_atomics_per_cycle=5.312 synth_cells=46993 die_area_um2=1.4746e+05 core_area_um2=1.4541e+05 cell_area_
    SIGNOFF PASS acu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

slice-signoff-5 (release 1.1), ``signoff run signoff/acu_slice.toml --record`` in the same checkout::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 11 s
    PASS  grid         7 of 7 items passed, 17 s
    PASS  size         2 of 2 items passed, 20 s
            note: the design has 17925 of the 46000 cells planned
    PASS  structure    7 of 7 items passed, 22 s
            note: unread inputs that are listed: 1
    PASS  design       14 of 14 items passed, 26 s
    PASS  lvs          7 of 7 items passed, 73 s
            note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64, fakeregfile_64x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  equiv        6 of 6 items passed, 148 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    PASS  crossings    4 of 4 items passed, 201 s
            note: scan_en is taken as 0, so paths along the scan chains are not searched
            note: scan_in[0] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[1] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[2] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[3] is taken as 0, so paths along the scan chains are not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
    PASS  electrical   13 of 13 items passed, 294 s
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 295 s
    PASS  corners      11 of 11 items passed, 295 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  slack        36 of 36 items passed, 296 s
            note: paths that touch fakeregfile_128x64, fakeregfile_64x64 are estimates: the timing views are typical only
    PASS  macros       11 of 11 items passed, 347 s
    PASS  rtl          6 of 6 items passed, 516 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    PASS  routing      6 of 6 items passed, 567 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  coverage     3 of 3 items passed, 569 s
            note: lines: 100.0% by the design's own bench alone, which is what binds at a release
            note: branches: 100.0% by the design's own bench alone, which is what binds at a release
    PASS  exceptions   3 of 3 items passed, 581 s
    PASS  constrained  19 of 19 items passed, 581 s
    PASS  clocks       10 of 10 items passed, 581 s
    PASS  sdc          20 of 20 items passed, 582 s
    PASS  bench        15 of 15 items passed, 610 s
    PASS  power        3 of 3 items passed, 669 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeregfile_64x64, fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are 
    PASS  ir           2 of 2 items passed, 711 s
            note: static, with ideal supplies: VDD over its 34 pin shapes on M5; VSS over its 34 pin shapes on M5
    PASS  gatesim      24 of 24 items passed, 728 s
    PASS  drc          3 of 3 items passed, 762 s
            note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64, fakeregfile_64x64
            note: the deck ran on 36 of the die's 133 windows; --seed draws others
            note: 11748 markers lie in 10 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 776 s
            note: all: 100.0% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
            note: survivor 96 (control): rtl/slice/acu_slice_fanout.sv:167: '~read_record[7]' stuck at 1, in the logic of u_fanout.record_read
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 13 s
            note: the project is over 3 GB, so its copies lack 204 built files of over 1 MB; a fault's needs = [paths] adds some
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_accepts_per_cycle=1 bench_request_latency_cycles=5 bench_response_latency_cycles=4 synth_cells=17931 die_area_um2=11072 core_area_um2=1
    SIGNOFF PASS acu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

top900-route-4, acu_top_900, ``signoff run signoff/acu_top_900.toml --record`` in the clean
checkout of ``40e50b2``. The lock line is left out (no locked files beside that checkout), and
long lines are cut at 150 characters::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    6 of 6 items passed, 37 s
    PASS  design       14 of 14 items passed, 52 s
    PASS  placement    4 of 4 items passed, 67 s
    PASS  coverage     3 of 3 items passed, 68 s
    PASS  crossings    2 of 2 items passed, 114 s
    PASS  grid         7 of 7 items passed, 166 s
    PASS  bench        13 of 13 items passed, 237 s
    PASS  rtl          6 of 6 items passed, 302 s
    PASS  equiv        6 of 6 items passed, 302 s
    PASS  parasitics   3 of 3 items passed, 308 s
    PASS  electrical   13 of 13 items passed, 309 s
    PASS  slack        36 of 36 items passed, 312 s
    PASS  corners      11 of 11 items passed, 314 s
    PASS  macros       7 of 7 items passed, 337 s
    PASS  lvs          7 of 7 items passed, 684 s
    PASS  power        3 of 3 items passed, 873 s
    OPEN  gatesim      19 of 20 items passed, 1131 s
            fail final/test=shared: fails from seed2, seed3: BENCH FAIL at cycle 1744, after: ERROR cycle 1744 slice 2: 2 requests moved shared word 10...
    PASS  ir           2 of 2 items passed, 1240 s
    PASS  routing      6 of 6 items passed, 1507 s
    PASS  exceptions   3 of 3 items passed, 1963 s
    PASS  clocks       10 of 10 items passed, 1964 s
    PASS  constrained  19 of 19 items passed, 1964 s
    PASS  sdc          20 of 20 items passed, 1965 s
    PASS  mutants      2 of 2 items passed, 2059 s
    PASS  drc          3 of 3 items passed, 2887 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN acu_top_900 (not signed off): 27 passed; open: gatesim; not applicable: lock, frozen, antenna, rebuilt, faults, record

clean-rebuild-1, acu_top_eco, ``signoff run signoff/acu_top_eco.toml --record`` (``make signoff``).
The lock check was not applicable there, because the clean checkout had no locked limits
beside it; its line is left out below::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 54 s
            note: cells inside acu_slice are not counted
    PASS  placement    4 of 4 items passed, 63 s
    PASS  structure    6 of 6 items passed, 74 s
    PASS  design       14 of 14 items passed, 85 s
    PASS  frozen       2 of 2 items passed, 88 s
    PASS  bench        14 of 14 items passed, 94 s
    PASS  coverage     3 of 3 items passed, 96 s
    PASS  crossings    2 of 2 items passed, 172 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
    PASS  grid         7 of 7 items passed, 203 s
    PASS  equiv        6 of 6 items passed, 206 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 31 more
    PASS  rtl          6 of 6 items passed, 394 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 31 more
    PASS  parasitics   3 of 3 items passed, 413 s
    PASS  electrical   13 of 13 items passed, 416 s
            note: neither Liberty nor the SDC limits fanout
    PASS  corners      11 of 11 items passed, 419 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  slack        36 of 36 items passed, 422 s
            note: timed by the project's Liberty views as given, not flat: acu_slice
    PASS  macros       7 of 7 items passed, 441 s
            note: fakeregfile_64x64 is not placed at this level, so its views were not compared
            note: fakeregfile_128x64 is not placed at this level, so its views were not compared
    PASS  lvs          7 of 7 items passed, 812 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
            note: traced to their pins, and not checked inside: acu_slice
    PASS  power        3 of 3 items passed, 928 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: each acu_slice counts with the 26.35 mW of its own run
    PASS  gatesim      22 of 22 items passed, 1055 s
    PASS  ir           2 of 2 items passed, 1254 s
            note: static, with ideal supplies: VDD at the 180 points of power.sources; VSS at the 180 points of power.sources
    PASS  routing      6 of 6 items passed, 1801 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  exceptions   3 of 3 items passed, 2330 s
    PASS  clocks       10 of 10 items passed, 2331 s
    PASS  constrained  19 of 19 items passed, 2332 s
    PASS  sdc          20 of 20 items passed, 2340 s
    PASS  mutants      2 of 2 items passed, 2590 s
    PASS  drc          3 of 3 items passed, 3742 s
            note: the deck ran on 304 of the die's 1520 windows; --seed draws others
            note: 199243 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS acu_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

slice-signoff-4 again, with the limits that carry the die-area goal, ``signoff run signoff/acu_slice.toml --record``::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 16 s
    PASS  grid         7 of 7 items passed, 21 s
    PASS  size         2 of 2 items passed, 29 s
    PASS  structure    7 of 7 items passed, 31 s
    PASS  design       14 of 14 items passed, 42 s
    PASS  lvs          7 of 7 items passed, 92 s
    PASS  parasitics   3 of 3 items passed, 112 s
    PASS  electrical   13 of 13 items passed, 112 s
    PASS  slack        36 of 36 items passed, 113 s
    PASS  corners      11 of 11 items passed, 113 s
    PASS  routing      6 of 6 items passed, 149 s
    PASS  equiv        6 of 6 items passed, 183 s
    PASS  crossings    2 of 2 items passed, 211 s
    PASS  macros       11 of 11 items passed, 214 s
    PASS  rtl          6 of 6 items passed, 246 s
    PASS  coverage     3 of 3 items passed, 260 s
    PASS  bench        15 of 15 items passed, 263 s
    PASS  exceptions   3 of 3 items passed, 326 s
    PASS  constrained  19 of 19 items passed, 326 s
    PASS  clocks       10 of 10 items passed, 326 s
    PASS  sdc          20 of 20 items passed, 326 s
    PASS  gatesim      24 of 24 items passed, 386 s
    PASS  mutants      2 of 2 items passed, 416 s
    PASS  drc          3 of 3 items passed, 416 s
    PASS  power        3 of 3 items passed, 505 s
    PASS  ir           2 of 2 items passed, 546 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 10 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS acu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

top-flathold-1, ``signoff run signoff/acu_top.toml --record``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 36 s
            note: cells inside acu_slice are not counted
    PASS  structure    6 of 6 items passed, 50 s
    PASS  placement    4 of 4 items passed, 62 s
    PASS  design       14 of 14 items passed, 71 s
    PASS  bench        13 of 13 items passed, 116 s
    PASS  crossings    2 of 2 items passed, 153 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
    PASS  grid         7 of 7 items passed, 191 s
    PASS  coverage     3 of 3 items passed, 194 s
    PASS  equiv        6 of 6 items passed, 292 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 31 more
    PASS  rtl          6 of 6 items passed, 318 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 31 more
    PASS  parasitics   3 of 3 items passed, 465 s
    PASS  electrical   13 of 13 items passed, 466 s
            note: neither Liberty nor the SDC limits fanout
    PASS  corners      11 of 11 items passed, 470 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  slack        36 of 36 items passed, 472 s
            note: timed by the project's Liberty views as given, not flat: acu_slice
    PASS  macros       7 of 7 items passed, 495 s
            note: fakeregfile_64x64 is not placed at this level, so its views were not compared
            note: fakeregfile_128x64 is not placed at this level, so its views were not compared
    PASS  gatesim      20 of 20 items passed, 781 s
    PASS  lvs          7 of 7 items passed, 945 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
            note: traced to their pins, and not checked inside: acu_slice
    PASS  power        3 of 3 items passed, 1109 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: each acu_slice counts with the 26.32 mW of its own run
    PASS  ir           2 of 2 items passed, 1672 s
            note: static, with ideal supplies: VDD at the 180 points of power.sources; VSS at the 180 points of power.sources
    PASS  routing      6 of 6 items passed, 1702 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  exceptions   3 of 3 items passed, 2359 s
    PASS  clocks       10 of 10 items passed, 2362 s
    PASS  constrained  19 of 19 items passed, 2362 s
    PASS  sdc          20 of 20 items passed, 2365 s
    PASS  mutants      2 of 2 items passed, 2499 s
    PASS  drc          3 of 3 items passed, 3775 s
            note: the deck ran on 304 of the die's 1520 windows; --seed draws others
            note: 199235 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS acu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

top-route-10, ``signoff run signoff/acu_top.toml --record``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 41 s
            note: cells inside acu_slice are not counted
    PASS  structure    6 of 6 items passed, 57 s
    PASS  design       14 of 14 items passed, 68 s
    PASS  placement    4 of 4 items passed, 80 s
    PASS  coverage     3 of 3 items passed, 92 s
    PASS  crossings    2 of 2 items passed, 160 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
    PASS  grid         7 of 7 items passed, 187 s
    PASS  rtl          6 of 6 items passed, 385 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 31 more
    PASS  equiv        6 of 6 items passed, 402 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 31 more
    PASS  bench        13 of 13 items passed, 406 s
    PASS  parasitics   3 of 3 items passed, 433 s
    PASS  electrical   13 of 13 items passed, 435 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        36 of 36 items passed, 449 s
            note: timed by the project's Liberty views as given, not flat: acu_slice
    PASS  corners      11 of 11 items passed, 452 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  macros       7 of 7 items passed, 496 s
            note: fakeregfile_64x64 is not placed at this level, so its views were not compared
            note: fakeregfile_128x64 is not placed at this level, so its views were not compared
    PASS  lvs          7 of 7 items passed, 904 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
            note: traced to their pins, and not checked inside: acu_slice
    PASS  power        3 of 3 items passed, 1125 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: each acu_slice counts with the 26.32 mW of its own run
    PASS  ir           2 of 2 items passed, 1472 s
            note: static, with ideal supplies: VDD at the 180 points of power.sources; VSS at the 180 points of power.sources
    PASS  gatesim      20 of 20 items passed, 1608 s
    PASS  routing      6 of 6 items passed, 1793 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  exceptions   3 of 3 items passed, 2265 s
    PASS  clocks       10 of 10 items passed, 2266 s
    PASS  constrained  19 of 19 items passed, 2266 s
    PASS  sdc          20 of 20 items passed, 2268 s
    PASS  mutants      2 of 2 items passed, 2494 s
    PASS  drc          3 of 3 items passed, 3624 s
            note: the deck ran on 304 of the die's 1520 windows; --seed draws others
            note: 199082 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS acu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

acu_top_eco (top-route-10 with eco-slice-1), ``signoff run signoff/acu_top_eco.toml --record``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 52 s
            note: cells inside acu_slice are not counted
    PASS  structure    6 of 6 items passed, 67 s
    PASS  placement    4 of 4 items passed, 72 s
    PASS  frozen       2 of 2 items passed, 88 s
    PASS  coverage     3 of 3 items passed, 106 s
    PASS  bench        14 of 14 items passed, 110 s
    PASS  crossings    2 of 2 items passed, 176 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
    PASS  design       14 of 14 items passed, 179 s
    PASS  grid         7 of 7 items passed, 198 s
    PASS  equiv        6 of 6 items passed, 201 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 31 more
    PASS  macros       7 of 7 items passed, 222 s
            note: fakeregfile_64x64 is not placed at this level, so its views were not compared
            note: fakeregfile_128x64 is not placed at this level, so its views were not compared
    PASS  rtl          6 of 6 items passed, 437 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 31 more
    PASS  parasitics   3 of 3 items passed, 447 s
    PASS  electrical   13 of 13 items passed, 448 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        36 of 36 items passed, 452 s
            note: timed by the project's Liberty views as given, not flat: acu_slice
    PASS  corners      11 of 11 items passed, 454 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  gatesim      22 of 22 items passed, 834 s
    PASS  lvs          7 of 7 items passed, 851 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
            note: traced to their pins, and not checked inside: acu_slice
    PASS  power        3 of 3 items passed, 944 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: each acu_slice counts with the 26.35 mW of its own run
    PASS  ir           2 of 2 items passed, 1368 s
            note: static, with ideal supplies: VDD at the 180 points of power.sources; VSS at the 180 points of power.sources
    PASS  routing      6 of 6 items passed, 1536 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  mutants      2 of 2 items passed, 1803 s
    PASS  exceptions   3 of 3 items passed, 2178 s
    PASS  constrained  19 of 19 items passed, 2179 s
    PASS  clocks       10 of 10 items passed, 2180 s
    PASS  sdc          20 of 20 items passed, 2182 s
    PASS  drc          3 of 3 items passed, 2950 s
            note: the deck ran on 304 of the die's 1520 windows; --seed draws others
            note: 199090 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS acu_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

eco-slice-1 (rebuilt), ``signoff run signoff/acu_slice_eco.toml --record``::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 22 s
    PASS  grid         7 of 7 items passed, 26 s
    PASS  size         2 of 2 items passed, 50 s
            note: the design has 17964 of the 46000 cells planned
    PASS  structure    6 of 6 items passed, 55 s
    PASS  frozen       5 of 5 items passed, 79 s
            note: clock_tree: frozen.except allows 4 changes
    PASS  design       14 of 14 items passed, 92 s
    PASS  lvs          7 of 7 items passed, 130 s
            note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64, fakeregfile_64x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  routing      6 of 6 items passed, 290 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  rtl          6 of 6 items passed, 321 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    PASS  equiv        6 of 6 items passed, 323 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    PASS  electrical   13 of 13 items passed, 407 s
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 410 s
    PASS  corners      11 of 11 items passed, 410 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  slack        36 of 36 items passed, 411 s
            note: paths that touch fakeregfile_128x64, fakeregfile_64x64 are estimates: the timing views are typical only
    PASS  crossings    2 of 2 items passed, 486 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
    PASS  bench        15 of 15 items passed, 510 s
    PASS  macros       11 of 11 items passed, 569 s
    PASS  power        3 of 3 items passed, 628 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeregfile_64x64, fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  ir           2 of 2 items passed, 702 s
            note: static, with ideal supplies: VDD over its 34 pin shapes on M5; VSS over its 34 pin shapes on M5
    PASS  coverage     3 of 3 items passed, 713 s
            note: lines: 100.0% by the design's own bench alone, which is what binds at a release
            note: branches: 100.0% by the design's own bench alone, which is what binds at a release
    PASS  exceptions   3 of 3 items passed, 746 s
    PASS  constrained  19 of 19 items passed, 746 s
    PASS  clocks       10 of 10 items passed, 746 s
    PASS  sdc          20 of 20 items passed, 747 s
    PASS  gatesim      24 of 24 items passed, 860 s
    PASS  drc          3 of 3 items passed, 879 s
            note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64, fakeregfile_64x64
            note: the deck ran on 36 of the die's 133 windows; --seed draws others
            note: 12495 markers lie in 10 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 892 s
            note: all: 100.0% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
            note: survivor 96 (control): build/eco/src/rtl/slice/acu_slice_fanout.sv:163: '~read_record[7]' stuck at 1, in the logic of u_fanout.record_read
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
            note: cells_removed = 0, with no bound
            note: cells_resized = 0, with no bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS acu_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

top-route-9, ``signoff run signoff/acu_top.toml --record``::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 40 s
            note: cells inside acu_slice are not counted
    PASS  structure    6 of 6 items passed, 68 s
    PASS  placement    4 of 4 items passed, 68 s
    PASS  coverage     3 of 3 items passed, 73 s
    PASS  bench        12 of 12 items passed, 73 s
    PASS  design       14 of 14 items passed, 78 s
    PASS  crossings    2 of 2 items passed, 154 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
    PASS  equiv        6 of 6 items passed, 156 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 31 more
    PASS  grid         7 of 7 items passed, 176 s
    PASS  rtl          6 of 6 items passed, 291 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 31 more
    PASS  macros       7 of 7 items passed, 463 s
            note: fakeregfile_64x64 is not placed at this level, so its views were not compared
            note: fakeregfile_128x64 is not placed at this level, so its views were not compared
    PASS  parasitics   3 of 3 items passed, 478 s
    PASS  electrical   13 of 13 items passed, 480 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        36 of 36 items passed, 491 s
            note: timed by the project's Liberty views as given, not flat: acu_slice
    PASS  corners      11 of 11 items passed, 494 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  gatesim      18 of 18 items passed, 793 s
    PASS  lvs          7 of 7 items passed, 838 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
            note: traced to their pins, and not checked inside: acu_slice
    PASS  power        3 of 3 items passed, 874 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: each acu_slice counts with the 26.32 mW of its own run
    PASS  ir           2 of 2 items passed, 1183 s
            note: static, with ideal supplies: VDD at the 180 points of power.sources; VSS at the 180 points of power.sources
    PASS  mutants      2 of 2 items passed, 1442 s
    PASS  routing      6 of 6 items passed, 1602 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  exceptions   3 of 3 items passed, 2119 s
    PASS  constrained  19 of 19 items passed, 2120 s
    PASS  clocks       10 of 10 items passed, 2120 s
    PASS  sdc          20 of 20 items passed, 2123 s
    PASS  drc          3 of 3 items passed, 2603 s
            note: the deck ran on 304 of the die's 1520 windows; --seed draws others
            note: 216011 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS acu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

slice-signoff-4, ``signoff run signoff/acu_slice.toml --record``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 14 s
    PASS  grid         7 of 7 items passed, 23 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    7 of 7 items passed, 31 s
    PASS  design       14 of 14 items passed, 49 s
    PASS  lvs          7 of 7 items passed, 96 s
    PASS  electrical   13 of 13 items passed, 106 s
    PASS  parasitics   3 of 3 items passed, 106 s
    PASS  corners      11 of 11 items passed, 107 s
    PASS  slack        36 of 36 items passed, 107 s
    PASS  equiv        6 of 6 items passed, 115 s
    PASS  macros       11 of 11 items passed, 151 s
    PASS  routing      6 of 6 items passed, 193 s
    PASS  rtl          6 of 6 items passed, 196 s
    PASS  crossings    2 of 2 items passed, 273 s
    PASS  coverage     3 of 3 items passed, 303 s
    PASS  bench        15 of 15 items passed, 306 s
    PASS  gatesim      24 of 24 items passed, 395 s
    PASS  drc          3 of 3 items passed, 415 s
    PASS  mutants      2 of 2 items passed, 416 s
    PASS  power        3 of 3 items passed, 416 s
    PASS  exceptions   3 of 3 items passed, 420 s
    PASS  constrained  19 of 19 items passed, 420 s
    PASS  clocks       10 of 10 items passed, 420 s
    PASS  sdc          20 of 20 items passed, 420 s
    PASS  ir           2 of 2 items passed, 445 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS acu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

slice-signoff-2, ``signoff run signoff/acu_slice.toml --record``::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 15 s
    PASS  grid         7 of 7 items passed, 23 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  design       14 of 14 items passed, 34 s
    PASS  structure    7 of 7 items passed, 34 s
    FAIL  lvs          6 of 7 items passed, 104 s
            fail shorts: 1 shorts: VSS to net2398
    PASS  parasitics   3 of 3 items passed, 118 s
    PASS  electrical   13 of 13 items passed, 118 s
    PASS  slack        36 of 36 items passed, 119 s
    PASS  corners      11 of 11 items passed, 119 s
    PASS  equiv        6 of 6 items passed, 143 s
    PASS  rtl          6 of 6 items passed, 152 s
    FAIL  routing      4 of 8 items passed, 196 s
            fail rules/Lef58SpacingEndOfLine/M4: 1 in OUT/routing/violations.txt: VDD and _08098_ at 150.749 16.620 um
            fail rules/Metal_Spacing/M4: 3 in OUT/routing/violations.txt: VDD and _08098_ at 150.749 16.620 um, _08098_ and inst:u_waiter_ram0.u
            fail rules/Short/M4: 1 in OUT/routing/violations.txt: VSS and net2398 at 172.859 43.884 um
            fail shorts: 1 shorts: VSS to net2398 on M4 at 172.859 43.884 um
    PASS  macros       11 of 11 items passed, 196 s
    PASS  crossings    2 of 2 items passed, 201 s
    PASS  coverage     3 of 3 items passed, 275 s
    PASS  bench        15 of 15 items passed, 374 s
    PASS  power        3 of 3 items passed, 415 s
    PASS  gatesim      24 of 24 items passed, 437 s
    PASS  drc          3 of 3 items passed, 441 s
    PASS  mutants      2 of 2 items passed, 457 s
    PASS  ir           2 of 2 items passed, 463 s
    PASS  exceptions   3 of 3 items passed, 478 s
    FAIL  clocks       8 of 10 items passed, 478 s
            fail slew/func/TT: 85.113 ps (at most 60), u_fanout.inflight_write_ptr[2]$_SDFF_PP0_/CLK; 30 of 8009 pins over
            fail slew/shift/TT: 85.113 ps (at most 60), u_fanout.inflight_write_ptr[2]$_SDFF_PP0_/CLK; 30 of 8009 pins over
    PASS  constrained  19 of 19 items passed, 478 s
    PASS  sdc          20 of 20 items passed, 479 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL acu_slice (not signed off): 25 passed; failed: routing, lvs, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, 

slice-signoff-1, the same command without ``--record``, failed gatesim, equiv, rtl, structure,
power, ir, electrical and record (run record slice-signoff-1). slice-signoff-3 failed ir alone
(run record slice-signoff-3).
