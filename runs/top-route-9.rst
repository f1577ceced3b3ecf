top-route-9: the top's grid kept to the deck, and its whole sign-off
=====================================================================

Top-route-8 failed sign-off on two deck rules of the stacks that join the M5 straps to M8
(M6.W.2, V6.S.1-2-3) and on the drop at the slices (1.55% and 1.63%). This run changes only the
M8 straps and the stacks' cut pitch, and runs the whole sign-off and the project's checks.

Changes
-------

- M8 alternates VDD and VSS straps 0.62 um wide every 1.8 um (1.18 um apart), instead of
  0.8 um pairs every 5.4 um. The stacks' M6 pads, as tall as the strap, are 0.60 um (the deck
  allows 0.64 um), long M8 edges stand more than 1 um apart (M8.S.8), and each net keeps 17%
  of M8 against 15% before.
- ``add_pdn_connect -cut_pitch {0.08 0.08}`` on the M5 to M8 stacks of the top's own grid and
  of the slices' macro grid, which puts their V5 to V7 cuts 48 to 56 nm apart.
- Each slice's centre line runs midway between a VDD and a VSS strap (0.59 um from each edge),
  and each edge strip has a strap of each net: read back from the floorplan, VSS at 34.30 to
  34.91 um and VDD at 36.09 to 36.72 um about the south centre line at 35.505 um. The
  floorplan's check now works on half pitches, where the nets swap.

Layout
------

Offsets of the slices' flops from the top's mean after the tree, estimated at SS::

    clock: u_slice0 flops -22.1 ps from the top's mean, 1 buffers, now +2.5 ps
    clock: u_slice1 flops -30.4 ps from the top's mean, 1 buffers, now -6.7 ps
    clock: u_slice2 flops -20.5 ps from the top's mean, 1 buffers, now +3.3 ps
    clock: u_slice3 flops -24.4 ps from the top's mean, 1 buffers, now +0.2 ps
    clock: u_slice4 flops -23.3 ps from the top's mean, 1 buffers, now -3.9 ps
    clock: u_slice5 flops -29.8 ps from the top's mean, 1 buffers, now -10.7 ps
    clock: u_slice6 flops -21.8 ps from the top's mean, 1 buffers, now -2.2 ps
    clock: u_slice7 flops -25.7 ps from the top's mean, 1 buffers, now -6.3 ps

==========================================  ==================  ==================
figure                                      top-route-8         top-route-9
==========================================  ==================  ==================
setup / hold WNS after the tree             +14.5 / +8.5 ps     +26.1 / +9.0 ps
overflow, first global route                4,251 tracks        5,708 tracks
setup / hold WNS after repair on groutes    +8.5 / +10.5 ps     +44.6 / +10.2 ps
detailed route                              0 markers, 90 s     0 markers, 352 s
routed, before the ECO (setup / hold)       -0.4 / -1.0 ps      +71.1 / +1.8 ps
hold buffers of the routed ECO              3,628               6,027
setup / hold WNS after the ECO (flow)       +2.4 / +15.0 ps     +69.9 / +14.0 ps
cells without fillers and taps              91,093              94,623
hold buffers among them                     22,299              25,304
==========================================  ==================  ==================

Every crowded gcell edge of the first global route still had free tracks; the wider spread of
M8 straps puts more stacks, and so more blocked M6 and M7 tracks, over the slices.

Sign-off and the project's checks
---------------------------------

A first whole run on the layout after the routed ECO passed 28 checks and failed one::

    FAIL  electrical   12 of 13 items passed, 726 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: sm1_req_valid

Repair on the global routes had taken out the buffer behind ``sm1_req_valid`` to win setup. A new
stage on the routed database, ``flow/port_buffers.tcl`` (``ports.odb``, between the routed ECO
and the fillers), puts a buffer behind every input whose loads are not all buffers, inverters or
slice pins, and routes the two nets again::

    ports: scan_en drove 1 cells without a buffer (SDFHx1_ASAP7_75t_R); port_buffer59569 added
    ports: sm1_req_valid drove 1 cells without a buffer (AND5x2_ASAP7_75t_SL); port_buffer59570 added
    ports: 2 inputs given a buffer

