Fredonia-ACU integration notes
==============================

Fredonia-ACU is built as eight hardened slices (``acu_slice``) placed in one top
(``acu_top``), in ASAP7 for ``clk_core`` at 800 MHz. The cluster integrates ``acu_top`` as a
macro. The slice views are handed off as well, because the top's GDS, netlist and SPEF refer to
them and because a flat analysis needs them.

There are two steppings, both signed off at both levels. The next stepping adds the saturating
add (opcode 10) inside the slice and changes nothing at the ports (see the interface
specification, section "Next stepping: saturating add"). Its own figures are in a section below.

These notes describe release 1.2. Unless a figure names another run, slice figures come from run
slice-signoff-6 and top figures from run top-flathold-3, the whole sign-off runs of a clean
checkout of commit ``49d1361`` (``runs/repair-2.rst``). Figures marked "measured" were taken by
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
in the reports of the clean checkout's whole runs of ``acu_slice``, ``acu_top``,
``acu_slice_eco`` and ``acu_top_eco``. The next stepping's top has the base top's DEF.

The register files (``fakeregfile_64x64``, ``fakeregfile_128x64``) have no layout in the kit.
Their cells are empty in both GDS files, and sign-off took them as their LEF pins. The memory
that replaces them must keep their LEF.

The kit has one set of extraction rules, so the three SPEF files of a level carry the same total
capacitance. They differ in at most 188 of the top's 8.0 million lines and 391 of the slice's
1.2 million, in segment values and in the numbering of some coupling nodes. Sign-off also uses
one set for every corner, but the hand-off SPEF is the flow's own extraction, not sign-off's. It
gives more wire capacitance: 348.5 pF against 324.4 pF at the top and 31.0 pF against 28.1 pF
at the slice (measured, summed over the nets of each file).
Timing on it therefore differs from sign-off's figures. In func mode, setup at SS and hold at FF
read +103.2 and +10.2 ps at the slice against sign-off's +105.9 and +10.0 ps, and they read
+3.2 and +10.1 ps at the top against +2.9 and +7.8 ps (measured, see `Constraints`_).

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
SS      207.8 ps         208.4 ps (199.4 to 220.4)   598.4 ps         581.5 ps (565.2 to 609.2)
TT      156.2 ps         156.5 ps (149.0 to 167.3)   468.2 ps         453.3 ps (438.4 to 477.0)
FF      128.2 ps         128.2 ps (120.5 to 139.6)   394.9 ps         381.4 ps (366.4 to 403.8)
======  ===============  ==========================  ===============  ==========================

- The top's mean is that of its own 18,083 flops. Each slice's clock pin is reached earlier
  than the top's flops by the slice's insertion delay, so that the slices' flops meet the top's
  mean (measured at SS: the eight slice clock pins at 365.3 to 375.4 ps).
- Clock skew at the flops of one level: 20.8 ps in the slice, 46.1 ps in the top (sign-off).
  Across the hierarchy, over every flop of the top and all eight slices: 52.4 ps at SS and
  41.5 ps at FF (the project's flat check on top-flathold-3). The specification's limit is 100 ps.
- Clock-pin slew at TT: 40.1 ps in the slice and 45.9 ps in the top, against 60 ps.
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
SS      slice ``u_bank_port.g_entry[15].reserved[6]$_DFF_P_/CLK``
        top ``g_column[1].u_req_column.u_buffer.g_slot[3].data[76]$_DFF_P_/CLK``
TT      slice ``u_ingress.g_slot[0].data[27]$_DFF_P_/CLK``
        top ``g_column[5].u_req_column.u_buffer.g_slot[0].data[30]$_DFF_P_/CLK``
FF      slice ``u_combine.g_slot[8].g_lane[0].value[17]$_DFF_P_/CLK``
        top ``g_column[2].u_req_column.u_buffer.g_slot[0].data[70]$_DFF_P_/CLK``
======  ==================================================================

Each pin lies within 0.01 ps of the mean at its corner, and each SDC names its pin and the mean
in a comment. Sign-off chose other pins on its own extraction, where the top's mean is 13.5 to
16.9 ps later (see `Clock`_). The revised slice's pins are other flops, at means within 0.05 ps
of the base slice's (``u_fanout.g_buffer[2].data[14]``, ``u_match.s1_tag[10]``,
``u_record_pool.free_map[192]``), and the revised top names the base top's pins. The hand-off
SDCs therefore belong with the hand-off SPEF. With other parasitics the reference pins must be
chosen again. OpenSTA cannot replace or unset an input delay that has a reference pin, so a later
constraint on the same port needs ``-add_delay``.

