===========================
Cormorant-TRM specification
===========================

Cormorant-TRM remaps tags and completions for one fabric egress port of the
multi-host NTB bridge. The bridge has four of these blocks, and each serves
eight host domains. A non-posted read from the address translation unit gets a
new 14-bit extended tag on one of the bridge's eight functions and leaves for
the fabric. The completions that come back are matched to their request by that
tag, get the original requester ID and tag back, are merged into 256-byte
completions, and go to host transmit. For a domain with ordering enabled they
leave in request order. The block is one flat level, ``cormorant_trm``, built
in ASAP7.

The ports, header fields, register map and the outcome of every collision seen
at the ports are given in "Cormorant-TRM interface". This document gives the
design behind them.


Operation
=========

A request arrives on the translation unit port together with its domain
number. It waits in that domain's holding register until the tag allocator grants
it. The grant takes one of the shared contexts, charges one credit of the
domain's quota and, for an ordered domain, reserves coalescing slots and an
ordering queue entry. The context's table entry records the original requester
ID and tag, the byte count, the low address bits, the domain and the ordered
flag. The request then leaves on the fabric port with the requester ID of the
bridge function mapped to its domain and with the extended tag of its context.

A completion from the fabric carries that requester ID and tag. Its tag and
function select one table entry, whose stored key must match. The header is
rewritten with the original requester ID and tag, and the data is realigned and
either written into a coalescing slot or passed straight to the host port. A
slot leaves as one completion once it holds its whole 256-byte chunk or the end
of the request. When the last byte of a request has left the host port, the
context is released and its credit returned.

Ordered domains push every grant into their ordering queue, and only the
request at the head of the queue may send completions to the host. All other
domains send each request's completions in address order but independently of
other requests.


Sizes
=====

``CONTEXTS`` is the only sizing parameter. It is a power of two, because the
banks, the hash and the free-context search need one. The package value is
512. The accepted range is 512 to 1024, and the final value is the one whose
first placed cell count, with clock tree, hold and repair buffers included,
comes nearest 50,000 cells.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 44

   * - Parameter
     - 1024 contexts
     - 512 contexts
     - Derivation
   * - Sets
     - 512
     - 256
     - two ways, so ``CONTEXTS / 2``
   * - Context banks
     - 4
     - 2
     - 64-bit entries in 256-word macros, so ``CONTEXTS / 256``
   * - Set index bits
     - 9
     - 8
     - log2 of the set count
   * - Domains
     - 8
     - 8
     - fixed, 3-bit domain number
   * - Functions
     - 8
     - 8
     - fixed, 3-bit function number
   * - Outstanding count
     - 11 bits
     - 11 bits
     - holds 0 to 1024
   * - Coalescing slots
     - 30
     - 30
     - fixed, 256 bytes each, in 120 of the 128 rows of 512 bits; the other
       8 rows hold the bypass ring
   * - Slot macros
     - 8
     - 8
     - one 64-bit slice of every row in each 128x64 macro
   * - Ordering queues
     - 8 x 32
     - 8 x 32
     - 256 words in two 128x64 macros
   * - Chunks per request
     - 1 to 17
     - 1 to 17
     - 5 bits, see "Tag allocation"

