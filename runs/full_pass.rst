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

Second full pass
----------------

``make signoff`` was started again in a clean clone of commit ``3eaa02b`` (the
RTL of ``d9bcabd``) with an empty HOME, on eight cores, with detailed routing
bounded at ten iterations and followed by up to three route repair rounds.
Placement, the clock tree and global route gave the same figures as the first
pass: setup +1.1 ps and 9,638 hold buffers after the clock tree, no overflow
and 1,730 more hold buffers after global route (M2 41.2%, M3 42.4%).

Detailed routing's first iteration took 71 minutes (9 h 13 min of CPU time on
eight threads, 24.6 GB at its peak) and left 27,875 violations, most on M2::

  Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
  CutSpcTbl            0      0      0      0      0    380      0    234      0
  EOL                  0      0   1090      0    306      0    160      0     18
  Metal Spacing       41      0    583      0   1755      0    510      0    246
  Recheck             31      0   4925      0   3468      0    908      0    156
  Short                0      1   2648    129    849     29    398     36    219
  eolKeepOut           0      0   6477      0    948      0    819      0    102

The second iteration had reached 20% after 28 minutes. At that rate the ten
iterations, fill, the views and the sign-off run could not end within the
working session, so the pass was stopped in the second iteration. Fill, GDS,
the views, the sign-off run and the own post-route checks again have no result.
Signal wire was 513 mm with 755,733 vias; M5 to M7 carried 110 mm of it.

Detailed routing of the working tree
------------------------------------

Detailed routing of the working tree at ``425bdc5`` (global route with the
platform's layer settings, 2,371 hold cells in place of 11,368 buffers) was
started on eight threads with nothing else of size running beside it. Its
first iteration took 34 minutes (4 h 13 min of CPU time, 24.0 GB at its peak)
and left 27,502 violations::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
  CutSpcTbl            0      0      0      0    368      0     58      0
  EOL                  0   1213      0    302      0    153      0      1
  Metal Spacing       53    608      0   1400      0    154      0     11
  Recheck             37   5410      0   3779      0    914      0    110
  Short                0   2666    152    878     39    272     17     50
  eolKeepOut           0   6999      0   1015      0    693      0     12

The second iteration took 38 minutes (4 h 41 min of CPU time) and left 3,385.
The second full pass had run its first iteration beside clock tree trials,
synthesis runs and bench sweeps on the other cores, and took twice the CPU
time for the same work, so a full pass needs the machine to itself. This run
was stopped with the working session, in a later iteration.

Global route with less of M2 to M4
----------------------------------

Because four fifths of those violations are on M2 and M3 while M5 to M7 held a
fifth of the wire, global routing now takes half of M2, 40% of M3, 30% of M4
and 15% of M5 to M7 off their capacity (``flow/grt.tcl``; the platform takes
25% off every layer). On the clock tree database of the working tree at
``425bdc5``, global routing alone (without pin access and repair) gave, in
used tracks:

.. list-table::
   :header-rows: 1

   * - layer
     - platform setting
     - ``flow/grt.tcl``
   * - M2
     - 212,562 (39.8%)
     - 160,410 (45.3%)
   * - M3
     - 336,914 (42.0%)
     - 290,200 (47.3%)
   * - M4
     - 183,712 (29.7%)
     - 205,444 (37.2%)
   * - M5
     - 88,541 (14.0%)
     - 133,924 (18.8%)
   * - M6
     - 76,884 (16.9%)
     - 105,215 (20.3%)
   * - M7
     - 10,662 (2.1%)
     - 11,042 (1.9%)

Both had no overflow, 657 mm of wire, and 564,575 and 600,670 vias. Its effect
on detailed routing has not been measured yet.
