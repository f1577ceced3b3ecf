top-route-10: fewer hold buffers at the top
===========================================

Top-route-9 signed off with 25,304 hold buffers among its 94,623 cells after the routed ECO
(94,625 after the port stage, the count in the tables below). This run finds which
paths they serve, removes the causes that the specification leaves open, and routes the top
again. Synthesis, the floorplan, the placement and the tree are those of top-route-9 (the
detailed placement's DEF is the same byte for byte); the slices are those of slice-signoff-4.

Where the hold buffers went
---------------------------

``make top-hold`` (``scripts/hold_classes.tcl``) charges each hold buffer to the worst early
path through it at FF, and times the tree's stage with its own hold buffers taken out, which is
the design as hold repair first found it.

=====================================  ========  ==============  ============================
class of path                          buffers   ends under      worst FF slack before repair
                                                 10 ps at FF     (tree stage, estimated)
=====================================  ========  ==============  ============================
scan hops, flop to next flop's SI      15,416    4,819           -30.7 ps
SM inputs                              3,888     1,944           -35.5 ps
bank outputs (slice pin to port)       3,163     0               +12.0 ps
top register to top register           1,099     129             -4.0 ps
bank inputs (port to slice pin)        1,000     186             +4.4 ps
top to slice pins and back             720       5               +5.9 ps
SM outputs                             10        0               +36.1 ps
``rst_n`` and scan ports               8         1               +5.1 ps
=====================================  ========  ==============  ============================

They were added in three rounds: 9,470 by the repair after the tree, 9,813 by the repair on the
global routes and 6,027 by the routed ECO. These are the repairs' own counts in their logs and add
up to 25,310. The setup repair on the global routes also removed 1,005 buffers, and its log does
not say how many of them were hold buffers. The count on the routed database (25,304) and the count
by cell below (25,303) come from separate reads, and we did not trace the few cells between the
three figures.

Causes
------

Scan hops. The chains were stitched in bands from west to east after the first global
placement, before the tree existed, so 15,981 of the 18,080 hops joined flops on different
leaves, often under different clock gates. A typical hop at FF::

    launch  g_column[6].u_req_column.packet_data[6]/CLK          364.5 ps  (u_packet_gate leaf, early)
            QN to SI of g_column[6]...g_slot[4].data[55]          +38.0 ps
    capture g_column[6]...g_slot[4].data[55]/CLK                  433.1 ps  (g_slot[4] gate leaf, late)
            uncertainty +10.0, reconvergence -17.1, hold +7.2     slack -30.7 ps

SM inputs. The port budgets count from a reference register at the mean arrival. On an input
path the launch is that register's early arrival and the capture the port register's late
arrival, and the timer gives no credit for the clock path they share (``clock reconvergence
pessimism 0.0`` in the flow's reports and in sign-off's). With 5% derates each way, about a tenth
of the latency is lost on every input: 40 ps of the 405 ps at FF and 61 ps of the 609 ps at SS.
The SM input registers sit behind the request buffers' clock gates, 20 to 40 ps after the mean,
and their data path is one port buffer::

    reference g_column[0]...g_slot[3].data[20]/CLK (early)        368.3 ps
              input buffer and wire                              +36.6 ps
    capture   g_column[2]...g_slot[2].data[12]/CLK (late)         432.5 ps
              uncertainty +10.0, reconvergence 0.0, hold -2.1     slack -35.5 ps (FF)

Padding. Each repair kept slack in hand at ends that already met the 10 ps margin, and the next
stage's estimate took it back: the repair on the global routes upsized about 9,500 cells for
setup, and the estimate moved the bank outputs from +12.0 ps to -21.7 ps. The routed ECO then
added 6,027 buffers when 248 ends were under the margin, the worst of them at +1.8 ps. A bank
output of top-route-9 ends with five buffers in series and 80 ps of hold slack at FF.

Cells. Hold repair used BUFx2 and BUFx4 (17,411 and 7,892), which give 11 to 15 ps at FF, because
the platform's ``*xp*`` pattern also bars the kit's delay cells HB1xp67 to HB4xp67, which give
13 to 40 ps at FF for the area of a BUFx2 to a BUFx4.

Left as it is. The clock latency (609 ps at SS) and the derates set the SM inputs' hold, and the
budgets, minimum delays, uncertainty and derates are the specification's. A trunk with buffers
150 um apart instead of 75 um gave the same latency at the tree stage (656 against 658 ps), so
the trunk was kept.

Changes
-------

- ``flow/scan_reorder.tcl``, after the slices' clock pins are balanced, stitches each of the
  top's four chains again leaf by leaf: the chain keeps its flops and its ports, the leaves are
  visited nearest first from the chain's input, and the flops of each leaf nearest first. The
  buffers that repair had put on scan wires alone are removed (396). Hops between leaves fall from
  15,981 to 1,303, and at the tree stage with its hold buffers taken out 362 hops are under the
  margin at FF (4,819 before), the worst at -23.2 ps.
- Hold repair at every stage buffers only the ends that miss the margin (the router's own option,
  set in ``tools/layout_hooks.tcl``); the margin stays 10 ps.
- HB1xp67 to HB4xp67 are freed for hold repair alone (``flow/hold_repair.tcl``), and the ports'
  nets and their buffers and inverters are held while they are free. In the first try the repair
  sized port buffers down to delay cells or put delay cells between ports and their buffers, and
  the port stage then put 711 buffers in front of them, at a cost of 48 ps of setup. With the
  buffers held it still did so at 36 inputs, at a cost of 42 ps.

Layout
------

==========================================  ==================  ==================
figure                                      top-route-9         top-route-10
==========================================  ==================  ==================
setup / hold WNS after the tree             +26.1 / +9.0 ps     +42.5 / +8.7 ps
hold buffers of the tree's repair           9,470               2,054
overflow, first global route                5,708 tracks        2,556 tracks
setup / hold WNS after repair on groutes    +44.6 / +10.2 ps    +41.6 / +9.9 ps
hold buffers of the repair on groutes       9,813               2,761
detailed route                              0 markers, 352 s    0 markers, 33 s
routed, before the ECO (setup / hold)       +71.1 / +1.8 ps     +92.7 / -9.2 ps
hold buffers of the routed ECO              6,027               517
setup / hold WNS after the ECO (flow)       +69.9 / +14.0 ps    +86.4 / +10.1 ps
inputs given a buffer by the port stage     2                   1 (``scan_en``)
setup / hold WNS after the port stage       +57.2 / +14.0 ps    +86.4 / +10.1 ps
==========================================  ==================  ==================

Every crowded gcell edge of the first global route still had free tracks. The routed database
before the ECO misses the margin by more than that of top-route-9 (-9.2 against +1.8 ps),
because the earlier stages no longer pad, and the ECO on extracted wires closes it with 517
cells.

Before and after
----------------

Sign-off figures of top-route-9 come from its whole run; those of top-route-10 from
``signoff run signoff/acu_top.toml --only slack,electrical,clocks,ir`` (all four passed). Cells
and area are counted on the routed database after the port stage, without fillers and taps,
slices included; area is that of the standard cells alone. The quick run::

    PASS  electrical   13 of 13 items passed, 830 s
    PASS  slack        36 of 36 items passed, 832 s
    PASS  ir           2 of 2 items passed, 1486 s
    PASS  clocks       10 of 10 items passed, 2602 s
    figures: period_ns=1.25 setup_slack_ns=0.079773 hold_slack_ns=0.004044

==========================================  ==========================  ==========================
figure                                      top-route-9                 top-route-10
==========================================  ==========================  ==========================
hold buffers                                25,304                      5,332
  scan hops                                 15,416                      526
  SM inputs                                 3,888                       2,611
  bank outputs                              3,163                       1,027
  top register to top register              1,099                       497
  bank inputs                               1,000                       488
  top to slice pins and back                720                         176
  SM outputs                                10                          1
  ``rst_n`` and scan ports                  8                           6
hold buffers by cell                        17,411 BUFx2, 7,892 BUFx4   1,435 BUFx2, 746 BUFx4,
                                                                        3,151 HB1xp67 to HB4xp67
cells                                       94,625                      72,921
standard cell area                          13,999.1 um2                12,524.8 um2
  of it hold buffers                        2,074.8 um2                 389.9 um2
utilization with the slices                 70.7%                       69.7%
power, whole run at TT                      249.6 mW                    247.2 mW
static drop VDD / VSS, whole run            1.42% / 1.44%               1.42% / 1.44%
setup WNS func SS / TT / FF                 +54.4 / +233.4 / +329.2 ps  +79.8 / +241.4 / +332.4 ps
setup WNS shift SS / TT / FF                +5,354 / +5,533 / +5,629    +5,389 / +5,557 / +5,649
hold WNS, both modes, SS / TT / FF          +36.1 / +26.3 / +12.5 ps    +25.7 / +11.0 / +4.0 ps
clock latency SS / TT / FF                  609 / 478 / 405 ps          602 / 473 / 400 ps
skew at the top's flops / port registers    37.6 / 18.3 ps              39.6 / 22.7 ps
clock-pin slew, TT                          38.6 ps                     41.4 ps
==========================================  ==========================  ==========================

The drop of the two runs is not comparable: a run of the ``ir`` group alone reads less than the
whole run, which takes its power from its own activity run (top-route-9's IR-only run had read
0.95% and 0.85% before the port stage). The power of the top's own cells is internal, switching
and leakage power of top-route-9's whole run (249.6 mW with the slices' 210.5 mW), and for
top-route-10 the sum of the per-instance file of a ``power`` group run, which passed (3 of 3
items) but stopped before writing its figures, as below.

