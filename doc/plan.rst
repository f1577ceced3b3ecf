Fredonia-ACU implementation plan
================================

Fredonia-ACU is the near-memory atomic combining unit of one GPU processing cluster.
It sits between the cluster's request network and the shared-memory banks of the
cluster's eight SMs, and merges remote atomics to the same 64-bit word before they
reach the owning SM's bank. The unit is repeated 18 times on the die. It is built in
ASAP7 for ``clk_core`` at 800 MHz at the slow corner (SS, 0.63 V, 100 C) with 5% OCV.

The design has two levels. ``acu_slice`` is a hardened partition placed eight times,
once opposite each SM. ``acu_top`` holds the request and response crossbars, the
configuration registers, the reset pipeline and the clock trunk, and places the slices.
What is visible at the ports of both levels is specified in the interface
specification (``doc/interface.rst``). This document gives the structure behind it,
the floorplan and the clocking, and derives the main sizes and margins.

Slice
-----

Pipeline
~~~~~~~~

=====  ==========================================================================
stage  work
=====  ==========================================================================
S0     ingress buffer (8 requests), opcode and address checks, one-hot opcode flags
S1     CAM match of the word against the entries, classification, allocation of an
       entry and of records, entry state written at the end of the cycle
S2     combine ALU on the operand from the open-partial store, write of the store,
       the partial-value array and the waiter record
B1     bank port selects the oldest entry when the bank is free, and closes it
B2     command register, entry moved to the in-flight FIFO and freed
F0     bank response buffer, first record read
F1     record and old word registered, next record read
F2     response ALU
F3     response register on ``xrsp``
=====  ==========================================================================

The same-word loop closes in S2. A request that combines into the entry written by
the request one cycle ahead must use that result, so the operand read, the combine ALU
and the write setup complete in one cycle. The CAM is written at the end of S1, so a
request matches an entry allocated in the cycle before without a bypass.

Open-partial store
~~~~~~~~~~~~~~~~~~

The partial values of open entries are kept in flip-flops as well as in the
partial-value array. An entry is open for at most 15 cycles after its allocation, and
at most one entry is allocated per cycle, so at most 15 entries are open at once. The
store therefore has 16 slots, and an entry's slot is its allocation number modulo 16.
S2 takes the combine operand from the store and writes the result to both the store
and the array.

The array is not read in S1. With two words alternating every
cycle, each combine read the array, the bank port found no free read slot, and a
backlog of closed entries never drained although the bank was free. With the store,
the array's read port belongs to the bank port alone, and the port reads the partial
of a closed entry in any cycle.

The bank port takes a selected entry's final partial from one of three places:

- from S2 in the next cycle, when S1 combines a request into the entry in the cycle
  of its selection;
- from S2 in the same cycle, when S2 writes the entry in the cycle of its selection;
- from the array otherwise.

These are the slice's only bypasses. The array is never read in the cycle in which the
same address is written, and its model returns X for such a read.

Memories
~~~~~~~~

====================  ==================  =====================================================
store                 macro               contents
====================  ==================  =====================================================
partial-value array   fakeregfile_64x64   one row per entry, lane 1 in [63:32], lane 0 in [31:0]
waiter list           2 x                 256 records: prefix 32, next 8, lane-first 1,
                      fakeregfile_128x64  source 3, tag 13, lane 1, opcode 4
====================  ==================  =====================================================

Each memory stands behind a wrapper (``acu_pv_array``, ``acu_waiter_ram``). Lists are
linked forwards in arrival order. Each open entry holds its head, its waiter count and
one reserved record, which the next waiter writes together with a newly reserved next
index, so a record is written once. Free records are kept in a 256-bit map whose two
candidate pointers are computed one cycle ahead, off S1's path, so a released record
can be taken two cycles after its release.

Resources and stalls
~~~~~~~~~~~~~~~~~~~~

