Design review
=============

The architecture plan was reviewed before design work from the requirements and the
plan alone, by working concrete cases through it. A second review of the plan followed,
again by reading only. Each finding below has its failing case,
its severity, the fix now in the specification or the plan, and the test or run that
covers it. Bench runs are named by their plusargs (``test=NAME``) and belong to the
slice bench (``acu_slice_tb``) or the top bench (``acu_top_tb``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Exchange on lane 0 allocates an entry, and an exchange on lane 1 of the same
       word combines into it one cycle later. Lane 1 had no partial, so its prefix
       was undefined.
     - serious
     - A valid bit per lane in each entry and a lane-first flag in each record. A
       lane-first waiter receives its lane of the old word.
     - slice ``test=lanes``; pipeline model (both lanes)
   * - R2
     - Word A at cycle 0 and word B at cycle 1 with credits free. B waited for A's
       credit to return, and its command left 8 to 11 cycles after the request.
     - serious
     - The bank is free when a credit and a response slot are free, and the head
       entry then issues at once.
     - slice ``test=latency`` (FIGURE request_latency_cycles)
   * - R3
     - Three adds combine and the list, linked backwards, answered the earliest
       waiter last, 3 + k cycles after the bank response.
     - moderate
     - Forward links with one reserved next record per open entry.
     - slice ``test=latency``, 1 to 8 waiters (FIGURE response_latency_cycles)
   * - R4
     - One FIFO per SM at the top makes an input-queued switch that saturates near
       62% under uniform random owners.
     - serious
     - Virtual output queues in each source buffer and a central allocator with one
       iSLIP iteration on both crossbars.
     - top ``test=workload`` (FIGURE atomics_per_cycle) and ``test=uniform``
   * - R5
     - Lanes at (10, 20). An add to lane 0 and an add to lane 1 combine. Serial
       order gives the second requester (11, 20), the design gives (10, 20).
     - moderate
     - The specification states that only the requester's lane is serial and the
       other lane holds the old word's lane.
     - scoreboard of both benches compares exactly that
   * - R6
     - The bank returns its credits from the first cycle after reset while the
       slice is still in reset, so credits are lost.
     - serious
     - The block loads the depth of outside buffers at reset, returns its own after
       its reset, and every flip-flop sees the same number of reset stages.
     - slice ``test=reset``, top ``test=reset``
   * - R7
     - A large age limit and two SMs alternating adds to two words starve the bank
       port's read slot, the records run out and the ingress deadlocks.
     - serious
     - A 4-bit age limit, a stalled request holds nothing, and the bank-free rule of
       R2. The open-partial store (S1 below) removes the read-slot contention.
     - pipeline model deadlock check; slice ``test=age_limit``
   * - R8
     - The frozen top had no combining enable for the saturating add of the next
       stepping.
     - moderate
     - The enable bit exists in the packet and on ``cfg_comb_en`` now, unread by the
       base slice.
     - next stepping's slice ``test=satadd_config`` and top ``test=satadd_shared``
   * - R9
     - Two waiter macros on one side, both facing the logic, leave the outer one's
       pins facing the inner one's back.
     - moderate
     - The waiter macros face each other across the waiter-list channel, the
       partial-value array faces the CAM and ALU, and 12 um of rows stay beside
       each macro.
     - floorplan rule script; slice global route (run ``slice-route-1``)
   * - R10
     - A bank credit returns in the cycle in which S2 writes the head entry, and the
       port read the array in the same cycle and sent the command without that
       request's operand.
     - serious
     - The port takes S2's result when S2 writes the selected entry, a listed
       bypass.
     - pipeline model; slice ``test=head_credit``
   * - R11
     - A central crossbar of about 8,100 flops does not fit a spine of 10 to 20 um,
       and M2 was counted for through wires.
     - serious
     - Distributed crossbars with source buffers at each column and only the
       allocators at the centre, and a track budget without M2.
     - first top floorplan and placement (spine height and aspect ratio in the
       plan)
   * - R12
     - Serially a saturating add of 0x20 to 0xFFFF_FFF0 followed by an add of 1
       gives 0xFFFF_FFFF to the second waiter, and a wrapping response ALU gives
       0x0000_0010.
     - moderate
     - One ALU module serves S2 and F2, both patched by the ECO, with the opcode
       flags carried through F1 and F2.
     - next stepping's slice ``test=satadd_r12`` and ``test=satadd_edge``

Raised and not changed
~~~~~~~~~~~~~~~~~~~~~~

- The cell ceilings (46,000 for a slice and 32,000 for the top) are twice the
  estimates. They are ceilings, and the estimates stay in the specification.
- The strip comes out at 3.87:1 against about 6:1. The crossbars' track count sets
  the spine height, and the slice outline fixed at RTL freeze bounds the ratio
  (implementation plan, section Floorplan).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Age limit 15 and no bank credit while 40 words arrive. Credits return and
       adds to words A and B alternate every cycle. Every combine read the array,
       so only misses left the bank port a read slot and the backlog of 40 entries
       never drained while the records ran out.
     - serious
     - The partial values of open entries are also kept in a 16-slot flip-flop
       store that S2 reads, and the array's read port belongs to the bank port.
     - slice ``test=age_limit`` (backlog case); pipeline model
   * - S2
     - The slice's bank budgets seemed to leave out the latency from the top's clock
       port to the slice's clock pin, so a bank output would miss at the top by that
       latency.
     - serious
     - Both levels count their budgets from the mean clock arrival at their own
       registers, and the top's flip-flops are clocked at the slices' register
       arrival, so the two references coincide within the skew limit. The tree
       builder left the slices' flops 11 to 44 ps before the top's, and the flat design
       missed hold at FF (runs ``top-route-5``). After the tree, buffers in front of
       each slice's clock pin now bring its flops to the top's mean (``top-route-7``).
       On the routed top of ``top-route-9`` the slices' flop means lie 5 to 12 ps
       below the top's at SS, the skew across the hierarchy is 38.2 ps at SS and
       40.6 ps at FF, and the flat run meets hold at FF on the bank inputs by 11.1 ps
       and the bank outputs by 47.5 ps. With less hold padding (``top-route-10``) the
       flat run, whose mean takes in both levels' registers, missed hold at FF by
       2.2 ps on SM inputs. A stage on the routed top adds delay cells where the flat
       design keeps under 9 ps from an input port (``top-flathold-1``): +3.4 ps flat
       at FF, +2.7 ps with the revised slice.
     - ``make check-flat-timing``, which reports the bank ports' paths on their own,
       and ``make check-clock-skew``

Next stepping review
--------------------

We reviewed the next stepping's saturating unsigned add (SATADD, opcode 10) from the
requirements' section on the functional ECO, the plan, the interface specification's
section "Next stepping: saturating add" with the base sections it refers to, and the
revision's RTL patch. The cases were worked cycle by cycle on the patched RTL. The
same-word, selection-cycle, enable and R12 cases also ran in a short directed simulation
of the patched slice outside the bench, in which every command and response matched
serial execution. That simulation was not kept in the project, and the bench's SATADD runs
now cover the same cases. Timing figures come from a timing run at SS on the routed base
slice (slice-signoff-4) with its extracted parasitics, and from the library's SS tables for
the added gates.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The four new flops (``s1_flags[10]``, ``s2_flags[10]``, ``comb_en[9]`` and
       ``f1_satadd``) join the chain of the flop beside them. The routed base slice has
       chains of 2,002, 2,002, 2,002 and 2,003 flops, and the neighbours of the first
       three lie on chain 1 and that of ``f1_satadd`` on chain 3. The chains become
       2,002, 2,005, 2,002 and 2,004 flops, and the scan check's rule that chain
       lengths differ by at most one fails.
     - moderate
     - The ECO script puts one new flop on each chain: ``s1_flags[10]`` on chain 1,
       ``s2_flags[10]`` on chain 0 (whose nearest flop is 14 um from ``s2_flags[9]``),
       ``comb_en[9]`` on chain 2 (8 um from ``comb_en[8]``) and ``f1_satadd`` on chain
       3. The chains then hold 2,003, 2,003, 2,003 and 2,004 flops.
     - floorplan and scan check (chain rules) and the scan shift simulation of every
       chain, both on the revision's routed slice

Each new flop belongs on the clock gate of the stage register beside it and can join
that gate's nearest leaf buffer. Clock slew at the new pins is checked by the revision's
sign-off.

================  =======================  ==============================  ==============
new flop          beside                   clock gate, enable              leaf in base
================  =======================  ==============================  ==============
``s1_flags[10]``  S1 register              ``u_match.u_s1_gate``, move     15 flops
``s2_flags[10]``  S2 register              ``u_match.u_s2_gate``, s2_load  10 flops
``f1_satadd``     ``f1_flags``             ``u_fanout.u_f1_gate``,         20 flops
                                           f0_valid
``comb_en[9]``    ``comb_en[8:0]``         none, synchronous set           24 flops
================  =======================  ==============================  ==============

The S1 flop must have the gate's enable, because a stalled request stays in S1 while the
ingress head changes, and an ungated flop would take the next request's flag. The S2 and
F1 flags are used only when their stage is valid, so they would work ungated, but the RTL
clocks them through the gates and the equivalence check pairs them that way.

Cases worked without a finding:

- Same-word loop. Back-to-back SATADDs to one lane take the previous result from
  ``last_value``, and later ones read the open-partial store. The saturation drives the
  adder's carry-out, gated by the flag, onto 32 OR inputs after the adder. From the SS
  tables that stage adds about 65 ps in SLVT cells, 80 ps in LVT and 105 ps in RVT,
  counting the gated driver and the OR in series after the latest sum bit, with 8 fF of
  wire on the 32-load net. On the routed base the paths through the adder have 123.0 ps of
  slack into the partial-value array, 125.1 ps into ``bank_cmd_data`` through the R10
  bypass, 173.5 ps into the store and at least 261 ps into ``last_value``. The min/max
  compare paths also have 123.0 ps and do not change. The added depth fits, with about 60
  ps left in SLVT and 20 ps in RVT. The routed revision (eco-slice-1) met setup at SS by
  +72.1 ps and hold at FF by +10.1 ps, and its clock and electrical checks passed, with
  the patch's cells left at the Vt that synthesis chose (178 SLVT cells in both steppings'
  slices).
