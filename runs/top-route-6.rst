top-route-6: M8 straps in pairs over the edge strips, wider M9, four rows of bumps
===================================================================================

Top-route-5 routed but dropped 8.7% on VDD and 16.2% on VSS (limit 1.5%), because each 3 um
edge strip had only one net's M8 strap over it. This run changes the grid and the bumps as that
record says and reads sign-off's slack and drop checks.

Changes
-------

- M8: a VDD and a VSS strap, 0.8 um wide and 0.5 um apart, every 5.4 um (the same metal per net
  as 1.6 um straps every 10.8 um). The edge strips are 3.24 um (12 rows) and the spine 64.26 um
  (238 rows), so that the north strip lies 35 pitches above the south one. The floorplan stops if
  that does not hold. The first pair is centred on each strip: VSS at 1.65 to 2.45 um and VDD at
  2.95 to 3.75 um over the south strip, VSS at 190.65 to 191.45 um and VDD at 191.95 to 192.75 um
  over the north one (read back from the floorplan).
- M9: 4 um straps instead of 1.6 um, with the same centres.
- Bumps: four rows at y = 22.2, 72.2, 122.2 and 172.2 um, each bump's 16 um pad given as four
  points along its strap.
- Die 755.41 x 194.40 um (3.89:1).

Result
------

==========================================  ================  ================
figure                                      top-route-5       top-route-6
==========================================  ================  ================
setup / hold WNS after the tree             +26.5 / +9.5 ps   +10.5 / +9.4 ps
overflow, first global route                3,471 tracks      4,240 tracks
setup / hold WNS after repair on groutes    +13.5 / +10.0 ps  +41.9 / +10.6 ps
detailed route                              0 markers         0 markers
setup / hold WNS after the ECO (flow)       +1.6 / +10.1 ps   +73.6 / +14.1 ps
sign-off setup / hold WNS                   +0.7 / +9.2 ps    +61.6 / +13.0 ps
static drop VDD                             8.65%             1.85%
static drop VSS                             16.19%            1.73%
==========================================  ================  ================

Every crowded gcell edge of the global routes still had free tracks. Sign-off
(``signoff run --only slack,electrical,ir``)::

    PASS  electrical   13 of 13 items passed, 441 s
    PASS  slack        36 of 36 items passed, 441 s
    FAIL  ir           0 of 2 items passed, 1124 s
            fail drop/VDD: 1.8489 % (at most 1.5), 12.9 mV at u_slice4 (91.776, 34.688)
            fail drop/VSS: 1.7303 % (at most 1.5), 12.1 mV at u_slice3 (662.352, 159.698)

The edge strips and the spine now drop 4 mV (0.6%) at most. The worst points are the slices:
sign-off loads each slice's 26.3 mW (its own run's figure) at the row through its centre, on
each of its M5 supply straps, so a slice's 37.6 mA leaves the top's grid along one line. The
south slices read 11.4 to 12.9 mV and the north ones 9.7 to 11.3 mV.