The ingress holds its credits only when a new entry finds no free entry, the record
pool cannot supply the records that the request needs, or the error queue is full. A
stalled request holds no entry and matches again in every cycle. Entries and records
are released by the bank port and the fan-out, which never wait for the ingress, so a
stall always ends while the bank answers and the crossbar returns response credits.

Top
---

The crossbars are distributed along the spine. Each SM's requests enter a source
buffer in the spine opposite that SM. It keeps one virtual output queue per slice in
shared storage of 8 slots. A central allocator keeps a count for every queue and
matches sources to slices once per cycle with one iteration of round-robin grant and
accept (iSLIP). The granted source drives its oldest request for that slice onto its
own 112-bit bus, which runs the length of the spine, and the slice's column takes it
through an 8:1 mux into the register in front of the slice. Responses take the mirror
path with 80-bit buses. The allocator works only from its own counts and credits, so
no path crosses the strip and comes back within one cycle.

Configuration packets are consumed at the source buffer where they enter. The
configuration registers sit at the centre and broadcast the enables and the age limit
to every slice through one register stage.

Credit depths
~~~~~~~~~~~~~

Each buffer is deep enough to cover its credit loop at one transfer per cycle. The
loop is counted from the cycle in which the sender spends a credit to the first cycle
in which it can spend the returned one.

=========================  ====================================================  ====  =====
buffer                     loop                                                  loop  depth
=========================  ====================================================  ====  =====
SM request (top)           input register, write, grant, read, credit pulse      5     8
slice ingress              grant, 3 cycles to the slice, move to S1, credit       7     8
                           pulse, column and allocator registers
response source (top)      credit taken at the record read, 3 cycles to          8     8
                           ``xrsp``, write, grant, read, credit pulse
SM response (in the SM)    grant, 3 cycles to the SM, SM credit, two registers    6     8
bank command (bank)        selection, command register, bank credit, counter      4     4
=========================  ====================================================  ====  =====

The response source loop equals its depth, so the slice's response rate is exactly one
per cycle and has no slack. A slice keeps at most 8 commands outstanding, which is
also the depth of its bank response buffer.

Reset
-----

There is one clock domain and one reset. ``rst_n`` passes two register stages at the
west edge of the top, whose output drives every slice's ``rst_n`` and a third stage in
each column of the top. Each slice registers its ``rst_n`` once. Every flip-flop of the
block is therefore in reset three cycles after the port, and the block leaves reset in
one cycle.

The minimum assertion is the pipeline depth plus one cycle: 4 cycles at the top and 2
at a slice tested alone. The SMs and banks are reset with ``rst_n``, so they must still
be in reset in the last cycle in which the block can drive a transfer from before its
own reset, which is the cycle in which the block's reset first acts. After reset the
block loads the credits of the buffers outside it and returns its own buffers' credits
one per cycle, so no credit is lost to the pipeline.

Clocking and modes
------------------

=========  ========  =======  =============  ===============
mode       clock     period   source         held
=========  ========  =======  =============  ===============
func       clk_core  1.25 ns  port clk_core  ``scan_en`` = 0
shift      scan_clk  10 ns    port clk_core  none
=========  ========  =======  =============  ===============

The block has one clock port and no clock mux. The shift clock reaches it on
``clk_core`` from the cluster's clock controller. There are no asynchronous inputs. In
shift mode ``scan_en`` is timed like every other port, with the 4.0 ns budget, so the
switch between shift and capture is checked at the shift clock.

Every register group with a common enable is clocked through an ICG cell behind the
``acu_clock_gate`` wrapper, with its test enable on ``scan_en``. Every flip-flop is a
scan flip-flop. The scan flop of the library has an inverting output only, so chains
invert. Each slice has four chains and the top four more, on ``scan_in[35:0]`` and
``scan_out[35:0]``.

