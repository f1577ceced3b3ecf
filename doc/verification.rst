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
     - uniform random owners; prints ``uniform_atomics_per_cycle`` (5.312)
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

The runs hot_slice (add) and shared use this check. It was seen to fail on bad inputs in
a scratch copy of the scoreboard: one response's lane value raised by 1, and the lane
values of two responses from one SM to one lane swapped, each for all ten opcodes. All
twenty runs ended in ``BENCH FAIL``, and the unchanged bench passes.

Results
-------

The figures below come from ``signoff run --only lock,design,bench,coverage,mutants`` on
each level, with the benches of commit ``56f32af`` (the top's have not changed since
``ef39430``, where it was run).

=========  =====  ========  =====================  =====================  =========
level      runs   coverage  mutants (all)          mutants (control)      survivors
=========  =====  ========  =====================  =====================  =========
acu_slice  12     100%      30 of 30               19 of 20               1
acu_top    10     100%      30 of 30               20 of 20               0
=========  =====  ========  =====================  =====================  =========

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

- The ECO revision's opcode and its combining rule (R8, R12) need the revision's bench,
  which is not written yet. The base stepping's error response for it is tested.
- Scan is not exercised by the benches. ``make check-scan-shift`` shifts a pattern
  through every chain of the netlists.
- The serial-order check on shared words covers stimulus whose lanes never come back to
  an earlier value, with one opcode per word besides the opening exchange and the passing
  compare-and-swap. Shared words with mixed opcodes or repeating values rest on the model
  comparison.
- The waiter macro read check runs in ``make check-macro-reads`` on the RTL, not in the
  sign-off's bench, mutant or gate-level runs.
- Gate-level runs of the benches are made by the whole sign-off run only.
- The pipeline model found that a request which matches the head entry but stalls for
  records in the entry's selection cycle must not count as its last combine. That cycle
  can't occur at the slice's sizes, so no bench run can build it. A hit stalls only when
  no record is free. While the head entry is open, every older entry has been issued, and
  at most 8 commands of at most 16 waiters are outstanding (128 records). The entries
  allocated since the head entry, at most 15 cycles earlier, hold at most 30 records, and
  at most 3 more are reserved by an entry in B2 or released in the cycle before and not
  yet usable. At least 95 of the 256 records are therefore free. An instrumented copy of
  the bench agreed: in none of the runs did S1 hold a request matching the open head
  entry with fewer than 208 records free. The rule rests on the pipeline model, whose
  smaller pool reaches the cycle, and on the RTL, which takes S2's result only from a
  request that proceeded.

  The reachable form, a matching request that waits for a record in the cycle in which a
  younger entry closes by age, is built in the exhaust run. Response credits return one
  at a time into a dry pool, and a monitor of the reference model's state counts the
  cycles (19 in the run). The run fails when there are none, as it did in a scratch copy
  that returned no credit. The command and the later new entry are checked by the model
  comparison and the scoreboard.

Protocol models
---------------

``make model`` runs two Murphi models of the combining protocol outside CI, described
in ``model/README.rst``.
