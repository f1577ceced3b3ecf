top-route-8: slice centre lines between the straps of an M8 pair, and the first whole sign-off
==============================================================================================

Top-route-6 dropped 1.85% on VDD and 1.73% on VSS at the slices. The current file of the drop
check shows why: sign-off loads a slice at the row through its centre, on the slice's own
0.12 um M5 straps, and the M5 piece between that row and the nearest M8 strap of the net carried
about 1.7 mA over 1.2 um, 8 mV of the 12.9 mV at slice 4.

Changes
-------

- The edge strips grow to 4.05 um (15 rows) and the spine shrinks to 63.45 um (235 rows), so
  that both strips and both slice rows' centre lines lie whole M8 pitches (5.4 um) apart. The
  first pair is centred on the south strip, so each slice's centre line runs midway between
  the VDD and VSS straps of a pair, 0.65 um from each. The floorplan stops if that does not
  hold; with the spine of top-route-6 it stopped with "the north strip lies 0.810 um off the M8
  pairs".
- The bumps' rows run over the centre lines of the slice rows and of the spine (y = 35.5, 97.6
  and 159.7 um), 62.1 um apart; each column keeps its 50 um pitch along the strip.
- The slice clock pins are balanced as in top-route-7.
- Die 755.41 x 195.21 um (3.87:1).

Layout
------

==========================================  =================
figure                                      top-route-8
==========================================  =================
slices' flops from the top's mean (SS)      -9.0 to +3.6 ps, after 0 to 2 buffers a slice
setup / hold WNS after the tree             +14.5 / +8.5 ps
overflow, first global route                4,251 tracks, all within free tracks
setup / hold WNS after repair on groutes    +8.5 / +10.5 ps
detailed route                              0 markers (90 s)
routed, before the ECO                      setup -0.4 ps, hold -1.0 ps, 212 pins at limits
ECO on the routed database                  3,628 hold buffers, 10 buffers and 15 sizes for
                                            slew; setup +2.3 ps, hold +15.0 ps, 0 markers
cells without fillers and taps              91,093 (22,299 hold buffers, 18,083 flops)
==========================================  =================

Whole sign-off
--------------

``signoff run signoff/acu_top.toml --record`` ran whole on this layout (4,130 s) and
failed on the drop and the deck::

    PASS  slack        36 of 36 items passed, 548 s
    FAIL  ir           0 of 2 items passed, 1720 s
            fail drop/VDD: 1.5537 % (at most 1.5), 10.9 mV at u_slice4 (91.776, 35.498)
            fail drop/VSS: 1.6331 % (at most 1.5), 11.4 mV at u_slice7 (662.352, 35.512)
    FAIL  drc          3 of 5 items passed, 4130 s
            fail rule/M6.W.2: 2111 of 'Max. vertical width of M6 : 640nm' at (422.77, 68.56) in acu_top, ...; stock blocks have none
            fail rule/V6.S.1-2-3: 68400 of 'Min. spacing between V6 : 45nm' at (422.58, 77.82) in acu_top, ...; stock blocks have none (in the grid's via arrays, give add_pdn_connect a wider -cut_pitch)
            note: the deck ran on 304 of the die's 1520 windows; --seed draws others
            note: 228845 markers lie in 14 rules that stock blocks break too, and are not judged
    SIGNOFF FAIL acu_top (not signed off): 27 passed; failed: ir, drc

Setup met by 8.2 ps at SS and hold by 13.7 ps. The project's own checks on this layout passed:
skew across the hierarchy 55.6 ps at SS and 59.3 ps at FF (the slices' flop means within 13 ps
of the top's), flat timing in both modes at SS and FF with hold at FF +10.1 ps, bank inputs
+17.5 ps.

Drop: the slices' centre lines lie 0.65 um from a strap of each net, but the M5 piece at
slice 4 still carried 2.06 mA over 0.82 um (the cuts sit inside the 0.8 um strap), about
6.5 mV, and the M8 piece next to it, 3 um of a 0.8 um strap carrying 2.5 mA, about 4 mV.

Deck: both judged rules come from the stacks that join the M5 straps to M8. Each stack's M6
pad is as tall as the M8 strap, 0.78 um against 0.64 um, and pdngen placed the V6 cuts 34 nm
apart. In the markers of the windows, M8.S.8 (1 um between long M8 edges) also stood against
the 0.5 um gap of each pair, though sign-off did not list it. Rules such as V5.M6.AUX.2 and
V7.M8.AUX.2, cuts inside pads wider than one cut, are among those that stock blocks break.
