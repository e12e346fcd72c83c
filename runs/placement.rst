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
