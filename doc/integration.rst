Fredonia-ACU integration notes
==============================

Fredonia-ACU is built as eight hardened slices (``acu_slice``) placed in one top
(``acu_top``), in ASAP7 for ``clk_core`` at 800 MHz. The cluster integrates ``acu_top`` as a
macro. The slice views are handed off as well, because the top's GDS, netlist and SPEF refer to
them and because a flat analysis needs them.

There are two steppings, both signed off at both levels. The next stepping adds the saturating
add (opcode 10) inside the slice and changes nothing at the ports (see the interface
specification, section "Next stepping: saturating add"). Its own figures are in a section below.

Unless a figure names another run, slice figures come from run slice-signoff-4 and top figures
from run top-flathold-1, whose layouts a clean checkout of commit ``c687ad5`` rebuilt byte for
byte and signed off again (``runs/clean-rebuild-1.rst``). Figures marked "measured" were taken by
``make handoff`` in that checkout, on the final layouts, as each section says.

Views
-----

``make handoff`` writes one folder for each level of each stepping under ``build/handoff/``:
``acu_slice`` and ``acu_top`` for the base stepping, and ``acu_slice_eco`` and ``acu_top_eco`` for
the next one. The files in a folder are named after the module, which is ``acu_slice`` or
``acu_top`` in both steppings. ``SHA256SUMS`` in each folder lists their digests. Where the final
layouts were copied in rather than built, make's ``-o`` option with each copied final database,
GDS and LEF keeps make from rebuilding them.

=========================  ==========================================================================
file                       contents and origin
=========================  ==========================================================================
``M.odb``                  routed database with fillers, written by the finishing stage
                           (``flow/finish.tcl``); only the place-and-route tool of the flow reads it
``M.def``                  the same layout as DEF, for OpenROAD and other readers
``M.gds``                  GDS merged by KLayout from the DEF and the kit's cell GDS; the top's
                           includes the slice GDS of its own stepping
``M.lef``                  abstract written at SS by ``flow/abstract.tcl``, every used layer blocked
                           (M1 to M5 at the slice, up to M9 at the top)
``M_SS.lib`` and TT, FF    timing model of the level, one session a corner, ``flow/abstract.tcl``
``M.v``                    netlist of the routed layout, without supply pins
``M_SS.spef`` and TT, FF   parasitics extracted from the final database, one session a corner,
                           ``flow/parasitics.tcl``
``M.func.SS.sdc`` and      constraints for each mode and corner, standalone, written by
the other five             ``scripts/handoff_sdc.tcl`` (see `Constraints`_)
=========================  ==========================================================================

The DEF and GDS files are the ones that sign-off judged: their digests match the input digests
in the reports of the clean rebuild's whole runs of ``acu_slice``, ``acu_top`` and
``acu_slice_eco``. The next stepping's top has the base top's DEF.

The register files (``fakeregfile_64x64``, ``fakeregfile_128x64``) have no layout in the kit.
Their cells are empty in both GDS files, and sign-off took them as their LEF pins. The memory
that replaces them must keep their LEF.

The kit has one set of extraction rules, so the three SPEF files of a level carry the same
resistance and capacitance. They differ only in the numbering of some coupling nodes. Sign-off
also uses one set for every corner, but the hand-off SPEF is the flow's own extraction, not
sign-off's. It gives more wire capacitance: 323.7 pF against 302.4 pF at the top and 31.4 pF
against 28.3 pF at the slice (measured, summed over the nets of each file). Timing on it
therefore differs from sign-off's figures. In func mode, setup at SS and hold at FF read +123.0
and +10.1 ps at the slice against sign-off's +130.4 and +10.1 ps, and +66.6 and +10.1 ps at the
top against +60.3 and +8.6 ps (measured, see `Constraints`_).

Clock
-----

The block has one clock port, ``clk_core``, and no clock mux. In functional mode it carries
``clk_core`` at 1.25 ns. In shift mode the cluster's clock controller brings the tester's shift
clock (``scan_clk``, 10 ns) in on the same port, with ``scan_en`` high. Every register group
with a common enable sits behind an ICG whose test enable is ``scan_en``.