The slice's chains are stitched by location after the first global placement. The top's
chains are stitched that way too, and then again after the tree, leaf by leaf: each chain
keeps its flops and ports, visits the leaves nearest first and each leaf's flops nearest
first. A shift hop between flops of two leaves otherwise meets the skew between the leaves
and the 5% derates on their clock paths, and before this step 15,981 of the top's 18,080
hops crossed leaves and took 15,416 hold buffers (``top-route-10``).

Hold repair runs after the tree, on the global routes and on the extracted routed wires,
each time only on the ends that miss the 10 ps margin, so that no stage pads ends that a
later, more exact estimate would find met. At the top it may use the kit's delay cells
(HB1xp67 to HB4xp67), which the platform bars from every other use, and the ports'
buffers are held while it runs. The SM inputs keep the most hold cells: their budgets
count from the registers' mean arrival, the derates apply on both clock paths without
reconvergence credit, and the port registers sit behind the request buffers' clock gates.

The flat run across the hierarchy counts the port budgets from the mean arrival over both
levels' registers, which at FF lies 6.2 ps earlier than the mean over the top's registers
alone, and the flow's extraction reads hold about 5 ps better than sign-off's. Repair on the
top's own timing therefore left input paths that the flat run missed by up to 2.2 ps. A last
stage on the routed top (``flow/flat_hold.tcl``, after the port buffers) reads the flat design
on the flow's wires (``flow/flat_paths.tcl``) and gives each top pin on an input-port path with
less than 9 ps at FF a delay cell: in front of the pin's one-input driver where there is one,
so that the driver's load stays the same, or on the listed pins behind a port buffer. Two more
rounds take the pins whose nets the round before unloaded (three rounds since
``top-flathold-2``).

Timing budgets
--------------

=====================  ==========  ==========  ==========================================
port group             input       output      origin
=====================  ==========  ==========  ==========================================
top, SM ports          550 ps      500 ps      specification
top, bank ports        600 ps      450 ps      specification
top, ``rst_n``         550 ps      --          specification
slice, spine side      450 ps      700 ps      first split, see below
slice, bank side       630 ps      480 ps      top's budget plus 30 ps
every port, shift      4.0 ns      4.0 ns      specification
=====================  ==========  ==========  ==========================================

Setup uncertainty is 38 ps and hold uncertainty 10 ps in both modes. Minimum port
delays are 0.

Every budget counts from the mean clock arrival at the registers of its own level.
The top clocks its own flip-flops at the slices' clock pin latency plus the slice's
insertion delay, so the mean arrival at the top's registers equals the arrival at the
slices' registers within the skew limit of 100 ps. The slice's bank budgets therefore
meet the top's without a separate allowance for the latency from the top's clock port
to the slice's clock pin, and the 30 ps margin covers the residual skew between the
two references. The tree builder left the slices' flops 11 to 44 ps before the top's
(``top-route-5``), so after the tree buffers in front of each slice's clock pin bring the
pin's arrival plus the slice view's ``max_clock_tree_path`` to within half a buffer of
the top's mean (``top-route-7``). The flat timing run across the hierarchy checks this.

The spine side of a slice talks only to registers of the top's column beside it. Its
inputs (450 ps) leave 762 ps for a slice's logic behind its input register, and its
outputs (700 ps) leave the top 512 ps for the column's mux and register.

Floorplan
---------

Slice
~~~~~

The slice outline is set from the first synthesis of the full RTL (its log excerpt is in
``tools/README.rst``). Its cells take 4,288 um2 and the three register files 796 um2, so a core of
10,592 um2 gives the starting utilization of 48%, which is kept low because the match
and forward logic is wire-bound. With a 3:1 die and a 1.08 um margin to the core, that
is 217 rows of 3,335 sites (10,551 um2, 48.2%) in a die of 182.25 x 60.75 um, 7% above
the first estimate of 170 x 57 um.

- The north long edge faces the SM and carries ``bank_cmd_*`` and ``bank_rsp_*``.
- The south long edge faces the spine and carries ``xreq_*``, ``xrsp_*``, ``cfg_*``,
  ``rst_n`` and scan, with ``clk_core`` at its centre.
