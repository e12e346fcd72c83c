=======================
Cormorant-TRM interface
=======================

``cormorant_trm`` has four data interfaces on the core clock, a register ring
on ``clk_ring``, and clock, reset, strap and scan pins. The core clock is
``clk_a`` in fast mode (``rate_sel`` = 0), ``clk_b`` in reduced mode
(``rate_sel`` = 1) and ``clk_scan`` in shift mode (``scan_mode`` = 1). Every
signal of a data interface is sampled and driven on the rising edge of the core
clock. This document gives what is seen at the ports and registers. The design
behind it is in "Cormorant-TRM specification".


Ports
=====

Translation unit requests
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``xlat_req_valid``
     - in
     - 1
     - core
     - a request is offered
   * - ``xlat_req_domain``
     - in
     - 3
     - core
     - domain of the offered request
   * - ``xlat_req_hdr``
     - in
     - 160
     - core
     - request header
   * - ``xlat_req_ready``
     - out
     - 8
     - core
     - bit *d* high: domain *d* can take a request in this cycle

Fabric requests
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``fab_req_valid``
     - out
     - 1
     - core
     - a rewritten request is offered
   * - ``fab_req_ready``
     - in
     - 1
     - core
     - the fabric takes it
   * - ``fab_req_hdr``
     - out
     - 160
     - core
     - rewritten request header

Fabric completions
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``fab_cpl_valid``
     - in
     - 1
     - core
     - a completion beat is offered
   * - ``fab_cpl_ready``
     - out
     - 1
     - core
     - the block takes it
   * - ``fab_cpl_sop``
     - in
     - 1
     - core
     - first beat of a completion, header valid
   * - ``fab_cpl_eop``
     - in
     - 1
     - core
     - last beat of a completion
   * - ``fab_cpl_hdr``
     - in
     - 128
     - core
     - completion header, read on the first beat only
   * - ``fab_cpl_data``
     - in
     - 512
     - core
     - one 64-byte row, address aligned

Host completions
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``host_cpl_valid``
     - out
     - 1
     - core
     - a completion beat is offered
   * - ``host_cpl_ready``
     - in
     - 1
     - core
     - host transmit takes it
   * - ``host_cpl_sop``
     - out
     - 1
     - core
     - first beat of a completion, header valid
   * - ``host_cpl_eop``
     - out
     - 1
     - core
     - last beat of a completion
   * - ``host_cpl_domain``
     - out
     - 3
     - core
     - domain of the request, valid on every beat
   * - ``host_cpl_hdr``
     - out
     - 128
     - core
     - rewritten header, valid on the first beat
   * - ``host_cpl_data``
     - out
     - 512
     - core
     - one 64-byte row, address aligned

Ring ports
----------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``ring_in_valid``
     - in
     - 1
     - ``clk_ring``
     - a flit arrives
   * - ``ring_in_cmd``
     - in
     - 2
     - ``clk_ring``
     - flit command
   * - ``ring_in_addr``
     - in
     - 16
     - ``clk_ring``
     - flit address
   * - ``ring_in_data``
     - in
     - 32
     - ``clk_ring``
     - flit data
   * - ``ring_out_valid``
     - out
     - 1
     - ``clk_ring``
     - a flit leaves
   * - ``ring_out_cmd``
     - out
     - 2
     - ``clk_ring``
     - flit command
   * - ``ring_out_addr``
     - out
     - 16
     - ``clk_ring``
     - flit address
   * - ``ring_out_data``
     - out
     - 32
     - ``clk_ring``
     - flit data
   * - ``ring_node_id``
     - in
     - 2
     - static
     - node number, selects the register window, stable while flits arrive

Clocks, resets and straps
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_a``
     - in
     - 1
     -
     - 1.0 GHz core PLL clock, fast mode
   * - ``clk_b``
     - in
     - 1
     -
     - 625 MHz PHY-side PLL clock, reduced mode
   * - ``clk_ring``
     - in
     - 1
     -
     - 100 MHz ring clock, every mode
   * - ``clk_scan``
     - in
     - 1
     -
     - 100 MHz scan shift clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, low active
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring node reset, low active
   * - ``rate_sel``
     - in
     - 1
     - strap
     - 0 selects ``clk_a``, 1 selects ``clk_b``, synchronized inside the
       rate mux

