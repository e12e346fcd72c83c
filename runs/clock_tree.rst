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

Trials on the fourth pass's placement
-------------------------------------

The third full pass's routed layout failed ``scripts/clock_tree`` at the slow
corner, its latest register at 355.0 ps in fast mode and 353.8 ps in reduced
mode against 350 ps. Each trial below ran the flow's clock tree stage
(``do-4_1_cts``, repair included, four threads) on the placed database of the
fourth full pass (``3_place.odb`` of the clean clone of ``84074f6``), and was
read with the checks of ``scripts/clock_tree`` on placement parasitics at the
slow corner. The baseline is that pass's own clock tree database.

The baseline tree had three parts. The builder took the 2,089 gate copies for
sinks with an insertion delay and put them on a tree of their own, with
clusters of four within 84 um, and hung the 4,597 free registers on a second
tree behind ``clkbuf_regs_0_``. It also moved the test mux's output gate from
the clock pins to the centre of its loads (88.8, 89.6), because it treats the
driver of a clock net like a clock gate and places it at its sinks' centre. The
rate mux then drove 88 um of wire to that gate through ``clkbuf_clk_rate``. The
latest register in fast mode, with the late derate::

   16.0   16.0 ^ clk_a (in)
   24.4   40.5 ^ u_rate_mux.u_output/Y (AO22x2_ASAP7_75t_SL)
   27.3   67.7 ^ clkbuf_clk_rate12497/Y (BUFx12_ASAP7_75t_SL)
   54.7  122.4 ^ u_test_mux.u_output/Y (AO22x2_ASAP7_75t_SL)
   32.8  155.3 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_SL)
   ... four more tree levels ...
   54.1  346.8 ^ clkbuf_leaf_122_clk/Y (BUFx12_ASAP7_75t_SL)
   34.9  381.7 ^ _82140__split15/GCLK (ICGx3_ASAP7_75t_SL)

Gated registers had six buffers and a gate below the test mux, free ones seven
buffers, and the gate tree's leaves drove copies up to 84 um apart. Gated
registers averaged 330.2 ps and free ones 320.2 ps.

The changes, in trial order:

1. The mux cells move to the corridor's south end, centred on the clock pins
   (9.47 um east, x 93.7 to 100.4). A trunk buffer stands beside the test mux
   output, and both are held while the tree is built. ``clkbuf_clk_rate`` is
   gone. The free registers are grouped as the gate copies are (521 groups of
   at most 16 within 30 um), each behind a ``BUFx4f``, and the tree is built
   from the trunk's net alone. The builder then reported one tree::

      [INFO CTS-0010]  Clock net "clk_trunk" has 2594 sinks.
      [INFO CTS-0019]  Total number of sinks after clustering: 144.
      [INFO CTS-0012]     Minimum number of buffers in the clock path: 5.
      [INFO CTS-0013]     Maximum number of buffers in the clock path: 5.

   The latest register's leaf drove 20 gate copies (46.9 fF) in 70.8 ps, and
   the latest sink was a register file whose buffer drove its two clock pins
   (50.4 fF) in 53.6 ps below a leaf.
2. Leaf clusters of 10, gate copies as ``ICGx4`` and macro buffers one level
   up. The 267 clusters gave the tree a fifth level (six buffers), which cost
   more than the lighter leaves saved.
3. Clusters of 20 again, with ``ICGx4`` and the macro buffers kept. The tree,
   trunk and macro buffers are ``BUFx16f`` in place of ``BUFx12``: at SS with a
   35 ps input slew it takes 30.5 ps at 32 fF and 35.4 ps at 48 fF, where
   ``BUFx12`` takes 38.0 ps and 44.3 ps. The test mux's synchronizers on
   ``clk_rate`` get a buffer of their own, which lowers the rate mux's load
   from 3.7 fF to 3.3 fF.
4. Leaf clusters of at most 16 (175 clusters), still five buffers in the path.

.. list-table::
   :header-rows: 1

   * - trial
     - mean (ps)
     - latest register (ps), fast / reduced
     - skew (ps)
     - clock pin slew at TT (ps)
     - setup / hold after repair (ps)
     - hold cells
   * - baseline
     - 327.6
     - 355.9 / 352.5
     - 61.9
     - 35.0
     - +10.43 / +6.83
     - 3,752
   * - 1
     - 317.9
     - 338.1 / 336.3
     - 41.2
     - 35.5
     - +9.42 / +6.87
     - 3,995
   * - 2
     - 322.9
     - 347.4 / 346.1
     - 44.8
     - 32.8
     - +10.09 / +6.86
     - 2,493
   * - 3
     - 292.1
     - 317.8 / 316.0
     - 50.2
     - 28.4
     - +9.67 / +6.87
     - 3,599
   * - 4
     - 290.2
     - 315.1 / 313.8
     - 47.9
     - 28.4
     - +12.12 / +6.87
     - 3,511

The mean counts registers and macro clock pins, the skew registers only, both
in fast mode (reduced mode reads 1.3 to 3.4 ps earlier with the same skew).
Clock pin slew is the worst register or macro clock pin at the typical corner.
Setup and hold are the worst slacks after repair, which aims at margins of
10 ps. The flow now does what trial 4 did.

In trial 4 gated registers average 293.0 ps and free ones 282.3 ps, and every
register sits seven cells below the test mux. The latest register path, with
the late derate::

   14.3   14.3 ^ clk_a (in)
   29.4   43.7 ^ u_rate_mux.u_output/Y (AO22x2_ASAP7_75t_SL)
   27.4   71.1 ^ u_test_mux.u_output/Y (AO22x2_ASAP7_75t_SL)
   23.0   94.0 ^ clkbuf_trunk/Y (BUFx16f_ASAP7_75t_SL)
   44.4  138.5 ^ clkbuf_0_clk_trunk/Y (BUFx16f_ASAP7_75t_SL)
   27.4  165.8 ^ clkbuf_1_0_0_clk_trunk/Y (BUFx16f_ASAP7_75t_SL)
   33.5  199.3 ^ clkbuf_2_1_0_clk_trunk/Y (BUFx16f_ASAP7_75t_SL)
   46.6  245.9 ^ clkbuf_4_5_0_clk_trunk/Y (BUFx16f_ASAP7_75t_SL)
   58.0  303.9 ^ clkbuf_leaf_100_clk_trunk/Y (BUFx16f_ASAP7_75t_SL)
   38.2  342.1 ^ _82096__split10/GCLK (ICGx4_ASAP7_75t_SL)

The trunk buffer stands at (97.0, 1.4) and the root at (89.2, 88.6), so the
trunk lies inside the corridor for its whole length.

Not yet seen: the routed layout and extracted parasitics. The clock tree stage
on the working-tree placement of ``d06bfeb`` estimated a mean of 323.8 ps and a
clock pin slew of 37.3 ps at the typical corner, and the third pass's routed
layout read 319.6 ps and 58.5 ps, so the slew may rise by half once routed.
Inside the tree, the heaviest branch of the fourth level drives 22 leaf
buffers (79.2 fF), and those leaves' inputs read 76.5 ps at the typical corner
(about 62 ps in the baseline tree). The ring clock's two root buffers, far from
the ``clk_ring`` pin, read 152.6 ps and 144.6 ps at their inputs at the typical
corner (136.9 ps and 130.2 ps in the baseline); that tree was not changed.
