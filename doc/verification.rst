Verification
============

Both levels are verified against cycle-exact reference models (``tb/model``) written
from the interface specification before the RTL. Each testbench drives the RTL and the
model with the same inputs and compares every output in every cycle, data outputs
included, from the first cycle after reset has acted. A scoreboard checks every OK
response independently of the model against serial execution in slice arrival order,
and the other lane against the bank's old word. Where several SMs share a word at the
top, the arrival order is set inside the block, and the scoreboard instead rebuilds a
serial order from the responses (see Top bench). Bank and SM models obey the credit
protocol and flag any transfer sent without a credit.

The benches are built by Verilator as the sign-off command builds them, and each run
ends with ``BENCH PASS`` or ``BENCH FAIL``. ``make ci`` runs them with coverage and
mutants through ``signoff run --only lock,design,bench,coverage,mutants``.

Slice bench
-----------

.. list-table::
   :header-rows: 1
   :widths: 14 70 16

   * - run
     - purpose
     - review
   * - same_word
     - back-to-back requests to one word for each opcode, bank free and held; a match on the entry allocated the cycle before; mixed opcodes on one word; compare-and-swap between combining runs
     - R1
   * - lanes
     - exchange, add and min on both lanes of one word, back to back
     - R1, R5
   * - age_limit
     - age limits 0, 1, 2, 7 and 15; alternating words at limit 15 under bank back-pressure; 40 words held without a bank credit, then two words alternating, which must be accepted at one per cycle and drain
     - R7, S1
   * - errors
     - opcodes 10 to 15, misaligned addresses, both at once, errors inside combining runs, a full error queue
     - R12 (base)
   * - exhaust
     - every entry, the records, the error queue, bank and response credits; the free-record search walked through the whole map; matching adds held in S1 without a record in the cycle in which their entry closes by age
     - --
   * - head_credit
     - a bank credit returning in the cycle of the last combine into the head entry, with 1, 2, 3 and 10 waiters
     - R10
   * - latency
     - single requests, back-to-back words, 1 to 8 waiters per command
     - R2, R3
   * - reset
     - first access as soon as credits allow; resets of 2 cycles in mid-traffic
     - R6
   * - reset_random
     - random start state and inputs, then a 2-cycle reset
     - R6
   * - config
     - enables and age limits changed every 1 to 12 cycles under traffic
     - R8 (base)
   * - workload
     - sustained traffic with the sender always loaded
     - --
   * - random
     - random mix of all of the above
     - --
   * - error_rate
     - one request a cycle in groups of three on a new word each (two adds that combine, then a misaligned add), banks and credits answering at once; at least 0.99 requests accepted per cycle over 900
     - F1
   * - error_wait
     - all eight sources adding to two words at full rate while the bank holds its answers for 300 cycles, then one request with an error behind the backlog; its response must come within the specification's bound (11 cycles from becoming the error queue's oldest), with 3,000 cycles of traffic behind it
     - F1
   * - error_backlog
     - age limit 15, all eight sources adding to two words at full rate with one request in ten misaligned, the bank holding its answers for 300 cycles once; over the 4,000 cycles from 300 cycles after the hold, a response on ``xrsp`` in at least 0.99 of the cycles in which a bank response waits to be read, with at least 3,000 such cycles
     - F3

The last three runs are in the sign-off configurations as extra bench runs, since the design's
list of twelve is full. In the next stepping ``error_wait`` sends a misaligned OR, because
SATADD is no error there.

The slice bench prints ``request_latency_cycles`` (5), ``response_latency_cycles`` (4)
and ``accepts_per_cycle`` (1.000), measured on uncontended requests as the interface
specification defines them.

Waiter macro reads
~~~~~~~~~~~~~~~~~~