The shift-mode files name the same pins as the functional files of their corners. Shift mode
times ``scan_en`` as an input with the 4.0 ns budget of every port rather than holding it high
by case analysis, and OpenROAD finds a rising ``scan_clk`` edge at every flop, those behind the
clock gates included: all 8,013 of the slice, 8,017 of the revised slice and 18,083 of the top
(measured). The mean arrival is therefore the same in both modes, and so are the worst hold
slacks in the table below.

Each hand-off SDC is checked by ``make handoff``: two fresh OpenROAD sessions read the final
netlist and the SPEF of the corner, one with the project's SDC and one with the hand-off SDC, and
the worst setup and hold slacks over all paths, over the paths from the inputs and over the paths
to the outputs must agree within 1 ps (``scripts/sdc_slacks.tcl``, ``scripts/compare_slacks.tcl``).
The hand-off session fails if the file names the installed sign-off or defines its procedures.

All 24 files of both steppings passed in the clean checkout of release 1.2, with the same slacks
to the last digit written (0.001 ps) in both sessions. The worst slacks of that run
(``build/handoff/sdc_checks.txt``), which equal the project SDC's on the hand-off SPEF:

=============  =====  ======  ==============================  ==========================
level          mode   corner  setup: all, inputs, outputs     hold: all, inputs, outputs
=============  =====  ======  ==============================  ==========================
acu_slice      func   SS      +103.2, +103.2, +279.9 ps       +39.3, +56.5, +132.4 ps
acu_slice      func   TT      +261.4, +261.4, +359.7 ps       +23.0, +30.8, +85.7 ps
acu_slice      func   FF      +346.2, +346.2, +404.5 ps       +10.2, +16.9, +58.0 ps
acu_slice      shift  SS      +4888.3, +4888.3, +5676.6 ps    +39.3, +56.5, +132.4 ps
acu_slice      shift  TT      +5241.7, +5241.7, +5777.6 ps    +23.0, +30.8, +85.7 ps
acu_slice      shift  FF      +5431.1, +5431.1, +5833.3 ps    +10.2, +16.9, +58.0 ps
acu_top        func   SS      +3.2, +3.2, +207.7 ps           +32.9, +46.5, +147.3 ps
acu_top        func   TT      +198.1, +198.1, +373.9 ps       +20.7, +28.6, +94.3 ps
acu_top        func   FF      +304.2, +304.2, +457.9 ps       +10.1, +13.9, +62.8 ps
acu_top        shift  SS      +3032.5, +3032.5, +5457.7 ps    +32.9, +46.5, +147.3 ps
acu_top        shift  TT      +3908.3, +3908.3, +5623.9 ps    +20.7, +28.6, +94.3 ps
acu_top        shift  FF      +4406.2, +4406.2, +5707.9 ps    +10.1, +13.9, +62.8 ps
acu_slice_eco  func   SS      +47.3, +103.2, +227.5 ps        +39.3, +56.4, +132.4 ps
acu_slice_eco  func   TT      +261.8, +261.8, +326.1 ps       +23.0, +31.2, +85.3 ps
acu_slice_eco  func   FF      +346.8, +346.8, +381.4 ps       +10.2, +17.6, +57.3 ps
acu_slice_eco  shift  SS      +4888.2, +4888.2, +5676.6 ps    +39.3, +56.4, +132.4 ps
acu_slice_eco  shift  TT      +5242.0, +5242.0, +5776.1 ps    +23.0, +31.2, +85.3 ps
acu_slice_eco  shift  FF      +5431.8, +5431.8, +5831.4 ps    +10.2, +17.6, +57.3 ps
acu_top_eco    func   SS      +3.2, +3.2, +173.4 ps           +32.9, +46.5, +147.3 ps
acu_top_eco    func   TT      +198.1, +198.1, +353.2 ps       +20.7, +28.6, +94.3 ps
acu_top_eco    func   FF      +304.2, +304.2, +451.0 ps       +10.1, +13.9, +62.8 ps
acu_top_eco    shift  SS      +3032.5, +3032.5, +5423.4 ps    +32.9, +46.5, +147.3 ps
acu_top_eco    shift  TT      +3908.3, +3908.3, +5603.2 ps    +20.7, +28.6, +94.3 ps
acu_top_eco    shift  FF      +4406.2, +4406.2, +5701.0 ps    +10.1, +13.9, +62.8 ps
=============  =====  ======  ==============================  ==========================

The revised slice's setup at SS reads +47.3 ps on the hand-off SPEF, against +60.6 ps in
sign-off on its own extraction (eco-slice-3).

The check was seen to fail on bad inputs when it was written. A slice func SS file with its
reference pins taken out gave slacks far from the project's and failed, and the same file with a
line added that sources the installed sign-off's ``sdc.tcl`` was refused before any timing.

