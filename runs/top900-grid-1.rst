top900-grid-1: the top's M9 straps for the 900 MHz drop
=======================================================

The released grid failed the drop at 900 MHz (top900-route-1: 1.566% VDD, 1.586% VSS). We
studied the M8 and M9 grid in the flow's static solver (OpenROAD's ``analyze_power_grid``) on
the released top's layout (top-flathold-1), with sign-off's layer resistances, its 180 feed
points per net and its per-instance powers, scaled by 1.125 for the clock. The scratch scripts
were not kept in the project; the solver's figures below are estimates, and the sign-off run of
top900-route-2 gives the grade's own figure.

At a factor of 1.0 the solver gave 9.933 mV (1.419%) on VDD and 10.056 mV (1.437%) on VSS, the
same voltages as sign-off's run of the released top, point for point.

Where the drop lies
-------------------

At a factor of 1.125 the worst slice (u_slice7, VSS) dropped 11.31 mV:

==================================================  =====================
part                                                share
==================================================  =====================
slice's M5 straps, centre row to the nearest M8     4.00 mV (35%)
M5 to M8 stacks                                     2.26 mV (20%)
M8 along the centre-row straps to the M9 crossings  4.82 mV (43%)
V8 and M9                                           0.24 mV (2%)
==================================================  =====================

The slices' centre rows lie under the bump rows, so M9 carries little of the drop. The current
crowds into the M5 straps and stacks beside each M9 crossing, and the M8 runs between crossings
are long, so more M9 crossings along each slice help most. M8 cannot be denser or wider: its
half pitch must divide the 5.4 um row structure (the next step, 1.35 um, leaves 0.73 um between
straps, under the 1 um of M8.S.8), and a wider strap makes the stacks' M6 pads break M6.W.2.
The stacks already hold the most cuts that the slice's 0.12 um M5 pin allows.

Variants
--------

Drop at a factor of 1.125 with sign-off's present feed points; every M9 strap is 4 um wide (the
deck's M9.W.5 limit) and the bump map is unchanged.

==================================================  ========  ========
M9 of each net per 50 um                            VDD       VSS
==================================================  ========  ========
one strap at each bump (released)                   1.596%    1.616%
one more strap midway between bumps                 1.446%    1.419%
two straps at each bump, 1 um apart                 1.400%    1.421%
three straps at each bump, 1 um apart               1.378%    1.400%
three straps at each bump and one midway            1.293%    1.280%
==================================================  ========  ========

With the pad modelled on all three straps under it (twelve feed points a bump) the last variant
read 1.165% and 1.158%. We kept sign-off's feed points as they are, one strap a bump, which is
the more cautious model.

The grade's top takes the last variant (``flow/acu_top_900.tcl``, ``flow/top_floorplan.tcl``),
with the straps of a group 1.2 um apart instead of the 1 um studied, to keep clear of the 1 um
minimum of M9.S.8: straps of VSS at 8.38, 13.58 and 18.78 um and of VDD at 33.38, 38.58 and
43.78 um, each plus 50k, and one more of VSS at 26.08 and of VDD at 51.08 um. In the study the
grid rebuilt by pdngen and the edited copy gave the same slice drops within 0.01 mV.