Test
----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 selects ``clk_scan`` as the core clock
   * - ``scan_en``
     - in
     - 1
     - ``clk_scan``, ``clk_ring``
     - shift enable of every chain, also opens the clock gates
   * - ``scan_in``
     - in
     - 17
     - see text
     - chain inputs
   * - ``scan_out``
     - out
     - 17
     - see text
     - chain outputs

Chains 0 to 15 shift on ``clk_scan`` and chain 16 on ``clk_ring``. The RTL
ties ``scan_out`` low, and the chains are stitched in the flow. In functional
use ``scan_mode`` and ``scan_en`` are 0.


Handshakes
==========

A transfer takes place at a rising clock edge at which valid and ready are both
high. A sender that has raised valid holds it and the payload unchanged until
the transfer. Every ready of the block is a register and does not depend on any
valid in the same cycle. A ready may fall without a transfer.

The translation unit port has one ready per domain. A request is offered only
for a domain whose ready bit is high in that cycle (``xlat_req_ready
[xlat_req_domain]``), and every such offer is taken. Because every offer is
taken, the sender may change the domain from one cycle to the next. An offer
for a domain whose ready bit is low breaks the protocol and is ignored.

Each domain has two holding registers. ``xlat_req_ready[d]`` is high when the
configuration is loaded and, after the current edge, one of domain *d*'s
registers will be empty. A domain that is granted in every cycle therefore
keeps its ready high and can transfer a request in every cycle, whatever the
other domains do.

A fabric request is one beat. A completion on either completion port is one or
more beats, from the beat with ``sop`` to the beat with ``eop``, and a
completion without data is one beat with both. The beats of one completion are
not interleaved with those of another, and valid may fall between beats.

The ring has no back-pressure. A flit may arrive in every ``clk_ring`` cycle.

Resets
======

Both resets must be asserted at power-up with the clocks running, because the
clock muxes and the reset synchronizers have no defined state before.
``core_rst_n`` must be held low for at least 4 cycles of the selected core
clock (4 ns in fast mode, 6.4 ns in reduced mode), and ``ring_rst_n`` for at
least 4 ``clk_ring`` cycles (40 ns), with the clocks running. The derivation is
in "Cormorant-TRM specification", section "Minimum lengths". ``rate_sel`` and
``scan_mode`` must not change while ``core_rst_n`` is low.

While a reset is asserted, the ports behind it take no transfer, and their
inputs are ignored. The outputs behave as follows.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Output
     - While its reset is asserted
     - After the release
   * - ``xlat_req_ready``
     - 0 from the fall of ``core_rst_n``
     - rises once the configuration is loaded (``STATUS`` bit 0), at most
       250 core cycles after ``core_rst_n`` rises when ``ring_rst_n`` is high
       and ``clk_ring`` runs at 100 MHz
   * - ``fab_cpl_ready``
     - 0 from the fall of ``core_rst_n``
     - rises within four core cycles of the rise of ``core_rst_n``
   * - ``fab_req_valid``, ``host_cpl_valid``
     - 0 from the fall of ``core_rst_n``
     - 0 until a request is granted or a completion is sent
   * - ``fab_req_hdr``, ``host_cpl_sop``, ``host_cpl_eop``,
       ``host_cpl_domain``, ``host_cpl_hdr``, ``host_cpl_data``
     - not reset, keep their value (unknown after power-up)
     - meaningful only while the valid of their port is high
   * - ``ring_out_valid``
     - 0 from the fall of ``ring_rst_n``
     - follows ``ring_in_valid`` one cycle later, see below
   * - ``ring_out_cmd``, ``ring_out_addr``, ``ring_out_data``
     - 0 from the first ``clk_ring`` edge of the reset
     - meaningful only while ``ring_out_valid`` is high, and keep the last
       flit's values while it is low
   * - ``scan_out``
     - not reset
     - the last flip-flop of each chain in the netlist (0 in the RTL),
       meaningful only in shift mode

