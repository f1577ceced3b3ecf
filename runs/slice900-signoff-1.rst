slice900-signoff-1: the slice at 900 MHz
========================================

The 900 MHz slice is built from the frozen RTL with the released outline, pins, macros and grid,
by ``make GRADE=900 slice``. Synthesis reads the grade's constraints at 1.111 ns and gave 17,895
cells (17,893 at 800 MHz). The flow differs from the released slice in two settings of
``flow/acu_slice_900.tcl``:

- every repair works to a setup margin of 70 ps, because the same-word loop must keep 58.3 ps
  at SS for the next stepping's patch;
- the flow times the bank inputs against 680 ps instead of the SDC's 630 ps, so that the logic
  behind them leaves the top room (the plan, Speed grade at 900 MHz).

Repair met both by swapping cells to faster flavours and by sizing. The routed database read
+102.7 ps of setup and +10.0 ps of hold on the flow's own extraction.

The first layout passed sign-off (29 passed, setup +103.4 ps, loop +139.3 ps), but the pin placer
had put 383 of the 403 signal pins elsewhere than in the released slice, because it places them
from the synthesized netlist, which differs at 1.111 ns. The grade must keep the released pins,
so ``scripts/released_pins.py`` now writes the released slice's and top's pins to
``constraints/acu_slice.pins`` and ``constraints/acu_top.pins``, the grade's floorplan places
every signal pin exactly from them, and ``make checks`` compares each grade's final pins with the
tables (it failed on that first layout). The layout below is the one rebuilt with the released
pins. Its abstract is byte for byte the released slice's.

Results
-------

``signoff run signoff/acu_slice_900.toml --record``: SIGNOFF PASS, 29 passed (frozen, antenna,
rebuilt, levels and record not applicable).

::

    PASS  slack        36 of 36 items passed
    figures: ... cell_area_um2=4825.3 ... power_mw=29.78 period_ns=1.111 setup_slack_ns=0.10177 hold_slack_ns=0.010942
    SIGNOFF PASS acu_slice_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The loop and the port groups, timed at SS on sign-off's netlist and parasitics with each grade's
SDC (worst setup slack of each group):

====================================================  ==========  ==========
paths                                                 800 MHz     900 MHz
====================================================  ==========  ==========
``u_combine.last_value`` to the partial-value array   +130.4 ps   +113.5 ps
from the spine inputs (450 / 510 ps)                  +274.5 ps   +107.1 ps
to the spine outputs (700 / 670 ps)                   +304.1 ps   +186.8 ps
from the bank inputs (630 ps)                         +179.2 ps   +160.0 ps
whole slice                                           +130.4 ps   +101.8 ps
====================================================  ==========  ==========

The loop keeps 113.5 ps, nearly twice the 58.3 ps that the patch needs. The logic behind the
bank inputs takes 1,073 - 630 - 160.0 = 283 ps, under the 324 ps that the top can leave.

=================================  ============================  ============================
figure                             slice-signoff-4 (800 MHz)     slice900-signoff-1
=================================  ============================  ============================
setup func SS / TT / FF            +130.4 / +313.0 / +385.0 ps   +101.8 / +246.7 / +285.8 ps
setup shift SS / TT / FF           +5474.5 / +5638.9 / +5725.7   +5506.1 / +5657.2 / +5738.1
hold SS / TT / FF (both modes)     +31.5 / +19.9 / +10.1 ps      +35.7 / +21.1 / +10.9 ps
placed cells                       24,328                        24,210
hold buffers                       3,911                         3,701
cell area                          4,835.9 um2                   4,825.3 um2
SLVT share (``make checks``)       0.7%                          1.2%
power at TT                        26.32 mW                      29.78 mW
leakage at TT                      0.403 mW                      0.405 mW
drop VDD / VSS                     0.397% / 0.376%               0.445% / 0.422%
clock latency SS / TT / FF         206 / 154 / 125 ps            238 / 181 / 149 ps
clock skew                         18.5 ps                       20.1 ps
=================================  ============================  ============================

TNS is zero in every mode and corner, since every WNS is positive. The drop rose with the power
and stays under the 0.5% limit.