A read of a waiter macro whose data the fan-out does not use changes no output, but it
costs macro power, so the bench checks the read enables of both ``fakeregfile_128x64``
instances. The fan-out uses a record read in cycle *r* for the response that leaves in
cycle *r+3* (interface specification, Fan-out and responses). Every macro read must
therefore be followed by an OK response three cycles later, and at most one of the two
macros may be read in a cycle. Reads count from the cycle in which reset has acted, and
a reset cancels the responses still owed.

The sign-off's bench may not reach inside the design, so the check is a separate file
(``tb/acu_slice_macro_reads.sv``) that binds a monitor to the macro model and a checker
to the slice. ``make check-macro-reads`` runs the bench with it, once for each of the
twelve runs of the sign-off's bench group, and is part of ``make ci``. A run passes when
the bench passes, at least one read was counted and none failed.

The sign-off's faults group plants the slice's surviving mutant
(``tests/cases/macro_read_survivor.patch``) in a copy of the project and requires the check
to fail there. ``signoff run signoff/acu_slice.toml --only faults`` passed with the check
failing on the mutant (exit 2, ``macro_reads: FAIL``).

Stall in the selection cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request in S1 that matches the head entry in the cycle in which the bank port selects it,
but finds no free record, must not count as the entry's last combine (interface
specification, Entry lifetime). The command carries only the waiters that proceeded, and the
stalled request allocates a new entry later. With 256 records the pool can't run dry while
the head entry is open (see Not covered), so ``make check-stall-select`` builds the cycle on
a copy of the RTL and bench with ``tests/stall_select/small_pool.patch`` applied. The patch
sets ``RECORDS`` to 32, numbers the free-record search's results by its group size (the RTL
forms them as ``{group, index}``, which holds for 16 records a group only), and adds the
bench run ``stall_select``. The match and S1 logic, where the rule lives, are unchanged.

The run withholds bank responses, so that issued commands keep their waiters' records, and
fills the head entry until the pool is dry. A request to the head entry's word then stalls
in S1, and one bank credit is returned a swept number of cycles later. The cycle is found in
the reference model's state: S1 holds a request that matches the open head entry, no record
is free, and the bank port selects that entry. The design's own signals are counted beside
it as a cross-check. For each cycle the run computes the command from the scoreboard's
requests that proceeded, and checks that the command carries exactly those, that the
stalled request is the first waiter of a later command, and that its response is the
serial result. The sweep covers ADD, XOR on alternating lanes and XCHG across both lanes.
The bench's comparison with the model in every cycle stays on.

==========================================  ==================================  =======
sources                                     result                              verdict
==========================================  ==================================  =======
base, 32 records                            30 cycles built (27 closed by the   PASS
                                            selection, 3 also by age), 30
                                            commands and 30 responses checked
next stepping (``ci-stall-select-eco``),    the same 30 cycles                  PASS
32 records
base, 32 records, with                      command count 6 with 5 requests     FAIL
``tests/cases/stall_counts.patch``          proceeded, cycle 89
(the stalled match still loads S2)
base, ``tests/cases/full_pool.patch``       no such cycle built                 FAIL
(``RECORDS`` back at 256)
==========================================  ==================================  =======

Both passing runs are in ``make ci``. The two failing ones were run with
``STALL_SELECT_FAULTS`` naming the extra patch. Each run takes under a second of
simulation.

Error-response bound
~~~~~~~~~~~~~~~~~~~~

The bench runs show the error bound on chosen traffic. ``make check-error-bound`` proves it
for every input of ``acu_slice_fanout`` on both steppings, by k-induction in SymbiYosys
(``formal/error_bound.sby``, wrapper ``formal/acu_slice_fanout_bound.sv``). The inputs are
free except for what the interface guarantees:

- reset in the first cycle only, and ``scan_en`` low;
- at most one response credit a cycle, and never more credits than responses sent;
- a waiting error held stable until it is popped;
- at most 8 commands outstanding, and a bank response only for a command without one.