- The partial-value array stands just west of the centre with its pin edge facing
  east, towards the match and combine logic at the centre.
- The two waiter-list macros face each other across a 22 um channel in the east half,
  which holds the record pool and the fan-out.
- Every macro has a 5 um keep-out on its pin side and 1.08 um on the others, and at
  least 12 um of rows above or below it.
- The slice routes on M1 to M5. Its grid has M1 and M2 rails and M5 straps, which are
  its power pins. Its abstract blocks M1 to M5 only and leaves M6 and M7 to the top.

Top
~~~

Slices 0 to 3 form the north row and 4 to 7 the south row, mirrored about x, each
opposite its SM. Channels between slices in a row are 8 um wide. SM and bank ports lie
on the long edges opposite their SM, with a strip of rows along each long edge for port
buffers. The short edges carry ``clk_core``, ``rst_n`` and scan only.

The spine height follows from the tracks that cross it. Every column takes its request from
all eight buses, so with each column at its own slice all 16 buses (1,512 wires) run the full
length of the spine. With the allocator, configuration and scan wires, 1,900 to 2,800 nets
cross each cut, the most beside the allocators (counted on the placements of runs
``top-route-2`` and ``top-route-4``).

- The first sizing counted 1,600 wires and gave 16.2 um. Spines of 22.14, 32.4 and 43.2 um
  overflowed in global routing by 403,457, 236,610 and 34,091 tracks (``top-route-2`` to
  ``top-route-4``), the last in the middle half of the strip, about 136 tracks a cut short.
- With every other setting kept, 54.0 um overflowed by 10,797 tracks and 64.8 um by 3,471,
  all within the free tracks of the crowded gcells, and routed without a marker
  (``top-route-5``). The spine is 63.45 um (235 rows), which the power grid sets (below).

The top's own cells take about 12,200 um2 after the tree, so the spine is set by its
tracks and not by its cells. The channels between slices stay 8 um wide: they hold
repeaters and carry no bus.

Each column's registers, clock gates and the logic that feeds only them are fenced in the
spine over their slice pair during global placement, and the allocators and configuration
registers in a 60 um fence at the centre. Rows of 2.16 um along each edge of the spine stay
free for the buffers of repair and the tree. The column fences are taken off before the
detailed placement, because repair adds its buffers to them, and the allocators' fence
stays, so that bus repeaters keep out of it.

The die height follows from the tracks that run along the strip at its most crowded cut.
Only the horizontal layers carry the buses: M6 over the whole height, and M4 in the spine
and the edge strips, since the slices block M1 to M5. M2 is left to the cells. The M8 to M5
stacks that feed the slices and the spine put M6 pads across the cut, and at a column of
stacks they block 21.7 um of its height (339 tracks).

=============================  ===============  ==========  ==========  ====================
layer, region                  height           pitch       tracks      usable in routing
=============================  ===============  ==========  ==========  ====================
M6, whole die less the stacks  195.21 - 21.7    64 nm       2,711       90% (2,440)
M4, spine and edge strips      63.45 + 8.10     48 nm       1,491       75% (1,118)
total                                                       4,202       3,558
=============================  ===============  ==========  ==========  ====================

The usable shares are the global router's adjustments (0.10 on M6 and M7, 0.25 below). On
the final layout (top-flathold-1) 2,934 nets cross the worst cut, at x = 340 um beside the
allocators (pins taken at their cells, slice pins at the slice's centre, so this is an
estimate), and the supply above is 3,558, a use of 82%. With the same stacks, a spine of 43.2 um gives
2,957 usable tracks and one of 54.0 um gives 3,277, which matches the overflow of
``top-route-4`` and the small overflow left at 54.0 um. ``make top-cut`` measures the nets
and the blocked M6 on the final database (``cut: worst cut at x = 340.0 um, 2934 nets`` and
``cut: M6 blocked by supply shapes at a stack column 21.70 um`` on top-flathold-1).

