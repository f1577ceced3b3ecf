Fredonia-ACU interface specification
====================================

Fredonia-ACU merges remote atomics to the same 64-bit word before they reach the
shared-memory bank of the owning SM. Every requester still receives the value that a
serial execution in slice arrival order would have returned for its own 32-bit lane.
This document gives everything that is visible at the ports of ``acu_top`` and
``acu_slice``: signals, field layouts, operations, credits, reset, and the cycle in
which every output changes. The testbenches and the reference model are written from
it, so it is exact wherever the ports can tell a difference.

Conventions
-----------

- All ports are synchronous to ``clk_core``. Cycle *n* is the clock period that ends
  with rising edge *n+1*. A signal "in cycle *n*" is sampled at the end of cycle *n*,
  and a register "loaded at the end of cycle *n*" drives its new value in cycle *n+1*.
- Every output of both levels is driven straight from a register.
- A data output holds the payload of its last transfer while its valid is low, and is
  zero after reset until the first transfer. Benches compare it in every cycle.
- Data inputs (``sm<i>_req_data`` and ``bank<i>_rsp_data``, and ``xreq_data`` and
  ``bank_rsp_data`` at the slice) are ignored while their valid is low.
- Bit fields are written ``[msb:lsb]`` of the port's data vector.

Ports of acu_top
----------------

Ports for SM *i* (0 to 7) repeat for each SM. Widths are in bits.

================================  =====  ====  ==========================================
port                              dir    bits  function
================================  =====  ====  ==========================================
clk_core                          in     1     core clock, 1.25 ns; scan shift clock in shift mode
rst_n                             in     1     synchronous reset, active low
sm<i>_req_valid                   in     1     request transfer from SM *i*
sm<i>_req_data                    in     112   SM request, see `SM request`_
sm<i>_req_credit                  out    1     one request buffer slot freed
sm<i>_rsp_valid                   out    1     response transfer to SM *i*
sm<i>_rsp_data                    out    80    SM response, see `Responses`_
sm<i>_rsp_credit                  in     1     one SM response buffer slot freed
bank<i>_cmd_valid                 out    1     command to the bank of SM *i*
bank<i>_cmd_data                  out    112   bank command, see `Bank command`_
bank<i>_cmd_credit                in     1     one bank command buffer slot freed
bank<i>_rsp_valid                 in     1     bank response, in command order
bank<i>_rsp_data                  in     64    old value of the word
scan_en                           in     1     scan shift enable, 0 in functional mode
scan_in                           in     36    chain inputs; [4i+3:4i] slice *i*, [35:32] top
scan_out                          out    36    chain outputs, same order
================================  =====  ====  ==========================================

Ports of acu_slice
------------------

The slice serves the SM whose number equals its instance number (``u_slice0`` to
``u_slice7``). Its spine side faces the crossbars and its SM side faces the bank.

================  =====  ====  ====================================================
port              dir    bits  function
================  =====  ====  ====================================================
clk_core          in     1     core clock
rst_n             in     1     synchronous reset, active low, from the top's pipeline
xreq_valid        in     1     request from the request crossbar
xreq_data         in     112   slice request, see `SM request`_
xreq_credit       out    1     one ingress buffer slot freed
xrsp_valid        out    1     response to the response crossbar
xrsp_data         out    83    slice response, see `Responses`_
xrsp_credit       in     1     one response source buffer slot freed
cfg_comb_en       in     10    combining enables, see `Configuration`_
cfg_age_limit     in     4     entry age limit in cycles, 0 to 15
bank_cmd_valid    out    1     bank command
bank_cmd_data     out    112   bank command, see `Bank command`_
bank_cmd_credit   in     1     one bank command buffer slot freed
bank_rsp_valid    in     1     bank response
bank_rsp_data     in     64    old value of the word
scan_en           in     1     scan shift enable
scan_in           in     4     chain inputs
scan_out          out    4     chain outputs
================  =====  ====  ====================================================

Field layouts
-------------

SM request
~~~~~~~~~~

The slice request (``xreq_data``) has the same layout. The top replaces the owner with
the number of the SM port that the request entered on.

=========  ====  ===============================================================
bits       name  meaning
=========  ====  ===============================================================
[111:109]  sm    at an SM port the owner SM (selects the slice); at a slice the source SM
[108:96]   tag   requester's tag, returned unread in the response, so tags need not
                 be unique