The wrapper records the cycle *h* in which the queue's oldest error became the oldest. It
asserts that the error is popped in every cycle from *h+10* on in which the fan-out holds a
credit, which is the specification's bound, and that no error is popped without a credit or
into a register slot that a record read two cycles before fills. The induction closes at 5
steps, and 40 are run. Cover runs reach a pop at *h+10* and a later pop after a wait for a
credit. Each stepping takes about a second, and the target is part of ``make ci``.

=============================================  ===========================================  =======
fan-out                                        result                                       verdict
=============================================  ===========================================  =======
both steppings, as released                    proved                                       PASS
read rule without the single-credit term       bound fails, counterexample 16 cycles from   FAIL
                                               reset (the read takes the credit that the
                                               error needs in its free slot)
rule of release 1.1 (every read stops)         proved (the rule keeps the bound but         PASS
                                               wastes register slots, see F3)
bound set to 9 cycles                          fails                                        FAIL
=============================================  ===========================================  =======

The last three rows were run on copies of the RTL or the wrapper, outside the project.

Top bench
---------

.. list-table::
   :header-rows: 1
   :widths: 14 70 16

   * - run
     - purpose
     - review
   * - workload
     - one request per SM per cycle, owners a rotating permutation, runs of 1 to 8 same-word requests; prints ``atomics_per_cycle`` (8.000)
     - R4
   * - uniform
     - each SM sends whenever it holds a credit, to a uniformly random owner and one of 6 words of its own, in a random lane, with opcodes ADD to XCHG and 5% compare-and-swap; banks answer 1 or 2 cycles after each command and return its credit in the next cycle, and SMs return each response credit in the cycle after the response; prints ``uniform_atomics_per_cycle`` (5.312)
     - R4
   * - hot_slice
     - every SM sends to one slice, private and shared words
     - --
   * - config
     - packets in mid-traffic, two and eight in one cycle
     - --
   * - reset
     - resets of 4 cycles in mid-traffic, first access at the first credit
     - R6
   * - reset_random
     - random start, then the reset run
     - R6
   * - errors
     - error requests to every slice, some under SM back-pressure
     - --
   * - backpressure
     - random bank and SM back-pressure, latencies, errors and packets
     - --
   * - records
     - every slice's 256 records in use under combining and held response credits, twice
     - --
   * - shared
     - every opcode on words that all eight SMs share, one word per opcode, with compare-and-swap requests passing through, in three rounds: free banks, slow banks at age limit 15, and slow banks with SM response credits returned slowly
     - --
   * - shared_collide
     - one lane per opcode class (signed min, signed max, or, xor, add) driven from its start value exactly onto the value that its first exchange returned, by several SMs at once, then moved on
     - V1

Shared words
~~~~~~~~~~~~

The order in which requests of several SMs reach a slice is set by the request
allocator, so the scoreboard does not predict it. After the run it rebuilds a serial
order from the responses alone, per slice, and checks that one exists that keeps each
SM's own order to that slice. The stimulus is chosen so that no lane ever comes back to
an earlier value:

==========================  ============================================================
opcode                      operands
==========================  ============================================================
add                         1 to 255, so the lane only grows
min and max, signed and     stepping towards the side that moves the lane, so that it
unsigned                    moves often, and across zero for the signed ones
and, or                     one random bit cleared or set
xor                         one bit each, 24 different bits on a lane
exchange                    all different, and different from the start value
compare-and-swap            a ladder of consecutive values, each request comparing with
                            one step and swapping in the next
==========================  ============================================================

SM 0 first sets every lane by exchange and waits until it is done. On the other words,
about one request in ten is a compare-and-swap with a compare value that the lane does
not take in these runs, so it closes the word's open entry and leaves the lane as it is.