- Selection cycle. A SATADD in S1 while the bank port selects the word's ADD entry misses
  in the CAM, which compares all four opcode bits. It allocates a new entry, and its
  command follows one cycle later. The reverse behaves the same. A SATADD that meets an
  open SATADD entry in its selection cycle combines, and the R10 bypass carries its
  operand (count 2, operand 0x21 in the simulation). With the record pool empty the
  request stalls holding nothing, the selection closes the entry, and the request
  allocates behind it once two records are free.
- Combining enable. ``comb_en[9]`` follows the port one cycle later like bits 0 to 8 and
  resets to one. With it clear, two SATADDs to one word gave two commands of count 1.
  Toggling it during six SATADDs to one word gave commands of 2 and 4 requests, as the
  cycle rule predicts, and every response stayed serial. In the routed top each slice's
  bit 9 is driven by its own configuration flop.
- Response ALU. The R12 case returns 0xFFFF_FFF0 and 0xFFFF_FFFF. A waiter whose prefix is
  itself 0xFFFF_FFFF receives 0xFFFF_FFFF for any *X*, which is serial because the sum of
  the operands before it is at least 2^32 - 1. Lane-first waiters receive their lane of
  *X*. In a command over both lanes (mask 11, count 6) each response carried *X* in its
  other lane. The response ALU's paths through the adder have 170.9 ps of slack into
  ``xrsp_data`` and take the same added depth with more margin.