Pins
----

Pins and their order were chosen by the pin placer for release 1.0, not from a list, so the bits
of a bus do not run in order along the edge. Release 1.2 and the 900 MHz grade place every pin
from tables written from those layouts (``constraints/acu_slice.pins``,
``constraints/acu_top.pins``), and ``make checks`` found all 403 pins of the slice and 3,075 of
the top as listed. Positions must be taken from the LEF. The next stepping keeps the pins, their
order and the outline of the base stepping (sign-off's frozen check of its configuration). The
groups below were measured on the final DEFs with ``scripts/pin_edges.py``.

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
slice  VDD                 0.397%, 2.78 mV        0.5%        slice-signoff-6
slice  VSS                 0.376%, 2.63 mV        0.5%        slice-signoff-6
top    VDD                 1.394%, 9.76 mV        1.5%        top-flathold-3
top    VSS                 1.411%, 9.88 mV        1.5%        top-flathold-3
=====  ==================  =====================  ==========  =================

The top's worst VDD drop is at ``u_slice0`` and its worst VSS drop at ``u_slice7``. Added to the
slice's own, the drop inside a slice is at most 1.791% on VDD and 1.787% on VSS. Power at TT is
25.8 mW for one slice and 243.3 mW for the top, of which the slices take 206.8 mW.

Reset
-----

``rst_n`` is synchronous and active low, and is timed as a data input (550 ps at the top). It
passes three register stages to every flop: two at the top's west edge, then one in each slice
and in each column. ``rst_n`` must be low for at least 4 consecutive cycles at ``acu_top`` and 2
at ``acu_slice``, and the SMs and banks must be reset with it. Array contents and most datapath
registers are not reset. The project's reset check on the final netlists found no
unknown valid, credit or data output after the reset pipeline (top-flathold-3).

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
netlists of slice-signoff-6 and top-flathold-3.

=============================  ===========  ===============
chain                          flops        returns
=============================  ===========  ===============
slice, ``scan_in[0]`` to [2]   2,003 each   inverted
slice, ``scan_in[3]``          2,004        as shifted in
top, ``scan_in[32]``           4,520        as shifted in
top, ``scan_in[33]`` to [35]   4,521 each   inverted
=============================  ===========  ===============

At the top, bit 4i + k is chain k of slice *i*, with the same length and the same inversion,
because the top adds an even number of inverters to each. The 36 chains
hold 82,187 flops in all. The shift budgets are 4.0 ns in and out at the 10 ns shift clock.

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
base top's, reading the revised slice's views. In the clean checkout of release 1.2 its LEF,
netlist, DEF, SPEF and SDCs came out identical to the base top's, and its GDS and Liberty differ
through the revised slice. All six of its SDC checks passed, one for each hand-off SDC.

The revised slice has four more scan flops (8,017), one on each chain, and each added flop
reverses its chain's inversion. In the next stepping, chains 0 to 2 of each slice (2,004 flops
each) return the pattern as shifted in and chain 3 (2,005 flops) returns it inverted, at the
slice and at the top's bits 4i to 4i+3. The top's own chains 32 to 35 are unchanged, and the 36
chains hold 82,219 flops (scan shift check of release 1.2, ``make checks REVISION=_eco``).
Test patterns for the two steppings therefore differ.

A layout tells the steppings apart by its folder and the digests in ``SHA256SUMS``, not by the
module names, which are the same. In operation one SATADD request tells them apart: the base
stepping answers BAD_OPCODE with data zero.

Next stepping figures
~~~~~~~~~~~~~~~~~~~~~

The revised slice is eco-slice-3, and the revised top is top-flathold-3 with that slice merged
in. Both were signed off in the same clean checkout (``acu_slice_eco`` and ``acu_top_eco``),
whose figures these are.

================================  ==============  ============
figure                            slice           top
================================  ==============  ============
setup WNS, SS, func               +60.6 ps        +2.9 ps
hold WNS, FF                      +10.0 ps        +7.8 ps
clock mean arrival SS             207.8 ps        598.4 ps
clock skew at the level's flops   20.7 ps         46.1 ps
static drop VDD / VSS             0.397% /        1.40% /
                                  0.376%          1.41%
power at TT                       25.88 mW        243.6 mW
scan chain lengths                2,004, 2,004    own chains
                                  2,004, 2,005    as base
chains returned inverted          3               own chains
                                  (base: 0 to 2)  as base
flat hold WNS, FF (own check)     --              +5.5 ps
hand-off SDC check                6 passed        6 passed
================================  ==============  ============

Speed grade at 900 MHz
----------------------

