Choice of CONTEXTS
==================

``CONTEXTS`` is chosen from the first placed cell count, with the clock tree,
hold and repair buffers still to come, as the value that comes nearest 50,000
placed cells. Both legal values were taken through synthesis, floorplan and
global placement with the same flow (commit ``561a1e6`` RTL, the package value
changed in a build copy for the 512 run).

.. list-table::
   :header-rows: 1

   * - ``CONTEXTS``
     - synthesized cells
     - placed cells
     - flip-flops
     - macros
     - die box (um)
   * - 1024
     - 54,214
     - 55,063
     - 16,040
     - 14
     - 192.2 x 192.2
   * - 512
     - 46,726
     - 48,015
     - 14,850
     - 12
     - 176.3 x 176.3

Placed counts exclude taps and macros. The clock tree (about 700 cells), hold
buffers on about 1,200 macro inputs and the zero-minimum ports, and timing
repair are still to come. The closing notes for ASAP7 blocks of this size give
5 to 10% for them, which puts 1024 contexts at about 58,000 to 61,000 cells and
512 at about 50,000 to 53,000. ``CONTEXTS`` is therefore 512. Two context banks
go, and full rate needs 256-byte read round trips under 2 us.

The count after the tree and hold repair is not measured yet, because the flow
has not been run past global placement.
