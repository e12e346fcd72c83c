===========================
Cormorant-TRM design review
===========================

The plan was reviewed against the requirements alone before design work, by
working concrete cases through it. Rows DR-1 to DR-13 are the faults found
then. Rows DR-14 to DR-18 come from a second review of the same plan, and each
of those cases held for it. Every fix is part of "Cormorant-TRM specification".
The last column names the test or run that covers the row, not its result.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 33 18

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - After a core reset alone, the first request gets the context and tag of
       a request still outstanding. The old completion then reaches the wrong
       requester and the new one is dropped.
     - serious
     - No grant for ``HOLDOFF`` x 1024 core cycles after a core reset, and
       completions in that window are consumed and counted.
     - ``test=resets``, ``test=resets_reduced``
   * - DR-2
     - An ordered request's final completion waits in a slot, but its context
       is released at C3 and granted again, so its data is overwritten or the
       queue never empties. An error after one of four chunks leaves the queue
       head waiting.
     - serious
     - Release when the last byte or the error completion has left the host
       port, for ordered requests at queue pop. An error ends its request in
       order and returns its reserved slots.
     - ``test=ordered``, ``test=errors``
   * - DR-3
     - A 256-byte read returns in four 64-byte pieces. The fourth ends the
       request and bypasses, so the slot with the first 192 bytes is lost or
       sent after it.
     - serious
     - Bypass only for a piece that fills its chunk or ends the request, with
       no open slot and no earlier chunk waiting. A slot leaves at its chunk
       end or the request end.
     - ``test=merge``
   * - DR-4
     - Lookups read both ways, which keeps inserts off the banks and caps the
       rate near 80% at 512 contexts and 95% at 1024.
     - serious
     - The tag names the way, so a lookup reads one bank. Inserts wait in a
       two-entry buffer that lookups compare, bank bits are the low search
       index bits, and a repeated key reuses the registered entry.
     - ``test=workload``
   * - DR-5
     - The plan's 32 slots carry at most 8 KiB of ordered traffic per round trip,
       12.8% of full rate at 1 us, against a plan that claimed full rate.
     - serious
     - The bound is stated, the full-rate target applies to unordered traffic
       and ordered throughput is reported on its own. Slot storage is fixed and
       reservation prevents a fabric deadlock.
     - ``test=ordered``
   * - DR-6
     - Two overlapping searches both return context 12, and the second insert
       overwrites the first.
     - serious
     - Contexts on offer and the pick in flight count as reserved in both
       search stages, and one context joins the offer each cycle.
     - ``test=backtoback``
   * - DR-7
     - A core reset forces the rate mux to ``clk_a``. In reduced mode this cuts
       a ``clk_b`` pulse to 100 ps, opens the ports on the wrong clock, and
       without ``clk_a`` the block never leaves reset.
     - serious
     - Each mux resets to the input its select chooses. Readies stay low until
       the reset synchronizer has released and the selected enable is set.
     - ``make switchover`` (record in ``runs/switchover.rst``),
       ``test=resets`` and ``test=resets_reduced``
   * - DR-8
     - With a single ready, a request at quota 0, or a 17-chunk ordered read
       under a slot limit of 16, blocks every domain.
     - serious
     - A ready and two holding registers per domain; the pick considers only domains that can be granted.
       Quotas are clamped to at least 1 and ``ORDER_SLOTS`` to 17 to 32.
     - ``test=limits``
   * - DR-9
     - ``scan_en`` was held constant in every mode, and the rate mux stayed
       live in shift mode, so the constrained-path check fails.
     - serious
     - Shift mode sets ``rate_sel`` = 0 and ``scan_mode`` = 1 and leaves
       ``scan_en`` free at 50% of ``clk_scan``. Live mux crossings get a
       bounded maximum delay and a false hold path.
     - ``signoff run --early`` in every mode, the full sign-off run
   * - DR-10
     - RVT muxes, buffers and gate and a trunk around the coalescing block give
       460 to 600 ps of insertion against 350 ps.
     - serious
     - SLVT muxes and tree, the clock gate counted as a tree level, and a
       macro-free corridor from the clock pins to the first branch point.
     - the clock insertion and skew script
   * - DR-11
     - The stage budget assumed an 80 ps flip-flop and left out clock
       variation and macro hold buffers.
     - minor
     - Budget restated at about 750 ps of logic a stage, grant loop in LVT.
     - placed timing
   * - DR-12
     - ``CONTEXTS`` was to be set from the synthesized count, which omits the
       clock tree, hold and repair buffers.
     - minor
     - ``CONTEXTS`` is 512 or 1024, chosen from the first placed count.
     - cell count table in runs/
   * - DR-13
     - Chain 16 shifts on ``clk_ring`` but seemed budgeted against
       ``clk_scan``.
     - minor
     - None. The catch-all budget takes the period of the clock that times the
       port, so chain 16 gets 50% of ``clk_ring``.
     - the full sign-off run
   * - DR-14
     - After 16 grants on one function a context returns with the same tag.
       Its first completion follows the old request's and reuses the
       registered entry, so it leaves with the old requester ID, tag and byte
       count.
     - serious
     - The registered entry is invalidated when its request's final or error
       completion passes, and at reset.
     - ``test=backtoback``
   * - DR-15
     - With all coalescing slots in use, an unordered piece of a later chunk leaves
       unmerged ahead of its request's earlier chunk, which still waits for the
       host port.
     - serious
     - Such a piece is held until the earlier chunk has left or a slot opens.
       The wait depends only on the host port.
     - ``test=merge``
   * - DR-16
     - An ordered head request has 128 bytes in a slot when its error
       completion arrives. The slot never completes, so the domain hangs, or
       the bytes and the slot are lost.
     - serious
     - The held bytes leave as one completion, then the error, then the slot
       is freed and reserved slots are returned.
     - ``test=errors``
   * - DR-17
     - A stream of one-slot ordered reads takes each slot as it frees, so an
       ordered read needing 17 slots waits as long as the stream lasts.
     - serious
     - A request refused for slots raises ``slot_hold``, which stops other
       ordered grants and new unordered slots until it is granted.
     - ``test=limits``
   * - DR-18
     - A duplicate of a final completion still matches the released context's
       key. The host gets a second completion and the count drops from 0 to
       2047, which blocks the domain.
     - serious
     - A lookup hits only a context that is busy and whose final completion has
       not been taken. Every other completion is consumed and counted.
     - ``test=errors``
