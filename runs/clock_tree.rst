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