The router cleared both nets with no marker; the flow's setup fell from +69.9 to +57.2 ps, hold
stayed +14.0 ps. The whole sign-off run on that layout (``signoff run signoff/acu_top.toml
--record``, 2,603 s at 10 threads)::

    PASS  electrical   13 of 13 items passed, 480 s
    PASS  slack        36 of 36 items passed, 491 s
    PASS  lvs          7 of 7 items passed, 838 s
    PASS  ir           2 of 2 items passed, 1183 s
            drop/VDD 1.4191 % (at most 1.5), 9.93 mV at u_slice0 (91.776, 159.712)
            drop/VSS 1.4367 % (at most 1.5), 10.1 mV at u_slice7 (662.352, 35.512)
    PASS  routing      6 of 6 items passed, 1602 s
    PASS  clocks       10 of 10 items passed, 2120 s
    PASS  drc          3 of 3 items passed, 2603 s
            note: the deck ran on 304 of the die's 1520 windows; --seed draws others
    SIGNOFF PASS acu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup WNS func SS / TT / FF +54.4 / +233.4 / +329.2 ps, shift +5,354 / +5,533 / +5,629 ps;
hold (both modes) SS / TT / FF +36.1 / +26.3 / +12.5 ps. Clock latency 609 ps at SS, skew at
the top's flops 37.6 ps, port-register skew 18.3 ps (limit 62.5), clock-pin slew 38.6 ps at TT.
Utilization 70.7% with the slices, 94,617 placed cells, 249.6 mW (210.5 mW of it the slices).

The IR-only run on the layout before the port stage (``--only slack,ir``) had read 0.95% and
0.85%, with its worst points on the top's own cells. Both runs took their activity from the
same sustained workload, the top bench's ``+test=workload`` run (3,044 cycles at 1.25 ns, a
window of 3,805 ns, 24,011 requests at 8.000 atomics per cycle). The difference is in the
slices: without the power check the IR-only run loaded each slice with 0 W, while the whole
run loads each with the 26.32 mW of the slice's own whole run (slice-signoff-4), as its note
says. The whole run's figures, 1.42% VDD and 1.44% VSS with the worst points on the slices,
are the top's drop, and only whole runs are quoted for it from here on.

The project's checks (``make checks``, on the passing sign-off run's netlist and parasitics,
with the slice of slice-signoff-4) all passed::

    clock_skew SS skew    38.2 ps  (limit 100 ps)  PASS
    clock_skew FF skew    40.6 ps  (limit 100 ps)  PASS
    flat_timing func  SS setup WNS     61.9 ps  PASS
    flat_timing func  FF hold  WNS     10.1 ps  PASS
    flat_timing func  FF hold  bank inputs      11.1 ps  PASS
    flat_timing func  FF hold  bank outputs     47.5 ps  PASS
    slvt_share acu_top    LVT    6324  RVT   83626  SLVT    4667  cells   94617  SLVT   4.9 %  (limit 32 %)  PASS
    slvt_share overall    LVT   17796  RVT  265354  SLVT    6091  cells  289241  SLVT   2.1 %  (limit 32 %)  PASS
    scan_shift acu_top: PASS
    reset_x acu_top netlist: PASS
    checks: PASS

The shift mode gives the same hold figures, and setup of 5,361.9 ps at SS.

A clean clone of commit 410ad3b rebuilt by ``make signoff`` (6 threads) gave SIGNOFF PASS for
the slice and final DEFs of both levels identical byte for byte to these (sha256 aed7eee4... for
the top before the port stage, 9e6e1d9c... for the slice); its top sign-off was stopped once the
port fault was known, and the port stage itself has not been rebuilt from a clean clone.
