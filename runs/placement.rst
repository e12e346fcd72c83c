Placement at commit 36e2987
===========================

The CI flow (synthesis, L floorplan, macros, pins, power grid, scan swap,
global and detailed placement) ran from a clean clone of commit ``36e2987``
with 8 threads, and the placement report (``make -f flow/Makefile
report-place``) was read afterwards. The whole CI run took 19 minutes and
ended ``ci: 6 passed, 0 failed``.

From ``3_place_summary.txt``::

  cells 49897 (flip-flops 15963, scan 15935, clock gates 185, buffers 4307, SLVT 28), taps and endcaps 5609
  cell area 9113 um2, macro area 4213 um2, core L 24950 um2, utilization 53.4%
  slow: setup WNS -63.0 ps, TNS -3293 ps, hold WNS 13.4 ps
  fast: setup WNS 246.1 ps, TNS 0 ps, hold WNS -10.5 ps

.. list-table::
   :header-rows: 1

   * - figure
     - trial, ``CONTEXTS`` 512, commit ``561a1e6``
     - commit ``36e2987``
   * - placed cells
     - 48,015
     - 49,897
   * - setup WNS, slow corner (ps)
     - -2.0
     - -63.0
   * - setup TNS (ps)
     - -2
     - -3,293

The cells grew by the second holding register of every domain (about 2,000
cells), and setup got worse. The worst paths of this run were not read,
because the committed placement report prints only the summary; the placement
goal of -50 ps is missed by 13 ps.

A second placement, of the RTL before the ring node fix of ``36e2987`` and
with flow scripts that also buffer the ``rate_sel`` and ``scan_mode`` lines
(committed in ``1eaec84``), gave setup WNS -46.2 ps and TNS -2,356 ps at the slow
corner, hold WNS -10.3 ps at the fast corner, and no overflow. Its worst setup
paths start at ``xlat_req_hdr`` (40% input budget) and end at
``u_req_ingress.entry_chunks``: the chunk count is computed from the raw header
before any register, about 580 ps of logic. The fix is in the RTL: register the
header first and compute the chunk count one stage later, or simplify the sum.
The hold misses are at the slot macros' ``wdata_in`` pins (50 ps of hold),
expected before the clock tree and hold repair.

Routing demand over tracks from the global route's guides, in a 40 um window
around the inside corner against the whole L, in that run:

.. list-table::
   :header-rows: 1

   * - layer
     - corner
     - whole L
   * - M2
     - 49%
     - 30%
   * - M3
     - 39%
     - 28%
   * - M4
     - 18%
     - 12%

Chunk count and scan chains
===========================

The worst placed paths of the two runs above went from ``xlat_req_hdr``, at
the 40% input budget, through the chunk count of ``trm_req_ingress`` into the
holding registers. A first rewrite of the count as a prefix tree (commit
``bf073f9``) did not help, because technology mapping, which sees the clock but
not the input budget, folded the tree back into a 12-cell ripple (-63.6 ps).
The group signals of the tree and the three candidate counts are now kept
through mapping, and the path is off the top of the list. Every offset and
length still gives ``ceil((offset + length) / 64)`` chunks, which was checked
exhaustively against the arithmetic.

The same run is the first with the scan chains stitched ahead of global
placement (``flow/stitch.tcl``): 16 chains of 967 or 968 flip-flops on the
core clock and chain 16 of 461 flip-flops on ``clk_ring``.
``scripts/check_floorplan`` traced all 17 from port to port.

From ``make -f flow/Makefile report-timing REPORT_STAGE=3_place`` and
``report-place``, placement parasitics, ideal clocks::

  cells 50392 (flip-flops 15963, scan 15935, clock gates 185, buffers 4900, SLVT 28), taps and endcaps 5609
  cell area 9154 um2, macro area 4213 um2, core L 24950 um2, utilization 53.6%
  3_place fast slow: setup WNS -5.7 ps, TNS -6 ps, hold WNS 13.4 ps, TNS 0 ps
  3_place fast fast: setup WNS 242.5 ps, TNS 0 ps, hold WNS -4.4 ps, TNS -62 ps
  3_place reduced slow: setup WNS 289.3 ps, TNS 0 ps, hold WNS 13.4 ps, TNS 0 ps
  3_place shift slow: setup WNS 400.2 ps, TNS 0 ps, hold WNS 13.4 ps, TNS 0 ps
  routing demand over tracks, corner: M2 58% M3 44% M4 23% M5 6% M6 7% M7 0%
  routing demand over tracks, whole: M2 35% M3 33% M4 17% M5 9% M6 10% M7 2%

The worst path is now the grant loop of ``trm_tag_alloc`` (slot flags through
the slot count to ``under_quota``), 5.7 ps short before the clock tree and
timing repair. Reduced mode meets its 1.6 ns period with 289 ps to spare. The
scan wires raised the demand at the inside corner of the L on M2 from 49% to
58%.

The sign-off build from a clean clone of commit ``4f636c8``, whose flow mode no
longer times ``scan_en`` for setup, placed with fast-mode setup WNS -39.7 ps and
TNS -61 ps at the slow corner (worst path the grant loop into
``u_tag_alloc.grant_function``), reduced mode +311.3 ps, shift mode +399.7 ps,
and hold WNS -6.9 ps at the fast corner before the clock tree. In the run above
the timing-driven placement had also weighted every scan enable pin, which
were setup misses against the 1 ns clock in the flow mode, so the two runs
spread the cells differently.
