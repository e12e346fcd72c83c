Sign-off run of the metal-only rehearsal
========================================

Written by scripts/signoff_summary from the report of signoff run signoff/cormorant_trm_metal.toml -j 10 -D odb=build/cormorant_trm_metal/6_final.odb -D gds=build/cormorant_trm_metal/6_final.gds, in the working tree at d20b44e beside the locked limits, build linked to the seventh pass's build folder, on the database of make -f flow/Makefile metal METAL_CHANGE=eco/hold_stage3_data_461.txt at d20b44e (run record 'Metal-only rehearsal on release 1.2'); the record row in runs/signoff.csv was written by the first sign-off run of the second form, at 3ad7efc.

Verdict: PASS.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - items not passed
   * - lock
     - pass
     - -
   * - design
     - pass
     - -
   * - bench
     - pass
     - -
   * - coverage
     - pass
     - -
   * - mutants
     - pass
     - -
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
   * - frozen
     - pass
     - -
   * - placement
     - pass
     - -
   * - macros
     - pass
     - -
   * - grid
     - pass
     - -
   * - routing
     - pass
     - -
   * - antenna
     - n/a
     - -
   * - power
     - pass
     - -
   * - ir
     - pass
     - -
   * - drc
     - pass
     - -
   * - lvs
     - pass
     - -
   * - corners
     - pass
     - -
   * - parasitics
     - pass
     - -
   * - slack
     - pass
     - -
   * - clocks
     - pass
     - -
   * - electrical
     - pass
     - -
   * - sdc
     - pass
     - -
   * - constrained
     - pass
     - -
   * - exceptions
     - pass
     - -
   * - rebuilt
     - n/a
     - -
   * - levels
     - n/a
     - -
   * - goals
     - pass
     - -
   * - faults
     - pass
     - -
   * - record
     - pass
     - -

Notes printed by the checks::

  coverage: 4 points in constant functions, or in code that constants switch off, are not counted
  mutants: survivor 4 (all): rtl/trm_tag_alloc.sv:212: u_cpl_egress.rst_n stuck at 1 in 'rst_n & search_push', in the logic of u_tag_alloc.set_row
  mutants: survivor 27 (all): rtl/trm_ctx_table.sv:336: bit 4 of a constant inverted in 'if (!rst_n) begin', in the logic of u_ctx_table.lookup_ctx (Yosys's $mux, pin A, bit 4 of 9)
  mutants: survivor 29 (all): rtl/trm_order_queue.sv:197: u_order_queue.candidates[7] stuck at 1 in '|candidates', in the logic of u_order_queue.pick_valid (Yosys's $reduce_or, pin A, bit 7 of 8)
  mutants: survivor 91 (control): rtl/trm_slot_ctl.sv:247: u_order_queue.found_select[7] stuck at 0 in 'queue_slow & queue_slow_select[slot]', in the logic of u_slot_ctl.state
  equiv: compared only with scan_en = 0
  equiv: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 12 more
  rtl: compared only with scan_en = 0
  rtl: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 12 more
  rtl: not a full proof: 25 of 56514 compare points rest on 20000 random cycles (u_ctx_table.buffer_word[102], u_ctx_table.buffer_word[103], u_ctx_table.buffer_word[115] and 22 more)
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
  routing: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  antenna: the kit has no antenna rules
  power: activity comes from a run without cell delays, so glitch power is left out
  power: the power of fakeregfile_128x64, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
  ir: static, with ideal supplies: VSS over its 9 pin shapes on M9; VDD over its 8 pin shapes on M9
  drc: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_128x64
  drc: the deck ran on 73 of the die's 361 windows; --seed draws others
  drc: 40409 markers lie in 19 rules that stock blocks break too, and are not judged
  lvs: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_128x64
  lvs: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  corners: one set of RC rules serves the slow and the fast corner
  slack: paths that touch fakeram_256x64, fakeregfile_128x64 are estimates: the timing views are typical only
  electrical: neither Liberty nor the SDC limits fanout
  constrained: timed by set_max_delay alone, with no port budget: core_rst_n, ring_rst_n
  exceptions: paths through the arcs disabled at constraints/cormorant_trm.sdc:43, constraints/cormorant_trm.sdc:45, constraints/cormorant_trm.sdc:64, constraints/cormorant_trm.sdc:66, constraints/cormorant_trm.sdc:83 and 1 more are not timed
  rebuilt: no [[rebuilt]] view is listed
  levels: no macro is a hardened block with a gds and no netlist
  faults: the project is over 3 GB, so its copies lack 124 built files of over 1 MB; a fault's needs = [paths] adds some

