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

Results
-------

``signoff run signoff/acu_slice_900.toml --record``: SIGNOFF PASS, 29 passed (frozen, antenna,
rebuilt, levels and record not applicable).

::

    PASS  slack        36 of 36 items passed, 202 s
    figures: ... power_mw=29.045 period_ns=1.111 setup_slack_ns=0.10338 hold_slack_ns=0.009679
    SIGNOFF PASS acu_slice_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The loop and the port groups, timed at SS on sign-off's netlist and parasitics with the grade's
SDC (worst setup slack of each group):

====================================================  ==========  ==========
paths                                                 800 MHz     900 MHz
====================================================  ==========  ==========
``u_combine.last_value`` to the partial-value array   +130.4 ps   +139.3 ps
from the spine inputs (450 / 510 ps)                  +274.5 ps   +103.4 ps
to the spine outputs (700 / 670 ps)                   +304.1 ps   +191.6 ps
from the bank inputs (630 ps)                         +179.2 ps   +158.0 ps
whole slice                                           +130.4 ps   +103.4 ps
====================================================  ==========  ==========

The loop keeps 139.3 ps, over twice the 58.3 ps that the patch needs. The logic behind the bank
inputs takes 1,073 - 630 - 158.0 = 285 ps, under the 324 ps that the top can leave.

=================================  ============================  ============================
figure                             slice-signoff-4 (800 MHz)     slice900-signoff-1
=================================  ============================  ============================
setup func SS / TT / FF            +130.4 / +313.0 / +385.0 ps   +103.4 / +245.5 / +290.1 ps
setup shift SS / TT / FF           +5474.5 / +5638.9 / +5725.7   +5502.4 / +5658.9 / +5738.5
hold SS / TT / FF (both modes)     +31.5 / +19.9 / +10.1 ps      +37.5 / +20.7 / +9.7 ps
placed cells                       24,328                        22,968
cell area                          4,835.9 um2                   4,619.7 um2
SLVT share (``make checks``)       0.7%                          2.0%
power at TT                        26.32 mW                      29.04 mW
leakage at TT                      0.403 mW                      0.409 mW
drop VDD / VSS                     0.397% / 0.376%               0.445% / 0.422%
clock latency at SS                206 ps                        211 ps
clock skew                         18.5 ps                       18.5 ps
=================================  ============================  ============================

TNS is zero in every mode and corner. The slice has fewer cells than at 800 MHz because it
needed fewer hold buffers. The drop rose with the power and stays under the 0.5% limit.