The die is 755.41 x 195.21 um, a ratio of 3.87:1 against the specification's "about
6:1". The slice outline fixed at RTL freeze bounds the ratio: at 6:1 the strip would be
125.9 um tall, less than the two slice rows and the two port-buffer strips alone
(2 x 60.75 + 2 x 4.05 = 129.6 um), before any spine. With the 1.08 um core margins and no
spine at all the strip could not pass 5.7:1.

Top power grid
~~~~~~~~~~~~~~

The top's rows have M1 and M2 rails and M5 straps. M8 alternates VDD and VSS straps,
0.62 um wide, every 1.8 um, and M9 carries 4 um straps, one VDD and one VSS every 50 um.
The slices' M5 straps, which are their power pins, join the M8 straps above them through
stacks whose cuts stand 80 nm apart. Bumps at a 50 um pitch along the strip land on the M9
straps in three rows, over the centre lines of the two slice rows and of the spine.

- Each edge strip is 4.05 um and has a strap of each net over it, because the strip's own M5
  straps end at the slices. With one net's strap alone over a 3 um strip, the other net's
  rails were fed from the channels 190 um apart and dropped 16% (``top-route-5``).
- Sign-off loads each slice along the row through its centre, on the slice's 0.12 um M5
  straps, and a micron of such a strap between that row and the nearest M8 strap of the net
  cost about 8 mV (``top-route-6``). The strips and the spine are therefore sized so that
  both strips and both slice rows' centre lines lie whole M8 half-pitches apart, and each
  centre line runs midway between a VDD and a VSS strap. The floorplan stops if that does not
  hold.
- The deck allows M6 pads of at most 640 nm and wants 45 nm between V6 cuts; the stacks'
  pads are as tall as the M8 strap, which sets its width, and long M8 edges stand at least
  1 um apart (``top-route-8``).

Sizes
-----

=========  ==================  ==================  ==================================
level      first synthesis     flip-flops          ceiling (limits file, times 1.5)
=========  ==================  ==================  ==================================
acu_slice  17,893 cells        8,005               46,000 (69,000)
acu_top    45,717 cells        18,083              32,000 (48,000)
=========  ==================  ==================  ==================================

``ENTRIES`` stays at 64, the top of its range. The slice comes out under the
specification's estimate of 23,000 cells even at 64 entries, because the match
compares only the 16 open slots and entries form a ring in allocation order.

The top is nearly three times its estimate of 16,000 cells. Its source buffers alone
hold 8 x 8 x 109 + 8 x 8 x 80 = 12,096 bits, because each buffer needs 8 slots to cover
its credit loop at one transfer per cycle (see `Credit depths`_), and the column muxes
cost about 4.5 cells per bit on 3,024 bits. The estimate assumed about 7,000 flip-flops.
The top still fits under the size check's allowance of 48,000 cells: the signed-off
synthesis has 46,993, 2% under it.

RTL freeze
----------

The RTL is frozen at commit ``492a2d8``, the last commit that changed ``rtl/``. The runs
that routed and signed off both levels (slice-signoff-4, and top-route-9 to top-flathold-1)
used it unchanged.
It gives the slice outline of
182.25 x 60.75 um: 217 rows of 3,335 sites, 48.2% utilization at the floorplan (run
``slice-place-1``), 53.8% after routing and fill (``slice-signoff-4``). A later change to
``rtl/`` needs a reason from a report, a review finding or a failing test, named in its
commit message.

Next stepping
-------------

The saturating add of the next stepping (interface specification, Next stepping: saturating
add) changes only the slice, and goes into the routed base slice as a functional ECO. The
frozen RTL and scripts stay as they are. The RTL change (``eco/rtl.patch``) and the bench and
model change (``eco/tb.patch``) are applied by ``make eco-sources`` to a copy under
``build/eco/src``.

- Frozen: the outline and floorplan, pins and pin order, macros, power grid, clock tree
  and the top level. At most 300 cells may be added or moved in the slice.