- Cell budget. Each ALU instance needs about 37 cells: the carry-out, the flag added to
  the sum select, the gated driver and 32 ORs. The decode, ``combine_allowed``, the F1
  decode and the four flops add about 11, and ``comb_en[9]`` needs an input buffer, a set
  gate and two hold buffers as bit 8 has. That is about 90 cells before timing repair,
  against the limit of 300. They land in the combine ALU (x = 24 to 48 um, 65% cell use
  with 277 um2 of fillers and decaps), in the fan-out ALU (x = 144 to 167 um, 41%) and
  beside the ``cfg_comb_en[9]`` pin at x = 82 um. Each place has room for them without
  moving a placed cell.
- Opcode and status. The base stepping's decode is unchanged and still answers opcode 10
  with BAD_OPCODE and data zero. The revision answers 11 to 15 with BAD_OPCODE and a
  misaligned SATADD with MISALIGNED, as the simulation showed. The command carries opcode
  10 in ``op`` and up to 16 requests in ``count``, and needs no new field.

Speed grade review
------------------

The plan of the 900 MHz grade was reviewed against its budgets before the grade was built,
by reading the limits, the released runs' port paths and the plan's derivations.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Port delays scaled with the period would ease the specification. The bank response
       input at 534 ps (600 ps times 1.111 / 1.25) leaves 539 ps inside the block, where
       600 ps leaves 473 ps, because the port delays are spent in the SMs, the banks and
       the wires outside the block and do not shrink with its clock.
     - serious
     - The grade keeps the specification's picoseconds at every port (SM 550 / 500 ps,
       bank 600 / 450 ps, ``rst_n`` 550 ps).
     - port-budget items of the whole sign-off runs of ``acu_top_900`` and
       ``acu_top_eco_900``, and ``make check-flat-timing`` on the grade
   * - G2
     - With resized cells left out of the ECO's count of 300, the patch script could close
       the same-word loop by upsizing without bound, and in a routed row each upsized cell
       is wider and moves its neighbours.
     - serious
     - At this grade added, moved and resized cells count together against 300, and the
       base slice keeps at least 58.3 ps at SS on the loop, the patch's cost at 800 MHz.
     - frozen check and ``cells_changed`` goal of ``acu_slice_eco_900``, and the loop's
       slack in the record of ``acu_slice_900``
   * - G3
     - The slice's bank budgets scaled with the period would give the slice 4 ps that the
       top does not leave.
     - minor
     - The slice's bank budgets stay the top's plus the fixed 30 ps of the top's port
       buffer and wire (630 / 480 ps).
     - ``make check-flat-timing`` on the grade, which reports the bank ports' paths