[95:92]    op    opcode, see `Operations`_
[91:64]    addr  byte address in the owner's shared memory
[63:0]     opnd  operand
=========  ====  ===============================================================

The word address is ``addr[27:3]`` and ``addr[2]`` selects the 32-bit lane (0 is
``[31:0]`` of the word). A request whose ``addr[1:0]`` is not zero is answered
MISALIGNED like any other request with an error. Every operation except
compare-and-swap takes its operand from ``opnd[31:0]`` and ignores ``opnd[63:32]``.
Compare-and-swap compares with ``opnd[31:0]`` and stores ``opnd[63:32]``.

Responses
~~~~~~~~~

=========  ======  ===================================================================
bits       name    meaning
=========  ======  ===================================================================
[82:80]    dest    slice response only: the SM that receives it (the request's source)
[79:67]    tag     the request's tag
[66:64]    status  see the status table
[63:0]     data    result, see `Operations`_
=========  ======  ===================================================================

The SM response (``sm<i>_rsp_data``) is bits [79:0] of the slice response.

======  =============  ==============================================================
status  name           cause
======  =============  ==============================================================
0       OK             the operation was performed
1       BAD_OPCODE     opcode 10 to 15 (10 is reserved for the next stepping)
2       MISALIGNED     ``addr[1:0]`` is not zero and the opcode is defined
======  =============  ==============================================================

Status values 3 to 7 are never sent. An error response has data zero and never
reaches the bank. BAD_OPCODE takes precedence over MISALIGNED.

Bank command
~~~~~~~~~~~~

=========  =====  ====================================================================
bits       name   meaning
=========  =====  ====================================================================
[111:108]  op     opcode of every request in the command
[107:106]  mask   lanes operated on; bit 0 is lane 0
[105:81]   word   word address
[80:76]    count  number of requests combined into the command, 1 to 16
[75:64]    seq    commands issued by the slice since reset, modulo 4096, starting at 0
[63:0]     opnd   lane 1 operand in [63:32], lane 0 operand in [31:0]
=========  =====  ====================================================================

An entry is open for at most 15 cycles and takes at most one request a cycle, so a
command combines at most 16 requests. A lane whose mask bit is clear carries zero. A
compare-and-swap command has one mask bit set and carries the request's whole operand
(compare in [31:0], swap in [63:32]).

The bank reads the word *X*, and for each lane in the mask writes the lane's result:
``X op operand`` for add (wrapping), signed and unsigned minimum and maximum, and, or
and xor; the operand itself for exchange; and for compare-and-swap the swap value if
the lane equals the compare value, otherwise the lane unchanged. It returns the whole
old word *X* on ``bank_rsp_data``, one response per command, in command order, at
least one cycle after the command. The bank's own depth and latency are its own.

Operations
----------

=====  ======  =========================================  ==========
op     name    lane result stored by the bank             combines
=====  ======  =========================================  ==========
0      ADD     old + operand, modulo 2^32                 yes
1      SMIN    signed minimum                             yes
2      SMAX    signed maximum                             yes
3      UMIN    unsigned minimum                           yes
4      UMAX    unsigned maximum                           yes
5      AND     bitwise and                                yes
6      OR      bitwise or                                 yes
7      XOR     bitwise xor                                yes
8      XCHG    operand                                    yes
9      CAS     swap if old equals compare                 never
10     SATADD  reserved, answered with BAD_OPCODE         no
11-14  --      undefined, answered with BAD_OPCODE        no
15     CONFIG  configuration packet, consumed by the top  no
=====  ======  =========================================  ==========

A response with status OK carries in the requester's lane the value that the lane held
just before the request in serial execution, in slice arrival order. Its other lane
carries that lane's value before the whole bank command (the bank's *X*), which is not
a serial result. For compare-and-swap both lanes carry *X*.

.. _Combining:

Combining
---------

An entry stands for one bank command: one word, one opcode, and a valid bit and a
partial value for each lane. A request combines into an entry only when all hold:

- the entry has the request's word and opcode, and is open (`Entry lifetime`_);
- combining is enabled for the opcode in the cycle of the match;
- the opcode is not CAS.

Otherwise a request without an error allocates a new entry, which closes any open
entry of the same word. At most one entry per word is open. The bank therefore sees
each word's operations in slice arrival order.