A transfer is taken in the first cycle in which the ready is high. After a
core reset the fabric completion port drops every beat up to the next beat with
``fab_cpl_sop``: none of it reaches the host or a counter, so the fabric may
finish or abandon a completion that the reset cut. Ring flits
sampled at the first three ``clk_ring`` edges after ``ring_rst_n`` rises may be
dropped, and every flit from the fourth edge on is handled. A reset of one
domain does not force the outputs of the other. What each reset alone does to
the configuration, the counters and the requests outstanding is given under
"Configuration and status timing" and "Collisions" below.


Request header
==============

Dword *n* of a header occupies bits ``32n+31`` to ``32n``. The request header
is 160 bits, the 4-dword flit-mode base header and one OHC-A word.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Bits
     - Field
     - Use
   * - 9:0
     - length in dwords, 0 = 1024
     - request bytes are 4 x length
   * - 45:32
     - tag
     - saved, replaced on the fabric port
   * - 63:48
     - requester ID
     - saved, replaced on the fabric port
   * - 95:64
     - address 63:32
     - passed
   * - 127:98
     - address 31:2
     - passed, bits 7:2 saved
   * - 131:128
     - first dword byte enables
     - must be ``4'hf``
   * - 135:132
     - last dword byte enables
     - must be ``4'hf``, or 0 for a one-dword read
   * - all others
     -
     - passed unchanged

The translation unit offers only memory reads with every byte enable set,
dword aligned, at most 4096 bytes long and not crossing a 4 KB boundary. The
block does not check this.

On the fabric port the requester ID is ``{bus[7:0], device[4:0], function}``,
where bus and device come from ``BRIDGE`` and the function is
``FUNC_MAP[domain]``. The tag is the 14-bit extended tag of the request's
context, formed as given in "Cormorant-TRM specification", section "Tags and
hash". At any time the tags of outstanding requests of one function are all
different. A tag can repeat once its earlier request has completed at the host.
Every other bit equals the bit offered by the translation unit.


Completion header
=================

The completion header is 128 bits, the 3-dword flit-mode base header and one
OHC-C word.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Bits
     - Field
     - Use on the fabric port
   * - 9:0
     - length in dwords
     - bytes of this completion are 4 x length, 0 = 1024 dwords
   * - 30
     - data present
     - must be 1 on a successful completion, not used with an error status
   * - 45:32
     - tag
     - lookup
   * - 63:48
     - requester ID
     - bits 15:3 must equal ``{bus, device}``, bits 2:0 are the function
   * - 76:64
     - byte count remaining; 0 and 0x1000 both mean 4096
     - position in the request, final completion test
   * - 79:77
     - completion status
     - 0 successful, any other value an error
   * - 95:80
     - completer ID
     - passed
   * - 102:96
     - lower address
     - not used, the block derives the position from the byte count
   * - all others
     -
     - passed

Completions of one request arrive in address order. Their split points are the
fabric's own, on any dword boundary. The offset of a completion in its request
is ``request bytes - byte count remaining``, and its start address is the
request address plus that offset. A successful completion carries
``4 x length`` bytes and is final when its byte count remaining equals that
number. An error completion is always final.


Data lanes
==========

On both completion ports the byte at address *A* travels on byte lane
``A mod 64``, which is bits ``8k+7`` to ``8k`` of the data bus for lane *k*. The
beats of a completion carry the 64-byte rows that it touches, in address order,
so a completion of *N* bytes starting at *A* has
``((A mod 64) + N + 63) / 64`` beats. Lanes outside the completion's range are
don't care on input and undefined on output.


What the host receives
======================

A chunk is a 256-byte aligned address range, clipped to its request. A piece is
the part of one fabric completion that falls in one chunk.

Completions
-----------

Every host completion with data holds bytes of one chunk of one request. Its
range is contiguous and is made of whole pieces in address order. Each byte returned by
a successful fabric completion reaches the host exactly once.

* Each chunk of an ordered request reaches the host as exactly one completion.
* Each chunk of an unordered request reaches the host as exactly one completion
  when a slot could be opened each time one was needed. When the 30 slots are
  in use, or an ordered request is waiting for slots, a chunk can arrive as
  several completions, each of one or more consecutive pieces.
* A fabric completion longer than a chunk is split at the 256-byte boundaries.