A second grade of both steppings runs ``clk_core`` at 1.111 ns. Its levels are ``acu_slice_900``
and ``acu_top_900`` (base stepping) and ``acu_slice_eco_900`` and ``acu_top_eco_900`` (next
stepping). They keep the released outlines, pins and pin order, slice and register-file
placement, layers and top floorplan, and are built from the same RTL as release 1.2, with its
three repairs. ``make GRADE=900`` builds them in ``build/flow/LEVEL_900``,
and ``make handoff`` writes their views to ``build/handoff/LEVEL_900`` under the same file names.
The module names are ``acu_slice`` and ``acu_top`` in both grades.

What differs from the 800 MHz grade:

- ``clk_core`` is 1.111 ns in functional mode; shift mode is unchanged.
- The slice's spine-side budgets are 510 ps in and 670 ps out (plan, Speed grade at 900 MHz).
  Every other port budget is the same in picoseconds.
- The top's M9 grid has three 4 um straps of each net under each bump, 1.2 um apart, and one more
  of each net midway between bumps. The bump map is unchanged. The top's LEF therefore differs in
  its M9 obstructions. The slice's LEF was byte for byte that of release 1.0.
- The routed top keeps 5% of each slew and capacitance limit in hand on the flow's extraction
  (0 at 800 MHz); its worst pin reads 288.6 ps at SS in sign-off, against Liberty's 320 ps.
- Cells, sizes and flavours differ, so the netlists, timing views, parasitics and GDS differ.
  The slice's and the top's pins are placed from ``constraints/acu_slice.pins`` and
  ``constraints/acu_top.pins``, written from release 1.0's layouts, and ``make checks`` holds both
  grades to them.

Figures of the grade's sign-off runs in the clean checkout of commit ``45b7c0b``
(grade900-signoff-2):

======================================  ======================  ======================
figure                                  slice                   top
======================================  ======================  ======================
clock mean arrival SS / TT / FF         219.0 / 165.1 / 135.7   621.9 / 488.3 / 412.8
clock skew at the level's flops         18.1 ps                 31.5 ps
setup WNS, func, SS                     +138.3 ps               +22.1 ps
hold WNS, FF                            +9.9 ps                 +8.0 ps
static drop VDD / VSS                   0.445% / 0.422%         1.264% / 1.254%
power at TT                             28.98 mW                273.6 mW
leakage at TT                           0.407 mW                0.120 mW
SLVT share (own check)                  2.2%                    11.2% (4.8% overall)
next stepping: setup WNS, func, SS      +68.5 ps                +22.1 ps
next stepping: power at TT              29.01 mW                273.9 mW
======================================  ======================  ======================

- The slice's mean clock arrival at SS is 219.0 ps, and the top places its slices' clock pins
  for it: the tree stage sets them on the placement's estimate and a stage on the routed top
  sets them again. Across the hierarchy the skew is 34.6 ps at SS and 32.1 ps at FF (own check).
- The port budgets of the table in `Port budgets`_ hold at 900 MHz, except the slice's spine
  side: 510 ps in and 670 ps out.
- The flat timing check passes: setup +23.8 ps at SS and hold +8.0 ps at FF in both modes, with
  +49.0 ps of setup at SS and +11.7 ps of hold at FF on the bank inputs (+24.7, +8.0, +49.8 and
  +12.8 ps for the next stepping).
- The hand-off was not written from these layouts. At commit ``40e50b2``, whose layouts predate
  the repairs, ``make handoff`` wrote all four levels of the grade, and the 24 standalone SDCs
  (two modes, three corners, four levels) each timed within 1 ps of the project's own.

Not checked
-----------

- LVS at the top traces wires to the slices' pins and does not look inside them, and ASAP7 has
  no LVS deck, so no device was extracted at either level. The slices were checked on their own.
- Sign-off's DRC deck runs on a sample of windows: 304 of the top's 1,520 and 36 of the slice's
  133 in each run. The runs with other seeds (drc-seeds) drew windows of release 1.0's layouts
  and were not repeated on release 1.2's, so the windows that sign-off did not draw there were
  not checked. Markers in rules that the kit's stock blocks break too were not judged.
- The register files are black boxes without layout. Their contents, timing and DRC are the
  memory's.
- The kit has no antenna rules, so antennas were not checked.
- Current density, dynamic drop, crosstalk and metal fill were not analysed.
- The top's flat hold margin at FF is small (+5.2 ps base, +5.5 ps next stepping, from an SM
  input), because the flat-hold stage judges the flow's reading of the flat design. In that
  reading no input-port pin was below the 9 ps target, so the stage added no delay cell
  (top-flathold-3).
