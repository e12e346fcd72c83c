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
cells), and setup got worse. The request side's own estimate puts the grant
loop with the exact ordered slot check at about 890 ps of arrival in RVT, and
the completion side's estimate names the grant input into slot state, the slot
header read into the host header and the ordered release check. The worst paths
of this run were not read, because the committed placement report prints only
the summary; the placement goal of -50 ps is missed by 13 ps. The next step is
to read those paths and to map the grant loop in LVT, as the plan intends.
