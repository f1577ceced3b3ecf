eco-slice-1: the revised slice as a routed functional patch
===========================================================

Method
------

The saturating add goes into the routed base slice as a functional patch of 96 cells
(``flow/eco_patch.py``), with no base cell removed or resized and 75 base pins moved onto new
nets. The patch was compared over 4,096 random patterns with the revision's own synthesis
(0 differences), and both the patched netlist and the netlist written from the edited database
were proved equivalent to the revised RTL. ``flow/eco_apply.tcl`` places the new cells in free
sites near their loads; 123 fill and decap cells give way, and nothing else moves.

A first method paired the revision's synthesized netlist with the routed base by random
signatures and proofs at every register, register file pin and clock gate enable, and copied the
gates that found no equal net. It needed 1,113 gates and 4 flops, added 1,414 cells after repair,
removed 1,094 and left setup at +9.6 ps at SS: synthesis had rebuilt the logic around both changes,
so the revision has no net equal to the base's ALU result or combine condition to cut at. That
method was dropped. The patch here finds the rectification points in the routed netlist instead,
by pairing it with a synthesis of the base RTL that keeps ``acu_alu`` as a module, and attaches
the change there.

We changed the scan stitching before routing. The patch had stitched each new flop just before
its clock neighbour, which gave chains of 2,002, 2,005, 2,002 and 2,004 flops and broke the
floorplan rule that the lengths differ by at most one. Each new flop now keeps its neighbour's
clock net and scan enable, but joins a chain of its own, before that chain's flop nearest to the
neighbour:

================================  =====  ================================  ========
new flop                          chain  enters before                     distance
================================  =====  ================================  ========
``u_match.s1_flags[10]``          1      ``u_match.s1_flags[9]``           0 um
``u_match.s2_flags[10]``          0      ``u_match.s2_operand[47]``        14.3 um
``u_match.comb_en[9]``            2      ``u_match.s2_slot[1]``            8.1 um
``u_fanout.f1_satadd``            3      ``u_fanout.f1_flags[8]``          0 um
================================  =====  ================================  ========

``flow/eco_route.tcl`` then works on the patched database:

- every base cell dont_touch and LOCKED, and every net without a pin on a patch cell dont_touch;
- setup and hold repair on the placement estimate, which added one hold buffer;
- incremental global route with the wires of the 204 touched nets destroyed, and detailed route;
- extraction, and a second hold repair on the extracted wires with every routed cell held, which
  added four buffers (two more on the data path into ``comb_en[9]``, one on each new scan hop
  into ``s2_slot[1]`` and into ``s1_flags[10]``), and their nets routed;
- antenna check (no violation, so no repair round ran), extraction, ``eco.odb``.

``make slice-eco`` then fills, streams the GDS, writes the views one corner a session, and checks
that the abstract is byte for byte the base's.

Without the nets held, the first repair put 86 hold buffers on base scan paths that the placement
estimate read a few ps under the 10 ps margin. Holding the nets kept repair on the patch.

Results
-------

The proof of the final netlist against the revised RTL (``build/flow/acu_slice_eco/proof``)
ended equivalent, exit 0, with ``scan_en`` held at 0; the tool's own lines are kept with its
log excerpts in ``tools/``.

Scan shift and the floorplan rules on the final layout::

    scan_shift acu_slice scan_out[0]  2003 flops, inverting, first known after edge 2003, 0 of 102 bits wrong  PASS
    scan_shift acu_slice scan_out[3]  2004 flops, not inverting, first known after edge 2004, 0 of 101 bits wrong  PASS
      ok    chains: 4 chains of 2003, 2003, 2003, 2004 flops
      ok    chain balance: lengths differ by 1
    FLOORPLAN PASS: 29 rules, build/flow/acu_slice_eco/final.def