The rule gave 512 contexts. Their planned size is the placed count of the
routed layout of release 1.2 (seventh full pass, counted by
``scripts/cell_count`` on the ECO stage's database): 65,866 standard cells,
taps aside, with 9,898.8 um2 of logic cells and 12 macros. Synthesis gave
54,511 cells, of which 50,532 remain once its buffers are removed at the
floorplan. The scan swap replaces each of the 18,006 flip-flops in place, so
it adds area (1,302 um2, section "Outline") but no cells.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - Cells on the routed layout
     - Count
     - Area (um2)
   * - synthesis logic, flip-flops swapped for scan
     - 50,532
     - 9,898.8
   * - tie cells, one for each held pin
     - 239
     - 10.5
   * - clock tree, clock gate copies and clock buffers
     - 2,807
     - 759.6
   * - scan enable tree
     - 350
     - 38.4
   * - port buffers and the buffer chains of the mux selects
     - 1,747
     - 152.2
   * - placement and timing repair
     - 4,064
     - 368.6
   * - hold repair and the ECO's delay cells
     - 4,811
     - 491.0
   * - spare groups
     - 1,316
     - 174.1
   * - placed standard cells
     - 65,866
     - 11,893.2
   * - taps and end caps, not counted above
     - 5,762
     - 168.0

Full rate is one 64-byte completion beat per core cycle, which is 64 B/ns in
fast mode and 40 B/ns in reduced mode. Unordered traffic holds full rate as long
as the contexts cover the bytes in flight over one round trip. With reads of
*S* bytes, the longest round trip at full rate is ``CONTEXTS * S / 64`` core
cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - 256-byte reads
     - Fast mode (1.0 ns)
     - Reduced mode (1.6 ns)
   * - 1024 contexts, 4096 cycles
     - 4.1 us
     - 6.6 us
   * - 512 contexts, 2048 cycles
     - 2.0 us
     - 3.3 us

A domain running alone is also limited by its quota. With 256-byte reads it
needs one credit for every 4 cycles of round trip, so the default quota of 128
covers 512 ns in fast mode.

Ordered traffic is bounded by its slot reservations. Every chunk of an ordered
request holds one 256-byte slot from its grant until that chunk leaves, so the
30 slots carry at most 30 chunks, 7.5 KiB, per round trip. The grant condition
keeps one slot for unordered traffic, so at most 29 chunks (7.25 KiB) are
reserved at once, and ``ORDER_SLOTS`` can lower this further. At a 1 us round
trip in fast mode this is about 12% of full rate. The full-rate target
therefore applies to unordered traffic, and ordered throughput is measured and
reported on its own.

The eight slot macros hold 32 slots of four rows. Slots 30 and 31 (rows 120 to
127) serve as an 8-row bypass ring, so every beat that reaches the host is read
from the slot macros and the only 512-bit registers are the port registers and
pipeline stages 0 to 3. A flip-flop bypass buffer in their place would cost
about 4,000 flip-flops and a 512-bit 8:1 multiplexer.

Outline
-------

The cell estimate is 11,000 scan flip-flops at 0.36 um2 (``SDFHx1``,
1.35 x 0.27 um) and 39,000 other cells at about 0.09 um2, which is 7,470 um2.
The macros add 5,618 um2 (four 702.2 um2 context banks and ten 280.9 um2
register files). At the starting utilization of 53%, counted as cell and macro
area over core area, the core needs 24,700 um2. The outline is an L whose
notch at the northeast corner is 45% of the bounding box in each direction, so
the L covers ``1 - 0.45^2 = 0.7975`` of the box. The box is therefore about
31,000 um2, or 176 x 176 um, and the notch is 79 x 79 um. The outline is
recomputed from the first synthesis.

The outline is fixed at the netlist of the RTL freeze (``OUTLINE_SIDE`` in the
flow's settings), so that a later netlist change does not move the die. That
netlist has 8,577 um2 of cells, 1,302 um2 more once the scan flip-flops replace
plain ones, and 4,213 um2 of macros (two 256x64 context banks at 512 contexts and ten
128x64 register files), 14,092 um2 in all. At 53%
the core L needs 26,589 um2. With a core margin *m* of 1.08 um and a notch of
0.45 of the side *s*, the core L is ``(s - 2m)^2 - (0.45 s)^2``; solving for
26,589 um2 and rounding up to the 0.27 um layout grid gives *s* = 185.49 um, a
box of 34,406.5 um2. The notch is 0.45 x 185.49 um rounded to the layout grid,
83.43 um, so its south edge is at y = 102.06 um. Its west edge is moved to the
nearest M1 and M3 track, x = 102.069 um (see Floorplan), and the core L is
26,650 um2.


Units
=====

Every module is in its own file. Macros and synchronizers are used only
through their wrappers. The clock gates are made by synthesis: an ``ICGx1`` for
each register enable shared by at least 8 flip-flops, its test enable tied low
there and connected to ``scan_en`` when the flip-flops become scan flip-flops
after floorplan.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Function
   * - ``cormorant_trm``
     - top level, clock muxes and reset synchronizers
   * - ``trm_clock_mux``
     - glitch-free clock mux from library cells, used twice
   * - ``trm_reset_sync``
     - asynchronous assertion, two-stage synchronous release
   * - ``trm_sync``
     - two-stage synchronizer without reset
   * - ``trm_clock_gate``
     - integrated clock gate wrapper; no module instantiates it
   * - ``trm_ctx_sram``
     - wrapper of ``fakeram_256x64``
   * - ``trm_slot_sram``
     - wrapper of ``fakeregfile_128x64``, both clocks on the core clock
   * - ``trm_req_ingress``
     - two holding registers per domain, readies, header fields
   * - ``trm_tag_alloc``
     - quotas and grant, busy bit per context, free-context search, tags
   * - ``trm_ctx_table``
     - hash, bank select, insert buffer, lookup and key compare
   * - ``trm_req_egress``
     - request header rewrite and fabric request port
   * - ``trm_cpl_ingress``
     - completion port register, header fields, data pipeline
   * - ``trm_cpl_rewrite``
     - rewritten header, final completion test
   * - ``trm_cpl_merge``
     - realigner, byte enables, slot write
   * - ``trm_slot_ctl``
     - slot allocation, reservations, byte accounting, chunk completion
   * - ``trm_order_queue``
     - per-domain ordering queues and in-order release
   * - ``trm_cpl_egress``
     - output sequencer, slot read and bypass, host port, context release
   * - ``trm_ring_node``
     - ring node, registers, configuration and status transfers

The constants, header field positions, register offsets, the configuration and
status structures, the table entry and the tag and hash functions are held in
the package ``trm_pkg``. The testbench shares the package with the RTL, but
forms and decodes tags with functions of its own.


Tag allocation
==============

Holding registers
-----------------

Each domain has two holding registers of its own, used in turn.
``xlat_req_ready[d]`` is a register. It is high when the configuration is
loaded and at least one of domain *d*'s two registers will be empty after the
current clock edge. Requests of one domain are granted in the order they were
accepted.

A domain whose head is granted in every cycle takes its next request into the
other register in every cycle, so one domain is granted on consecutive cycles.
With a registered ready and one register, the ready could only rise in the cycle
after a grant, and a domain would be granted at most every second cycle (fault
F4 of the pipeline model).

A domain at its quota, or waiting for slots or a queue entry, fills only its
own two registers and lowers only its own ready. The round-robin pick considers
only domains that can be granted in the current cycle, so a blocked domain
never costs another domain a grant cycle.

Grant loop
----------

The grant decision is made in one cycle and is never split across cycles. A
round-robin pick chooses among the domains whose head request is eligible, and
the pointer moves past the granted domain. A head is eligible when all of the
following hold:

* ``outstanding[d] < quota[d]``.
* A free context is on offer from the search.
* The hold-off is over and the configuration is loaded in the core.
* The insert buffer and the fabric request register can take the request.
* For an ordered domain, the slot and queue conditions below hold.

The grant increments ``outstanding[d]`` in the same cycle. A release, at most
one per cycle, decrements the count of its domain at the same clock edge. Both
can act in one cycle, and the grant check always uses the count as it was at
the start of the cycle. A domain is therefore granted on consecutive cycles up
to its quota.

Quotas lie in 1 to 1024. The ring node clamps writes, because a quota of 0
would hold a request for good.

Slot reservation
----------------

An ordered request reserves one slot for each 256-byte chunk that it spans,
``chunks = floor((addr[7:0] + bytes - 1) / 256) + 1``. Let *F* be the slots
neither in use nor reserved, *O* the slots reserved or held by ordered
requests, and *P* the chunks reserved by an ordered grant in the previous cycle
(0 if there was none), which slot control has not yet counted. The ordered
grant needs

* ``chunks + P + 1 <= F``, and
* ``O + P + chunks <= ORDER_SLOTS``,

and a free entry in the domain's ordering queue, taking a push still in flight
into account. The extra slot in the first condition leaves room for one
unordered slot allocation in the same cycle. Slot control opens an unordered
slot only when ``F - P' >= 1``, where *P'* is the reservation arriving in that
cycle.

``ORDER_SLOTS`` is clamped to 17 to 32 so that any read of up to 4 KB remains
grantable. With the translation unit's rule that no read crosses a 4 KB
boundary, a read spans at most 16 chunks, so the lower limit carries one chunk
of margin.

When an ordered request is refused for lack of slots, it takes priority. The
allocator raises ``slot_hold``. While it is high, no other ordered grant is
made and slot control opens no new unordered slot, so unordered pieces leave
unmerged. Slots then only return to the pool, and ``slot_hold`` falls when the
refused request is granted. Without this rule a stream of small ordered reads
can keep a large one waiting for as long as the stream lasts.

Free-context search
-------------------

A pipelined find-first search over the busy bits (two stages, 32 groups of 32)
adds one context to the offer each cycle. The contexts on offer and the pick in
flight count as reserved in both stages, so a context is never offered twice.
A released context returns to the offer only through the search, so a context
is never granted in the cycle of its release.

A context is the table position (way *w*, set *s*). Its number is
``ctx = {s[SET_BITS-1:1], w, s[0]}``, which puts the bank bits in the low bits
of the search index. Successive contexts found by the search therefore fall in
different banks, which spreads the inserts.

Busy bits
---------

The busy bit of a context is set at grant and cleared at release, as the
scoreboard bit of a register is in "Performance improvement techniques for the
M88000 RISC architecture" (section "Scoreboarding"). Release happens when the
last byte of the request, or its error completion, has left the host port. For
an ordered request this is the cycle its queue entry pops. A context is reused
only after its busy bit has cleared, so its table entry is never overwritten
while a completion may still need it.


Tags and hash
=============

Each function has a 4-bit generation *g*, 0 after a core reset. A grant's tag
carries the current *g*, which then advances by one on that function. The tag of context (*w*, *s*) granted on function *f* is

``tag = {g, w, s XOR M(f, g)}``

with *g* in bits 13 to 10, *w* in bit ``SET_BITS`` and the mixed set in the
bits below. At 512 contexts bit 9 is 0. The mixing function takes
``m = {f, g}`` (7 bits) and forms the 9-bit value
``{m, m[6:5]} XOR {m[1:0], m}``, of which the low ``SET_BITS`` bits are used.

A completion's set is recovered as ``s = tag[SET_BITS-1:0] XOR M(f, tag[13:10])``
and its way is ``tag[SET_BITS]``. The stored key is ``{f, g, w}`` (8 bits).
Because the tag and function give back the context's (way, set), two live
contexts of one function never carry the same tag. At 512 contexts a completion whose tag has
bit 9 set does not match.

The generation wraps after 16 grants on one function, so a context can be
granted again with the same tag that it carried before. The table entry is
rewritten at each grant, and the registered entry is invalidated at each final
completion, so the old request's state is never used for the new one.


Context table
=============

.. list-table:: Context table entry (``ctx_entry_t``)
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Contents
   * - 7:0
     - key
     - ``{f, g, w}`` of the granted tag
   * - 23:8
     - requester
     - original requester ID
   * - 37:24
     - tag
     - original tag
   * - 50:38
     - byte_count
     - request bytes, 1 to 4096
   * - 58:51
     - addr
     - request address bits 7 to 0
   * - 61:59
     - domain
     - domain of the request
   * - 62
     - ordered
     - ordering enabled at grant
   * - 63
     - spare
     - written 0

At 1024 contexts the bank is ``{w, s[0]}`` and the bank address is
``s[8:1]``, so way 0 lies in banks 0 and 1 and way 1 in banks 2 and 3. At 512
contexts the bank is *w* and the address is ``s[7:0]``. The tag names the way,
so a lookup reads exactly one bank.

An insert waits in a five-entry insert buffer until its bank has no lookup in a
cycle, and is then written. Lookups compare the buffer as well as the bank. Where the buffer holds an
insert for the context, its newest entry takes the place of the bank word,
which still holds the previous request's word (fault F3). The newest matching
entry is chosen from registers, beside the bank read, and the bank word, the
chosen entry and the registered word each have their own key compare, so the
bank's read data passes one select and one 8-bit compare before the hit
register. Lookups are never stalled by inserts. A request leaves for the fabric
only after its insert is in the buffer, so no completion can find its entry
missing.

The depth follows from the grant rate. At 512 contexts there are two banks, and
a lookup in a cycle leaves one bank to the inserts. Free contexts are granted
lowest first, so after some reuse consecutive grants often fall on one bank,
and while lookups keep reading that bank the inserts wait. The allocator sees
the buffer's room one cycle late, so with a grant in flight it needs two free
entries (``insert_room2``), and a buffer of *D* entries lets grants run back to
back with at most *D* - 2 inserts waiting. With three entries grants stopped
whenever two inserts waited, and ``test=limits`` gave 200 grants of one domain in 201 to 210
cycles over seeds 1 to 30 (205 or more at seeds 3, 9, 11, 17, 18 and 21). In the
bench's runs up to four inserts waited at once in a six-entry buffer. With four
entries 9 of 40 seeds took 201 cycles; with five, all 40 took 200. The buffer
adds two entries of 74 bits and no logic to the grant loop, which reads only the
registered room flags.

A lookup hits when all of the following hold:

* Bits 15 to 3 of the completion's requester ID equal the bridge's
  ``{bus, device}``.
* The context at (way, set) is live, which means that its busy bit is set and
  its final or error completion has not yet been accepted.
* The stored key equals ``{f, tag[13:10], w}`` of the completion.

Every other completion misses. During a hold-off no context is live, so every
completion misses. The live condition is held in a flip-flop per context, set when the grant
reaches the table with its insert (fault F2) and cleared when the final or error completion is
accepted in C3. A duplicate of a final completion therefore misses and never
releases a context or decrements a count a second time.

A completion whose function and whole 14-bit tag equal those of the
previous hit reuses the registered entry. The key alone is not enough,
because two live contexts of one way can hold the same key (see "Protocol
models", fault F1). The registered entry is
invalidated when its context's final or error completion passes C3, and at
reset, so the next completion with that key reads the bank or the insert
buffer again.


Request pipeline
================

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - Stage
     - Cycle
     - Work
   * - R0
     - T
     - request accepted into one of its domain's holding registers
   * - R1
     - T+1
     - round-robin pick, eligibility, count update, context and tag
   * - R2
     - T+2
     - insert into the insert buffer, header rewrite, grant to slot control
       and ordering queue
   * - R3
     - T+3
     - request valid on the fabric port

The cycles are the earliest for a request that is its domain's head and
eligible in T+1. Requests leave the fabric port in grant order. The request
latency is not a checked figure.

The rewrite replaces the requester ID with
``{bus[7:0], device[4:0], func_map[domain]}`` and the tag with the extended
tag. Every other header bit passes unchanged.


Completion pipeline
===================

A header accepted in cycle T (``fab_cpl_valid``, ``fab_cpl_ready`` and
``fab_cpl_sop`` high) is valid on the host port in cycle T+7 for an unordered
request and in cycle T+8 for the head request of an ordered queue, when no
reorder, merge or bank conflict intervenes, which is the bypass case. An
unordered item enters the output head register in the cycle in which it is
queued; an ordered chunk passes the ordering queue's release first, one cycle
more.

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 66

   * - Stage
     - Cycle, ordered
     - Cycle, unordered
     - Work
   * - C0
     - T
     - T
     - port register loaded with the header and first beat
   * - C1
     - T+1
     - T+1
     - function and tag fields, hash, bank select, bank address
   * - C2
     - T+2
     - T+2
     - bank read, insert buffer compare, key compare
   * - C3
     - T+3
     - T+3
     - header rewrite, offset and start address, final completion test
   * - C4
     - T+4
     - T+4
     - realignment, slot write or bypass; an unordered item is queued and
       loaded into the output head register
   * - C5
     - T+5
     - none
     - chunk completion, order check, release from the ordering queue
   * - C6
     - T+6
     - T+5
     - output select, slot read
   * - C7
     - T+7
     - T+6
     - host port register loaded, header valid on the port in the next cycle
       (T+8 ordered, T+7 unordered)

A completion is final when its status is an error or when its byte count
remaining equals its own byte count (length times 4). Its offset in the request
is ``request bytes - byte count remaining``, and its start address is the
stored address plus that offset.

The pipeline moves one 64-byte beat per cycle. ``fab_cpl_ready`` is a register
that throttles the input early enough that no stage ever stalls in mid
pipeline. It falls when the host port backs up or when a piece must be held
(see "Merging"). With ``host_cpl_ready`` high and unordered traffic that finds
slots, it stays high.


Merging
=======

Merging re-forms completions into 256-byte aligned chunks of the original
request. A fabric completion is cut at each 256-byte address boundary into
pieces, one per chunk that it touches. A piece fills its chunk when it covers
the whole of the chunk clipped to the request.

A piece bypasses the slots only when

* it fills its chunk by itself or ends the request,
* no slot of its context is open,
* no earlier chunk of its context is still waiting to leave, and
* for an ordered request, the request is at the head of its queue.

Otherwise the piece is written to a slot. An unordered context uses a slot that
it already has open for that chunk, or opens a new one. An ordered request
takes a slot from its reservation, and the slot records its context and chunk
number, so that the head request's chunks are found by them. A slot leaves as
one completion when its bytes reach the chunk end or the request end.
Completions of one request arrive in address order, so at most one chunk of an
unordered context is open at a time.

When an unordered piece needs a slot and none can be opened (no free slot, or
``slot_hold`` is high), the piece leaves unmerged as its own completion, unless
an earlier chunk of its context is still waiting to leave. In that case it is
held in the pipeline until that chunk has left or a slot can be opened. The
waiting chunk depends only on the host port, so the hold cannot deadlock, and
the host never receives a later piece of a request ahead of an earlier one.

Because every ordered chunk has a reserved slot, each chunk of an ordered
request leaves as exactly one completion. The same holds for an unordered
request whenever a slot could be opened when one was needed.

Slot *n* occupies rows ``4n`` to ``4n + 3`` of the slot memory, and row
``4n + addr[7:6]`` holds the 64 bytes at that chunk offset. Each of the eight
slot macros holds one 64-bit slice of every row. The bit write mask of the
register file applies the byte enables, which merges pieces in place. A slot is
freed when its last row has been read and can be written again in the next
cycle, because a read of a row written in the same cycle returns the old data.


Ordering
========

For a domain whose ``ORDER_EN`` bit is set, each grant pushes
``{context, chunks}`` into that domain's queue of 32 entries. Only the head
request's chunks are released, in address order, and a head completion bypasses
only under the rule in "Merging". The entry pops when the head's last chunk, or
its error completion, leaves the host port, and the context is released in the
same cycle. Completions of other domains and of unordered requests are not
held up by a waiting head.

The ordering mode of a request is taken from ``ORDER_EN`` when the request is
accepted at the translation unit port, and is stored in its table entry. Queue room is exported as two flags per domain, at least one free entry
and at least two free entries, so that the allocator can account for its own
push that is still in flight.


Error and unexpected completions
================================

A completion with status other than 0 ends its request. Chunks of the request
that are complete leave first in the usual way. Any bytes still held in an open
slot then leave as one successful completion, followed by the error completion
itself, which carries no data. The open slot is freed and the slots still
reserved for the request are returned. For an ordered request all of this
happens in its turn at the head of the queue, and the entry is then popped.
Any data that the fabric sends with an error status is dropped.

The error completion of an ordered request normally takes a slot of its own,
from the request's reservation or from the free pool. When the open chunk used
the request's last reservation and no free slot is left, it waits in that open
slot behind the bytes instead. Every slot therefore keeps the pass-through
header fields of an error completion apart from those of its bytes, so that
the bytes still leave with the fields of the completion that supplied their
last piece.

The error completion's byte count is copied from the fabric completion, and its
lower address is derived from it like any other completion's. The fabric port
gives an error completion the byte count of the request's bytes not yet
returned, so this is the position of the error in the request.

The completion timeout is the fabric port's job. For a lost request it returns
an error completion, which ends the request like any final completion, and no
completion for that request follows it.

A completion that misses is consumed whole and counted once. The count goes to
``HOLDOFF_DROPPED`` while the hold-off is active and to ``UNEXPECTED``
otherwise. ``ERROR_CPL`` counts error completions that hit. The counters are
32 bits wide and wrap.


Ring node and configuration transfer
====================================

The ring node sits on ``clk_ring``. Every flit passes the node with exactly one
cycle of delay. A read or write whose address lies in the node's window
(``addr[15:14] == ring_node_id``) is answered in place, and the flit leaves as a
response carrying the register value after any write. The register map and the
flit format are given in "Cormorant-TRM interface".

Configuration crosses to the core by a four-phase request and acknowledge
handshake that repeats without end. The ring node loads a holding register with
the whole configuration and raises the request once its synchronized
acknowledge is low. The core captures the holding register when its
synchronized request is high and raises the acknowledge. The ring node then
drops the request, and the core drops the acknowledge. The holding register has
no reset, so a ring reset never changes data that the core may be capturing.
Status (the three counters, the hold-off flag and ``cfg_valid``) crosses from
the core to the ring node by the same handshake. All synchronizers are
``trm_sync``, two stages.

After its reset, each receiving side captures a transfer only once it has seen
the request low. A request that is already high when the reset ends is
acknowledged without a capture, because it may have been loaded before writes
made during the reset, or at power-up be a random state. ``cfg_valid`` rises
with the first capture after a core reset, so every register written before the
core reset ended is in effect from then on. After a reset of either side both
handshakes restart together. The core holds its link state low until both
resets have ended and then for 64 more core cycles, and the ring side idles
while its synchronized copy of that state is low, so every synchronizer has
emptied before the first request and a capture can never meet a reload of a
holding register.

One transfer takes two passes through each side's synchronizer and capture
register, at most three edges each, which is 6 ring cycles and 6 core cycles,
60 to 70 ns in either rate mode (60 ns measured by ``test=reset_sweep`` in fast
mode). A ring write waits at most one transfer for
the next load and is captured in the core about 35 ns after it. A status value
is likewise at most one transfer old when the ring node captures it. Both delays
are therefore about 11 ring cycles at most, and the testbench allows 20 ring
cycles (200 ns).



Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 20 12 18 28

   * - Use
     - Macro
     - Count
     - Size (um)
     - Wrapper
   * - Context table
     - ``fakeram_256x64``
     - 4 (2 at 512)
     - 16.72 x 42.0
     - ``trm_ctx_sram``
   * - Coalescing slots
     - ``fakeregfile_128x64``
     - 8
     - 8.36 x 33.6
     - ``trm_slot_sram``
   * - Ordering queues
     - ``fakeregfile_128x64``
     - 2
     - 8.36 x 33.6
     - ``trm_slot_sram``

The context banks read synchronously, with data in the cycle after the
address, and a write replaces the word. The register files have a per-bit write
mask and a synchronous read, and a read of the row written in the same cycle
returns the old data. The ordering queue word of domain *d*, index *i*, is at
``32d + i``, so domains 0 to 3 lie in the first macro and 4 to 7 in the
second.

Both macros come with a typical Liberty view only (clock to output 218 ps,
setup and hold 50 ps). They carry a 10% derate, and every figure that rests on
them is an estimate. The shipped register file model has the wrong ports and the
shipped RAM model ORs its writes, so both are replaced by the project's own
simulation models.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 25 15 45

   * - Clock
     - Source
     - Period
     - Used in
   * - ``clk_a``
     - core PLL
     - 1.0 ns
     - core, fast mode
   * - ``clk_b``
     - PHY-side PLL, asynchronous to ``clk_a``
     - 1.6 ns
     - core, reduced mode
   * - ``clk_ring``
     - ring, asynchronous to both
     - 10 ns
     - ring node, every mode
   * - ``clk_scan``
     - test pin
     - 10 ns
     - core, shift mode

The core clock passes two glitch-free muxes built from library cells. The rate
mux passes ``clk_a`` when ``rate_sel`` is 0 and ``clk_b`` when it is 1. The test
mux passes the rate mux output when ``scan_mode`` is 0 and ``clk_scan`` when it
is 1. One clock tree below the test mux carries both functional sources. The
muxes and the tree use SLVT cells, and the mux flip-flops are kept out of the
scan chains.

Mux structure
-------------

Each input of a mux has three ``DFFASRHQNx1`` flip-flops. The first two,
clocked on the rising edge of that input, synchronize the select term. The
third is the enable, clocked on the falling edge through a clock inverter. The select term of input 0 is
``!select & !enable1`` and that of input 1 is ``select & !enable0``, so an input
is enabled only after the other input's enable has been seen low through the
synchronizer. The output is ``(clk0 & enable0) | (clk1 & enable1)``, one
``AO22`` cell.

An enable changes only at a falling edge of its own input, while that input is
low, so the AND term never produces a partial pulse. The old input is switched
off at a falling edge, after its last high phase has passed whole, and the new
input is switched on while it is low, so its first high phase is whole too. With
inputs of 50% duty cycle the narrowest output pulse is therefore half the faster
input period, 500 ps. A switch takes at most three periods of the old input
and then three of the new, 7.8 ns between ``clk_a`` and ``clk_b``.

Mux reset
---------

The ``core_rst_n`` pin itself, not the synchronized reset, resets all six
flip-flops of each mux asynchronously to the state that the static select
chooses. The selected side is set and the other side is cleared, through the
set and reset pins steered by the select. In steady state this is the state that the mux already holds, so a
reset cuts no pulse and needs no clock that the board may not run. A board
without ``clk_a`` in reduced mode leaves reset on ``clk_b``. The core reset
synchronizer runs on the mux output, so every ready output stays low until the
selected enable is set and the synchronizer has released.

The forced state is only safe while the select is stable. The select must not
change while ``core_rst_n`` is low, and ``core_rst_n`` must not be asserted
from a change of ``rate_sel`` until the wait of the switchover has passed,
because a reset in that window can cut the old input's pulse.

Rate switchover
---------------

The rate is strapped at boot and may change at runtime with traffic paused.
The core logic keeps its state while its clock is stopped, so completions that
are outstanding across a switchover return intact.

1. Stop the traffic at all four core interfaces. The translation unit holds
   ``xlat_req_valid`` low, the fabric holds ``fab_cpl_valid`` and
   ``fab_req_ready`` low, and host transmit holds ``host_cpl_ready`` low.
   Requests and completions may stay outstanding.
2. Move the interface partners to the new clock and change ``rate_sel``. Both
   ``clk_a`` and ``clk_b`` must be running.
3. Wait 16 ns (10 ``clk_b`` cycles, twice the longest switch), with
   ``core_rst_n`` high and ``rate_sel`` steady.
4. Resume traffic on the new clock.

The ring node and its port are not affected. The hold-off counts core cycles,
so its length in time follows the selected clock.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Domain
     - Kind
   * - ``core_rst_n``
     - core, clock muxes
     - asynchronous assertion, release synchronized to the core clock by
       ``trm_reset_sync``, then used synchronously by core flip-flops
   * - ``ring_rst_n``
     - ring node
     - the same on ``clk_ring``

Scan flip-flops in ASAP7 have no asynchronous reset, so every flip-flop outside
the reset synchronizers and the clock muxes has a synchronous reset or none.
Every ready and valid output is its registered value ANDed with the
synchronizer output, so it is low from the moment a reset asserts, and no port
accepts a transfer while the logic behind it is in reset. Ring flits that
arrive during a ring reset are dropped. Memory contents are not cleared,
because every valid bit that refers to them is a flip-flop.

Core reset alone
----------------

A core reset clears the holding registers, the grant state, busy and live bits,
counts, generations, the insert buffer, the search, slots, reservations,
queues, every pipeline, the counters and the shadow configuration
(``cfg_valid`` falls). Requests accepted before the reset and not yet completed
are lost. The ring node keeps its registers.

Completions for requests sent before the reset may still return, and a new
context could carry one of their tags. After a core reset no request is
therefore granted until ``HOLDOFF`` x 1024 core cycles after ``cfg_valid`` has
risen. The hold-off counts units of 1024 cycles and ends when the count reaches
the ``HOLDOFF`` value in use, which is compared in every cycle. A write during a
hold-off therefore changes its length, and a value at or below the units
already counted ends it. A hold-off that has ended does not start again before
the next core reset. From the reset until the hold-off ends every completion
misses, because no context is live, and is counted in ``HOLDOFF_DROPPED``. The default of 50,000 gives 51.2 ms in fast mode, which
covers a completion timeout of 50 ms. The largest value, 65,535, gives 67.1 ms
in fast mode.

Ring reset alone
----------------

A ring reset returns the ring registers to their defaults and clears the ring
node's copy of the status. The core keeps running on its shadow configuration
until the next transfer lands, within 20 ring cycles of the release, and then
runs on the defaults. ``cfg_valid`` stays high and no hold-off starts.

The default ``BRIDGE`` value is 0. Completions of requests sent under another
bus and device number then miss, and their contexts stay busy until a core
reset. A ring reset alone is therefore only harmless with no requests
outstanding or with ``BRIDGE`` at 0, and otherwise must be followed by a core
reset.

Both together
-------------

Each side does as it does alone. The core does not grant until the ring has
left reset and a transfer has been captured, and the hold-off then runs in
full.

Minimum lengths
---------------

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Reset
     - ``clk_a``
     - ``clk_b``
     - ``clk_scan``
     - ``clk_ring``
   * - ``core_rst_n``
     - 4 cycles (4 ns)
     - 4 cycles (6.4 ns)
     - 4 cycles (40 ns)
     - not cleared
   * - ``ring_rst_n``
     - not cleared
     - not cleared
     - not cleared
     - 4 cycles (40 ns)

The core reset counts cycles of the core clock selected at the time. The clocks
must run during a reset. Release may be asynchronous, and the two resets may be
released in either order.

Every synchronously reset flip-flop clears at the first clock edge after
assertion, and the reset synchronizer holds the reset for two more edges after
release. Four cycles leave room for a pulse that starts between edges and for
the minimum pulse width of the asynchronous mux flip-flops. The synchronizers
of the two transfers have no reset, and the side that is not in reset keeps
running, so the lengths must also cover the transfers.

* A receiving side leaving reset with a stale synchronized request cannot
  capture old data, because it captures only after seeing the request low.
* A core reset aborts a status transfer. The ring node can still capture the
  status holding register up to three ring edges (30 ns) after the request
  fell, and the core sees the resulting acknowledge three core edges later. The
  core reloads that register only after the reset, the two release edges and
  the 64-cycle link restart, at least 66 core cycles after the fall, which is
  66 ns in fast mode against 33 ns.
* A ring reset aborts a configuration transfer. The core can still capture the
  configuration holding register up to three core edges after the request fell
  (4.8 ns in reduced mode, 30 ns in shift mode). The ring node reloads it only
  after the reset and the two release edges, at least 60 ns after the fall.

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 14 44 24 18

   * - Mode
     - Case analysis
     - Left free
     - Clocks defined
   * - ``fast``
     - ``rate_sel`` = 0, ``scan_mode`` = 0, ``scan_en`` = 0
     -
     - all four
   * - ``reduced``
     - ``rate_sel`` = 1, ``scan_mode`` = 0, ``scan_en`` = 0
     -
     - all four
   * - ``shift``
     - ``rate_sel`` = 0, ``scan_mode`` = 1
     - ``scan_en``, timed at 50% of ``clk_scan``
     - all four

Every mode defines the four port clocks, because the mux flip-flops stay
clocked by their own inputs, and defines no generated clock. Case analysis on
the mux enable outputs selects the source that reaches the tree. Crossings
between ``clk_ring`` and the core, and any mux-internal crossing left live, take
``set_max_delay -ignore_clock_latency`` of 1.0 ns with ``set_false_path -hold``.

In shift mode chains 0 to 15 hold the core flip-flops and shift on
``clk_scan``. Chain 16 holds the ring node's flip-flops and shifts on
``clk_ring``, and no chain mixes clocks. ``scan_en`` is therefore timed at 50%
of ``clk_ring`` as well. The clock gates pass the clock while ``scan_en`` is
high.


Floorplan
=========

Coordinates are in um from the southwest corner of the bounding box. The plan
took a box of 176 x 176 with the notch above and right of (97, 97); as built
(Outline), the box is 185.49 x 185.49 and the notch, where the translation unit
sits, lies above y = 102.06 and right of x = 102.069. The die is the box, and the
notch gets no rows (they stop one core margin short of it), a hard placement
blockage, routing obstructions on every layer and an L-shaped LEF abstract.

The obstructions' edges are placed against the routing tracks. The west edge
is on an M1 and M3 track, so that the last open track west of it is 36 nm from
the edge and a via there keeps its M2 end 22 nm from the obstruction, against
the M2 spacing of 18 nm. With the edge 27 nm east of a track, as the plain
0.45 fraction of the side gave, that track stayed open for M3 wires and a via
on it left an M2 end 13 nm from the obstruction, which the router did not
repair. The south edge is on a row boundary, where M2 and M4 have tracks.

Regions follow the data flow.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Region
     - Contents
   * - West arm, north of y = 97
     - context table as one row of two facing pairs along the north edge,
       request path beside the notch's west edge, lookup stages
   * - Band below the context row
     - the allocator's per-context state (busy and live bits, search)
   * - Southwest quadrant
     - completion input pipeline along the west edge, then the coalescing
       block, 25 um from the west edge and 15 um from the south edge
   * - South arm, east of x = 97
     - ordering pair, release logic, host port sequencer, ring node at the
       east edge

The 512-bit completion path enters on the west edge, runs along the outer
edges through the coalescing block and leaves on the south edge. It does not
pass the inside corner. Congestion at the corner is read at global placement
and global route, before any detailed route.

Macros
------

Every macro has its signal pins on its west edge in M4, so each stands as R0
(pins west) or MY (pins east) and is never rotated. A facing pair is an MY
macro, an 8 um pin channel and an R0 macro, with the pins of both facing the
channel and the logic that uses them.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Group
     - Arrangement
     - Footprint
   * - Context banks
     - one row of two facing pairs
     - about 91 x 42 um
   * - Slot macros
     - 2 x 2 block of facing pairs
     - about 60 x 77 um, at x 25 to 85, y 15 to 92
   * - Ordering queues
     - one facing pair
     - about 25 x 34 um

Pins
----

Pins follow the data flow in bit order, on M4 along the west and east edges and
on M5 along the north and south edges.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Pins
   * - West, north to south
     - completion header and control, fabric request pins, completion data
       beside the coalescing block
   * - South
     - host data in slice order under the slot macro pairs that hold each
       64-bit slice, host header and control, core clocks, resets and
       ``rate_sel`` at the clock corridor
   * - Notch edges (west and south)
     - translation unit requests
   * - South arm, east edge
     - ring ports, ``ring_node_id``, ``clk_ring``, ``ring_rst_n``
   * - North
     - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``

Clock corridor
--------------

A corridor about 12 um wide and free of macros runs north from the core clock
pins on the south edge, just east of the coalescing block (x 85 to 102), to the
tree's first branch point near the centroid of the sinks. The two muxes sit at
its south end. ``clk_a`` and ``clk_b`` enter side by side so that their paths to
the rate mux match, and the trunk does not detour around the coalescing block.

Power grid
----------

M1 and M2 carry the rails along the rows. M5 and M6 carry straps over the whole
core (0.12 um and 0.288 um wide at a 5.4 um pitch), and M5 straps meet the
macros' M4 supply pins in a macro grid. M8 and M9 carry the top straps, with
the block's supply pins on M9. Signals use M1 to M7 only. The M8 straps are
0.6 um wide: each M5 to M8 via stack leaves an M6 pad as tall as the M8 strap
is wide, and M6 may be at most 640 nm across (rule M6.W.2). One VDD and one VSS
strap lie in every gap between the M6 pairs, 1.5 um apart, at a pitch of
5.4 um for each net, so that the stacks land on no M6 strap. M9 straps are
1.6 um wide at 21.6 um.

The pitch of the M8 straps is set by the drop at the coalescing macros. With
one pair in every second gap (10.8 um), the fourth full pass read 3.21% on VDD
and 3.19% on VSS at the register files of the coalescing block, against 3%.
The flow's grid analysis on that layout, with the sign-off run's instance
powers and the block's M9 pins as sources, gave the same 3.21%; at half the
resistance of M8 it gave 2.43%, of M5 3.02%, of M6 3.19%, and of M8 and the
vias V5 to V8 together 1.99%. Twice the straps halve both, so the drop is
expected near 2%.


Spare cells
-----------

Spare cell groups let a later fix be made in the metal and via layers alone.
Each group holds the cells that a small fix needs, in two abutting rows about
3.8 um wide.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Cell
     - Count
     - Use
   * - ``SDFHx1_ASAP7_75t_R``
     - 2
     - a register, the same scan flip-flop as every other register
   * - ``TIELOx1_ASAP7_75t_R``
     - 1
     - holds every input of the group low
   * - ``INVx2_ASAP7_75t_SL``
     - 2
     - inversion, an inverter pair, or the select inverter of a 2:1 mux
   * - ``BUFx2_ASAP7_75t_SL``
     - 2
     - repeaters and hold buffers
   * - ``NAND2x1``, ``NOR2x1``, ``AOI22x1``, ``OAI22x1`` (SLVT)
     - 1 each
     - gating and small logic changes
   * - ``XOR2x2_ASAP7_75t_SL``
     - 1
     - parity and compare fixes
   * - ``AO22x1_ASAP7_75t_SL``
     - 1
     - a 2:1 mux with one inverter
   * - ``HB1xp67_ASAP7_75t_R``
     - 1
     - hold delay, as the timing ECO uses

The sizes and threshold voltages follow the worst paths of the sixth full
pass. Its worst setup path runs through x1 and x2 gates in RVT and SLVT
(``NOR2x1``, ``XOR2x2``, ``OAI21x1``) with SLVT repair buffers, so the spare
logic is SLVT, the fastest flavor, at x1 (x2 for the XOR, which is the
narrower cell). Its worst hold paths end in a ``BUFx2`` and a delay cell
ahead of a register's D pin, which the ``BUFx2`` and ``HB1xp67`` spares
repeat. A group is 1.85 um2, 14 cells.

Groups stand FIXED on a checkerboard lattice of 15 um pitch, so that a
Manhattan reach of 15 um covers the plane. They stay clear of the macros
and their 1.08 um halo, of the clock corridor (12 um wide, centred on the
core clock pins, below the notch), and of a 1.62 um band along every edge of
the die and the notch, which leaves the two rows beside the pins to port
buffers. A wider band would shut out the four rows between the context banks
and the north edge, which lie 43 um from any site south of the banks. The
512-bit completion path gets the lattice's other points as well, west of the
coalescing block and south of it along the whole south edge. Lattice points
inside a keep-out are dropped, and a fill then adds groups, each at the free
place near the site farthest from every group that brings most other sites
within reach, until every site lies within 14.5 um (sampled every 1.08 um).
``scripts/spare_check`` then measures every row exactly against 15 um.

The groups are inserted by the flow after the taps, ahead of global
placement, and never appear in the RTL. Spare flip-flops hang on the plain
register tree of their region, so that the tree is built and balanced with
them and a fix that uses one changes no clock net. Those whose neighbours
within 15 um are mostly ring node registers take ``clk_ring``. D, SI and SE
are tied low, and the spare flip-flops stay out of the scan chains.

Each spare flip-flop is assigned on its own, so a group at the edge of the
ring node's registers can have one flip-flop on each clock (one group in the
seventh full pass).

Every spare is held (dont_touch) from global placement on, the flip-flops
only after the clock tree, whose builder refuses to connect a held cell. No
repair, tree, hold, ECO or filler step removes, moves, resizes or uses them.
Their share of the figures is given with each pass in the run records (cell
count, SLVT share, utilization, leakage and clock-tree sinks).

The logic checks of sign-off (``equiv``, ``rtl``, ``structure`` and
``crossings``) take the spares with no setting, as the closing notes of the
``signoff`` command say; the seventh full pass passed all four with the
spares in. Each group's tie net is named ``spare_N_low``, apart from
its tie cell, because Verilog has one name space for nets and instances.


Budgets
=======

Stage budget
------------

The budget is taken at the slow corner (SS, 0.63 V, 100 C) with 5% on-chip
variation.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item (ps)
     - Fast
     - Reduced
   * - Period
     - 1000
     - 1600
   * - Setup uncertainty, 3% of the period
     - 30
     - 48
   * - Clock variation, 5% on about 250 ps of unshared tree, both edges
     - 25
     - 25
   * - ``SDFHx1`` (RVT) clock to output
     - 110
     - 110
   * - ``SDFHx1`` setup
     - 36
     - 36
   * - Left for logic and wire
     - 799
     - 1381
   * - The same after the 5% late derate
     - 761
     - 1315

About 750 ps of logic and wire therefore fits a fast-mode stage. A macro output
starts 240 ps after the clock (218 ps plus 10%), and a macro input needs 55 ps
of setup and carries hold buffers. Three paths set the cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Path
     - Arrival (ps)
     - Plan
   * - Bank read and key compare (C2)
     - about 800
     - RVT, compare of 8 bits
   * - Grant loop (R1)
     - about 935 in RVT
     - LVT, because it cannot be split
   * - Realigner (C4)
     - about 810
     - RVT

Hold is checked with 8 ps of uncertainty at the slow and fast corners.

Port budgets
------------

Port budgets count from the mean clock arrival at the registers. The outside
share is a percentage of the period of the clock that times the port, with a
minimum delay of 0, a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF load.

.. list-table::
   :header-rows: 1
   :widths: 32 14 18 36

   * - Ports
     - Outside
     - Clock
     - Inside, fast mode
   * - ``fab_cpl_*``, ``fab_req_*`` (west)
     - 50%
     - core
     - 434 ps to an input register, 360 ps after an output register
   * - ``xlat_req_*`` (notch)
     - 40%
     - core
     - 534 ps in, 460 ps out
   * - ``host_cpl_*`` (south)
     - 45%
     - core
     - 484 ps in, 410 ps out
   * - ``ring_*`` (south arm, east)
     - 40%
     - ``clk_ring``
     - about 5.5 ns
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - 50%
     - shifting clock
     - about 4.5 ns

Port registers are placed at their pins. ``host_cpl_ready`` and
``fab_req_ready`` also steer the hold of their port's output register, so their
fanout must fit the inside budget.

Clock tree
----------

The insertion delay target is 350 ps from the clock pin, and the skew target
80 ps, in both functional modes. The tree below the test mux is common to both
sources, so skew closes for both at once, and only the input paths to the rate
mux differ.

Both muxes stand at the south end of the clock corridor, centred on the
``clk_a``, ``clk_b`` and ``clk_scan`` pins. The test mux's output gate drives a
trunk buffer beside it, and the trunk runs north along the corridor to the
tree's root buffer at the centre of the sinks, near the corridor's north end.
The gate and the trunk buffer are held in place while the tree is built,
because the builder would otherwise move the gate to the centre of its loads.

Every register sits one cell below a leaf of one tree. Each clock gate is
copied until every copy drives one group of at most 16 registers within 30 um
(half perimeter), placed at the group's centre. The registers that no gate
drives are grouped in the same way, and each group hangs on a ``BUFx4f``, whose
delay at such a load matches that of the gate copies (``ICGx4``). The builder
therefore sees only gate copies and group buffers on the trunk, clusters them
in groups of at most 16 within 25 um behind leaf buffers, and builds one H-tree
above the leaves. The tree uses SLVT ``BUFx16f`` from the trunk to the leaves.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Stage, latest register, fast mode at SS, late derate
     - Delay (ps)
     - Arrival (ps)
   * - Clock pin and rate mux
     - 44
     - 44
   * - Test mux
     - 27
     - 71
   * - Trunk buffer, trunk wire and root buffer
     - 67
     - 138
   * - Three tree levels
     - 107
     - 246
   * - Leaf buffer
     - 58
     - 304
   * - Gate copy or group buffer
     - 40
     - 344

These are placement estimates of the clock tree stage. Taken midway between the
early and late arrivals, as the insertion check measures it, the latest
register arrives at 315 ps and the mean is 290 ps. The figures are from trial 4
of the run record "Clock tree of the first full pass", section "Trials on the
fourth pass's placement".

Each macro's clock pins are taken off before the tree is built and hang on a
buffer of their own at the macro. That buffer is driven from the net above the
tree leaf nearest the macro, so that it takes a leaf's place and the macro's
heavy clock pins arrive with the registers around it.

The tree is built from the trunk and from ``clk_ring`` only, which keeps
buffers off the nets above the muxes, where the muxes' own synchronizers sit.
The synchronizers hang on small clock buffers of their own: the rate mux's on
``clk_a`` and ``clk_b``, and the test mux's on the rate mux output and on
``clk_scan``. No register then sits on a clock port with no tree between, and
the rate mux's output gate drives only the test mux and one buffer.

Threshold voltage mix
---------------------

SLVT cells may make up at most 32% of the cells, about 16,000 at 50,000 cells.
Cells are RVT first, LVT for the grant loop and other named paths, and SLVT for
the clock network (about 700 cells) and timing repair.

IR drop
-------

The limit is 3% per supply net, 21 mV at 0.70 V. At 512 contexts the macros
take 41 mW (2 x 3 mW and 10 x 3.5 mW) and the logic about 45 mW, which is
123 mA per net.
The logic current density is about 3.4 uA/um2 over the standard cell area.
The densest areas are the ordering pair (10 mA over about 850 um2,
11.9 uA/um2) and the coalescing block (40 mA over 4,620 um2, 8.7 uA/um2).

Resistances are estimated from the platform's RC table (M1 70 ohm/um, M2
46 ohm/um and M5 19 ohm/um at minimum width, vias V5 12 ohm, V6 and V7
8 ohm).

* The M1 and M2 rails in parallel have 28 ohm/um and are fed every 5.4 um by an
  M5 strap of their net. A rail serving 0.54 um of row drops
  ``J * 0.54 * 5.4^2 / 8 * 28``, about 0.2 mV.
* An M5 strap of 0.12 um has 3.9 ohm/um. Spread over their 5.4 um pitch, the
  M5 straps act as a sheet of 21 ohm per square along their direction.
  Current flows in M5 from the M8 straps to the cells, and with an M8 pitch
  *P* the drop is ``J * 21 * P^2 / 8``. Giving this 9 mV limits *P* to 17 um over the ordering
  pair, 20 um over the coalescing block and 32 um over logic, so the M8 pitch
  is at most 16 um.
* At that pitch each M5 to M8 crossing over the ordering pair carries about
  1 mA. A single-cut stack of V5, V6 and V7 has 28 ohm, so at least six cuts at
  each level keep the stack under 5 mV.
* The remaining 7 mV is left for the M8 and M9 straps. The RC table has no
  values for these layers, so this share is judged only by the sign-off IR run.

The block is one flat level, so the whole 3% is measured from its M9 pins, and
the chip's own drop to those pins comes on top.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Target
   * - Cycle, fast and reduced
     - 1.0 ns and 1.6 ns, setup met at SS, hold at SS and FF, in every mode
   * - Clock insertion, both functional modes
     - 350 ps from the clock pin
   * - Core clock skew
     - 80 ps
   * - SLVT share
     - at most 32% of cells
   * - Static IR drop
     - 3% per supply net
   * - Starting utilization
     - 53%
   * - Completion latency, bypass case
     - at most 8 cycles (7 unordered, 8 at the head of an ordered queue)
   * - Unordered completion rate
     - one beat per cycle (``cpl_rate_pct`` at least 99)
   * - Ordered throughput
     - reported on its own, bounded by 7.5 KiB per round trip
   * - Shortest mux output pulse
     - 500 ps

The measured values are in the README's results table.


Integration contract
====================

The design relies on these points, which "Cormorant-TRM integration notes"
states for the chip.

* The translation unit offers only memory reads with every byte enable set, at
  most 4 KB long, dword aligned and not crossing a 4 KB boundary, and only for
  a domain whose ready bit is set.
* The fabric port times out lost requests and returns an error completion for
  each, with the byte count of the bytes not yet returned. No completion for
  that request follows it. The timeout must not exceed 67.1 ms, the longest
  hold-off in fast mode.
* Every domain has its own ready, and a domain that cannot be granted holds only
  itself.
* ``HOLDOFF`` is programmed to cover the fabric port's completion timeout at the
  ``clk_a`` period before the core reset is released for the first time.


Verification
============

The protocol of allocation, completion, release, core reset and hold-off is
checked in two Murphi models before the RTL of the allocator, table and
ordering units. One models the messages (request, grant, completion, final
completion, error completion, release, core reset and hold-off), and a message
that a state does not expect is an error. The other models the allocator,
search, table and release pipeline cycle by cycle at two domains, two sets of
two ways and two slots, with only the stalls and bypasses stated here. Both
check ownership, data, order and deadlock. ``make model`` runs them outside
CI, and each counterexample becomes a testbench test.

The self-checking testbench is written from this specification and
"Cormorant-TRM interface". Its runs and the figures they print are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Content
   * - ``traffic_fast``, ``traffic_reduced``
     - mixed traffic on ``clk_a`` and on ``clk_b``
   * - ``workload``
     - sustained unordered 256-byte reads returned as 64-byte completions, with
       ``host_cpl_ready`` high, printing ``FIGURE cpl_rate_pct`` (host beats
       per cycle over a 4,000-cycle window, in percent, which in steady state
       equals the fabric beats taken) and giving the activity for power
   * - ``ordered``
     - ordering, and ordered throughput compared with the slot bound
   * - ``latency``
     - single uncontended completions, printing ``FIGURE cpl_latency_cycles``
       (cycles from header acceptance to header valid on the host port)
   * - ``backtoback``
     - one domain granted on consecutive cycles, a nearly full table, a
       generation wrap
   * - ``merge``
     - 64- and 128-byte splits, aligned and unaligned, ordered and unordered,
       and slot exhaustion
   * - ``errors``
     - unexpected, duplicate and error completions, errors after partial data,
       a context granted again with its previous tag right behind that
       request's final completion (DR-14), and completions whose lower address
       contradicts their byte count
   * - ``limits``
     - quotas, slot limits, clamps, slot starvation, and 200 grants of one
       domain within 204 cycles beside domains at their quota
   * - ``resets``
     - each reset alone and both together at the minimum length, at random
       moments of random traffic, an access on every port in the first cycle
       after each, a lost request's tag issued again after the next reset
       (DR-1), and hold-off rewrites
   * - ``reset_sweep``
     - each reset, and both together, asserted in every core or ring cycle of
       one configuration transfer
   * - ``resets_reduced``
     - the reset cases of ``test=resets`` and ``test=reset_sweep`` on ``clk_b``

The testbench forms and decodes tags with its own functions, written from
section "Tags and hash", and keeps a map of the live contexts. A grant whose
tag names a context that is still live, or whose bit 9 is set at 512 contexts,
fails the run. The rest of what the testbench takes from the design's package
is shared with the design: types and sizes, header field positions, register
offsets and reset values, the identification value and the request size. A
one-line fault there changes the design and the testbench alike, so a run can
miss it.

A separate script runs 100 rate switchovers at random phase, with resets at
random phase in both rate modes, and writes the switchover record. It checks
that no mux output pulse is shorter than 500 ps and that every outstanding
completion returns intact.

Each of the project's own checks on the layout is shown to catch a fault
planted in a copy of the project and its build: the scan shift simulation a
chain with one flip-flop bypassed, the clock tree check the clock gate and
buffers above one register swapped to RVT, the switchover run clock mux
requests that no longer wait for the other input's enable, and the cell share
check cells swapped to SLVT until they make up 40%. The sign-off configuration
lists these faults, and the sign-off run plants each one.

Runs
----

Sign-off accepts at most twelve runs. A run names one test with ``+test=``,
or several joined by ``+``, which then run in that order in one simulation.
Each later test of a run starts with both resets, from the state that the test
before it left, and draws the same random numbers as when it runs alone. Its
checks are unchanged, its watchdog time is added to the run's, and the run
fails if any of its tests fails. ``rate_sel`` is a strap, so the tests of one
run share a rate mode. ``+seed=`` replaces the seed of every test of the run,
which is otherwise derived from the test's name.

The limits test also runs at seeds 3, 9 and 11, at which its grant check has
failed (200 grants in 205 to 207 cycles), so that each of those seeds is a
run of its own. The three runs that make room for them pair tests that
already belong together: ``latency`` and ``backtoback`` are the two short
directed tests of pipeline timing with every ready high, ``merge`` and
``errors`` both place scripted completions into slots, and ``resets`` with
``reset_sweep`` is the fast-mode counterpart of ``resets_reduced``. The
second test of each pair starts from a configured, idle block rather than
from the random power-up state, which the first test of the same run
already covers.

.. list-table::
   :header-rows: 1
   :widths: 34 34 16 16

   * - Run
     - Tests
     - Simulated (us)
     - Time (s)
   * - ``+test=traffic_fast``
     - ``traffic_fast``
     - 10
     - 0.14
   * - ``+test=traffic_reduced``
     - ``traffic_reduced``
     - 9
     - 0.09
   * - ``+test=workload``
     - ``workload``
     - 6
     - 0.09
   * - ``+test=ordered``
     - ``ordered``
     - 9
     - 0.13
   * - ``+test=latency+backtoback``
     - ``latency``, then ``backtoback``
     - 5
     - 0.07
   * - ``+test=merge+errors``
     - ``merge``, then ``errors``
     - 19
     - 0.28
   * - ``+test=limits``
     - ``limits``
     - 11
     - 0.15
   * - ``+test=limits +seed=3``
     - ``limits`` at seed 3
     - 11
     - 0.12
   * - ``+test=limits +seed=9``
     - ``limits`` at seed 9
     - 11
     - 0.12
   * - ``+test=limits +seed=11``
     - ``limits`` at seed 11
     - 11
     - 0.12
   * - ``+test=resets+reset_sweep``
     - ``resets``, then ``reset_sweep``
     - 101
     - 1.02
   * - ``+test=resets_reduced``
     - ``resets_reduced``
     - 85
     - 0.57

The times are the median of three runs of the Verilator build on one core of
a loaded machine. The twelve runs take about 3 s together, well inside the
40 s that sign-off allows for them.

Mutants without a port difference
---------------------------------

Four mutants of the sign-off draw survive every run. For each, the signals
that it changes and the cycles in which they differ are traced below, with the
reason why no output of the block can show it, or shows only what
"Cormorant-TRM interface" leaves free. Each was also simulated in a copy of the
RTL in every run, with the ports compared cycle by cycle against the
unchanged design. The first three acted in those runs (a busy bit set at a
reset edge in 5 of the 12 runs, the changed reset value at every core reset,
slot 7 released by the search up to 20 times in a run) and left every port
unchanged in every cycle. The fourth moved some ordered completions, for
example a chunk of ordered domain 3 one cycle earlier in the ordered test,
and every check passed.

**Reset term of the search's busy-bit set (``trm_tag_alloc``).** The mutant
holds ``rst_n`` at 1 in ``set_row = rst_n & search_push & search_group``, so a
busy bit can be set at an edge at which the core is in reset.

1. ``rst_n`` comes from ``trm_reset_sync``. It falls with ``core_rst_n`` and
   rises only after two core clock edges at which ``core_rst_n`` is high, so
   every core reset contains at least two consecutive core edges at which
   ``rst_n`` is sampled low.
2. At the first of them ``found_any`` and ``found_index`` are cleared. The
   design clears every busy bit, because the row and column clear terms are
   forced by ``~rst_n``. The mutant may instead set the one bit that
   ``search_push`` names.
3. At the second edge ``found_any`` is 0, so ``search_push`` and every
   ``set_row`` are 0 in both, and every busy bit is cleared in both.
4. Between the two edges the busy bits feed only the first search stage,
   whose results are registered in ``found_any`` and ``found_index``, and
   those are reset again at the second edge. No other register and no output
   reads a busy bit.
5. From the second edge on both hold the same state, and with ``rst_n`` high
   the mutated term equals the design's. Only a reset of one core edge would
   show the mutant, and the synchronizer never produces one.

**Reset value of ``lookup_ctx`` (``trm_ctx_table``).** The mutant resets
``lookup_ctx`` to 16 instead of 0.

1. ``lookup_ctx`` and ``lookup_hit`` are reset together and loaded together
   at the end of a cycle with ``c2_valid`` high, so they hold the lookup of a
   first beat (``sop``) in the cycle in which that beat is in C3. The beat registers of the completion pipeline are reset
   with them, so a beat in C3 with ``beat_valid`` and ``beat_sop`` high always
   finds its own lookup in ``lookup_ctx``. The reset value lasts until the
   first ``sop`` beat taken after the reset reaches C3.
2. ``final_ctx`` is used only with ``final_valid``, which needs such a beat
   and ``lookup_hit``. ``current_ctx`` is loaded only from such a beat.
3. ``stage3_ctx`` is loaded from ``lookup_ctx`` whenever ``beat_sop`` is high,
   even with ``beat_valid`` low, so it may take the reset value. It is read
   only while ``stage3_valid`` is high (slot commands, ring items and queue
   completions are all qualified by the C4 beat), and then it was loaded in
   the cycle before from a valid beat: from its own lookup, or from
   ``current_ctx``.
4. ``stage3_same_context`` compares ``stage3_ctx`` with ``lookup_ctx`` only
   when the C4 beat writes or carries an error. That beat belongs to a
   completion that hit, so its ``sop`` beat was looked up after the reset and
   ``lookup_ctx`` no longer holds the reset value.
5. Slot control compares ``lookup_ctx`` with the context of every open slot.
   A reset frees every slot, and a slot opens only through a C4 data beat,
   which again needs a looked-up ``sop`` beat. Until then no slot matches in
   either, so the ``open_*`` results are equal.
6. Hence every reader sees the same values in both, and no output differs.

**Search release of slot 7 (``trm_slot_ctl``).** The mutant holds the
search's select of slot 7 at 0 in ``queue_slow & queue_slow_select``. A chunk
in slot 7 that the ordering queue's slot search releases then stays DONE
instead of becoming QUEUED.

1. The term matters only in a cycle in which ``queue_slow`` is high and the
   search found slot 7, because at most one slot matches a search. The
   release itself (the release queue entry and the advance of the head's next
   chunk) is made by the ordering queue and is the same in both.
2. Slot states DONE and QUEUED are read alike everywhere except in
   ``search_select``. Allocation tests for FREE, the open-slot match and
   the finish of an errored request for OPEN, and the egress reads the slot
   through the release entry's slot number without its state.
3. ``search_select`` acts on a slot only through ``queue_slow``, which needs
   ``key_current``: the found context and chunk must be the head of that
   domain and the head's next chunk. After the release of chunk *c* of
   context *X*, that domain's next chunk is *c* + 1 and only grows until a new
   head is installed, and no other domain's head can be *X*, because *X* is
   busy and belongs to one request. Slot 7 can only match again once *X* is
   granted again and is a head.
4. The last row of slot 7 is committed to the host port register no later
   than the request's last beat, since chunks leave in address order, and the
   slot is freed one cycle later. The context is released one cycle after
   the host takes the request's last beat, and is granted again only through
   the free-context search after that. So slot 7 is FREE in both before *X*
   can return, and the states are equal from then on.
5. The RTL assertion that a freed slot was QUEUED fails on the mutant, but
   assertions are not part of the mutated netlist, and the ports are the same.

**Pick of the ordering queue's slot search (``trm_order_queue``).** The
mutant holds candidate 7 at 1 in ``pick_valid = |candidates``, so a search
starts in every cycle. With no candidate it searches domain
``last_searched + 1`` and moves ``last_searched`` on.

1. In a cycle with a candidate, ``pick_valid`` is 1 in both and the pick is
   formed in the same way from the candidates and ``last_searched``. The
   mutant differs in cycles without a candidate, where it adds a search and
   moves ``last_searched``, which can change the candidate that a later pick
   takes first.
2. An added search releases a chunk only under ``key_current`` with a slot
   found, which is the head's next chunk, already complete. That is a release
   the design also makes, and the mutant makes it earlier. An added search
   also blocks its domain from the pick for the two cycles it is in flight,
   so a later release can come up to two cycles late. A miss clears the
   domain's pending flag, but a completion seen in the same cycle sets it
   again, as it does for the design's own searches, so no chunk is left
   waiting.
3. Every release is still the head's next chunk, in address order, and is
   made once, so the order within a request and within an ordered domain is
   unchanged. The fast release of a completion that arrives at the head, the
   case of the ordered head's 8-cycle latency, does not use the search.
4. What differs at the ports is the cycle in which a chunk found by the
   search leaves, and with it the interleaving of different domains at the
   host port. "Cormorant-TRM interface" (section "Collisions") leaves the
   order of different domains free and gives a latency only for the bypass
   case, so a check of this difference would test a timing that the
   interface does not state. Every test passes on the mutant, including the
   order, data and count checks.


Protocol models
===============

The tag, context and completion protocol is checked by two Murphi models,
``model/trm_messages.m`` and ``model/trm_pipeline.m``, before the RTL of the
allocator, context table and ordering units is written. ``make model`` builds
each with Rumur (``--threads 4``), compiles the verifier with ``cc -O2 -mcx16``
and runs it. The target fails when a property fails or when a model runs past
five minutes. It is not part of CI.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - State
     - States explored
     - Rules fired
     - Run time
   * - ``trm_messages``
     - 2 domains, 2 contexts (one set, two ways), 2 generations, 3 slots
     - 213 bits
     - 3,242,936
     - 18,773,706
     - 35 s
   * - ``trm_pipeline``
     - 2 domains, 4 contexts (two sets, two ways), 2 generations, 2 slots
     - 350 bits
     - 5,404,770
     - 25,952,885
     - 116 s

Run times are for four threads on the development machine (AMD EPYC), from
``make model``, which takes 2 min 35 s in all. Both models pass with the rules of this specification,
including the four corrections listed under Findings.

Messages model
--------------

The messages model treats each message as one atomic step: a request offered
by the translation unit, a grant, a completion from the fabric, a host
completion, a release, a core reset and the end of the hold-off. The fabric
splits every request at any piece boundary, can end it with an error
completion at any point, and can send one copy of a final completion until its
context is granted again. After a core reset it returns the completions of the
requests sent before the reset until the hold-off ends. Each handler switches
on the state of the context, the request or the slot that it touches, and a
message that the state does not expect is an error.

A piece is one 64-byte row and a chunk is two pieces, so that merging, split
chunks and two-chunk requests occur at the smallest size. Requests are one
piece at the end of a chunk, one whole chunk, or one and a half chunks. Domain
0 is ordered. Domain 1 is ordered in one start state and unordered in the
other. Both domains map to one function, so their tags collide. The quota is
2, the order queue holds 2 entries, the pool has 3 slots and the ordered slot
limit is 3. A grant may take any free context, which covers every order of the
search.

Pipeline model
--------------

The pipeline model takes one rule per clock edge. In each cycle the
translation unit may offer a request, the fabric may offer one completion, and
every register of the request and completion pipelines moves. It holds the
holding registers, the grant loop with its round-robin pointer, the
outstanding counts, the two-stage free-context search with the offer, the
generation count, the context table, a two-entry insert buffer (five in the
design), the registered entry, the lookup stages C1 to C3 with the forced miss of the final
completion, slot reservation with P, slot_hold, placement, the order queue,
the output sequencer and the release. It has only the stalls and bypasses
that this specification states.

Contexts are (way, set) pairs numbered 2 x way + set. As at 512 contexts, the
way selects the bank, so the two sets of a way share a bank and inserts meet
lookups. The search has two groups of two contexts. Each completion carries
one piece. Ordered requests are one piece at a chunk end, so they either
bypass or take their reserved slot. Unordered requests are one whole chunk in
two pieces, so they open slots, merge, or go out unmerged. The ordered domain
has a quota of 2 and two holding entries, the unordered domain a quota of 1
and one holding entry.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Check (both models unless noted)
   * - Ownership
     - A grant finds its context free, and the search never puts a busy
       context or one context twice on offer (pipeline). A lookup hit belongs
       to the live request of the context that its tag names and uses that
       request's own table word. A completion of a live request never misses.
       A release finds its context ended and its outstanding count above zero.
       Outstanding counts equal the busy contexts of each domain.
   * - Data
     - Every piece reaches the host once. A request is released only after its
       last byte, or its error completion, has left the host port. No piece
       follows an error completion. The slot pool is never overbooked.
   * - Order
     - The pieces of a request leave in address order, an error completion
       after every earlier byte. An ordered domain completes its requests in
       grant order, and an ordered release is at its queue head.
   * - Deadlock
     - Every busy context waits only for the fabric, for its own completion in
       flight, or for a ready item at the host port (behind its queue head).
       An idle core can grant every held request. A held ordered request that
       the slot conditions refuse is overtaken by at most one slot allocation
       for another request. Rumur's own deadlock check is on.

The deadlock check is an invariant rather than a Rumur ``liveness`` property.
A core reset reaches an idle state from anywhere, so a liveness property held
even with a hung ordered domain, and it doubled the run time of the messages
model.

Decisions made for the models
-----------------------------

Each rule below was open and is fixed here. The models check these rules.

- A registered entry holds the word of the last lookup that hit. A lookup that
  missed is not reused.
- slot_hold is raised when a held ordered request fails either slot condition
  (free slots or the ordered slot limit). With several such requests it passes
  round robin among their domains, so each is overtaken at most once. It is
  also raised when the refusal is due only to P, the reservation of the
  previous cycle, and then blocks new unordered slots for a cycle or two.
- The release items of a context are queued in address order. A piece that
  finds no free slot goes out unmerged behind the earlier items of its own
  context and never waits for a slot.
- An error completion closes the open slot of its context, which goes out as
  it is before the error completion. Reserved slots return at the release.
- The bank is read for every lookup, including one that reuses the registered
  entry, so an insert is written only in a cycle without a lookup to its bank.
- A released context keeps its key in the bank. The lookup ignores it because
  the context is not live.
- A copy of a final completion that arrives after its tag has been issued
  again cannot be told from a real completion and is outside what a requester
  can detect. The models send such copies only until the tag is issued again.
- The hold-off covers the fabric port's completion timeout, so no completion
  of a request sent before a core reset arrives after it ends.

Findings
--------

The pipeline model found four faults in the rules as first written. Each was
fixed in the model as proposed below, and the model was run again.

.. list-table::
   :header-rows: 1

   * - Fault
     - Severity
     - Fix
   * - F1. Registered-entry reuse compares the 8-bit stored key (function,
       generation, way). Two live contexts of one way can hold one key, so a
       completion takes the entry of the other context.
     - Serious, occurs with a correct fabric
     - Reuse only when the function and the whole 14-bit tag equal those of
       the previous header.
   * - F2. Between a grant and its insert reaching the buffer, the bank still
       holds the previous request's word. A stale completion with the old key
       hits the new request.
     - Serious when the fabric repeats a completion
     - A sent bit per context, set when the request leaves R3 and cleared at
       release, is read in C1 with the bank. A lookup hits only if it was set.
   * - F3. The bank word and the insert buffer are compared side by side.
       While a new insert waits for its bank, a stale completion matches the
       old bank word.
     - Serious when the fabric repeats a completion
     - When the buffer holds an insert for the context, the newest such entry
       replaces the bank word in the compare.
   * - F4. With a one-entry holding register whose ready is "register empty",
       a domain is granted at most every other cycle, so it cannot issue back
       to back as the requirements demand.
     - Serious, throughput
     - Two holding entries per domain, with a registered ready that is high
       while fewer than two are full.

F1, cycle by cycle (one function, ordered domain 0, unordered domain 1):

#. Cycle 4: context 0 (way 0, set 0) is granted with generation 0. It
   completes and is released in cycle 9.
#. Cycle 10: context 1 (way 0, set 1) is granted to domain 1 with generation
   1 for a two-piece read.
#. Cycle 12: context 2 is granted with generation 0 and released in cycle 17.
#. Cycle 17: context 0 is granted again, with generation 1. Contexts 0 and 1
   now hold the same key.
#. Cycle 18: the first completion of context 1 enters and, in cycle 19, hits
   and loads the registered entry. The completion of context 0 enters in
   cycle 19.
#. Cycle 20: the completion of context 0 has the previous header's key,
   reuses the entry of context 1 and is sent with the requester ID and tag of
   context 1's request.

At full size the same happens whenever two live contexts of one way were
granted a multiple of 16 grants apart on one function and their completions
arrive back to back.

F2, cycle by cycle:

#. Cycle 4: context 0 is granted with generation 0. Its one-piece completion
   ends the request and the context is released in cycle 9. The fabric keeps
   a copy of that completion.
#. Cycles 10 and 14: contexts 1 and 2 are granted, which moves the generation
   on.
#. Cycle 15: context 0 is granted again with generation 1. In the same cycle
   the copy of its old final completion (generation 0) enters and reads the
   bank, which still holds the old word. The new insert is in R2.
#. Cycle 16: in C2 context 0 is busy and not ended, the buffer holds no entry
   for it, and the old bank word matches. The copy is delivered as data of
   the new request.

A real completion of a request cannot enter C1 before the request has left
R3, so the sent bit never drops one.

F3, cycle by cycle (same start as F2):

#. Cycle 15: context 0 is granted again with generation 1.
#. Cycle 16: its insert enters the buffer and the request is sent.
#. Cycle 17: the copy of the old final completion (generation 0) enters and
   holds the bank of way 0, so the insert cannot be written.
#. Cycle 18: in C2 the buffer entry (generation 1) does not match, the bank
   word (generation 0) does, and the copy is delivered to the new request.

F4 is shown with the unordered quota raised to 2 and an assertion on two
grants of one domain in consecutive cycles. With one holding entry an
exhaustive run without fabric copies (23,294,069 states) passes, so back-to-back
grants are never reached. With two entries the assertion fails at once: the
domain offers in cycles 3 and 4 and is granted in cycles 4 and 5.

Counterexamples for the testbench
---------------------------------

Each row below is a scratch copy of a model with one rule of this
specification removed, or one bug planted, and the check that caught it. Each
becomes a directed testbench case. Cycle numbers are those of the pipeline
model, and a piece is 64 bytes.

.. list-table::
   :header-rows: 1

   * - Rule removed or bug planted
     - Model
     - Check that failed
     - Sequence
   * - Registered entry kept after the final completion
     - Messages
     - Registered entry of an earlier request reused
     - Domain 0 request A gets context 0 with generation 0 and request B
       context 1 with generation 1. A ends with an error completion, which
       loads the registered entry. A leaves and context 0 is released. Domain
       1 request C gets context 0 with generation 0 again, the same tag as A.
       C's first completion reuses A's entry.
   * - Registered entry kept after the final completion
     - Pipeline
     - Completion matched a context that is not its request's
     - Context 0's final completion gets its lookup result in cycle 7. A copy
       enters in cycle 8 and hits in cycle 9 through the registered entry,
       although the context has ended.
   * - A piece without a free slot is sent at once
     - Messages
     - Bytes out of address order
     - Domain 0 holds an ordered read that waits for slots, so slot_hold is
       high. Unordered read of three pieces on context 0: piece 0 opens a
       slot, then one completion brings pieces 1 and 2. Piece 1 completes the
       slot, which waits for the host port. Piece 2 may not open a slot and,
       sent at once, reaches the host before pieces 0 and 1.
   * - Error completion leaves the open slot waiting
     - Messages
     - Every busy context can progress
     - Ordered whole-chunk read on context 0. Piece 0 goes to its reserved
       slot. The error completion follows. The slot never reaches its chunk
       end and the domain hangs.
   * - No slot_hold
     - Messages
     - Ordered request starved of slots
     - Domain 0 is granted a one-piece ordered read, then holds a read of one
       and a half chunks that needs 2 + 1 free slots. An unordered read of
       one and a half chunks in domain 1 opens a slot for each chunk while
       the request waits, and the second opening fails the check.
   * - No slot_hold
     - Pipeline
     - Ordered request starved of slots
     - Cycle 7: an ordered grant reserves a slot and the next ordered request
       is refused. Cycle 8: an unordered piece of context 0 opens a slot.
       Cycle 15: an unordered piece of context 2 opens another while the
       ordered request still waits.
   * - Lookup compares the key only
     - Messages and pipeline
     - Completion matched the context of another request
     - One-piece read on context 0 ends (an error completion in the messages
       model). The fabric repeats the final completion, which still matches
       the ended context. In the pipeline the copy enters in cycle 7, right
       behind the final completion.
   * - Final completion in C3 does not force a miss in C2
     - Pipeline
     - Completion matched a context that is not its request's
     - The final completion of context 0 enters in cycle 6 and its copy in
       cycle 7. In cycle 8 the final completion is in C3 while the copy is
       looked up in C2, reads the context as live and hits.
   * - Hold-off shorter than the completion timeout
     - Messages
     - Completion matched the context of another request
     - A request is outstanding on context 0 with generation 0. A core reset
       clears the core and the hold-off ends before the fabric has returned
       the old completion. A new request gets context 0 and generation 0
       again, and the old completion matches it.
   * - Final piece bypasses an earlier chunk of its context
     - Messages
     - Bytes out of address order
     - Unordered read of three pieces returned as one completion. Chunk 0
       (pieces 0 and 1) is queued to go out. Piece 2 ends the request and,
       taking the bypass ahead of chunk 0, reaches the host first.
   * - Context released when its final completion is accepted (planted)
     - Messages and pipeline
     - Request released before its last byte
     - One-piece read on context 0. Its completion ends the request and the
       context is released while the piece still waits for the host port.
   * - Stage two of the search ignores the pick in flight
     - Pipeline
     - A context is offered once
     - Cycle 1: group 0 is picked. Cycle 2: context 0 is picked. Cycle 3:
       context 0 moves to the offer and is picked again, so two grants can
       take it.
   * - Grant without the +1 slot
     - Pipeline
     - Slot pool overbooked
     - Cycle 4: unordered context 0 is granted and cycle 6 ordered context 1.
       Cycle 8: with one slot free an ordered grant of context 2 and the
       opening of a slot for context 0's first piece happen together, and in
       cycle 9 three slots are in use or reserved out of two.
   * - Grant without P
     - Pipeline
     - Slot pool overbooked
     - Ordered grants of contexts 2 and 3 in cycles 9 and 10, the second
       before the first reservation is counted. In cycle 11 context 1's first
       piece opens a slot, so two reservations and one open slot exceed the
       two slots.
   * - Registered reuse on the stored key (F1)
     - Pipeline
     - Completion matched a context that is not its request's
     - As in F1.
   * - Match before the request is sent (F2)
     - Pipeline
     - Completion matched a context that is not its request's
     - As in F2.
   * - Bank word and buffer compared side by side (F3)
     - Pipeline
     - Completion matched a context that is not its request's
     - As in F3.

Every counterexample is found within about 110,000 states (F1 is the
largest), in a few seconds on one thread. The cycles of the pipeline model
are counted from reset, and an event "in cycle n" takes effect at the clock
edge that ends cycle n.

What the models leave out
-------------------------

- The pipeline model has two slots, so the +1 of the grant rule lets only one
  ordered request be outstanding. Its order queue never holds two entries (an
  exhaustive run confirms this), so the pipeline model checks neither the
  queue room rule with its push in flight nor grant order between two
  requests. Grant order is checked by the messages model. Queue room needs a
  testbench case with a quota above the queue depth.
- The insert buffer fills in the pipeline model, but no sequence overflows it
  even with the room test ignoring the insert in R2. The room rule rests on
  the testbench.
- The pipeline model merges C0 with C1, C6 with C7 and R3 with R2. The fabric
  may answer one cycle earlier than the real port allows, and a release
  happens in the cycle that its last item is chosen. Both make reuse earlier
  than in the design. C4 placement is done at the C3 edge.
- The pipeline model has no error completions and no core reset, and only
  context 0 sends copies of its final completion. With copies from every
  context the run takes about ten minutes. Errors, resets and the hold-off
  are in the messages model.
- In the pipeline model each completion is one piece, the ordered domain only
  issues one-piece reads and the unordered domain whole-chunk reads. Reads of
  several chunks, multi-piece completions and ordered merging are in the
  messages model.
- The host port is always ready in the pipeline model, and the output
  sequencer takes the lowest ready context. Slots have no identity of their
  own, which is exact because a freed slot can be taken again only in a
  later cycle.
- Tags have no set mixing and the hash is the identity. The bus and device
  check of the requester ID, the event counters, the ring node and the
  configuration handshake are not modelled.
- The messages model has one set, so its tag is the key and F1 cannot occur
  there.
- Throughput and latency are not checked.

