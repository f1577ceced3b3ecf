eco900-slice-1: the next stepping's slice at 900 MHz
====================================================

``make GRADE=900 slice-eco`` applies the saturating add to the routed 900 MHz slice
(slice900-signoff-1) with the same script and stages as eco-slice-1.

The first attempt stopped in ``flow/eco_patch.py`` with "no net of the routed netlist carries
the S1 error". Synthesis at 1.111 ns folded ``s1_status[0] | s1_status[1]`` into the combine
gates, so no net of the routed slice carries it, where the released slice had one. The script
now forms the term from the two status flops (a NAND of their inverted outputs) when no net
carries it, and the released slice still finds its own net, so eco-slice-1's patch does not
change. The patch then matched the revision's own synthesis on 4,096 random patterns at all
8,013 registers with no difference.

Results
-------

The figures below are those of the patch on the final 900 MHz slice, rebuilt with the released
pins (slice900-signoff-1). A first patch on the slice with moved pins had passed as well (100
cells, setup +80.7 ps, loop +88.7 ps).

- The patch has 98 cells (94 gates and 4 flops), with 76 base pins moved onto new nets. Repair
  on the placement added one hold buffer and repair on the extracted wires two more.
- Both the patched netlist and the final netlist were proved equivalent to the revised RTL,
  with ``scan_en`` held at 0.
- Scan shift through the four chains (2,003, 2,003, 2,003 and 2,004 flops) and the floorplan
  rules passed, and the abstract is byte for byte the base slice's.

``signoff run signoff/acu_slice_eco_900.toml --record``: SIGNOFF PASS, 29 passed.

::

    frozen pins 0 changes, pin_order 0 changes, outline 0 changes, clock_tree 0 changes
    goals cells_changed 101 (at most 300)
    slack setup/func/SS 0.04088 ns (at least 0), u_fanout.f1_lane$_DFF_P_/QN to u_fanout.xrsp_data[31]$_SDFF_PP0_/D
    SIGNOFF PASS acu_slice_eco_900: 29 passed

At this grade the goal counts added, moved and resized cells together: 101 added, 0 moved,
0 resized and 0 removed.

==================================  ============================  ============================
figure                              eco-slice-1 (800 MHz)         eco900-slice-1
==================================  ============================  ============================
setup func SS / TT / FF             +72.1 / +312.8 / +386.1 ps    +40.9 / +246.8 / +285.6 ps
same-word loop at SS                +72.1 ps (base +130.4 ps)     +44.8 ps (base +113.5 ps)
hold SS / TT / FF (both modes)      +32.0 / +19.8 / +10.1 ps      +35.7 / +21.1 / +10.9 ps
cells added / moved / resized       100 / 0 / 0                   101 / 0 / 0
power at TT                         26.35 mW                      29.81 mW
leakage at TT                       0.403 mW                      0.405 mW
drop VDD / VSS                      0.397% / 0.376%               0.445% / 0.422%
==================================  ============================  ============================

The patch cost the loop 113.5 - 44.8 = 68.7 ps, 10 ps more than at 800 MHz, so the base's
58.3 ps would not have been enough on this layout; the 70 ps repair margin left 113.5 ps. The
worst path of the revision is in the response ALU, from ``f1_lane`` through the new saturation
term into ``xrsp_data``.