The first request of a lane sets the lane's partial value to its operand and sets the
lane's valid bit. Every later request of the lane replaces the partial with
``partial op operand`` (for XCHG with its operand) and remembers the partial from
before its own operand, its prefix. When the bank returns *X*, the first request of a
lane receives its lane of *X*, and every later one receives ``X op prefix`` (for XCHG
the prefix itself). These are the serial results, since add wraps and the other
operations are associative.

Configuration
-------------

A request with opcode 15 at an SM port is a configuration packet. The top consumes it,
returns its credit and sends no response. Only its operand is read.

=========  ===========  ==============================================================
opnd bits  field        meaning
=========  ===========  ==============================================================
[9:0]      comb_en      bit *k* enables combining for opcode *k* (0 to 8); bit 9 is the
                        saturating add of the next stepping and is not read by this one
[19:16]    age_limit    cycles that an entry stays open, 0 to 15
others     --           ignored
=========  ===========  ==============================================================

Reset sets ``comb_en`` to all ones and ``age_limit`` to 8. Packets that enter in the
same cycle are applied in port order, so the one on the highest-numbered port is in
force afterwards. The top broadcasts the configuration to every slice on
``cfg_comb_en`` and ``cfg_age_limit``. The configuration changes which requests
combine and when entries close, and through that the other lane of a response (see
`Operations`_), but never the requester's own lane.

Credits
-------

A sender holds one credit per free slot of the receiver's buffer and may send one
transfer per cycle while it holds a credit. A credit pulse in cycle *k* can be spent
from cycle *k+1* by a sender outside the block. Inside the block the slice uses its
bank and response credits from cycle *k+1*, and the top's allocators use theirs from
cycle *k+2*. The receiver returns one credit per freed
slot with a one-cycle pulse. A receiver whose slots free faster than one per cycle
keeps a count and returns one credit per cycle.

=====================  ========================  =====  ===================================
buffer                 credits held by           depth  after reset
=====================  ========================  =====  ===================================
SM request (top)       SM                        8      top returns 8 credits, see `Reset`_
SM response (in SM)    top                       8      top loads 8 at reset
bank command (bank)    slice                     4      slice loads 4 at reset
bank response (slice)  none, see below           8      --
slice ingress          top's allocator, or tb    8      slice returns 8 credits
response source (top)  slice                     8      slice loads 8 at reset
=====================  ========================  =====  ===================================

The bank response has no credit. A slice has at most 8 commands outstanding, a command
counting from its selection until its last waiter has been read, so its bank response
buffer always has room.

These depths carry one request and one response per slice and cycle only while the
banks and SMs answer in time. With every SM sending a request in every cycle, to a
permutation of the slices and to distinct words, the cluster performs 8 atomics per
cycle when every bank, for a command in cycle *c*, returns its credit in cycle *c+1*
and its response by cycle *c+4*, and every SM returns the credit of a response in
cycle *r* by cycle *r+3*. Each cycle later than these lowers the rate.

Reset
-----

``rst_n`` passes through the same number of registers to every flip-flop of the block.
In ``acu_top`` that is three stages: two in the top, whose output drives every slice's
``rst_n``, and one more in each slice and in each column of the top. A flip-flop of the
top is therefore in reset in cycle *n* when ``rst_n`` was low in cycle *n-3*, and a
flip-flop of a slice tested alone when its ``rst_n`` was low in cycle *n-1*.

Reset clears every valid bit, entry, record, queue, pointer, counter and request in
flight, without a response. It loads the credit counters of outside buffers, sets the
configuration to its reset values, sets the command sequence number to zero and clears
the data outputs. Array contents are not reset.

The banks' memory is outside the block and is not changed by its reset.

Minimum assertion. ``rst_n`` must be low for at least 4 consecutive cycles at
``acu_top`` and 2 at ``acu_slice``. The SMs and banks are reset with ``rst_n``. The
minimum covers the reset pipeline, so that the SMs and banks are still in reset in the
last cycle in which the block can send them a transfer from before its reset, and the
block has been reset once before they leave it. After a scan shift the state of the
block is arbitrary, and ``rst_n`` must be low for the minimum before any transfer.

First credits. If ``rst_n`` is high in cycle 0 after a reset, ``sm<i>_req_credit`` is
high in cycles 4 to 11, one credit per cycle for the 8 slots. A slice tested alone
pulses ``xreq_credit`` in cycles 2 to 9. Nothing else leaves the block until requests
arrive. No port can be sent a transfer while the logic behind it is in reset, because
the senders hold no credits. The earliest request after a reset is therefore sent in
the cycle after the first credit pulse (cycle 3 at a slice, cycle 5 at the top).

