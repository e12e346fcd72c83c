Clock tree of the first full pass
=================================

The tree is built by the flow's stock builder from SLVT ``BUFx12`` cells, with
the clock gates swapped to SLVT, the macro clock pins taken off before the build
and hung on the nearest register leaf after it (``flow/cts.tcl``,
``flow/cts_repair.tcl``). A working-tree run with the clock tree scripts of
``4f636c8``, on a placement made before the flow mode stopped timing
``scan_en``, was read in fast mode at the fast corner with placement
parasitics. One register path, from the clock port to a gated register::

   19.4   19.4 ^ clk_a (in)
   16.7   36.2 ^ clkbuf_0_clk_a/Y (BUFx12_ASAP7_75t_SL)
   13.1   49.2 ^ clkbuf_1_0__f_clk_a/Y (BUFx12_ASAP7_75t_SL)
   22.3   71.5 ^ u_rate_mux.u_output/Y (AO22x2_ASAP7_75t_SL)
   23.5   95.0 ^ clkbuf_0_clk_rate/Y (BUFx12_ASAP7_75t_SL)
   13.2  108.2 ^ clkbuf_1_0__f_clk_rate/Y (BUFx12_ASAP7_75t_SL)
   15.2  123.3 ^ u_test_mux.u_output/Y (AO22x2_ASAP7_75t_SL)
   14.6  137.9 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_SL)
   19.0  156.9 ^ clkbuf_2_3_0_clk/Y (BUFx12_ASAP7_75t_SL)
   23.0  179.9 ^ clkbuf_leaf_41_clk/Y (BUFx12_ASAP7_75t_SL)
   13.6  193.5 ^ delaybuf_3_clk_a/Y (BUFx12_ASAP7_75t_SL)
   ... four more delay buffers ...
   10.6  257.7 ^ _76831_/GCLK (ICGx1_ASAP7_75t_SL)
   12.9  270.7 ^ clkbuf_0__43918_/Y (BUFx12_ASAP7_75t_SL)
   12.9  283.6 ^ clkbuf_1_1__f__43918_/Y (BUFx12_ASAP7_75t_SL)

The builder made three trees where the plan has one. It buffered the nets above
the rate mux and between the two muxes (``clk_a`` and ``clk_rate``), about 65 ps
at the fast corner, because the muxes' own synchronizer flip-flops are sinks on
those nets. It then balanced the gated branches, which have the clock gate and
two or three more levels, against the ungated ones with 94 delay buffers of
about 13 ps each, up to five on one path. ``scripts/clock_tree``, on that
database with estimated parasitics, read a mean insertion delay of 529 ps and a
register skew of 119 ps at the slow corner (limits 350 ps and 80 ps). The
latest sink was a queue macro's write clock, whose nearest register leaf was
22 um away.

Two trials of the builder were run on the same placement, without repair:

* ``set_cts_config -skip_nets`` on the four mux input nets built no tree below
  them at all, only the ``clk_ring`` tree.
* ``-clk_nets`` with the test mux output, ``clk_ring`` and the 185 gate outputs
  built no buffers above the muxes and inserted no delay buffers. Its latest
  ``clk_a`` sink arrived at 509 ps against 618 ps, by ``report_clock_latency``.
  Its register skew was not read, because the estimated parasitics written for
  ``scripts/clock_tree`` left out the gate outputs and the script refused them.

The fix for the next pass is one tree below the test mux in which every
register sits behind one clock gate level (an always-enabled gate for the
ungated groups), so that the builder has no levels to balance, with the muxes'
synchronizers kept off the clock inputs' nets by a buffer of their own.

Hold after the tree
-------------------

Every scan input is driven straight from the previous flip-flop's ``QN``. At the
fast corner the clock-to-output of ``SDFHx1`` barely covers the hold time, the
8 ps uncertainty and the derates, so nearly every scan input missed hold. At a
15 ps margin the repair stopped on the clock mux's synchronizer, which it may
not buffer. At 5 ps it inserted 10,375 hold buffers (+5.3% cell area) and left
-9.6 ps against that margin. The clean sign-off build inserted its own count,
given in its run record.

Trials on one placement
-----------------------

Four clock tree runs were made on one placement of the working tree at
``3eaa02b`` (the netlist of the first full pass), each read by the checks of
``scripts/clock_tree`` with placement parasitics in place of extracted ones, in
fast mode at the slow corner. Insertion is the mean over registers and macro
clock pins; skew is over the registers.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - mean insertion (ps)
     - skew (ps)
     - hold cells after repair
   * - first pass
     - stock builder (figures of the first full pass)
     - 529
     - 119
     - 9,638 ``BUFx2``
   * - B
     - roots listed: test mux output and ``clk_ring``, gate outputs
     - 365.8
     - 143.1
     - not repaired
   * - C
     - B's roots without the gate outputs; every clock gate copied until
       each copy drives at most 16 registers within 30 um; leaf clusters of
       20 sinks within 25 um
     - 342.3
     - 82.7
     - not repaired
   * - D
     - stock builder, ``HB*xp67`` delay cells allowed for repair
     - not read
     - not read
     - 5,197 ``HB4xp67``
   * - E
     - C and D, macro clock pins on a buffer of their own, buffers on
       ``clk_rate`` and ``clk_scan`` beside their drivers, full repair
     - 328.2 (reduced 324.9)
     - 59.5 (reduced 59.5)
     - 2,183 ``HB4xp67``

In B the builder split the core tree into one for the 184 clock gates (three
levels) and one for the 4,448 free registers (five to six levels), and built an
H-tree below each gate. Gates whose registers were spread across the die
(up to 160 um) got five more levels, so gated registers arrived from 312 ps to
455 ps. Copying the gates (C, 1,684 copies) put every register one level below
a gate or a leaf buffer of the same tree, and the spread fell to 83 ps.

The latest free register in C sat on a leaf of 115 fF whose load held the
clock pins of two register files 40 um away, hung there by the macro step. In E
each macro's pins get their own buffer from the net above that leaf. The rate
mux drove the test mux's output gate, which the placer puts at the tree's
centre, over 92 um with a slew of 106 ps (51 ps and 60 ps for the two gates at
the slow corner); in E a buffer beside the rate mux drives that wire. At the
typical corner two clock pins in E stayed over 60 ps, both synchronizers of the
test mux on ``clk_scan``, which had no buffer in E and has one in the flow.

Setup after repair in E was -0.14 ps and hold +2.73 ps against the flow's
margin, with placement parasitics.

The flow now does what E did (``flow/cts.tcl``, ``flow/clock.tcl``, and the
cell list in ``flow/Makefile``). Its clock tree stage on a working-tree
placement of ``d06bfeb`` (before the fold-case RTL change) read, with placement
parasitics at the slow corner, a mean insertion of 323.8 ps and a skew of
61.4 ps in fast mode, 319.9 ps and 61.4 ps in reduced mode; the slowest clock
pin slew at the typical corner was 37.3 ps. Repair left setup at -2.65 ps and
hold at +2.86 ps with 1,912 ``HB4xp67`` hold cells. These are estimates: the
limits are judged on the routed layout by ``scripts/clock_tree``.