The project's scan shift check (``make check-scan-shift`` on this run's netlist and the slice of
slice-signoff-4) passed on all 36 chains, the top's four among them::

    scan_shift acu_top 82155 of 82155 scan flops on 36 chains
    scan_shift acu_top scan_out[32]  4520 flops, not inverting, first known after edge 4520, 0 of 102 bits wrong  PASS
    scan_shift acu_top: PASS

What limits it
--------------

The SM inputs now hold half of the hold buffers. They need 35 to 42 ps more on a path of one
port buffer, and that comes from the derates over a clock path without reconvergence credit and
from the port registers' place behind the request buffers' clock gates, neither of which this
run changes. A tree that brings the gated port registers to the mean, or a shorter latency,
would be next. Hold at FF is now +4.0 ps at sign-off against +10.1 ps in the flow, on an SM input
with no hold cell: without padding, the gap between the flow's extraction and sign-off's shows
directly. A larger margin for the routed ECO alone may cover it; that was not tried.

The first deck run on this layout ended with an error when the disk filled. The whole sign-off
run that followed (``signoff run signoff/acu_top.toml --record``) passed every check, the deck
among them, with the delay cells in the top's rows::

    PASS  lvs          7 of 7 items passed, 904 s
    PASS  power        3 of 3 items passed, 1125 s
    PASS  ir           2 of 2 items passed, 1472 s
    PASS  drc          3 of 3 items passed, 3624 s
            note: the deck ran on 304 of the die's 1520 windows; --seed draws others
    SIGNOFF PASS acu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... cell_area_um2=12525 wire_length_um=1.6508e+06 power_mw=247.17 period_ns=1.25
      setup_slack_ns=0.079773 hold_slack_ns=0.003999 ...

Its timing equals that of the quick run above. Its drop, 1.42% VDD and 1.44% VSS, equals
top-route-9's, with the worst points on the slices, whose own power sets it; the top's own cells
draw 36.7 mW against 39.1 mW. top-route-10 therefore replaces top-route-9 as the signed-off top.
The project's own checks on it (``make checks``) are recorded in the before-and-after table of
``runs/top-flathold-1.rst``. Its flat timing check missed hold at FF by 2.2 ps (4.0 ps on the next
stepping), which top-flathold-1 closes. Not run: the rebuild from a clean clone, and DRC seeds
beyond the run's own windows (``drc-seeds``).