Because values never repeat, the responses that returned one value of a lane form a
group, made of the requests that left the lane unchanged and at most one that moved it on.
Each lane is then a chain of groups, and a topological sort over these chains and the
SMs' send orders places every response exactly when a serial order exists. A response
that can't be placed, two requests that moved a lane on from the same value, a last value
that differs from the bank's word, or an other lane that matches none of the bank's old
words fails the run. Bank commands for shared words must carry an opcode that was sent
to the word, and compare-and-swap commands a count of 1 and one lane.

The check assumes that no lane comes back to a value it held, and enforces it from each
lane's first link on:

- A lane's first request is the first link of its chain when its response came before any
  other request to the lane was accepted. Its returned value must be the bank's initial word,
  and later requests form their groups apart from it, so they may bring the lane back to the
  initial value, which the first exchange of a signed-min lane can return and the descent from
  300 to -275 can reach. In the shared run every lane's first request is SM 0's exchange, sent
  alone before a wait.
- The check counts how often each lane took each value (the start value, or the first link's
  result, and every request's result that moved the lane). A value taken twice fails the run
  with "came back to ..., which it held before: the bench cannot order its responses", so such
  a run never passes.
- The stimulus keeps every lane from coming back after its first exchange, and the comment in
  ``test_shared`` gives the reason per opcode: add never wraps, min and max move one way, and
  and or only clear or set bits, each xor bit is toggled once, exchange operands are all
  different, and compare-and-swap climbs a ladder.
- ``shared_collide`` makes the collision with the initial value happen on purpose.

The correction was first kept as patches in ``tests/shared_check``, with a bench run
``shared_return`` that brings a lane back to a value it held, planted faults, and
``make check-shared-patch``, which ran 890 simulations on copies of both steppings at commit
``38b0408`` (``runs/shared-check-1.rst``): the corrected bench passed seeds 1 to 100 of the
shared run at both clocks where the bench before it passed 77, ``shared_return`` failed with
the message above, and every planted fault was caught. ``tb/`` now holds the correction, so
those patches and that target run at that commit only.

The runs hot_slice (add) and shared use this check. The figures are in
``runs/shared-check-1.rst``.

Results
-------

The figures below come from the whole sign-off runs of both levels of release 1.2, in a clean
checkout of commit ``49d1361`` (``runs/repair-2.rst``).

=========  ============  ====================  ========  =======================  =========
level      runs          coverage              mutants   mutants (control)        survivors
                                               (all)
=========  ============  ====================  ========  =======================  =========
acu_slice  12, 3 extra   100% (346 lines, 141  30 of 30  19 of 20                 1
                         branches)
acu_top    11            100% (570 lines, 207  30 of 30  20 of 20 (1 proved       0
                         branches)                       equivalent, replaced)
=========  ============  ====================  ========  =======================  =========

The slice's survivor is in ``acu_slice_fanout``, where ``~read_record[7]`` in the read
enable of the first waiter macro is stuck at 1. That macro is then read with every
record read, also when the record lies in the other macro. The fan-out uses the first
macro's read data only in the cycle after a read that the unmutated design makes, so no
output can change, and the sign-off's bench, which sees the ports alone, can't catch
it. The waiter macro read check (Slice bench) does. We made the survivor by hand in a
copy of the RTL under ``build/``, and also the read enable stuck at 1 outright, and ran
``make check-macro-reads`` on each.

======================================  ===========  ======================  =============
RTL                                     runs failed  failures, workload run  bench verdict
======================================  ===========  ======================  =============
``~read_record[7]`` stuck at 1          12 of 12     3,197                   BENCH PASS
read enable stuck at 1                  12 of 12     3,216                   BENCH PASS
unchanged                               0 of 12      0                       BENCH PASS
======================================  ===========  ======================  =============

The survivor fails first with both macros read in one cycle, and the enable stuck at 1
with a read in cycle 5 that no response followed. On the unchanged RTL the twelve runs
checked 16,640 cycles with a macro read. The mutant stays a survivor in the sign-off's
figures, because the check runs beside the sign-off's bench and not inside it.

Not covered
-----------

- The base stepping's error response for opcode 10 is tested here. The next stepping's
  runs (section Next stepping) cover its SATADD and the review items R8 and R12.
- Scan is not exercised by the benches. ``make check-scan-shift`` shifts a pattern
  through every chain of the netlists.
- The serial-order check on shared words covers stimulus whose lanes never come back to
  an earlier value, with one opcode per word besides the opening exchange and the passing
  compare-and-swap. The locked bench also fails when a lane reaches its initial value again
  (section Shared words). Shared words with mixed opcodes or repeating values rest on the
  model comparison.
- The waiter macro read check and the stall check run on the RTL beside the sign-off's
  bench, not in its bench, mutant or gate-level runs. The read check is also a sign-off
  fault (above).
- Gate-level runs of the benches are made by the whole sign-off run only.
- The pipeline model found that a request which matches the head entry but stalls for
  records in the entry's selection cycle must not count as its last combine. That cycle
  can't occur at the slice's sizes, so the sign-off's bench runs can't build it, and
  ``make check-stall-select`` builds it with a pool of 32 records (above). A hit stalls only when
  no record is free. While the head entry is open, every older entry has been issued, and
  at most 8 commands of at most 16 waiters are outstanding (128 records). The entries
  allocated since the head entry, at most 15 cycles earlier, hold at most 30 records, and
  at most 3 more are reserved by an entry in B2 or released in the cycle before and not
  yet usable. At least 95 of the 256 records are therefore free. An instrumented copy of
  the bench, not kept in the project, agreed: in none of the runs did S1 hold a request
  matching the open head entry with fewer than 208 records free.
- ``RECORDS`` in the package reads as a size setting, but the free-record search forms
  record numbers as ``{group, index}`` and record numbers are 8 bits wide with bit 7
  choosing the waiter macro, so the RTL is correct at 256 records only. The stall check's
  patch changes the numbering in its copy.

  The reachable form, a matching request that waits for a record in the cycle in which a
  younger entry closes by age, is built in the exhaust run. Response credits return one
  at a time into a dry pool, and a monitor of the reference model's state counts the
  cycles (19 in the run). The run fails when there are none, as it did in a scratch copy
  that returned no credit. The command and the later new entry are checked by the model
  comparison and the scoreboard.

Next stepping
-------------

The next stepping adds the saturating unsigned add (SATADD, opcode 10) to the slice. Its
bench is the base bench with ``eco/tb.patch`` applied, in the same copy under
``build/eco/src`` that carries the RTL patch (``make eco-sources``), so ``tb/`` still
describes the base stepping. The patched bench compares every port of the DUT with the
patched reference model in every cycle, as the base bench does, and adds checks of the
outcomes that the interface specification spells out for SATADD (section Next stepping:
saturating add).

``make ci`` runs the patched benches of both levels (``signoff run --only lock,design,bench``
on ``signoff/acu_slice_eco.toml`` and ``signoff/acu_top_eco.toml``). Their coverage and mutants
run in the revision's whole sign-off runs. A top task of the patch had to be renamed when the
base top bench gained a task of the same name for its shared-word check; the patch is kept
against the base bench as it stands.

Bench and model changes
~~~~~~~~~~~~~~~~~~~~~~~

- The slice model performs opcode 10 with status OK or MISALIGNED. Its partial value and
  its response ALU both saturate at 2^32 - 1, and combining of SATADD is enabled by
  ``cfg_comb_en[9]``. The top model is unchanged, since the top is the same in both
  steppings, and it takes the revision through its eight slice models.
- The bench package's lane step saturates for opcode 10. The scoreboard's serial execution
  and the bank model share it, so the bank stores ``min(old + operand, 2^32 - 1)`` in each
  lane of the mask.
- Error stimulus draws undefined opcodes from 11 up. Opcode 10 still appears with a
  misaligned address, which must give MISALIGNED.
- At the top, shared words may carry SATADD as well as ADD.

The patch changes the existing bench files in a few lines only: the package, the slice
model, one include line and one line of the test dispatch in each bench. The new runs
live in ``tb/acu_slice_satadd.svh`` and ``tb/acu_top_satadd.svh``, which the patch adds.

Slice runs
~~~~~~~~~~

The base runs already fill the twelve that a design description allows, so the SATADD
runs are an extra bench in the slice's sign-off configuration (``acu_slice_eco``). The
sign-off runs an extra bench in the coverage and mutants checks, where every run must pass
with no mutant in place, but not in the bench check.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - checks
   * - satadd
     - One SATADD per lane into an idle slice. The command has opcode 10, count 1, the
       lane's mask bit and zero in the other lane. The whole response, the bank's word,
       the request latency of 5 and the response latency of 4 are checked. A misaligned
       SATADD gets MISALIGNED and opcodes 11 to 15 get BAD_OPCODE, with no bank command.
   * - satadd_r12
     - X = 0xFFFF_FFF0, then SATADD 0x20 and 0x1, in each lane, with the bank free and
       held. There is one command of count 2 with operand 0x21, the responses are
       0xFFFF_FFF0 and 0xFFFF_FFFF, and the bank holds 0xFFFF_FFFF. With
       ``cfg_comb_en[9]`` clear there are two commands and the same responses.
   * - satadd_edge
     - One SATADD at the edge of each lane (a sum of exactly 2^32 - 1, one over, far over,
       zero operands, a lane already saturated), partials that saturate inside the entry
       or reach 2^32 - 1 exactly, a small X with a large prefix where only the response
       saturates, and both lanes in one entry with one of them saturating. Each case
       checks the responses, the word's command list, the operand and the bank's word.
   * - satadd_combine
     - Back-to-back runs of 40 with the bank held, at age limits 1, 4, 8 and 15, on lanes
       that never saturate, saturate midway and start saturated. Every command but the
       last combines the limit plus one. Random runs on three words follow, with the bank
       free and held. Last, long runs on 24 words with no response credit use up the
       records, and no request may be accepted while S1 stalls.
   * - satadd_meet
     - Every other opcode meets an open SATADD entry, and SATADD meets an open entry of
       every other opcode, each with the word's expected command list. Adds and SATADDs
       alternate near the top of a lane. A request reaches S1 in the selection cycle of its
       word's entry, for SATADD against every opcode in both directions, and for SATADD
       against SATADD with combining enabled and disabled.
   * - satadd_config
     - With ``cfg_comb_en[9]`` clear every SATADD command has count 1 and adds still
       combine. With bit 9 set again and the add's bit clear, SATADD combines and adds do
       not. Bit 9 is toggled every cycle and every four cycles during runs, and random
       enables and age limits run under mixed traffic.
   * - satadd_random
     - Random mix with SATADD the most common opcode and operands near 2^32 - 1, errors,
       bank and response back-pressure, random enables and age limits, and resets.

The selection-cycle sweep takes one bank command at ten offsets after the two requests.
The run counts the offsets at which the second request's S1 cycle (two cycles after
``xreq``) is the selection cycle of the first entry (two cycles before its command), and
fails if none did. Three of the ten offsets hit it for every pair.