- The change is decode of opcode 10, one flag flop per stage that carries the opcode flags
  (S1, S2 and F1), a flop for ``cfg_comb_en[9]``, the combine condition's new term, and
  saturation in both instances of ``acu_alu`` (S2 and F2). Saturation is the adder's carry
  out, formed from the carry into bit 31, ORed into every result bit.
- ``flow/eco_patch.py`` finds the rectification points in the routed base netlist by value:
  a synthesis of the base RTL that keeps ``acu_alu`` as a module gives the ALU's boundary
  nets, which are paired with routed nets by random simulation. The patch is attached there,
  proved equivalent to the revised RTL, and applied to the database by ``flow/eco_apply.tcl``
  in free sites, with fill giving way.
- Each new flop takes the clock net and scan enable of the register of its stage beside it,
  so it joins an existing leaf, and enters a chain of its own so that the chains stay within
  one flop of each other.
- ``flow/eco_route.tcl`` repairs and routes only the patch, with every base cell and net held,
  and ``make slice-eco`` fills, streams the GDS, writes the views and proves the final netlist.

The revised top (``acu_top_eco``) is the base top's database with the revised slice's views
and GDS, and its LEF must equal the base slice's. Run ``eco-slice-1`` gives the figures: 100
cells added (96 of the patch and 4 hold buffers), none moved, removed or resized, and setup
at SS from +130.4 to +72.1 ps on the path through the new saturation term.


Speed grade at 900 MHz
----------------------

The 900 MHz grade runs ``clk_core`` at 1.111 ns at SS (0.63 V, 100 C, 5% OCV) for both
steppings. It is built from the same RTL as the released grade, with the released outline, pins
and pin order, macro placement, layers and top floorplan, so the work is physical. ``make GRADE=900``
builds every level in ``build/flow/LEVEL_900`` and its sign-off configurations are
``signoff/LEVEL_900.toml``. The next stepping is the same functional patch, applied by the same
script to the grade's routed slice. The 800 MHz grade keeps building as released.

