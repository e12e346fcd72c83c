Reset check at the minimum lengths, and the size check at 50,000 planned cells
===============================================================================

Both runs were made at commit ``3557f7f`` on the release's RTL, which that
commit does not change. Neither needs a layout.

Four-state reset check
----------------------

``make xcheck`` (``scripts/reset_xcheck``): the RTL elaborated by Yosys, in
Icarus from an all-unknown start. Both resets are driven from 1 to 0 at
0.1 ns. ``ring_rst_n`` is released 40 ns later (4 ``clk_ring`` cycles).
``core_rst_n`` is held for 4 cycles of the selected core clock, once released
before ``ring_rst_n`` (falling with it) and once after it (falling 1 ns before
the ring release). Control outputs are judged for 2,000 ns from the later
release.

.. list-table::
   :header-rows: 1

   * - mode
     - ``core_rst_n``
     - released
     - samples
     - unknown
     - result
   * - fast
     - 0.1 to 4.1 ns
     - before ``ring_rst_n``
     - 12,700
     - 0
     - pass
   * - fast
     - 39.1 to 43.1 ns
     - after ``ring_rst_n``
     - 12,700
     - 0
     - pass
   * - reduced
     - 0.1 to 6.5 ns
     - before ``ring_rst_n``
     - 11,450
     - 0
     - pass
   * - reduced
     - 39.1 to 45.5 ns
     - after ``ring_rst_n``
     - 11,450
     - 0
     - pass

``make xcheck`` exited 0. The same build with ``+skip_reset`` (both resets
unknown, never driven) failed in all four runs (10,000 of 12,700 and 9,000 of
11,450 samples unknown) and exited 1.

The seventh full pass (``make signoff``) ran the earlier form of this check, in
which both resets started low at time 0 and rose at 40 ns, with no falling
edge and the core reset 10 times (fast) and 6.25 times (reduced) its minimum.

Size check
----------

``make synth`` at ``3557f7f`` gave 54,511 cells from synthesis, as in the
seventh full pass. ``signoff run signoff/cormorant_trm.toml --only lock,size``
beside the locked limits, which now plan 50,000 cells (100,000 before):
``lock`` pass, 2 of 2 items; ``size`` pass, 2 of 2 items, "50551 cells (at
most 75000), buffers and ties aside; 50000 planned". Verdict SIGNOFF PARTIAL,
since only those two checks were run. No full sign-off run was made beside the
new limits.