The insertion delay is given as the mean clock arrival at the level's flip-flops (register
files left out). Sign-off took it on its own extraction. The hand-off script measured it again
on the hand-off SPEF, with the earliest and latest flop, each midway between early and late
arrival, in the session that writes the functional SDC.

======  ===============  ==========================  ===============  ==========================
corner  slice, sign-off  slice, measured             top, sign-off    top, measured
======  ===============  ==========================  ===============  ==========================
SS      206.4 ps         207.3 ps (199.5 to 217.5)   602.5 ps         588.1 ps (567.2 to 605.1)
TT      153.8 ps         154.3 ps (146.6 to 162.9)   472.7 ps         459.2 ps (443.5 to 474.5)
FF      125.2 ps         125.4 ps (117.6 to 133.6)   399.9 ps         387.3 ps (372.5 to 403.4)
======  ===============  ==========================  ===============  ==========================

- The top's mean is that of its own 18,083 flops. Each slice's clock pin is reached earlier
  than the top's flops by the slice's insertion delay, so that the slices' flops meet the top's
  mean (measured at SS: the eight slice clock pins at 382.5 to 388.6 ps).
- Clock skew at the flops of one level: 18.5 ps in the slice, 39.5 ps in the top (sign-off).
  Across the hierarchy, over every flop of the top and all eight slices: 40.3 ps at SS and
  39.9 ps at FF (the project's flat check in top-flathold-1). The specification's limit is 100 ps.
- Clock-pin slew at TT: 37.1 ps in the slice and 41.4 ps in the top, against 60 ps.
- Setup uncertainty is 38 ps and hold uncertainty 10 ps in both modes. Derates are 5% early and
  late on cells and nets, and 10% on the register files, which have a typical view only.

Port budgets
------------

Every budget counts from the mean clock arrival at the registers of its own level, not from
the clock port. Minimum delays are 0 everywhere.

==================================  ======  ======  ========================================
ports                               input   output  note
==================================  ======  ======  ========================================
top, ``sm<i>_*``                    550 ps  500 ps  specification
top, ``bank<i>_*``                  600 ps  450 ps  specification
top, ``rst_n``                      550 ps  none    specification
top, ``scan_in``, ``scan_out``      550 ps  500 ps  the SM budgets, in functional mode
slice, spine side and scan          450 ps  700 ps  split with the top's column registers
slice, bank side                    630 ps  480 ps  the top's budget plus 30 ps
every port, shift mode              4.0 ns  4.0 ns  specification
==================================  ======  ======  ========================================

The slice's spine side covers ``xreq_*``, ``xrsp_*``, ``cfg_*`` and ``rst_n``. The 30 ps on the
slice's bank side covers the residual skew between the slice's reference and the top's. Inputs
are driven by ``BUFx4_ASAP7_75t_R`` and every output is loaded with 10 fF.

Constraints
-----------

The project's SDCs (``constraints/``) take their reference from the installed sign-off's
``sdc.tcl``, whose ``at_mean_arrival`` names the register clock pin nearest the mean arrival at
the corner of the session. The hand-off SDCs do without it. ``scripts/handoff_sdc.tcl`` reads
the final DEF with the corner's Liberty and SPEF, runs the project's SDC, and writes a copy in
which every ``set_input_delay`` and ``set_output_delay`` names its clock and that reference pin
itself, with ``set_propagated_clock`` added. There is one file for each mode and corner, because
the pin is chosen at one corner.

Reference pins of the functional mode, measured on the hand-off SPEF:

======  ==================================================================
corner  pin
======  ==================================================================
SS      slice ``u_bank_port.g_entry[60].head[3]$_DFF_P_/CLK``
        top ``g_column[7].u_req_column.u_buffer.g_slot[4].data[77]$_DFF_P_/CLK``
TT      slice ``u_error_queue.g_slot[3].data[12]$_DFF_P_/CLK``
        top ``g_column[7].u_rsp_column.u_buffer.g_slot[1].data[66]$_DFF_P_/CLK``
FF      slice ``u_ingress.g_slot[3].data[100]$_DFF_P_/CLK``
        top ``g_column[3].u_req_column.u_buffer.g_slot[7].data[33]$_DFF_P_/CLK``
======  ==================================================================

Each pin lies within 0.01 ps of the mean at its corner, and each SDC names its pin and the mean
in a comment. Sign-off chose other pins on its own extraction, where the top's mean is 12.6 to
14.4 ps later (see `Clock`_). The revised slice's pins are other flops at the same means
(``u_bank_port.b2_word[19]``, ``u_match.g_slot[5].lanes[1]``, ``u_ingress.g_slot[3].data[75]``),
and the revised top names the base top's pins. The hand-off SDCs therefore belong with the hand-off SPEF. With other
parasitics the reference pins must be chosen again. The shift-mode files name other pins, for the
reason given under `Not checked`_. OpenSTA cannot replace or unset an input delay that has a
reference pin, so a later constraint on the same port needs ``-add_delay``.

Each hand-off SDC is checked by ``make handoff``: two fresh OpenROAD sessions read the final
netlist and the SPEF of the corner, one with the project's SDC and one with the hand-off SDC, and
the worst setup and hold slacks over all paths, over the paths from the inputs and over the paths
to the outputs must agree within 1 ps (``scripts/sdc_slacks.tcl``, ``scripts/compare_slacks.tcl``).
The hand-off session fails if the file names the installed sign-off or defines its procedures.

All 24 files of both steppings passed in the clean rebuild, with the same slacks to the last
digit written (0.001 ps) in both sessions. The worst slacks of that run
(``build/handoff/sdc_checks.txt``), which equal the project SDC's on the hand-off SPEF:

=============  =====  ======  ==============================  ==========================
level          mode   corner  setup: all, inputs, outputs     hold: all, inputs, outputs
=============  =====  ======  ==============================  ==========================
acu_slice      func   SS      +123.0, +176.0, +269.6 ps       +32.5, +32.5, +124.4 ps
acu_slice      func   TT      +311.5, +311.5, +351.2 ps       +21.2, +21.2, +79.0 ps
acu_slice      func   FF      +384.2, +384.2, +398.3 ps       +10.1, +12.4, +53.1 ps
acu_slice      shift  SS      +5471.5, +5471.5, +5712.6 ps    +42.0, +56.7, +133.8 ps
acu_slice      shift  TT      +5635.2, +5635.2, +5802.3 ps    +24.4, +30.5, +86.7 ps
acu_slice      shift  FF      +5723.8, +5723.8, +5851.2 ps    +13.2, +16.2, +58.9 ps
acu_top        func   SS      +66.6, +66.6, +212.0 ps         +26.2, +48.3, +137.9 ps
acu_top        func   TT      +236.9, +236.9, +377.3 ps       +22.9, +28.6, +90.7 ps
acu_top        func   FF      +331.8, +331.8, +444.9 ps       +10.1, +17.0, +61.8 ps
acu_top        shift  SS      +5397.9, +5397.9, +5457.3 ps    +37.6, +44.2, +170.2 ps
acu_top        shift  TT      +5570.2, +5570.2, +5621.1 ps    +23.2, +26.4, +106.8 ps
acu_top        shift  FF      +5658.6, +5658.6, +5692.1 ps    +11.1, +13.5, +70.3 ps
acu_slice_eco  func   SS      +61.7, +180.1, +264.9 ps        +36.7, +36.7, +120.0 ps
acu_slice_eco  func   TT      +309.4, +309.4, +352.9 ps       +19.1, +19.1, +80.9 ps
acu_slice_eco  func   FF      +384.1, +384.1, +398.2 ps       +10.1, +12.3, +53.1 ps
acu_slice_eco  shift  SS      +5471.4, +5471.4, +5712.7 ps    +42.0, +56.8, +133.7 ps
acu_slice_eco  shift  TT      +5636.3, +5636.3, +5801.2 ps    +24.4, +31.4, +85.5 ps
acu_slice_eco  shift  FF      +5724.3, +5724.3, +5850.7 ps    +13.2, +15.9, +58.3 ps
acu_top_eco    func   SS      +66.6, +66.6, +212.0 ps         +26.2, +48.3, +137.9 ps
acu_top_eco    func   TT      +236.9, +236.9, +377.2 ps       +22.9, +28.6, +90.7 ps
acu_top_eco    func   FF      +331.8, +331.8, +444.9 ps       +10.1, +17.0, +61.8 ps
acu_top_eco    shift  SS      +5397.9, +5397.9, +5456.8 ps    +37.6, +44.2, +170.2 ps
acu_top_eco    shift  TT      +5570.2, +5570.2, +5621.0 ps    +23.2, +26.4, +106.8 ps
acu_top_eco    shift  FF      +5658.6, +5658.6, +5692.1 ps    +11.1, +13.5, +70.3 ps
=============  =====  ======  ==============================  ==========================

The revised slice's setup at SS (+61.7 ps) is on the hand-off SPEF; sign-off read +72.1 ps on its
own extraction (eco-slice-1).

The check was seen to fail on bad inputs. The slice's func SS file with its reference pins taken
out gave setup and hold slacks up to 227.6 ps away from the project's (hold -154.5 ps), and
failed. The same file with a line added that sources the installed sign-off's ``sdc.tcl`` was
refused before any timing.

Pins
----

Pins and their order come from the pin placer, not from a list, so the bits of a bus do not run
in order along the edge. The 900 MHz grade places every pin from tables written from these
layouts, so its pins are the same. Positions must be taken from the LEF. The next stepping keeps the pins,
their order and the outline of the base stepping (sign-off's frozen check of its configuration).
The groups below were measured on the final DEFs with ``scripts/pin_edges.py``.

Slice (182.25 x 60.75 um, pins on M5):

======================================  ======  ==========================================
ports                                   edge    span along the edge
======================================  ======  ==========================================
``bank_cmd_*``                          north   74.4 to 137.0 um
``bank_rsp_*``                          north   147.1 to 164.8 um
``xreq_*``                              south   34.1 to 81.0 um
``cfg_*``, ``scan_*``, ``rst_n``        south   81.1 to 103.1 um
``clk_core``                            south   91.1 um, the centre of the edge
``xrsp_*``                              south   141.5 to 164.7 um
======================================  ======  ==========================================

Top (755.41 x 195.21 um):

======================================  ===============  =======  ===================================
ports                                   edge             layer    place
======================================  ===============  =======  ===================================
``sm0`` to ``sm3``, ``bank0`` to        north            M7, M5   over the slice of the same number
``bank3``
``sm4`` to ``sm7``, ``bank4`` to        south            M7, M5   over the slice of the same number
``bank7``
``clk_core``, ``rst_n``, ``scan_en``    west             M6       96.1 to 97.9 um, at the spine
``scan_in``, ``scan_out``               west and east    M6       each chain on the edge nearer its
                                                                  flops
======================================  ===============  =======  ===================================

Each ``bank<i>_*`` pin of the top stands straight over the matching pin of slice *i*, on M5, so
the top's bank wires are short drops across the edge strip.

Slice placement
---------------

Slices 0 to 3 form the north row and 4 to 7 the south row, each opposite its SM, 8 um apart in
a row. The south row is mirrored about x, so that every slice has its bank side on the long edge
and its spine side on the spine.

========  ========================  ===========
instance  origin (x, y)             orientation
========  ========================  ===========
u_slice0  1.104, 129.330 um         N
u_slice1  191.376, 129.330 um       N
u_slice2  381.600, 129.330 um       N
u_slice3  571.872, 129.330 um       N
u_slice4  1.104, 5.130 um           FS
u_slice5  191.376, 5.130 um         FS
u_slice6  381.600, 5.130 um         FS
u_slice7  571.872, 5.130 um         FS
========  ========================  ===========

Power
-----

The block has one supply pair, VDD and VSS. The slice has M1 and M2 rails and M5 straps 0.12 um
wide every 5.4 um, which are its supply pins (34 pin shapes per net). The top has the same rails
and M5 straps in its own rows, M8 straps 0.62 um wide alternating VDD and VSS every 1.8 um, and
M9 straps 4 um wide, one VDD and one VSS every 50 um. The slices' M5 straps join the M8 straps
above them through stacked vias. M8 and M9 carry power only.

The cluster is assumed to feed the top through bumps at a 50 um pitch on the M9 straps, in three
rows at y = 35.5, 97.6 and 159.7 um over the centre lines of the two slice rows and the spine:
VDD at x = 38.58 + 50k um and VSS at x = 13.58 + 50k um. Sign-off takes each bump as four feed
points along its strap (180 points per net, ``signoff/acu_top.toml``, section power). A
different bump map changes the top's drop, which must then be taken again.

The specification's static drop of 2% is split into 0.5% for the slice and 1.5% for the top.
Sign-off measures each level at TT with its own workload and ideal supplies. The slice is fed over
its M5 pins, and the top over the bump points with each slice loaded along its centre row.

=====  ==================  =====================  ==========  =================
level  net                 drop                   limit       run
=====  ==================  =====================  ==========  =================
slice  VDD                 0.397%, 2.78 mV        0.5%        slice-signoff-4
slice  VSS                 0.376%, 2.63 mV        0.5%        slice-signoff-4
top    VDD                 1.419%, 9.93 mV        1.5%        top-flathold-1
top    VSS                 1.437%, 10.1 mV        1.5%        top-flathold-1
=====  ==================  =====================  ==========  =================

The top's worst VDD drop is at ``u_slice0`` and its worst VSS drop at ``u_slice7``. Added to the
slice's own, the drop inside a slice is at most 1.82% on VDD and 1.81% on VSS. Power at TT is
26.3 mW for one slice and 247.2 mW for the top, of which the slices take 210.5 mW.

Reset
-----

``rst_n`` is synchronous and active low, and is timed as a data input (550 ps at the top). It
passes three register stages to every flop: two at the top's west edge, then one in each slice
and in each column. ``rst_n`` must be low for at least 4 consecutive cycles at ``acu_top`` and 2
at ``acu_slice``, and the SMs and banks must be reset with it. Array contents and most datapath
registers are not reset. The project's reset check on the final netlists found no
unknown valid, credit or data output after the reset pipeline (top-flathold-1).

Scan
----

Every flop is a scan flop, and the shift clock comes in on ``clk_core`` with ``scan_en`` high.
After a shift the state of every flop is arbitrary, and ``rst_n`` must be low for the minimum given
under `Reset`_ before any transfer. There are 36 chains on ``scan_in[35:0]`` and
``scan_out[35:0]``: bits 4i to 4i+3 run through slice *i*, and bits 32 to 35 through the top's own
flops. The scan flop has an inverting output only, and repair has put inverters into some chains,
so some chains return the pattern inverted. The lengths below are the base stepping's (the next
stepping's are under `Steppings`_), traced on the hand-off netlists with the project's scan check
(``scripts/scan_shift.py``), which also shifted a pattern through every chain of the signed-off
netlists in top-flathold-1.

=============================  ===========  ===============
chain                          flops        returns
=============================  ===========  ===============
slice, ``scan_in[0]`` to [2]   2,002 each   as shifted in
slice, ``scan_in[3]``          2,003        inverted
top, ``scan_in[32]``           4,520        as shifted in
top, ``scan_in[33]`` to [35]   4,521 each   inverted
=============================  ===========  ===============

At the top, bit 4i + k is chain k of slice *i*, with the same length and the same inversion,
because the top adds an even number of inverters to each. The 36 chains
hold 82,155 flops in all. The shift budgets are 4.0 ns in and out at the 10 ns shift clock.

Steppings
---------

The next stepping changes the slice only. The top's netlist, placement, pins, outline and clock
tree stay those of the base top, and its GDS and timing take the revised slice's layout and views.

================================  =========================  ==========================================
view                              base stepping              next stepping
================================  =========================  ==========================================
slice LEF                         ``acu_slice``              identical to the base
slice GDS, DEF, database,         base layout                revised layout
netlist, Liberty, SPEF
top LEF, netlist, DEF             base                       identical to the base
top GDS                           base slices merged         revised slices merged
top Liberty, SPEF, SDC            base                       taken again with the revised slice views
                                                             (SPEF and SDC identical to the base)
================================  =========================  ==========================================

The revised top's LEF and Liberty are written from its own database by the same script as the
base top's, reading the revised slice's views. In the clean rebuild its LEF, netlist, DEF, SPEF
and SDCs came out identical to the base top's, and its GDS and Liberty differ through the revised
slice. All six of its SDC checks passed, one for each hand-off SDC.

The revised slice has four more scan flops (8,013), one on each chain, and each added flop
reverses its chain's inversion. In the next stepping, chains 0 to 2 of each slice (2,003 flops
each) return the pattern inverted and chain 3 (2,004 flops) returns it as shifted in, at the
slice and at the top's bits 4i to 4i+3. The top's own chains 32 to 35 are unchanged, and the 36
chains hold 82,187 flops (scan shift check of the clean rebuild, ``make checks REVISION=_eco``).
Test patterns for the two steppings therefore differ.

A layout tells the steppings apart by its folder and the digests in ``SHA256SUMS``, not by the
module names, which are the same. In operation one SATADD request tells them apart: the base
stepping answers BAD_OPCODE with data zero.

Next stepping figures
~~~~~~~~~~~~~~~~~~~~~

The revised slice is eco-slice-1, and the revised top is top-flathold-1 with that slice merged
in. Both were signed off again in the clean rebuild (``acu_slice_eco`` and ``acu_top_eco``),
whose figures these are.

================================  ============  ============
figure                            slice         top
================================  ============  ============
setup WNS, SS, func               +72.1 ps      +60.3 ps
hold WNS, FF                      +10.1 ps      +8.6 ps
clock mean arrival SS             206.6 ps      602.5 ps
clock skew at the level's flops   18.6 ps       39.5 ps
static drop VDD / VSS             0.397% /      1.42% /
                                  0.376%        1.44%
power at TT                       26.35 mW      247.5 mW
scan chain lengths                2,003, 2,003  own chains
                                  2,003, 2,004  as base
chains returned inverted          0 to 2        own chains
                                  (base: 3)     as base
flat hold WNS, FF (own check)     --            +2.7 ps
hand-off SDC check                6 passed      6 passed
================================  ============  ============

Speed grade at 900 MHz
----------------------

A second grade of both steppings runs ``clk_core`` at 1.111 ns. Its levels are ``acu_slice_900``
and ``acu_top_900`` (base stepping) and ``acu_slice_eco_900`` and ``acu_top_eco_900`` (next
stepping). They are built from the same RTL, with the released outlines, pins and pin order,
slice and register-file placement, layers and top floorplan. ``make GRADE=900`` builds them in
``build/flow/LEVEL_900``, and ``make handoff`` writes their views to ``build/handoff/LEVEL_900``
under the same file names. The module names are ``acu_slice`` and ``acu_top`` in both grades.

What differs from the 800 MHz grade:

- ``clk_core`` is 1.111 ns in functional mode; shift mode is unchanged.
- The slice's spine-side budgets are 510 ps in and 670 ps out (plan, Speed grade at 900 MHz).
  Every other port budget is the same in picoseconds.
- The top's M9 grid has three 4 um straps of each net under each bump, 1.2 um apart, and one more
  of each net midway between bumps. The bump map is unchanged. The top's LEF therefore differs in
  its M9 obstructions. The slice's LEF is byte for byte the 800 MHz grade's.
- Cells, sizes and flavours differ, so the netlists, timing views, parasitics and GDS differ.
  The slice's and the top's pins are placed from ``constraints/acu_slice.pins`` and
  ``constraints/acu_top.pins``, written from the released layouts, and ``make checks`` holds both
  grades to them.

Figures of the grade's sign-off runs in the clean checkout of commit ``40e50b2``
(slice900-signoff-1, eco900-slice-1, top900-route-4):

======================================  ======================  ======================
figure                                  slice                   top
======================================  ======================  ======================
clock mean arrival SS / TT / FF         238.1 / 180.6 / 148.8   673.6 / 532.8 / 453.5
clock skew at the level's flops         20.1 ps                 49.2 ps
setup WNS, func, SS                     +101.8 ps               +1.7 ps
hold WNS, FF                            +10.9 ps                +6.8 ps
static drop VDD / VSS                   0.445% / 0.422%         1.30% / 1.29%
power at TT                             29.78 mW                280.3 mW
leakage at TT                           0.405 mW                0.112 mW
SLVT share (own check)                  1.2%                    10.0% (3.7% overall)
next stepping: setup WNS, func, SS      +40.9 ps                +1.7 ps
next stepping: power at TT              29.81 mW                280.6 mW
======================================  ======================  ======================

- The slice's insertion delay rose from 206 to 238 ps at SS, and the top places its slices'
  clock pins for it: the tree stage sets them on the placement's estimate and a stage on the
  routed top sets them again. Across the hierarchy the skew is 49.3 ps at SS and 47.3 ps at FF
  (own check).
- The port budgets of the table in `Port budgets`_ hold at 900 MHz, except the slice's spine
  side: 510 ps in and 670 ps out.
- The flat timing check passes with little to spare: setup +0.7 ps at SS on SM inputs into the
  request buffers' clock-gate enables, hold +6.5 ps at FF (+1.6 and +5.3 ps for the next
  stepping, ``runs/top900-route-4.rst``). A cluster timing the block flat at 900 MHz has no
  margin to give on those SM inputs.
