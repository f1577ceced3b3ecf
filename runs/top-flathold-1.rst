top-flathold-1: hold from the input ports in the flat design
=============================================================

Top-route-10 passed sign-off with hold at FF of +4.0 ps, but the project's flat timing check
across the hierarchy missed hold at FF by 2.2 ps on four SM request inputs of column 7, and
the next stepping's top by 4.0 ps. This run adds a stage on the routed top that closes those
paths. Everything up to the port stage is top-route-10 unchanged (its port stage DEF is the same
byte for byte); the slices are slice-signoff-4 and eco-slice-1.

Cause
-----

Two effects add up on the paths from input ports, whose budgets count from the mean clock
arrival at the registers:

- In the flat design the SDC takes the mean over the registers of both levels. At FF the
  reference pin of the input delays is reached at 351.5 ps flat against 357.7 ps with the slices
  as views, so every input path loses 6.2 ps of hold in the flat run. The slices' own flops sit a
  few ps before the top's, within the skew limit, and there are 8 x 8,009 of them.
- The flow's extraction reads hold about 5 ps better than sign-off's. The worst SM input read
  +8.8 ps at FF in the flow and +4.0 ps at sign-off, so missed-only repair with a 10 ps margin
  left less than the 6.2 ps that the flat reference takes.

The same path, flat, at FF on sign-off's parasitics (top-route-10)::

    clock network delay (propagated)   362.3   input external delay
    sm7_req_data[14] -> input1381 (BUFx2) -> rebuffer22906, rebuffer22907 (INVx1)
    g_column[7]...g_slot[1].data[14]/D                             436.6   data arrival
    capture clock 432.6, uncertainty +10.0, library hold -2.0       440.6   required
                                                                    -4.0 ps (next stepping)

Fix
---

``flow/flat_hold.tcl`` runs after the port stage (``make top-flathold``). ``flow/flat_paths.tcl``
first reads the top's routed netlist with each slice's routed netlist and the flow's parasitics,
in both modes at FF, and lists every pin at the top on an input-port path with less than 9 ps:
a register's data pin, or the slice pin through which the path enters a slice. The 6.2 ps of
the flat reference are already in this flat reading. The target is the 4.8 ps by which the flow
read the worst path better than sign-off, plus the 1.8 ps that the revised slice moves the flat
mean, plus 2 ps in hand, 8.6 ps in all, rounded up to 9 ps (``FLAT_HOLD_TARGET``).

Each listed pin's net gets one HB1xp67 cell. The first try put it on the listed pins alone. On a
net driven by a hold buffer that took the load off the driver, and the loads left behind got
faster: a net of eight registers behind an HB2xp67 kept one of them, whose hold fell from +12.7
to -15.5 ps. The cell now goes in front of the net's driver when that driver is a one-input cell
away from a port, so that every load is delayed alike, and on the listed pins only behind a
port's own buffer, which is strong enough not to notice. A second round takes the pins that the
first pushed below the target. Only the new cells are placed (every other cell locked), and
only the nets they cut are routed again.

=========================================  =============  =================
figure (flow)                              round 1        round 2
=========================================  =============  =================
pins below 9 ps, flat, FF                  828            56
delay cells added                          464            33
top hold / setup WNS after (FF / SS)       +9.4 / +69.4   +10.1 / +68.4
pins below 9 ps afterwards                 56             46, worst +8.4 ps
router markers after the reroute           0              0
=========================================  =============  =================

The 497 cells serve SM request inputs (359), bank inputs at the slice pins (133), SM response
credits (4) and one scan input in functional mode. The whole stage takes under two minutes.

Before and after
----------------

``signoff run signoff/acu_top.toml --record`` on this layout gave SIGNOFF PASS (29 passed). The
flat figures are ``make checks`` on the sign-off parasitics; those of the next stepping use the
base top's parasitics, since its top has the same wires. Cells are counted on the routed database
without the eight slice instances, which ``runs/top-route-10.rst`` counts in (72,921).

==========================================  ==========================  ==========================
figure                                      top-route-10                top-flathold-1
==========================================  ==========================  ==========================
cells, without fill, taps and slices        72,913                      73,410
hold buffers, classed                       5,332                       5,332
delay cells of the flat-hold stage          --                          497
standard cell area                          12,524.8 um2                12,553.8 um2
power, whole run at TT                      247.2 mW                    247.2 mW
static drop VDD / VSS                       1.42% / 1.44%               1.42% / 1.44%
setup WNS func SS / TT / FF                 +79.8 / +241.4 / +332.4 ps  +60.3 / +233.3 / +326.4 ps
setup WNS shift SS / TT / FF                +5,389 / +5,557 / +5,649    +5,386 / +5,559 / +5,649
hold WNS, both modes, SS / TT / FF          +25.7 / +11.0 / +4.0 ps     +25.7 / +21.2 / +8.6 ps
clock latency SS / TT / FF                  602 / 473 / 400 ps          602 / 473 / 400 ps
skew at the top's flops / port registers    39.6 / 22.7 ps              39.5 / 22.7 ps
flat hold, FF, base / next stepping         -2.2 / -4.0 ps              +3.4 / +2.7 ps
flat setup, SS                              +88.5 ps                    +70.0 ps
clock skew across the hierarchy SS / FF     40.2 / 39.9 ps              40.3 / 39.9 ps
SLVT share, top / overall                   1.6% / 1.0%                 1.6% / 1.0%
==========================================  ==========================  ==========================

The setup WNS at SS fell by 19.5 ps, on bank input paths into the slices that now carry a delay
cell, and stays 60 ps positive. The scan shift check passed on all 36 chains and the reset check
found no unknown output.

The run's lines::

    PASS  slack        36 of 36 items passed, 472 s
    PASS  ir           2 of 2 items passed, 1672 s
    PASS  drc          3 of 3 items passed, 3775 s
            note: the deck ran on 304 of the die's 1520 windows; --seed draws others
    SIGNOFF PASS acu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... cell_area_um2=12554 wire_length_um=1.6511e+06 power_mw=247.22 period_ns=1.25
      setup_slack_ns=0.060292 hold_slack_ns=0.008631 timed_endpoints=79028 ...

What is left
------------

The flat hold margin is small (+2.7 ps on the next stepping) because the stage aims at the flow's
reading of the flat design, and the 4.8 ps between the flow's extraction and sign-off's is an
estimate from one path. The DRC deck ran on the run's own 304 windows. Sixteen further seeds on
this layout brought the windows drawn to 1,032 of the 1,520, with no judged marker
(``runs/drc-seeds.rst``). The other 488 windows are unchecked.