Top runs
~~~~~~~~

The top's two runs are added to the design description's list, after the ten base runs.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - checks
   * - satadd_shared
     - All eight SMs send SATADD to shared words near the top of a lane, and to a shared
       word that large operands saturate midway, under bank back-pressure. ADD and SATADD
       are mixed on shared lanes that neither wrap nor saturate, and private SATADD runs go
       to every slice. A packet then clears bit 9, and no SATADD command may combine while
       adds still must. A packet that sets it again, and a reset after a packet that
       clears it, must each let SATADD combine.
   * - satadd_mix
     - Random bank and SM back-pressure, runs of every opcode with SATADD the most common,
       errors, packets with random enables, and SATADD to shared counters from every SM.

The shared counters are checked independently of the model. The responses on a shared
lane must form one chain of old values from the lane's start, each link being its
request's own step, until the lane reaches 2^32 - 1. Every SATADD after that returns
2^32 - 1, so those responses are counted and held only to their senders' order against
the chain. The chain keeps each SM's order, the other lane of each response must match a
word the bank returned, and the chain must end at the bank's final value. A run fails if
its counters were not seen both below and at 2^32 - 1. In the revised top's whole sign-off run
at commit ``b8686e3`` (``runs/clean-rebuild-1.rst``) satadd_shared had 731 responses on chains
and 469 after saturation, and satadd_mix 139 and 101.