- The hand-off of the grade is in ``build/handoff/LEVEL_900`` with the same files as the
  released grade's. In the clean checkout ``make handoff`` wrote all four levels of the grade,
  and the 24 standalone SDCs (two modes, three corners, four levels) each timed within 1 ps of
  the project's own.

Not checked
-----------

- LVS at the top traces wires to the slices' pins and does not look inside them, and ASAP7 has
  no LVS deck, so no device was extracted at either level. The slices were checked on their own.
- Sign-off's DRC deck runs on a sample of windows: 304 of the top's 1,520 and 36 of the slice's
  133 in each run. Runs with other seeds drew 1,032 of the top's windows (seventeen runs) and 105 of
  the slice's (nine runs), with no judged marker (drc-seeds). The draw favours the spine: 87%
  of the windows wholly in the spine were drawn and 51% of those over the slices. Markers in
  rules that the kit's stock blocks break too were not judged, and the windows never drawn
  were not checked.
- The register files are black boxes without layout. Their contents, timing and DRC are the
  memory's.
- The kit has no antenna rules, so antennas were not checked.
- Current density, dynamic drop, crosstalk and metal fill were not analysed.
- In shift mode, with the kit's sequential Liberty as shipped, OpenROAD finds no rising
  ``scan_clk`` edge at the flops behind the clock gates: 7,534 of the slice's 8,009 and 15,256
  of the top's 18,083 (measured). The kit's ICG gives its clock arc a condition on ENA and SE
  that the timer leaves unresolved with ``scan_en`` held high. Sign-off read its own copies of
  those libraries without the condition, and found the same hold slack in both modes. The
  shift-mode reference pins and the shift-mode check therefore rest on the remaining flops, and
  the shift hold figures above are higher than sign-off's. The functional mode is not affected.
- The top's flat hold margin at FF is small (+3.4 ps base, +2.7 ps next stepping), because
  its delay cells aim at the flow's reading of the flat design (top-flathold-1).
