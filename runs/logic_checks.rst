Logic checks of the working tree
================================

Written by scripts/signoff_summary from the report of signoff run --only size,equiv,rtl,structure,crossings,gatesim on the clock tree database of the working tree at 425bdc5.

Verdict: PARTIAL.

Not run: lock, design, bench, coverage, mutants, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - items not passed
   * - gatesim
     - pass
     - -
   * - size
     - pass
     - -
   * - equiv
     - pass
     - -
   * - rtl
     - pass
     - -
   * - structure
     - pass
     - -
   * - crossings
     - pass
     - -

Notes printed by the checks::

  size: the design has 48796 of the 100000 cells planned
  equiv: compared only with scan_en = 0
  equiv: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 12 more
  rtl: compared only with scan_en = 0
  rtl: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 12 more
  rtl: not a full proof: 11 of 56048 compare points rest on 20000 random cycles (u_ctx_table.buffer_word[102], u_ctx_table.buffer_word[103], u_ctx_table.buffer_word[115] and 8 more)
  structure: constant outputs that are listed: 4
  structure: unread inputs that are listed: 7
  crossings: scan_en is taken as 0, so paths along the scan chains are not searched
  crossings: scan_in[0] is taken as 0, so paths along the scan chains are not searched
  crossings: scan_in[1] is taken as 0, so paths along the scan chains are not searched
  crossings: scan_in[2] is taken as 0, so paths along the scan chains are not searched
  crossings: scan_in[3] is taken as 0, so paths along the scan chains are not searched
  crossings: scan_in[4] is taken as 0, so paths along the scan chains are not searched
  crossings: scan_in[5] is taken as 0, so paths along the scan chains are not searched
  crossings: scan_in[6] is taken as 0, so paths along the scan chains are not searched
  crossings: scan_in[7] is taken as 0, so paths along the scan chains are not searched
  crossings: scan_in[8] is taken as 0, so paths along the scan chains are not searched
  crossings: scan_in[9] is taken as 0, so paths along the scan chains are not searched
  crossings: scan_in[10] is taken as 0, so paths along the scan chains are not searched
  crossings: scan_in[11] is taken as 0, so paths along the scan chains are not searched
  crossings: scan_in[12] is taken as 0, so paths along the scan chains are not searched
  crossings: scan_in[13] is taken as 0, so paths along the scan chains are not searched
  crossings: scan_in[14] is taken as 0, so paths along the scan chains are not searched
  crossings: scan_in[15] is taken as 0, so paths along the scan chains are not searched
  crossings: scan_in[16] is taken as 0, so paths along the scan chains are not searched
  crossings: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
  crossings: structure only: Gray coding, pulse widths and the data's stability are left to the bench