Results
~~~~~~~

The figures below come from the whole sign-off runs of release 1.2, in a clean checkout of
commit ``49d1361`` (``runs/repair-2.rst``).

=============  ===================  ====================  =====================  ======================  =========
level          runs                 coverage              mutants (all)          mutants (control)       survivors
=============  ===================  ====================  =====================  ======================  =========
acu_slice_eco  12 base, 10 extra    100% (350 lines,      30 of 30               19 of 20                1
                                    143 branches)
acu_top_eco    10 base, 2 SATADD,   100% (574 lines,      30 of 30               20 of 20 (1 proved      0
               1 extra              209 branches)                                equivalent, replaced)
=============  ===================  ====================  =====================  ======================  =========

Every base run passes on the revision, and the figures of the base runs meet the locked
goals.

.. list-table::
   :header-rows: 1
   :widths: 40 20 14 26

   * - figure
     - goal
     - revision
     - run
   * - bench_request_latency_cycles
     - at most 6
     - 5
     - acu_slice_eco, repair-2
   * - bench_response_latency_cycles
     - at most 5
     - 4
     - acu_slice_eco, repair-2
   * - bench_accepts_per_cycle
     - at least 0.99
     - 1.000
     - acu_slice_eco, repair-2
   * - bench_atomics_per_cycle
     - at least 7.9
     - 8.000
     - acu_top_eco, repair-2
   * - bench_uniform_atomics_per_cycle
     - recorded
     - 5.312
     - acu_top_eco, repair-2