.. list-table:: Host completion header
   :header-rows: 1
   :widths: 16 22 62

   * - Bits
     - Field
     - Value
   * - 9:0
     - length
     - dwords of this completion, 0 for an error completion
   * - 30
     - data present
     - 1 when the length is not 0
   * - 45:32
     - tag
     - the request's original tag
   * - 63:48
     - requester ID
     - the request's original requester ID
   * - 76:64
     - byte count
     - request bytes remaining from the first byte of this completion,
       4096 as 0
   * - 79:77
     - status
     - 0 for a completion with data, copied for an error completion
   * - 102:96
     - lower address
     - start address bits 6:0
   * - 95:80, others
     - completer ID, the rest
     - those of the first beat of the fabric completion that supplied the
       last piece, or of the error completion

``host_cpl_domain`` is the domain of the request.

Order
-----

* The completions of one request leave in address order, and an error
  completion is the last one of its request.
* For a domain with its ``ORDER_EN`` bit set, requests complete in the order in
  which they were accepted at the translation unit port, which is also their
  order on the fabric port. Every completion of one request leaves before any
  of the next.
* Requests of an unordered domain, and requests of different domains, are
  independent. Their order at the host port is free.

The ordering mode of a request is taken from ``ORDER_EN`` when the request is
accepted at the translation unit port. A request accepted while ``ORDER_EN[d]``
was 0 is not ordered against later requests, even if the bit is set before it
completes.

Errors
------

A completion with status other than 0 ends its request. The host receives, in
address order:

1. the complete chunks of the request that have not yet left, as usual,
2. the bytes of a partly filled chunk, if any, as one completion with status 0,
3. the error completion, one beat without data, with the status and byte count
   of the fabric completion and the lower address at its position.

Data sent with an error status is dropped. The error is counted in
``ERROR_CPL``. An ordered request does all of this in its turn.

Unexpected completions
----------------------

A completion misses when any of the following holds:

* bits 15:3 of its requester ID differ from ``{bus, device}`` in ``BRIDGE``,
* its function and tag name no outstanding request,
* the final or error completion of that request has already been taken,
* it arrives between a core reset and the end of the hold-off,
* at 512 contexts, bit 9 of its tag is set,
* its status is 0 and its data-present bit (bit 30) is 0.

A completion that misses is taken whole and nothing of it reaches the host. It is
counted once, in ``HOLDOFF_DROPPED`` while the hold-off is active and in
``UNEXPECTED`` otherwise. It never returns a credit or frees a context.

Latency and rate
----------------

A completion that fills its chunk by itself or ends its request, with no slot
of its request open, no earlier chunk of it waiting, its request at the head of
its queue if ordered, ``host_cpl_ready`` high and no other traffic in the
block, has its header valid on the host port exactly 7 cycles after the cycle
in which its first beat was taken for an unordered request, and 8 cycles after
it for the head request of an ordered queue. With sustained unordered 256-byte
reads returned as 64-byte completions, the fabric offering a beat in every
cycle and ``host_cpl_ready`` held high, the block takes a beat in at least 99%
of the cycles.


Register ring
=============

Flits
-----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Meaning
   * - valid
     - a flit is present in this cycle
   * - cmd
     - ``01`` read, ``10`` write, ``11`` response, ``00`` none
   * - addr
     - bits 15:14 node, bits 13:0 byte offset in the node's window
   * - data
     - write data, or the register value in a response

A flit that arrives in cycle *t* leaves in cycle *t* + 1. A read or write with
``addr[15:14]`` equal to ``ring_node_id`` leaves as a response (``cmd`` = 11)
with the same address and with the register's value as data, after the write
and its clamp for a write. Every other flit, including responses and flits with
``cmd`` = 00, leaves unchanged. When ``ring_in_valid`` is low, ``ring_out_valid``
is low in the next cycle.

An offset in the window that names no register, including offsets 0x100 to
0x3fff and offsets with bits 1:0 not 0, reads 0 and ignores writes. A write to a
read-only register is ignored and answered with the register's value.

Register map
------------

Unused bits read 0 and ignore writes. Clamps act on the field bits only, and
other bits of the write data are ignored.