Slice timing
------------

The slice pipeline is S0 (ingress), S1 (match and allocate), S2 (combine); the bank
port B1 (select) and B2 (command register); and the fan-out F0 to F3.

Ingress
~~~~~~~

A request in cycle *t* is written into the ingress buffer at the end of cycle *t*. In
each cycle the oldest buffered request (S0) moves to S1 if S1 is empty or S1's request
proceeds in that cycle. The move frees a slot, and ``xreq_credit`` pulses in the next
cycle unless earlier credits are still waiting.

S1 and its stalls
~~~~~~~~~~~~~~~~~

In its cycle in S1 a request is classified and takes its resources, all at the end of
the cycle. Configuration in force in a cycle is the value that was on the slice's
``cfg_*`` ports in the cycle before.

========================  ======================================  =========================
class                     condition                               needs
========================  ======================================  =========================
error                     status would not be OK                  one error queue slot
hit                       `Combining`_ allows it                  one free record
new entry                 any other request, CAS included         one free entry and two
                                                                  free records
========================  ======================================  =========================

If the request's needs can't be met it stays in S1 and is classified again in the next
cycle, holding nothing. These are the only stalls. Resources become usable as follows.

- An entry or record released at the end of cycle *m* can be taken by S1 from cycle
  *m+2*.
- An error queue slot counts as free in cycle *n* when the queue holds fewer than 4
  errors at the start of cycle *n*.

The slice has 64 entries (``ENTRIES``, implementation plan, section Sizes) and 256
records. At most 15 entries are open at once, because an entry is open for at most 15
cycles after its allocation and at most one entry is allocated per cycle. Every waiter
takes one record, and every entry holds one record reserved for its next waiter.

Entry lifetime
~~~~~~~~~~~~~~

An entry allocated in cycle *a* with age limit *L* in force in cycle *a* is open from
cycle *a+1*, unless *L* is 0 or it is a CAS entry, which never open. It closes at the
end of the first of these cycles:

- the first cycle *c > a* with ``c - a >= L``, *L* being the limit in force in cycle *c*;
- a cycle in which S1 allocates a new entry for the same word;
- the cycle in which the bank port selects it.

A request in S1 in the cycle in which its entry closes still combines into it if it
proceeds in that cycle, and the command then carries its operand. A request that
matches but stalls in that cycle does not, and allocates a new entry when it proceeds.

Bank port
~~~~~~~~~

Entries are issued in allocation order. The bank port selects the oldest entry not yet
issued in cycle *n* (B1) when all hold in cycle *n*:

- the entry was allocated in cycle *n-1* or earlier;
- the bank credit count is above zero (a credit pulse in cycle *n-1* counts);
- fewer than 8 commands are outstanding (one completed in cycle *n-1* counts).

The command is driven on ``bank_cmd_data`` in cycle *n+2*, with the entry's final
partial values, mask and count. The entry and its reserved record are released at the
end of cycle *n+1*. A request that combines into the entry in cycle *n* still takes a
record of its own. The slice's bank request latency is therefore 5
cycles: a request at ``xreq`` in cycle *t* without contention is in S1 in *t+2*, its
entry is selected in *t+3* and the command leaves in *t+5*. A request is without
contention when the ingress buffer, S1 and the issue queue ahead of it are empty and a
bank credit and an outstanding slot are free when its entry could be selected.

Fan-out and responses
~~~~~~~~~~~~~~~~~~~~~

A bank response in cycle *t* is written into the bank response buffer at the end of
*t*. The fan-out reads the waiter records of the oldest outstanding command in arrival
order, one a cycle, from cycle *t+1*. The response for a record read in cycle *r*
leaves on ``xrsp`` in cycle *r+3*. The first waiter's response therefore leaves in
cycle *t+4*, and the following waiters in the cycles after it. That holds without
contention, when the fan-out has read the last record of every earlier command by
cycle *t*, no error is queued and a response credit is held.

A record read takes one response credit in its cycle, and waits while the slice holds
no credit. An ``xrsp_credit`` pulse in cycle *k* can be used from cycle *k+1*. Records of the next command follow in the next cycle once its bank response
is buffered. A command completes in the cycle in which its last record is read, which
releases its records (each in the cycle it is read) and its outstanding slot.