The floorplan rules could not read a routed DEF before this run (the layer check asked a wire for
a shape list that the database's Tcl interface does not have); ``scripts/check_floorplan.tcl`` now
decodes the wire paths, and passes on the base's final DEF as well.

The quick sign-off run (``build/signoff/acu_slice_eco_quick``)::

    PASS  placement    4 of 4 items passed, 18 s
    PASS  frozen       5 of 5 items passed, 62 s
            note: clock_tree: frozen.except allows 4 changes
    PASS  equiv        6 of 6 items passed, 126 s
    PASS  routing      6 of 6 items passed, 172 s
    PASS  rtl          6 of 6 items passed, 174 s
    PASS  electrical   13 of 13 items passed, 212 s
    PASS  slack        36 of 36 items passed, 213 s
    PASS  clocks       10 of 10 items passed, 393 s
    ERROR goals        2 of 5 items passed, 0 s
            note: cells_removed = 0, with no bound
            note: cells_resized = 0, with no bound

The frozen figures are 101 cells added (the 96 patch cells and five hold buffers), 0 moved,
0 removed and 0 resized, so ``cells_changed`` is 101 of the 300 allowed. The 123 fill and decap
cells that gave way, and the fill laid again at the end, appear in none of these figures. The
three goals that error are the bench figures of the slice's limits, which only the bench check
measures and this selection of checks leaves out. A second run with the bench, placement, frozen
and goals checks (``build/signoff/acu_slice_eco_goals``) settles them::

    PASS  bench        15 of 15 items passed, 48 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: bench_accepts_per_cycle=1 bench_request_latency_cycles=5 bench_response_latency_cycles=4
      die_area_um2=11072 core_area_um2=10551 cell_area_um2=4846.2 cells_changed=101

Timing is sign-off's, before (the base's whole run, slice-signoff-4) and after (this quick run):

===================  ================  ===========
figure               slice-signoff-4   eco-slice-1
===================  ================  ===========
setup WNS, SS        +130.4 ps         +70.1 ps
setup WNS, FF        +385.0 ps         +384.7 ps
hold WNS, SS         +31.5 ps          +31.6 ps
hold WNS, FF         +10.1 ps          +10.1 ps
router markers       0                 0
cells added          n/a               101
cells moved          n/a               0
===================  ================  ===========

The worst setup path at SS is now ``u_combine.last_value[1]`` to ``wdata_in[63]`` of the
partial-value array, through the new saturation term in front of the ALU result. The flow's own
figures at the same points were +59.7 ps setup at SS and +10.1 ps hold at FF after the second
hold round.

Open points
-----------

- Before the second hold round was added, sign-off read the new scan hop from ``comb_en[9]``
  (an ungated leaf) into ``s2_slot[1]`` (behind the S2 clock gate) at +0.6 ps of hold at FF. The
  round buffers that hop, and no path at FF is now under +10.1 ps. The host of a new flop is
  chosen by place alone; a hop into another clock leaf costs hold buffers.
- The quick runs covered only the checks above. DRC, LVS, the benches on the netlist, power,
  drop and the rest of a whole sign-off run are covered by the whole run below, on the rebuilt
  layout.

Whole sign-off
--------------

The first whole run of this layout failed its parasitics, power and drop checks: the four new
registers had been created with their brackets unescaped, so the DEF named them unlike the base's
registers and the extracted parasitics did not fit the layout (``instance
u_match.s2_flags\[10\]$_DFF_P_:SI not found``, 15 nets with partial parasitics). The quick run had
not included those checks. ``flow/eco_apply.tcl`` now escapes them, and the stages from the
database edit on were run again: both proofs EQUIVALENT, scan shift and floorplan rules PASS, and
the two hold repairs added one and three buffers this time (100 cells in all).

``signoff run signoff/acu_slice_eco.toml --record`` on the rebuilt layout::

    SIGNOFF PASS acu_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=4846.1 wire_length_um=1.8637e+05 power_mw=26.348 period_ns=1.25
      setup_slack_ns=0.072068 hold_slack_ns=0.010089 ... cells_changed=100

===================  ================  ====================
figure               slice-signoff-4   eco-slice-1, whole
===================  ================  ====================
setup WNS SS/TT/FF   +130.4/+313.0/    +72.1/+312.8/
                     +385.0 ps         +386.1 ps
hold WNS SS/TT/FF    +31.5/+19.9/      +32.0/+19.8/
                     +10.1 ps          +10.1 ps
static drop VDD/VSS  0.397%/0.376%     0.397%/0.376%
power, TT            26.32 mW          26.35 mW
clock skew, latency  18.5 ps, 206 ps   18.6 ps, 207 ps
cells added/moved    --                100 / 0
DRC, LVS             clean             clean (36 windows)
===================  ================  ====================