.. list-table::
   :header-rows: 1
   :widths: 9 17 7 13 32 22

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
     - Clamp
   * - 0x00
     - ``ID``
     - RO
     - 0x54524d01
     - 31:0 identifier
     -
   * - 0x04
     - ``BRIDGE``
     - RW
     - 0x00000000
     - 7:0 bus, 12:8 device
     -
   * - 0x08
     - ``FUNC_MAP``
     - RW
     - 0x00fac688
     - bits ``3d+2:3d`` function of domain *d*
     -
   * - 0x0c
     - ``ORDER_EN``
     - RW
     - 0x00000000
     - bit *d* orders domain *d*
     -
   * - 0x10
     - ``ORDER_SLOTS``
     - RW
     - 0x00000020
     - 5:0 slots that ordered requests may hold. At most 29 are held,
       because one of the 30 coalescing slots is left for unordered
       traffic, so 30 to 32 act as 29.
     - 17 to 32
   * - 0x14
     - ``HOLDOFF``
     - RW
     - 0x0000c350
     - 15:0 hold-off in units of 1024 core cycles
     - none; 0 ends the hold-off when the configuration is loaded
   * - 0x20 + 4d
     - ``QUOTA0`` to ``QUOTA7``
     - RW
     - 0x00000080
     - 10:0 outstanding requests allowed to domain *d*
     - 1 to 1024
   * - 0x40
     - ``STATUS``
     - RO
     - 0x00000000
     - 0 configuration loaded in the core, 1 hold-off active (high from the
       core reset)
     -
   * - 0x44
     - ``UNEXPECTED``
     - RO
     - 0x00000000
     - 31:0 completions that missed outside the hold-off
     -
   * - 0x48
     - ``HOLDOFF_DROPPED``
     - RO
     - 0x00000000
     - 31:0 completions dropped during the hold-off
     -
   * - 0x4c
     - ``ERROR_CPL``
     - RO
     - 0x00000000
     - 31:0 error completions that hit
     -

A ring reset returns every register to its reset value. The three counters
count in the core, wrap at 2^32 and are cleared by a core reset. ``STATUS`` and
the counters read the value of the last status transfer. After a ring reset
they read 0 until the next transfer lands. During a core reset they keep the
last value received.

Configuration and status timing
-------------------------------

A value written by the ring is in use in the core at most 20 ``clk_ring``
cycles after the write's response has left. A ring read of ``STATUS`` or of a
counter returns a value that the core held at most 20 ``clk_ring`` cycles
earlier. Both bounds hold in either rate mode once both resets have been
released for 20 ``clk_ring`` cycles.

After a core reset, ``STATUS`` bit 0 rises once the core has loaded the
configuration. The core loads it only from a transfer whose request it has seen
rise after its reset, so every register written before ``core_rst_n`` rose is
in effect. The hold-off (``STATUS`` bit 1) is active from the core reset until
``HOLDOFF`` x 1024 core cycles after the configuration is loaded, counted in
units of 1024 cycles against the ``HOLDOFF`` value in use in each cycle. No
request is granted before it ends, and the first grant can follow in the next
cycle. Requests are still taken into the holding registers while the hold-off
runs.


Collisions
==========