Bench findings
--------------

A finding on the testbench, raised by a failing sign-off run rather than by a review of the
plan, is kept here in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The top bench's shared-word check takes it that no lane comes back to a value it held.
       The first exchange on a lane returns the bank's initial value, and the signed-min
       descent from 300 can land on it exactly: word 10000c9 lane 1 from 0x000000ad on the
       RTL (stimulus seed 5 in the sign-off's simulator), word 10000d9 lane 0 from 0x00000001
       on the 900 MHz tops' final netlists (gate simulation's start 2). Two requests then
       moved the lane on from one value, which the check refuses, so a correct design fails,
       and an order that the check cannot decide is never flagged as such.
     - serious
     - The lane's first request is placed as the chain's first link when its response came
       before any other request to the lane was accepted, and its value is checked against
       the bank's initial word. A lane that comes back to a value it held after that fails
       as one that the bench cannot order. The top bench in ``tb/`` holds the correction,
       with the directed run ``test=shared_collide``.
     - ``test=shared_collide`` in every top's sign-off; 100 seeds of ``test=shared`` at 1.25
       and 1.111 ns on both steppings, ``test=shared_return`` and the planted faults, run
       as patches at commit 38b0408 (``make check-shared-patch``, ``runs/shared-check-1.rst``).

Findings after freeze
---------------------

Three faults found after RTL freeze changed the slice's RTL or the constraints. F1 and F2
were taken into one new layout of every level (release 1.1), and F3 into the next (release
1.2).

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The oldest error response was sent only in a cycle without a record read. With one
       misaligned request in every three, each in a cycle whose register slot was free but
       in which a record was read, no error left, the error queue filled, and S1 stalled:
       the slice accepted 0.70 requests per cycle. While the fan-out worked off a backlog of
       bank responses, an error waited as long as the traffic lasted.
     - serious
     - An error takes every cycle whose register slot is free and in which a credit remains
       after the cycle's record read. Once the oldest error has waited 8 cycles, record reads
       give way to it as F3 states, so it is sent within 11 cycles of becoming the oldest
       when a credit is held (interface specification, Fan-out and responses). Both
       steppings' RTL and the slice model follow the rule.
     - Slice runs ``test=error_rate`` (at least 0.99 requests per cycle) and
       ``test=error_wait`` (the stated bound, with 3,000 cycles of traffic behind the
       error), both seen to fail on the RTL before the change.
   * - F2
     - ``scan_en`` was held by case analysis in both modes, so no mode timed its paths to the
       scan flops' SE pins and the clock gates' test enables, and the hand-off gave it no
       budget, against the 4.0 ns shift-mode budget of every port.
     - moderate
     - Shift mode leaves ``scan_en`` free and gives it the 4.0 ns budget. The flow buffers
       it at its port and repairs its hold on the routed database with the same budget.
     - The sign-off's shift-mode timing at both levels and the hand-off SDC check.
   * - F3
     - Once the oldest error had waited 8 cycles, no record was read until it was sent. An
       error whose wait ran out while records were read in the two cycles before left the
       register empty in two later cycles, so each such error cost three register cycles.
       After a backlog of bank responses, with one misaligned request in ten, the slice sent
       0.953 responses per cycle while records waited, and the backlog never drained.
     - serious
     - While the oldest error has waited 8 cycles, a record read gives way to it only when
       records were read in both cycles before, or when the slice holds a single response
       credit. The bound of F1 is unchanged. Both steppings' RTL and the slice model follow
       the rule.
     - Slice run ``test=error_backlog`` (at least 0.99 responses per cycle in the cycles in
       which a bank response waits, over 3,000 cycles or more), seen to fail on the RTL
       before the change, with ``error_rate`` and ``error_wait``; the bound's proof on both
       steppings (``make check-error-bound``).

