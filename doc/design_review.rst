Design review
=============

The architecture plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A second review
of the plan followed, again by reading only. Each finding below has its failing case,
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
     - ECO revision bench (not built yet)
   * - R9
     - Two waiter macros on one side, both facing the logic, leave the outer one's
       pins facing the inner one's back.
     - moderate
     - The waiter macros face each other across the waiter-list channel, the
       partial-value array faces the CAM and ALU, and 12 um of rows stay beside
       each macro.
     - floorplan rule script; slice global-route congestion map (not run yet)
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
     - ECO revision bench (not built yet)

Raised and not changed
~~~~~~~~~~~~~~~~~~~~~~

- The cell ceilings (46,000 for a slice and 32,000 for the top) are twice the
  estimates. They are ceilings, and the estimates stay in the specification.
- The strip comes out near 5.3:1 against about 6:1. The crossbars' track count sets
  the spine height, and the resulting ratio is given in the plan.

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
       below the top's at SS, the skew across the hierarchy is 38.1 ps at SS and
       40.6 ps at FF, and the flat run meets hold at FF on the bank inputs by 9.6 ps
       and the bank outputs by 45.9 ps.
     - ``make check-flat-timing``, which reports the bank ports' paths on their own,
       and ``make check-clock-skew``
