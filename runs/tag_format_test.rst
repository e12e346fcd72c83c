Tag format in the testbench
===========================

A one-line fault in the design package's set mixing function passed every CI
check at ``29cb9b5``::

    rtl/trm_pkg.sv, set_mix
    old: return mixed[SET_BITS-1:0];
    new: return mixed[SET_BITS-1:1];

The fault drops bit 0 of the mixing value and shifts the rest down, so every
tag on the fabric request port differs from the format in the specification
(section "Tags and hash"). The design encodes and decodes with the same
function, so its completions still find their contexts. The testbench decoded
the tags with the design's own ``tag_of``, ``set_of_tag`` and ``ctx_of``, so it
saw the same contexts as the design and its check that a granted context is not
live could not fail.

The testbench reference package now has its own ``set_mixing``,
``context_tag`` and ``tag_context``, written from "Tags and hash" with integer
arithmetic. They replace the package functions in the live-context check, the
well-formed tag check and the stray completions that carry another function's
or generation's tag for a live context. With the correct mixing, a fault of
this kind makes the testbench decode two live requests of different function or
generation to one context.

Runs
----

Each run is ``signoff run signoff/cormorant_trm.toml --only design,bench`` in a
copy of ``29cb9b5`` with the files named.

.. list-table::
   :header-rows: 1

   * - RTL
     - testbench
     - bench
     - first error
   * - with the fault
     - ``29cb9b5``
     - pass, 18 of 18 items
     - none
   * - with the fault
     - new reference functions
     - fail, 0 of 12 runs
     - in every run, "context *n* granted to request *a* while request *b*
       still holds it" (``traffic_fast`` at cycle 763, ``limits`` at cycle
       3727)
   * - ``29cb9b5``
     - new reference functions
     - pass, 18 of 18 items
     - none

Faults the testbench shares with the design
-------------------------------------------

The testbench still takes from the design package its types and sizes, the
header field positions, the register offsets and reset values, the
identification value and ``req_bytes``. Three further one-line faults of that
package were run in the same way, with the new testbench:

.. list-table::
   :header-rows: 1

   * - fault
     - bench
   * - ``ID_VALUE`` 32'h5452_4d01 to 32'h5452_4d00
     - pass, 18 of 18 items
   * - ``req_bytes`` gives 4092 for a length of 0
     - pass, 18 of 18 items
   * - ``CPL_STATUS_LSB`` 77 to 76
     - fail, 0 of 12 runs ("header of completion 0 to 84: other bits")

The first two are not seen by any run: the testbench expects what the design
does. They are open. The third is seen because the testbench compares every
pass-through bit of the completion header.

Sign-off checks with the new testbench
--------------------------------------

In the same copy of ``29cb9b5`` with the new testbench, ``--only mutants``
passed with 27 of 30 mutants caught (90%) and 19 of 20 in control logic (95%),
the survivors being 4, 27, 29 and 91 as before, and ``--only coverage`` passed
with 99.8% of lines and 99.6% of branches. No layout run was made; the RTL and
the layout are those of release 1.2.