The slice's survivor is the one that the base stepping lists, the read enable of the first
waiter macro in ``acu_slice_fanout`` stuck on (``~read_record[7]`` stuck at 1). It adds a
read whose data no output uses.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each new check was seen to fail once on a bad input. The model took the RTL's place in a
scratch build, with a fault in that copy alone, in the copy and the reference model, or
also in the bench's lane step, so that the model comparison, the scoreboard and the new
explicit checks could each be the first to see it. The bench was kept running after its
first error, so that every check that fired printed.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - fault
     - run
     - checks that fired
   * - response ALU wraps for SATADD, in the DUT alone
     - satadd_r12
     - model comparison on ``xrsp_data``, and the scoreboard ("lane value 00000010, serial
       result ffffffff")
   * - response ALU and bank wrap, in the DUT, the model and the lane step
     - satadd_r12
     - R12 response 0x0000_0010 against 0xFFFF_FFFF, and bank word 0x11 against 0xFFFF_FFFF
   * - partial wraps, in the DUT and the model
     - satadd_edge
     - scoreboard operand, command operand 0x5 against 0xFFFF_FFFF, responses and bank word
   * - bank wraps SATADD
     - satadd_edge
     - bank word, in every case over the top
   * - SATADD combines into an open ADD entry
     - satadd_meet
     - scoreboard opcode check, and command list [ADD/5] against [ADD/2 SATADD/2 ADD/1]
   * - no combine into an entry in its selection cycle
     - satadd_meet
     - command list [SATADD/1 SATADD/1] against [SATADD/2] at the offsets that hit
   * - sweep cut to offsets 5 to 9, in the bench
     - satadd_meet
     - "no offset put the second request in S1 in the selection cycle", for every pair
   * - SATADD enabled by bit 0
     - satadd_config
     - SATADD count 8 with bit 9 clear, and no SATADD combine with bit 9 set again
   * - ADD enabled by bit 9
     - satadd_config
     - no add combine with only bit 9 clear, and add count 8 with its own bit clear
   * - SATADD never combines
     - satadd_combine, satadd_r12
     - run counts against the age limit, and the R12 command list and operand (0x20
       against 0x21)
   * - SATADD needs no free record, in the DUT and the model
     - satadd_combine
     - "every SATADD request was accepted with the records in use"
   * - record window opened 5 cycles after the runs instead of 500, in the bench
     - satadd_combine
     - "SATADD requests accepted while no record was free"
   * - misaligned SATADD performed
     - satadd
     - scoreboard status, MISALIGNED response, and bank commands for requests with errors
   * - bank command one cycle late
     - satadd
     - model comparison, and "command 6 cycles after the request, the specification gives
       5"
   * - response one cycle late
     - satadd
     - model comparison, and "response 5 cycles after the bank response, the
       specification gives 4"
   * - SATADD answered BAD_OPCODE as in the base stepping
     - satadd
     - scoreboard status, command list, response, bank word, and "1 requests, 0 commands,
       0 bank responses and 1 responses seen"
   * - response ALU wraps, in the DUT and the model, at the top
     - satadd_shared, satadd_mix
     - scoreboard on private words, and the shared counters ("two requests ... returned",
       "responses ... are off their serial chain")
   * - shared counters kept far from the top, in the bench
     - satadd_shared
     - "the shared counters were not seen both below and at 2^32 - 1"
   * - SATADD enabled by bit 0, at the top
     - satadd_shared
     - SATADD commands combining with bit 9 clear, and 48 SATADD commands for 96 requests
   * - SATADD never combines, at the top
     - satadd_shared
     - no SATADD combine after the packet, nor after the reset
   * - ADD enabled by bit 9, at the top
     - satadd_shared
     - no add combine with only bit 9 clear

On the base stepping's RTL the patched bench fails its errors, exhaust, config and random
runs, because it expects opcode 10 to be performed, and a misaligned one to be answered
MISALIGNED rather than BAD_OPCODE (``build/so_bench_slice_eco_baseline``, bench check only,
with the first version of the patch).

Not covered
~~~~~~~~~~~

- The slice's SATADD runs are outside the bench check, which runs the design
  description's list alone. They pass in the coverage and mutants runs above.
- Both levels reach the mutant bars with the design's own bench alone, and few drawn
  mutants lie in the SATADD logic. Of the 50 mutants of the slice's draw, one does
  (``op_satadd`` stuck at 1 in the response ALU), and a base run is the first to catch it.
  A second draw (``--seed 2``, ``build/so_mutants_slice_eco_seed2``) also caught 30 of 30
  and 19 of 20, with the same read enable as its survivor. We also ran the seven SATADD
  runs alone on the sign-off's mutated build of the extra bench, one mutant at a time (that
  run was not kept in the project). They catch 48 of the 50 mutants of the first draw and 49 of the second. They miss the
  read-enable survivor and, in the first draw, a constant of the record pool's free-record
  search, which the base exhaust run catches.
- Scan is not part of these runs. The clean checkout had no locked limits beside it, so the
  lock check of its whole runs was not applicable; CI's bench runs compare the limits.
- At the top, a SATADD that returned 2^32 - 1 on a shared counter is held only to its
  sender's order against the chain, because the order among such responses cannot be
  rebuilt from their data.
- The stall in the head entry's selection cycle is built on the revision's sources by
  ``ci-stall-select-eco`` with a pool of 32 records, as at the base stepping.


Protocol models
---------------

``make model`` runs two Murphi models of the combining protocol outside CI, described
in ``model/README.rst``.
