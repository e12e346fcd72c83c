First full pass
===============

``make signoff`` was started in a clean clone of commit ``4f636c8`` with an
empty HOME, 8 threads on eight cores. Its flow step was stopped once by hand
during global routing and the same command was started again in the same
clone, so make resumed from the saved clock tree database. The pass was then
stopped in detailed routing, which had not converged, before fill, GDS, the
views, the sign-off run and the own post-route checks.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - placement
     - fast-mode setup WNS -39.7 ps, TNS -61 ps at the slow corner
   * - clock tree and repair
     - 88 delay buffers from the builder, setup +0.3 ps, 7,249 hold misses
       mended with 9,638 buffers (+5.1% cell area)
   * - global route and repair
     - no overflow, M2 40.8% and M3 41.2% of resources, setup +0.8 ps, 1,730
       more hold buffers
   * - detailed route
     - 27,875 violations after iteration 0 (28 minutes), then 3,601, 2,646,
       164, 13 and 13; stopped in iteration 6

Violations left after iteration 5::

  Viol/Layer          M2     M3     M4
  EOL                  1      0      0
  Metal Spacing        1      2      3
  eolKeepOut           3      3      0

``signoff run --only function,logic -D odb=build/cormorant_trm/4_cts.odb`` on
the clock tree database of this build::

  PASS  structure    7 of 7 items passed
  PASS  design       14 of 14 items passed
  PASS  equiv        6 of 6 items passed
  PASS  bench        16 of 16 items passed
  PASS  crossings    11 of 11 items passed
  PASS  coverage     3 of 3 items passed
  PASS  gatesim      20 of 20 items passed
  FAIL  rtl          4 of 6 items passed
          fail registers: 2875 of 13438 registers' next states differ from the RTL
          fail macros: 268 of 1610 macro inputs differ from the RTL
          note: 4268 registers of the RTL have no partner: u_slot_ctl.state[29][0], ...
  PASS  mutants      2 of 2 items passed

The same ``rtl`` check on a netlist synthesized with ``-nofsm`` failed with 2,878
registers, so state machine recoding is not its cause. The unpartnered RTL
registers are bits of two-dimensional arrays. Timing from extracted parasitics,
power, drop, DRC and LVS were not run.
