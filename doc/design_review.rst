===========================
Cormorant-TRM design review
===========================

The plan was reviewed against the requirements alone before design work, by
working concrete cases through it. Rows DR-1 to DR-13 are the faults found
then. Rows DR-14 to DR-18 come from a second review of the same plan, and each
of those cases held for it. Every fix is part of "Cormorant-TRM specification".
The last column names the test or run that covers the row and the check in it
that fails on the case, not its result. Where part of a case is not run, the
row says so.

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
     - ``+test=resets`` and ``+test=resets_reduced``, case ``case_tag_alias``:
       the first request after the second core reset must get the function
       and tag of the request lost in it, that request's eight completions
       arrive late in the hold-off and must all be counted in
       ``HOLDOFF_DROPPED`` with nothing at the host, and the new request must
       complete with its own header and data. Every grant is also checked to
       fall after the hold-off.
   * - DR-2
     - An ordered request's final completion waits in a slot, but its context
       is released at C3 and granted again, so its data is overwritten or the
       queue never empties. An error after one of four chunks leaves the queue
       head waiting.
     - serious
     - Release when the last byte or the error completion has left the host
       port, for ordered requests at queue pop. An error ends its request in
       order and returns its reserved slots.
     - ``+test=ordered``, first case: a later ordered request completes at the
       fabric first and must not reach the host first, while 24 grants of
       another domain follow. ``+test=errors``, case "an error after one of
       four chunks, behind a later request that completed first": both
       requests and a third request of the domain must complete. In every run
       a grant of a context whose request has not completed at the host
       fails.
   * - DR-3
     - A 256-byte read returns in four 64-byte pieces. The fourth ends the
       request and bypasses, so the slot with the first 192 bytes is lost or
       sent after it.
     - serious
     - Bypass only for a piece that fills its chunk or ends the request, with
       no open slot and no earlier chunk waiting. A slot leaves at its chunk
       end or the request end.
     - ``+test=merge``: a 256-byte read in four 64-byte pieces, unordered and
       ordered, must reach the host as one completion, and the sweep of every
       split kind, aligned and unaligned, ordered and unordered, must give one
       host completion per chunk. The host monitor checks every byte and the
       address order of each request.
   * - DR-4
     - Lookups read both ways, which keeps inserts off the banks and caps the
       rate near 80% at 512 contexts and 95% at 1024.
     - serious
     - The tag names the way, so a lookup reads one bank. Inserts wait in a
       two-entry buffer that lookups compare, bank bits are the low search
       index bits, and a repeated key reuses the registered entry.
     - ``+test=workload``, ``FIGURE cpl_rate_pct``, held to at least 99 by the
       sign-off goal. Only 512 contexts, the package value, are run. The
       1,024-context case is uncovered.
   * - DR-5
     - The plan's 32 slots carry at most 8 KiB of ordered traffic per round trip,
       12.8% of full rate at 1 us, against a plan that claimed full rate.
     - serious
     - The bound is stated, the full-rate target applies to unordered traffic
       and ordered throughput is reported on its own. Slot storage is fixed and
       reservation prevents a fabric deadlock.
     - ``+test=ordered``, throughput case: prints ``FIGURE ordered_rate_pct``
       beside the slot bound, fails when no grant brings the ordered chunks
       held within two of the bound, and fails on any grant that takes them
       past it. The bound is stated in "Cormorant-TRM specification", section
       "Sizes".
   * - DR-6
     - Two overlapping searches both return context 12, and the second insert
       overwrites the first.
     - serious
     - Contexts on offer and the pick in flight count as reserved in both
       search stages, and one context joins the offer each cycle.
     - Every run: a grant of a context that another request still holds
       fails. ``+test=backtoback`` grants one domain back to back from an
       empty table, into a table with 24 free contexts, and until every
       context is taken.
   * - DR-7
     - A core reset forces the rate mux to ``clk_a``. In reduced mode this cuts
       a ``clk_b`` pulse to 100 ps, opens the ports on the wrong clock, and
       without ``clk_a`` the block never leaves reset.
     - serious
     - Each mux resets to the input its select chooses. Readies stay low until
       the reset synchronizer has released and the selected enable is set.
     - ``make switchover``, run record "Rate switchover record": core
       resets at random phase in both rate modes, no pulse of the rate mux
       output or the core clock under 500 ps, and no port open before the
       reset synchronizer has released and the selected enable is set.
       ``+test=resets`` and ``+test=resets_reduced`` check that every ready
       and valid is low during each reset. A reset in reduced mode with
       ``clk_a`` stopped is not simulated, so that case is uncovered.
   * - DR-8
     - With a single ready, a request at quota 0, or a 17-chunk ordered read
       under a slot limit of 16, blocks every domain.
     - serious
     - A ready and two holding registers per domain; the pick considers only domains that can be granted.
       Quotas are clamped to at least 1 and ``ORDER_SLOTS`` to 17 to 32.
     - ``+test=limits``: QUOTA written as 0 and ``ORDER_SLOTS`` written as 16
       read back 1 and 17; with domains 1 and 2 at quotas 1 and 3, 200 grants
       of domain 0 must take at most four cycles more than the grants made;
       a 16-chunk and a 1-chunk ordered read are granted at the limit of 17
       and a third waits. The 17-chunk read of the failing case crosses a
       4 KB boundary, which the translation unit never offers.
       ``+test=backtoback`` checks that idle domains keep their ready while
       the table is full.
   * - DR-9
     - ``scan_en`` was held constant in every mode, and the rate mux stayed
       live in shift mode, so the constrained-path check fails.
     - serious
     - Shift mode sets ``rate_sel`` = 0 and ``scan_mode`` = 1 and leaves
       ``scan_en`` free at 50% of ``clk_scan``. Live mux crossings get a
       bounded maximum delay and a false hold path.
     - ``make early`` in CI (``signoff run --early`` on the placed database,
       all three modes), and the ``sdc``, ``constrained`` and ``exceptions``
       checks of the full sign-off run in every mode.
   * - DR-10
     - RVT muxes, buffers and gate and a trunk around the coalescing block give
       460 to 600 ps of insertion against 350 ps.
     - serious
     - SLVT muxes and tree, the clock gate counted as a tree level, and a
       macro-free corridor from the clock pins to the first branch point.
     - ``scripts/clock_tree`` in ``make signoff``: insertion delay and skew
       of every core register on the routed layout, in fast and reduced
       mode, at the slow, typical and fast corners.
   * - DR-11
     - The stage budget assumed an 80 ps flip-flop and left out clock
       variation and macro hold buffers.
     - minor
     - Budget restated at about 750 ps of logic a stage, grant loop in LVT.
     - Placed timing at the slow corner, run record "Placement at commit
       36e2987", and the ``slack`` check of the full sign-off run.
   * - DR-12
     - ``CONTEXTS`` was to be set from the synthesized count, which omits the
       clock tree, hold and repair buffers.
     - minor
     - ``CONTEXTS`` is 512 or 1024, chosen from the first placed count.
     - Run record "Choice of CONTEXTS", placed cell counts at both
       sizes.
   * - DR-13
     - Chain 16 shifts on ``clk_ring`` but seemed budgeted against
       ``clk_scan``.
     - minor
     - None. The catch-all budget takes the period of the clock that times the
       port, so chain 16 gets 50% of ``clk_ring``.
     - Port budget check of the full sign-off run in shift mode, where the
       constraints time ``scan_in[16]`` and ``scan_out[16]`` at 50% of
       ``clk_ring``.
   * - DR-14
     - After 16 grants on one function a context returns with the same tag.
       Its first completion follows the old request's and reuses the
       registered entry, so it leaves with the old requester ID, tag and byte
       count.
     - serious
     - The registered entry is invalidated when its request's final or error
       completion passes, and at reset.
     - ``+test=errors``, case ``case_reused_tag``: a context is granted
       again with the tag of its previous request, whose completion went
       just before, and the new request must complete with its own header.
       The case fails if no context is granted again with its previous tag.
       ``+test=backtoback`` does not check this case.
   * - DR-15
     - With all coalescing slots in use, an unordered piece of a later chunk leaves
       unmerged ahead of its request's earlier chunk, which still waits for the
       host port.
     - serious
     - Such a piece is held until the earlier chunk has left or a slot opens.
       The wait depends only on the host port.
     - ``+test=merge``, slot exhaustion case: 36 unordered requests send three
       pieces each of their first chunk, more than the 30 slots hold, and the
       third request's first piece of its second chunk follows right behind
       the piece that completes its first chunk. The host monitor checks the
       address order. That the piece meets the earlier chunk still waiting
       is not checked by the case itself.
   * - DR-16
     - An ordered head request has 128 bytes in a slot when its error
       completion arrives. The slot never completes, so the domain hangs, or
       the bytes and the slot are lost.
     - serious
     - The held bytes leave as one completion, then the error, then the slot
       is freed and reserved slots are returned.
     - ``+test=errors``: an ordered read returns 128 bytes and an error and
       must give two host completions, and a 16-chunk and a 13-chunk ordered
       read that need the returned slots must then be granted and complete.
       The case "ordered errors with every slot in use" repeats this with no
       slot free.
   * - DR-17
     - A stream of one-slot ordered reads takes each slot as it frees, so an
       ordered read needing 17 slots waits as long as the stream lasts.
     - serious
     - A request refused for slots raises ``slot_hold``, which stops other
       ordered grants and new unordered slots until it is granted.
     - ``+test=limits``, last case: a 16-chunk ordered read must be granted
       within 4,000 cycles beside a stream of one-chunk ordered reads.
   * - DR-18
     - A duplicate of a final completion still matches the released context's
       key. The host gets a second completion and the count drops from 0 to
       2047, which blocks the domain.
     - serious
     - A lookup hits only a context that is busy and whose final completion has
       not been taken. Every other completion is consumed and counted.
     - ``+test=errors``, case "a duplicate of a final completion after its
       context was released": at quota 1, two more requests of the domain
       must complete after the duplicate, and the duplicate must be counted
       in ``UNEXPECTED`` with nothing at the host.