The table gives the outcome wherever two events meet on one address or
resource, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Events
     - Outcome
   * - Requests of several domains eligible for a grant in one cycle
     - One request is granted per cycle, by a round-robin pick among the
       eligible domains. The order between domains at the fabric port is
       otherwise free.
   * - Requests of one domain waiting for a grant
     - They are granted, and leave the fabric port, in the order in which
       they were accepted. A head that waits for its quota, for slots or for
       a queue entry holds the later requests of its own domain and of no
       other.
   * - Two domains mapped to one function by ``FUNC_MAP``
     - Their requests share the function's tags. The tags of outstanding
       requests of the function stay all different, and each completion goes
       to the domain of its own request.
   * - A grant and a release of the same domain in one cycle
     - Both take effect and the outstanding count is unchanged. The grant is
       checked against the count before the release, so a domain at its quota
       is granted in the cycle after its release at the earliest.
   * - Requests of one domain offered in consecutive cycles
     - Both are taken while the domain's ready stays high, which it does while
       the domain is granted in every cycle. The domain is granted in consecutive cycles while it is
       eligible.
   * - A release and a grant of the same context
     - Cannot meet. A context is never granted in the cycle of its release.
   * - Two completions of one request in consecutive cycles
     - Both hit, unless the first is final or an error. Then the second
       misses and is counted as unexpected.
   * - A final completion and a lookup of the same context in the next cycle,
       or any later one
     - The lookup misses. The context stays unmatched until it is granted
       again.
   * - A duplicate of a final completion
     - Misses and is counted. No context is freed and no count changes.
   * - A completion that follows its request closely
     - Hits whenever it is taken after its request left the fabric port,
       whether the table entry is written yet or still in the insert buffer.
   * - A lookup and an insert on one bank in one cycle
     - The lookup reads the bank and the insert waits in the insert buffer.
       Neither result changes, and the order is not visible at the ports.
   * - Two requests granted to two ways of one set
     - Independent. Their tags differ.
   * - A reused context granted with the same tag as its last request
     - The new request's completions get the new request's header. Nothing of
       the earlier request is used.
   * - Two ordered grants in consecutive cycles
     - The second is checked against the reservation of the first.
   * - An ordered reservation and an unordered slot opened in one cycle
     - Both take effect. One slot is always left for the unordered one.
   * - A slot freed and opened again
     - Free. A slot can be written in the cycle after its last row was read.
   * - A push and a pop of one domain's queue in one cycle
     - Both take effect. With one entry held, the pushed request becomes the
       head.
   * - An ordered request refused for slots while others keep arriving
     - The refused request is granted before any other ordered request that
       needs slots, and unordered pieces leave unmerged meanwhile.
   * - An unordered piece with no slot while an earlier chunk of its request
       waits for the host port
     - The piece is held, and ``fab_cpl_ready`` may fall, until that chunk has
       left. It never overtakes the chunk.
   * - An error completion and an open slot of its request
     - The slot's bytes leave first as one completion with status 0, then the
       error completion.
   * - Completions of different requests or domains at the host port
     - Their order is free, except within an ordered domain.
   * - A ring write and a ring read of one register in consecutive cycles
     - The read returns the written value after its clamp.
   * - Two ring writes to one register in consecutive cycles
     - The register holds the second value. The core may use the first one
       briefly and uses the second within 20 ``clk_ring`` cycles.
   * - A ring write and a configuration transfer starting in one cycle
     - Either value may be sent. The written value is in use within 20
       ``clk_ring`` cycles.
   * - A counter event and a status transfer in one cycle
     - The event appears in the same or the next transfer. At most one
       completion is counted per cycle.
   * - A write to ``QUOTA`` while requests of that domain are outstanding
     - No request is cancelled. Grants resume once the outstanding count is
       below the new quota.
   * - A write to ``ORDER_SLOTS`` below the slots held by ordered requests
     - Held slots stay. No ordered grant is made until it fits the new limit.
   * - A write to ``ORDER_EN`` while the domain has outstanding requests
     - Each request keeps the mode it was accepted with. Change it with the
       domain idle to avoid mixing the two.
   * - A write to ``FUNC_MAP`` while requests are outstanding
     - Outstanding requests are not affected. New grants use the new map.
   * - A write to ``BRIDGE`` while requests are outstanding
     - Their completions miss and their contexts stay busy until a core
       reset. Write ``BRIDGE`` only with no request outstanding.
   * - A write to ``HOLDOFF`` during a hold-off
     - The running hold-off ends when its count reaches the new value, at once
       if the count has already passed it. A hold-off that has ended is not
       restarted.
   * - A completion in the cycle in which the hold-off ends
     - It misses, because no context can be live before the first grant. It
       is counted in the counter of the hold-off state when it is decided.
   * - A core reset with requests outstanding
     - Every request taken and not completed is lost. Their completions
       arriving later are dropped and counted.
   * - A ring reset with requests outstanding
     - The core runs on the defaults within 20 ``clk_ring`` cycles. Unless
       ``BRIDGE`` was 0, their completions then miss.
   * - ``core_rst_n`` and ``ring_rst_n`` released in either order
     - Free. Grants wait for the ring and for the configuration.
   * - ``rate_sel`` changed with traffic running, or during a core reset
     - Not allowed. The switchover procedure is in "Cormorant-TRM
       specification", section "Rate switchover".