============================  ==============  ==================================================
item                          800 MHz         900 MHz
============================  ==============  ==================================================
``clk_core`` period           1.25 ns         1.111 ns
top, SM ports                 550 / 500 ps    550 / 500 ps (specification, spent outside)
top, bank ports               600 / 450 ps    600 / 450 ps
top, ``rst_n``                550 ps          550 ps
slice, spine side             450 / 700 ps    510 / 670 ps (split again, below)
slice, bank side              630 / 480 ps    630 / 480 ps (top's plus 30 ps)
register-file power for drop  1.5 / 2.0 mW    1.69 / 2.25 mW
============================  ==============  ==================================================

Functional constraints of the grade are generated from the released ones by
``scripts/grade_constraints.py``, which puts in the period and the spine-side budgets and
fails if the released file changes under it. ``make ci`` holds the committed files to it.

Slice budgets
~~~~~~~~~~~~~

We split the spine side again from what each side used on the released layouts at SS
(slice-signoff-4 and top-flathold-1), where 1,212 ps remained after the setup uncertainty.

- Inputs. The slice's spine inputs kept 274.5 ps against 450 ps, so the logic behind the
  slice's pins used 487.5 ps. The top's paths into those pins kept 285.2 ps, so the column
  registers and wires used about 439 ps.
- Outputs. The slice's spine outputs kept 304.1 ps against 700 ps, so the slice used 208 ps
  from its registers to the pins. The top's paths from them kept 525.0 ps, so the column's
  mux and register used about 479 ps.
- At 1.111 ns, 1,073 ps remain. Each side keeps what it used and the rest is split evenly:
  inputs 439 + 73 = 512 ps and outputs 479 + 193 = 672 ps, rounded to 510 and 670 ps. The
  slice then has 563 ps behind its inputs and 403 ps ahead of its outputs.

The bank side stays the top's budget plus the 30 ps of the top's port buffer and wire, because
that 30 ps does not shrink with the clock. A slice budget scaled with the period would give the
slice 4 ps that the top does not leave.

The top's paths into the slices' bank pins kept 60.3 ps at 800 MHz, after 600 ps outside and
403 ps inside the slice, so the top's part between its port and the slice pin (port buffer,
wire, hold cells and the derates on the slice's clock path) took about 149 ps. At 1.111 ns the
slice's logic behind a bank input may then take at most 1,073 - 600 - 149 = 324 ps, where the
630 ps budget allows 443 ps. The slice's flow therefore times its bank inputs against 680 ps
(``flow/acu_slice_900.tcl``), which with the flow's margin aims at about 323 ps. Sign-off
still judges the slice at 630 ps.

Margins
~~~~~~~

- The slice repairs to a setup margin of 70 ps. The same-word loop must keep at least 58.3 ps
  at SS for the next stepping's patch, which cost 130.4 - 72.1 = 58.3 ps at 800 MHz.
- Hold repair at the top keeps 40 ps of setup through every end that it pads, so that a
  delay lands on a path's short branch instead of where the short and long branches meet.
- The top's flat-hold stage takes the pins below 13 ps at FF (9 ps at 800 MHz). Over the
  9,218 hold-critical input-port endpoints of the released top the flow's extraction read up
  to 9.47 ps more slack than sign-off's (median 0.77 ps, 99th percentile 5.66 ps), and two
  extractions of the same wires differed by up to 2.5 ps (``make top-extraction-gap``). The
  gap follows the capturing register's place in the clock tree, so it is measured again on the
  grade's own top: 6.41 ps at most over 8,731 endpoints of top900-route-3.
- Hold repair on the top's global routes is timed on the placement's wire model. The global
  routes' estimate put the top's flops about 156 ps late at SS against the routed tree, and the
  slice pins 45 to 96 ps late, so hold repair padded paths between the slices and the top for a
  skew that the routed top does not have (top900-route-4). Setup repair stays on the global
  routes' estimate, which sees the long wires' detours.
- The routed top keeps 5% of each slew and capacitance limit on the flow's extraction, from the
  flat-hold stage on (0 at 800 MHz): that stage routes several hundred delay cells, and the
  router may lay their neighbours' wires anew. Over the 1,268 pins above 200 ps of slew at SS on
  the grade's top, sign-off's extraction read at most 1.8% more slew than the flow's
  (top900-slew-1).
- The routed top's own tree came out 20 to 45 ps slower than the tree stage's estimate, so a
  stage on the routed top sets each slice's clock pin delay again, 12 ps after the top's flop
  mean by the flow's extraction, which sign-off's extraction reads about 12 ps earlier
  (top900-route-2, top900-route-3).

Pins and floorplan
~~~~~~~~~~~~~~~~~~

The pin placer works from the synthesized netlist, so the grade's first slice came out with 383
of its 403 signal pins elsewhere. ``scripts/released_pins.py`` writes every signal pin of the
released slice and top (``constraints/acu_slice.pins``, ``constraints/acu_top.pins``, with the
final DEF's digest in the header), and the grade's floorplans place each pin from them with the
same layer, box and status. The slices' placement at the top follows from their pins, so it is
the released one as well. ``make checks`` compares the final pins of every grade with the tables.

Top power grid at 900 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~

With 12.5% more power the released grid dropped 1.57% on VDD and 1.59% on VSS (top900-route-1).
The drop of the worst slice lies in its M5 straps (35%), the M5 to M8 stacks (20%) and M8 (43%),
all crowded beside the M9 crossings (top900-grid-1). M8 can be neither denser nor wider under the
deck's M8.S.8 and M6.W.2, and the stacks already hold the most cuts that the slices' M5 pins
allow, so the grade adds M9 crossings: three 4 um straps of each net under every bump, 1.2 um
apart, since M9 may be at most 4 um wide, and one more strap of each net midway between bumps.
The bump map and sign-off's feed points are unchanged.
