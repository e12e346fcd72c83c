Runs
====

One row for each run that decided something. Timing is setup at the slow
corner and hold at the fast corner, fast mode, with placement parasitics and
ideal clocks where the stage is placement. Area is standard-cell area without
macros and taps.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
   * - trial 1024 contexts
     - ``561a1e6``
     - global placement
     - not read
     - not read
     - not read
     - not run
     - not run
     - 55,063
     - not read
   * - trial 512 contexts
     - ``561a1e6`` with ``CONTEXTS`` 512
     - detailed placement
     - -2.0
     - -2
     - -10.9
     - not run
     - not run
     - 48,015
     - 8,626
   * - CI flow at ``36e2987`` (RTL after the request-side and slot fixes)
     - ``36e2987``
     - detailed placement
     - -63.0
     - -3,293
     - -10.5
     - not run
     - not run
     - 49,897
     - 9,113
   * - placement with the chunk-count carry tree and scan chains
     - ``bf073f9`` RTL, flow of ``17f8365``
     - detailed placement
     - -5.7
     - -6
     - -4.4
     - none (placement estimate)
     - not run
     - 50,392
     - 9,154
   * - sign-off build, clean clone, placement
     - ``4f636c8``
     - detailed placement
     - -39.7
     - -61
     - -6.9
     - none (placement estimate)
     - not run
     - not read
     - not read
   * - sign-off build, clock tree and repair
     - ``4f636c8``
     - clock tree (flow mode, placement parasitics)
     - +0.3
     - 0
     - met at the 5 ps margin, 9,638 hold buffers
     - not run
     - not run
     - not read
     - +5.1% in hold repair
   * - sign-off build, global route and repair
     - ``4f636c8``
     - global route (flow mode, route parasitics)
     - +0.8
     - 0
     - met at the 5 ps margin, 1,730 more hold buffers
     - 0 on every layer (M2 40.8%, M3 41.2% of resources)
     - not run
     - not read
     - +1.1% in hold repair
   * - sign-off build, detailed route (stopped unfinished)
     - ``4f636c8``
     - detailed route, iteration 6
     - not read
     - not read
     - not read
     - none at global route
     - 27,875 after iteration 0, 3,601, 2,646, 164, then 13 after iterations 4 and 5
     - not read
     - not read
   * - working tree with the fold-case fix, per-element register names, split clock gates and ``HB4xp67`` hold cells, placement
     - ``425bdc5``
     - detailed placement
     - -31.3
     - -179
     - -6.0
     - none (placement estimate)
     - not run
     - 54,151
     - 10,116
   * - same, clock tree and repair
     - ``425bdc5``
     - clock tree (flow mode, placement parasitics)
     - +0.15
     - 0
     - met at the 5 ps margin, 2,116 hold cells
     - not run
     - not run
     - not read
     - not read
   * - same, global route and repair
     - ``425bdc5``
     - global route (flow mode, route parasitics)
     - not read
     - not read
     - met at the 5 ps margin, 255 more hold cells
     - 0 on every layer (M2 40.3%, M3 42.3% of resources)
     - not run
     - not read
     - not read
   * - third full pass, ``make signoff`` in a clean clone
     - ``40882c7``
     - sign-off run on the routed layout (extracted parasitics)
     - -8.4
     - -8.4
     - -4.3 (4 endpoints)
     - 0 on every layer (M2 45.9%, M3 47.2% of resources)
     - 1 router violation; 133 M6.W.2 markers in 73 of 361 windows
     - 59,449
     - 11,170
   * - fourth full pass, ``make signoff`` in a clean clone
     - ``84074f6``
     - sign-off run on the routed layout (extracted parasitics)
     - -15.3 (7 endpoints, clock gate ENA pins)
     - -47.2
     - +3.2
     - 0 on every layer (M2 46.0%, M3 46.5% of resources)
     - 0 router violations; 0 drc markers
     - 61,789
     - 11,426
   * - ECO stage on the fourth pass's routed database (``84074f6``)
     - ``0fe7975``
     - detailed route, iteration 1 (session ended by a termination signal)
     - +12.8 after repair, before routing (-15.3 before)
     - not read
     - +6.7 after repair, before routing (-0.9 before)
     - not run (incremental global route)
     - 23,409 after iteration 0
     - 61,789 and 102 added, 2 resized
     - not read
   * - fifth full pass, ``make signoff`` in a clean clone beside the locked limits (ECO stage's database)
     - ``94157db``
     - sign-off run on the routed layout (extracted parasitics): SIGNOFF PASS
     - +16.8
     - 0
     - +4.0
     - 0 on every layer (M2 48.1%, M3 48.6% of resources)
     - 0 router violations; 0 drc markers
     - 64,258
     - 11,689
   * - release 1.0, ``signoff run --release`` in a clean clone beside the locked limits, on the fifth pass's ECO database
     - ``fb70be0``
     - release run: SIGNOFF PASS, nothing open
     - +16.8
     - 0
     - +4.0
     - not run (routed layout read)
     - 0 router violations; 0 drc markers
     - 64,258
     - 11,689
   * - sixth full pass, ``make signoff`` in a clean clone beside the locked limits, first ECO stage's database
     - ``b14963c``
     - sign-off run stopped after every check but faults and record had reported: slack failed
     - +11.4 (flow's reading after the ECO; sign-off's not read)
     - not read
     - -3.6 (7 endpoints, fabric inputs)
     - 0 on every layer (M2 47.4%, M3 48.0% of resources)
     - 0 router violations; 0 drc markers
     - not read
     - not read
   * - sixth full pass, ``make signoff`` in a clean clone beside the locked limits, third ECO stage's database
     - ``413294a``
     - sign-off run on the routed layout (extracted parasitics): SIGNOFF PASS
     - +9.5
     - 0
     - +3.6
     - 0 on every layer (M2 47.4%, M3 48.0% of resources)
     - 0 router violations; 0 drc markers
     - 64,416
     - 11,710
   * - release 1.1, ``signoff run --release`` in a clean clone beside the locked limits, on the sixth pass's ECO database
     - ``50e33d0``
     - release run: SIGNOFF PASS, nothing open
     - +9.5
     - 0
     - +3.6
     - not run (routed layout read)
     - 0 router violations; 0 drc markers
     - 64,416
     - 11,710
   * - seventh full pass, ``make signoff`` in a clean clone beside the locked limits, layout at global route (flow's estimate after repair)
     - ``d15d901``
     - global route
     - +25.5
     - 0
     - +7.3
     - 0 on every layer (M2 48.5%, M3 48.4% of resources)
     - not run
     - not read
     - not read
   * - seventh full pass, ``make signoff`` in a clean clone beside the locked limits, ECO stage's database
     - ``d15d901``
     - sign-off run on the routed layout (extracted parasitics): SIGNOFF PASS
     - +32.4
     - 0
     - +4.1
     - 0 on every layer (M2 48.5%, M3 48.4% of resources)
     - 0 router violations; 0 drc markers
     - 65,866
     - 11,893
   * - metal-only rehearsal on release 1.2 (spare buffer in front of ``u_cpl_rewrite.stage3_data[461]/SI``), five runs
     - ``4000815`` to ``63d28bb``
     - stopped in or crashed after the detailed router's first iteration (about a million violations counted on unchanged wires; the wires had been rewritten by an extraction in the session)
     - +32.4 before the change
     - not read
     - +4.1 before the change
     - not run
     - not read
     - 65,866
     - 11,893
   * - metal-only rehearsal on release 1.2, second form: scratch route with every other net held as special wiring; then ``signoff run signoff/cormorant_trm_metal.toml --record``
     - ``d20b44e`` (stage and sign-off run)
     - sign-off run on the changed layout: SIGNOFF PASS, 31 checks, ``frozen`` 16 of 16, 3 nets routed again
     - +32.4
     - 0
     - +6.5
     - not run (no global route)
     - 0 router violations; 0 drc markers
     - 65,866
     - 11,893
   * - release 1.2, ``signoff run --release`` in a clean clone beside the locked limits, on the seventh pass's ECO database
     - ``cce35e8``
     - release run: SIGNOFF PASS, nothing open
     - +32.4
     - 0
     - +4.1
     - not run (routed layout read)
     - 0 router violations; 0 drc markers
     - 65,866
     - 11,893