Error responses wait in a queue of 4. An error that proceeds from S1 in cycle *n* is in
the queue from cycle *n+1* and can leave in cycle *n+2* at the earliest. The queue's
oldest error is sent in cycle *k+1* when, in cycle *k*, no record read in cycle *k-2*
occupies the response register and a response credit remains after cycle *k*'s record
read, if there is one. It leaves the queue at the end of cycle *k*, so its slot counts as
free from cycle *k+1*. While the oldest error became the oldest in cycle *k-8* or
earlier, no record is read in cycle *k* if records were read in both cycles *k-1* and
*k-2*, or if the slice holds a single response credit in cycle *k*. Other record reads go
ahead while the error waits. An error that becomes the oldest in cycle *h* (the first
cycle in which it is the queue's oldest) is therefore sent in cycle *h+11* at the
latest when a response credit is held in cycle *h+10*, and otherwise in the cycle after
the first one from *h+10* on in which a credit is held. The bound does not depend on
other traffic, and without errors records are read as above.

Top timing
----------

Request crossbar
~~~~~~~~~~~~~~~~

A request at ``sm<s>_req`` in cycle *t* is registered at the end of *t*, and in cycle
*t+1* it is written into SM *s*'s source buffer, in the queue for its owner *d*, and the
allocator's count for (*s*, *d*) is incremented. The allocator matches sources to slices
once per cycle, from cycle *t+2* on, with one iteration of round-robin grant and accept
(iSLIP):

1. Source *s* requests slice *d* when its count for *d* is above zero and the allocator
   holds a credit for slice *d*.
2. Each requested slice grants the first requesting source at or after its grant
   pointer, in increasing order modulo 8.
3. Each granted source accepts the first granting slice at or after its accept pointer.
4. For each accepted pair the slice's grant pointer moves to *s+1*, the source's accept
   pointer to *d+1*, and the count and credit each drop by one. Reset sets every pointer
   to 0.

A pair matched in cycle *m* leaves the source buffer in cycle *m+1*, which frees its
slot, and reaches ``xreq`` of slice *d* in cycle *m+3* with the source field set to *s*.
A slice's credit pulse in cycle *k* can be used by the allocator in cycle *k+2*. The
order of requests is kept for each pair of SM and slice.

A configuration packet at ``sm<s>_req`` in cycle *t* frees its slot in cycle *t+1*,
appears on every slice's ``cfg_*`` ports in cycle *t+3* and is in force in the slices
from cycle *t+4*.

The top's credit return to SM *s* pulses ``sm<s>_req_credit`` in the cycle after a slot
frees, one credit per cycle, later ones waiting their turn.

Response crossbar
~~~~~~~~~~~~~~~~~

The response crossbar mirrors the request crossbar. A response at a slice's ``xrsp`` in
cycle *t* is written into that slice's response source buffer in cycle *t+1*, in the
queue for its destination SM, and is matched from cycle *t+2* by a second allocator of
the same kind (sources are slices, destinations are SMs, with the allocator's SM
response credits). A pair matched in cycle *m* frees its slot in cycle *m+1* (the slice's
``xrsp_credit`` pulses in the cycle after) and reaches ``sm<d>_rsp`` in cycle *m+3*. An
SM's credit pulse in cycle *k* can be used in cycle *k+2*.

Bank ports
~~~~~~~~~~

``bank<i>_*`` connect straight to slice *i*'s bank port, so the top adds no cycle.

Without contention a request at an SM port reaches its bank in 10 cycles and the
first waiter's response reaches its SM 9 cycles after the bank response.

Where requests meet
-------------------

=======================================  =================================================
case                                     outcome
=======================================  =================================================
one word, one opcode, entry open         combines; every requester gets its serial result
                                         in slice arrival order
one word, another opcode                 new entry, previous one closed; the bank executes
                                         both in arrival order
both lanes of one word                   one entry; each lane's first request gets its lane
                                         of *X*, later ones their serial result; the other
                                         lane carries *X*
compare-and-swap                         never combines and closes the word's open entry;
                                         executed in arrival order, returns *X*
exchange                                 combines; each later exchange gets the operand of
                                         the one before it
combining disabled for the opcode        every request allocates its own entry, in order
same SM, same slice                      order kept from SM port to bank
same slice, several SMs in one cycle     order set by the request allocator
same SM, different slices                order free
configuration against traffic            in force from the cycle in `Request crossbar`_;
                                         changes which requests combine, and so the other
                                         lane of responses, never the requester's own lane
two packets in one cycle                 applied in port order, highest port in force
request with an error                    error response, no bank access; sent in any cycle
                                         left free at the response register, and at the
                                         latest 11 cycles after it becomes the error
                                         queue's oldest when a response credit is held
                                         (`Fan-out and responses`_)
entries, records or error queue full     request waits in S1, credits are held, nothing is
                                         lost
bank credits or outstanding slots out    entries wait, and combine until their age limit
response credits out                     fan-out waits; no record is read without a credit
bank credit back in the cycle of a       the entry's last request combines and its operand
combine into the head entry              is in the command
reset in mid-traffic                     every transfer in flight is dropped without a
                                         response; credits restart as in `Reset`_; a
                                         request whose command reached its bank may have
                                         been performed
=======================================  =================================================

Next stepping: saturating add
-----------------------------

The next stepping adds the saturating unsigned add for counters. Its slice is
``acu_slice_eco`` and its top ``acu_top_eco``. Both keep the ports, field layouts,
pin order and timing of the base stepping, and the top is the same in both. Everything
in this document holds for both steppings except what this section gives.

=====================  =====================================  ======================================
item                   base stepping                          next stepping
=====================  =====================================  ======================================
opcode 10 (SATADD)     BAD_OPCODE, no bank access             performed, status OK or MISALIGNED
lane result at bank    --                                     ``min(old + operand, 2^32 - 1)``,
                                                              unsigned
combines               --                                     only with SATADD on the same word
``cfg_comb_en[9]``     not read                               enables combining of SATADD
BAD_OPCODE             opcodes 10 to 15                       opcodes 11 to 15
=====================  =====================================  ======================================

SATADD takes its operand from ``opnd[31:0]`` like ADD, and its bank command carries
opcode 10. MISALIGNED applies to it as to every defined opcode. The base stepping never
sends opcode 10 to the bank, so a bank that is attached to the base stepping need not
implement it. An integrator tells the steppings apart by one SATADD request: the base
stepping answers BAD_OPCODE.

Combining
~~~~~~~~~

The rules of `Combining`_ hold unchanged, with SATADD as one more combinable opcode.
A SATADD combines only into the open SATADD entry of its word, and only while
``cfg_comb_en[9]`` is set in the cycle of the match. A SATADD that meets an open entry
of another opcode allocates a new entry and closes that entry, and any other opcode
that meets an open SATADD entry does the same. With ``cfg_comb_en[9]`` clear every
SATADD allocates its own entry. Reset sets the bit, as it sets every enable.

The partial value of a lane saturates at each step: the first SATADD sets it to its
operand, and each later one replaces it with ``min(partial + operand, 2^32 - 1)``. The
prefix of a waiter is the partial before its own operand, as for ADD. A lane-first
waiter receives its lane of *X*, and every later waiter receives
``min(X + prefix, 2^32 - 1)``. Because every operand is unsigned, saturating addition
is associative, so each requester's lane equals serial execution in slice arrival
order, and the bank's stored value equals the serial end value.

An example on one lane with *X* = 0xFFFF_FFF0: a SATADD of 0x20 is lane-first and
combines with a SATADD of 0x1. The command carries 0x21, the bank stores 0xFFFF_FFFF,
the first waiter receives 0xFFFF_FFF0 and the second 0xFFFF_FFFF. A wrapping response
would give the second waiter 0x0000_0010.

Timing
~~~~~~

SATADD has the latency of ADD at every stage, and the stall, selection and bypass
rules of `Slice timing`_ are unchanged. A SATADD that reaches S1 in the selection cycle
of an entry of its word does what any request does there: it combines if the entry is
an open SATADD entry with combining enabled, and otherwise allocates a new entry,
whose command follows the selected one.

=======================================  =================================================
case (next stepping)                     outcome
=======================================  =================================================
SATADD, one word, SATADD entry open      combines; each requester gets its serial result,
                                         saturated at 2^32 - 1 in its lane
SATADD meets an entry of another opcode  new entry, previous one closed; the bank executes
                                         both in arrival order
another opcode meets a SATADD entry      new entry, previous one closed
``cfg_comb_en[9]`` clear                 every SATADD allocates its own entry, in order
SATADD at the base stepping              BAD_OPCODE, data zero, no bank access
=======================================  =================================================
