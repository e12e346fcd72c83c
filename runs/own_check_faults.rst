Planted faults of the own checks
================================

Each fault that the sign-off configuration lists for the project's own checks
was planted by hand in a copy of the project, with the routed database, chain
file and DEF of the third full pass (``6_final.odb``, SHA-256
``9f74b3c96d6c588b...``) in its build folder. Each check was then run on the
faulted copy and on an unfaulted one. The whole sign-off run, and with it its
``faults`` check, was not run.

.. list-table::
   :header-rows: 1
   :widths: 18 14 34 34

   * - Fault
     - Check
     - Unfaulted
     - Faulted
   * - ``broken_scan_chain``
     - scan shift
     - pass, 17 chains, 17,854 flip-flops
     - fail, chain 5 one flip-flop short and the pattern back after 1,086
       cycles instead of 1,087
   * - ``late_clock_register``
     - clock tree
     - fail as at sign-off, latest register 355.0 ps at the slow corner, skew
       59.0 ps
     - fail, latest register 414.5 ps and skew 118.6 ps at the slow corner
   * - ``glitching_clock_mux``
     - switchover
     - pass, 100 switchovers, no error
     - fail, 76 pulses under 500 ps, the shortest a 35.2 ps low pulse
   * - ``slvt_swap``
     - cell share
     - pass, SLVT 5.4% of cells
     - fail, SLVT 40.0% of cells

The scan fault connects the scan input of the 103rd flip-flop of chain 5 to the
net on the scan input of the 102nd, so the 102nd drops out of the chain.

.. code-block:: text

   FAIL 1 scan flip-flops are on no chain, such as u_req_ingress.entry_header[1282]$_DFF_P_
   FAIL chain 5: 1086 flip-flops in the netlist, 1087 in the chain file
   FAIL chain 5: 65 of 129 output bits wrong, the pattern returns after 1086 cycles, not inverted
   scan_shift: FAIL, 3 problems (17 chains, 17854 flip-flops, seed 1, 126 s)

The clock fault swaps the clock gate and the four buffers above
``u_cpl_egress.current_data`` (``_82123_``, ``clkbuf_leaf_462_clk``,
``clkbuf_6_9__f_clk``, ``clkbuf_4_2_0_clk`` and ``clkbuf_2_0_0_clk``) from SLVT
to RVT, which clocks the registers below that clock gate about 60 ps later at
the slow corner.
The unfaulted layout already misses the insertion limit, so the fault is told
apart by the skew limit, which only the faulted layout misses.

.. code-block:: text

   FAIL fast mode at the slow corner: skew 118.6 ps between u_cpl_rewrite.stage3_passthrough[47]$_DFF_P_/CLK and u_cpl_egress.current_row[0]$_DFF_P_/CLK, limit 80 ps
   clock_tree: FAIL, 4 over the limits (6 mode and corner pairs, 342 s)

The mux fault ties each request gate's second input to its select, so neither
input waits for the other's enable to clear. After a change from reduced to
fast mode both inputs pass together for a few cycles.

.. code-block:: text

   ERROR 1925.958 ns: rate mux output low pulse of 39.514 ps
   ERROR 1925.958 ns: core clock low pulse of 39.514 ps
   SWITCHOVER FAIL: 100 switchovers, 76 errors

The SLVT fault swaps 20,590 RVT and LVT cells, in name order, for their SLVT
twins, which brings 23,780 of the 59,449 cells to SLVT.

The clock tree fault cannot pass the sign-off run's ``faults`` check until the
unfaulted layout meets the insertion limit, because the check needs the command
to pass on an unfaulted copy.


Spare groups
------------

``missing_spare_group`` (``tests/cases/faults/missing_spare_group.tcl``) takes
spare group 20 (14 cells and its tie net) out of the placed database, and
``scripts/spare_check`` must then fail. It was planted by hand, with the
script of ``d15d901``, in a copy of the placed database of a layout built at
``48178d9`` whose tie nets were renamed to the later ``spare_N_low`` (the same
94 groups in the same places as the seventh full pass), and the check was run
on the copy before and after. The sign-off
run's ``faults`` check plants it again.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Unfaulted
     - Faulted
   * - groups
     - pass, 94 of 94 groups whole, fixed and tied
     - fail, group 20 is missing
   * - reach
     - pass, largest distance 14.71 um
     - fail, 95 row spans beyond 15 um, largest distance 23.81 um

.. code-block:: text

   FAIL groups: 93 of 94 groups whole, fixed and tied {group 20 is missing}
   FAIL reach: 2337 rows, 95 spans beyond 15.0 um of a group {(157.53 24.70)} {(157.26 24.98)} {(156.99 25.25)} {(156.72 25.52)}; largest distance 23.81 um at (153.66 37.40) (sites sampled at 0.27 um)
   spare_check: FAIL, 2 failed

The first version of the fault script stopped with ODB-0372, because the
group's tie net is held (dont_touch) and a cell on a held net cannot be
removed; it now lifts the hold first.



Metal-only stage
----------------

The checks inside the metal-only stage (integration notes, "Metal-only
changes") were each run once on a bad input, by hand, at ``1453d04``, beside
the rehearsal's build folder (run record "Metal-only rehearsal on release
1.2"). Each ended with exit status 1 or 2 and the message below.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Check
     - Bad input
     - Result
   * - route step: no violation left
     - the rehearsal's DEF, with the router stopped after its first
       iteration (``METAL_ROUTE_END_ITERATION=0``, 4 threads)
     - fail, ``metal: route: 5 violations left`` (the full run: 5, 1 and
       0 violations after iterations 0, 1 and 2)
   * - splice step: touched nets unrouted and pins as in the scratch session
     - the start database (``6_start.odb``) in place of the changed one
     - fail, ``metal: splice: net _04309_ already has a wire in the changed
       database``
   * - finish step: no cell added, moved or resized
     - the list of cells with ``_49558_`` moved by 1 nm (x 73494 to 73495)
     - fail, ``metal: 1 cells added, moved or resized (155392 against
       155392)``
   * - route step: every patch of the DEF read
     - the rehearsal's DEF, read by the step's first patch reader, which
       missed patches written after ``TAPER`` (on the clock nets)
     - fail, ``metal: route: 122634 RECT in the DEF's nets, 122606 patches
       read`` (the reader at ``d20b44e``: 122,634 of 122,634)
   * - ``scripts/spare_check --used``
     - the rehearsal's layout with a change list that names
       ``spare_87_buf0`` in place of ``spare_88_buf0`` (with the option, in
       the commit after ``eab70dc``)
     - fail, ``FAIL groups: ... {group 88: buf0/A is not on the group's
       tie-low net, buf0/Y drives metal_spare_88_buf0_Y}`` (with the
       rehearsal's own list: pass)
   * - ``scripts/gds_compare``
     - the release's GDS against the rehearsal's
     - fail, ``gds_compare: FAIL, ... differ`` (the rehearsal's second and
       third runs' GDS: pass)
   * - ``scripts/def_wire_scan``
     - a file with no NETS section (``/etc/hostname``)
     - fail, ``def_wire_scan: FAIL, no whole NETS section``

The splice step's comparison of each copied wire with its source (opcodes,
and shapes with layers and vias by name) was not seen to fail: no bad input
that reaches it was built.
