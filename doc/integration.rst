===============================
Cormorant-TRM integration notes
===============================

``cormorant_trm`` is a hard macro, one flat level, with an L-shaped outline.
Its bounding box is 185.49 x 185.49 um, and the 83.43 x 83.43 um notch at
the northeast corner holds the address translation unit. The chip places four
instances, one per fabric egress port. The hand-off contains the GDS, an LEF
abstract whose obstructions cover the L and leave the notch free, Liberty views,
the netlist, SPEF, the SDC of each mode and the pin order. Timing in the Liberty views rests
on macro models that have only a typical view, so it is an estimate.


Release
=======

Release 1.2 is commit ``cce35e8``. Its layout is the ECO stage's routed
database of the seventh full pass (``6_final.odb``, SHA-256
``cd3efd97fef6dc9ef079322ec30891db2e3d31bc90e3c6a105a2c6bfeee387e1``;
``6_final.gds``, SHA-256
``9c82265b152e9b04c46a201660febdeba3619d1cedca95dcafb2bb1c59bfa01d``), built
by ``make signoff`` at commit ``d15d901``; the commits after it add the
metal-only stage's fixes and documents, and change no file that the layout
reads. The release run, ``signoff run --release`` on
that database beside the locked limits, ended with SIGNOFF PASS, 30 checks
and nothing open, every figure equal to the sign-off run's but the run time
of the RTL simulation (run record "Release 1.2 run"; its check table is
``runs/release_run.rst``). It carries 94 spare groups (section "Spare cells"),
and its ports, pins and their order are those of release 1.1. The file
``eco/release.sha256`` holds both SHA-256 for the metal-only stage. The views
are not part of the repository.

Release 1.1 is commit ``50e33d0``, the ECO stage's routed database of the
sixth full pass (``6_final.odb``, SHA-256
``665b7d2a053d9f5f0c2af01a18f695cd2fc9159f3b3ed6e6b6f35913f3c34fbd``;
``6_final.gds``, SHA-256
``abe6a02c7f2078d896a24d862cc6d7d40f4c3aedc9ecc6abc84c7422ac5f53de``), built
by ``make signoff`` at commit ``413294a`` and passed by its release run (run
record "Release 1.1 run"). It has no spare cells.

Release 1.0 (commit ``fb70be0``, the fifth full pass, ``6_final.odb`` SHA-256
``52419ffd8c23dc44389f8516610090cc8e849ef9123f5e5ad1ba17b0728012db``) passed
the same release run (run record "Release 1.0 run") but missed one item of the
pin plan: ``host_cpl_data[256]`` lay 72 nm west of the span of the macro pair
that holds its slice. Release 1.1 meets the pin plan. Its ports, their order,
edges and layers are those of release 1.0, and only the 256 host data pins
under the east column of coalescing macros (``host_cpl_data[511:256]``) moved,
east by 0.096 to 0.144 um.


Pins
====

There are 1,772 signal pins, on M4 along the west and east edges and on M5
along the north and south edges, in bit order. The fabric ports are on the
west edge, the host completions on the south edge under the coalescing block
and the south arm, the translation unit's requests on the notch's west and
south edges, the ring ports with ``clk_ring`` and ``ring_rst_n`` on the south
arm's east edge, and the scan ports on the north edge. The core clocks,
``core_rst_n`` and ``rate_sel`` sit on the south edge in the clock corridor,
between the host data and the host header and control. The order of every pin
is given in the section "Pin order" below.

The supply pins VDD and VSS are the M9 straps. Signals use M1 to M7, so M8 and
M9 above the block carry the block's own grid.

Each data port is registered at its pins. The port budgets assume the outside
shares in the table below, counted from the mean clock arrival at the block's
port registers, with a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF load on every
port.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Outside share
     - Of the period of
   * - ``fab_cpl_*``, ``fab_req_*``
     - 50%
     - the core clock
   * - ``xlat_req_*``
     - 40%
     - the core clock
   * - ``host_cpl_*``
     - 45%
     - the core clock
   * - ``ring_*``
     - 40%
     - ``clk_ring``
   * - ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``
     - 50%
     - ``clk_scan``
   * - ``scan_in[16]``, ``scan_out[16]``
     - 50%
     - ``clk_ring``
   * - every other port
     - 50%
     - the clock that the SDC names for it

The chip clock tree must therefore deliver the partners' clocks aligned with
the block's port registers. The block's insertion delay is part of the
latency that the chip tree balances. Its target is 350 ps from the clock pins.
In the seventh full pass (run record "First full pass", section "Seventh full
pass: spare cells") the latest register was clocked at 316.3 ps and the mean at
281.2 ps at the slow corner in fast mode and in reduced mode, with a register
skew of 69.0 ps; the 188 spare flip-flops are among the registers.

.. include:: pin_order.rst


Timing
======

Sign-off checks the block in the modes ``fast``, ``reduced`` and ``shift`` at
the slow (SS, 0.63 V, 100 C), typical and fast (FF, 0.77 V, 0 C) corners, with
5% on-chip variation. Setup must be met at SS, and hold at SS and FF. The
tables give the worst slack of each clock and of each group of ports in every
mode and corner, from the sign-off run of the seventh full pass (run record
"First full pass", section "Seventh full pass: spare cells"), which ended
SIGNOFF PASS in every mode on the ECO stage's routed database. Paths that start or end at an SRAM macro are timed on
the macro's typical view with a 10% derate at every corner, so their slacks,
and any table entry that such a path sets, are estimates.

.. include:: timing.rst


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Pin
     - Period
     - Requirement
   * - ``clk_a``
     - 1.0 ns
     - core PLL, 50% duty cycle, may be absent in reduced mode
   * - ``clk_b``
     - 1.6 ns
     - PHY-side PLL, asynchronous to ``clk_a``, 50% duty cycle, may be absent
       in fast mode
   * - ``clk_ring``
     - 10 ns
     - runs in every mode, including scan shift
   * - ``clk_scan``
     - 10 ns
     - test pin, needed only in shift mode

The block builds its core clock with two glitch-free muxes. The narrowest pulse
that they pass is half the ``clk_a`` period (500 ps in the run record "Rate
switchover record", with cells of no delay), so any duty-cycle error of
``clk_a`` shortens it one for one. A selected clock must run during a reset,
and both rate clocks must run during a switchover.


Resets and power-on
===================

Both resets assert asynchronously and may be released asynchronously.
``core_rst_n`` must be held low for at least 4 cycles of the selected core
clock (4 ns on ``clk_a``, 6.4 ns on ``clk_b``), and ``ring_rst_n`` for at least
4 ``clk_ring`` cycles (40 ns), with the clocks running. The derivation, and what
each reset alone does, are in "Cormorant-TRM specification", section
"Resets".

A power-on follows these steps.

1. Hold ``core_rst_n`` and ``ring_rst_n`` low, with ``rate_sel`` at its boot
   value, ``scan_mode`` and ``scan_en`` at 0, until the clocks are stable, and
   then for at least 4 ``clk_ring`` cycles more.
2. Release ``ring_rst_n`` and program the ring registers: ``BRIDGE``,
   ``FUNC_MAP``, ``QUOTA0`` to ``QUOTA7``, ``ORDER_EN``, ``ORDER_SLOTS`` and
   ``HOLDOFF``.
3. Release ``core_rst_n``. ``STATUS`` bit 0 rises once the configuration is
   loaded, and bit 1 falls when the hold-off ends. Requests are granted from
   then on.

A core reset loses every request that the block has taken and not completed,
so the requesters must recover them, for example by their own completion
timeout. A ring reset alone sets ``BRIDGE`` back to 0. With requests
outstanding under another bus and device number it must be followed by a core
reset, because their completions no longer match and their contexts stay busy.
After any ring reset the registers must be programmed again.


Straps
======

``rate_sel`` and ``scan_mode`` are asynchronous. Each mux synchronizes its
select with two flip-flops on each input clock, switches the old input off at
one of its falling edges and then the new input on at one of the new input's
falling edges. Its reset, from the ``core_rst_n`` pin, forces the state that
the select chooses. These rules follow.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Pin
     - Use and timing
   * - ``rate_sel``
     - 0 for fast mode on ``clk_a``, 1 for reduced mode on ``clk_b``. Set to
       its boot value before the power-on reset and held while
       ``core_rst_n`` is low. Changed at runtime only by the switchover
       procedure below, and held after each change until the wait has passed.
       A change back before the new input is enabled can leave both inputs
       enabled.
   * - ``scan_mode``
     - 0 in functional use, 1 for scan shift. Held while ``core_rst_n`` is
       low. After a change, held and no core clock edge relied on for 45 ns,
       which covers three cycles of the old input and four of the new of the
       test mux in either direction (three ``clk_b`` and four ``clk_scan``
       cycles, 44.8 ns, at the longest). This wait is derived from the mux
       structure and is not simulated.
   * - ``ring_node_id``
     - number of this node on the register ring, which selects the register
       window ``addr[15:14]``. Static, different for the four instances, and
       stable while flits arrive.


Rate switchover
===============

The rate can change at runtime with traffic paused. The core logic keeps its
state while its clock is stopped, so requests and completions outstanding
across a switchover return intact. The procedure is that of "Cormorant-TRM
specification", section "Rate switchover".

1. Stop the traffic at all four core interfaces. The translation unit holds
   ``xlat_req_valid`` low, the fabric holds ``fab_cpl_valid`` and
   ``fab_req_ready`` low, and host transmit holds ``host_cpl_ready`` low.
   Requests and completions may stay outstanding.
2. Move the interface partners to the new clock and change ``rate_sel``. Both
   ``clk_a`` and ``clk_b`` must be running.
3. Wait 16 ns (10 ``clk_b`` cycles), with both clocks running,
   ``core_rst_n`` high and ``rate_sel`` steady. The mux switches within three
   periods of the old input and three of the new, 7.8 ns, and the wait is
   twice that.
4. Resume traffic on the new clock.

The run record "Rate switchover record" carries out 100 switchovers by these
steps, at random phase, with resets at random phase in both rate modes. Its
longest time from a change of ``rate_sel`` to the first edge of the new clock
was 7.152 ns, and no pulse of the mux output was under 500 ps. Its cells have
no delay, so duty-cycle distortion in the muxes and the tree is left to the
timing sign-off.

The ring keeps running through a switchover. ``HOLDOFF`` counts core cycles,
so a hold-off started in reduced mode lasts 1.6 times as long.


Scan
====

The block has 17 chains. Chains 0 to 15 hold the core flip-flops and shift on
``clk_scan``, and chain 16 holds the ring node's flip-flops and shifts on
``clk_ring``. No chain mixes clocks. ``scan_en`` enables shifting in every
chain and opens the clock gates. Its outside share is 50% of ``clk_scan``, and
its paths into chain 16 are timed to ``clk_ring``, which has the same period. The core chains are balanced, and their lengths are in the scan
report of the build.

In shift mode ``scan_mode`` is 1, ``rate_sel`` is 0, and ``clk_scan`` and
``clk_ring`` both run at 100 MHz. The flip-flops of the clock muxes and the
reset synchronizers are not in any chain. The macros are clocked during shift
and their contents are undefined afterwards. Both resets must be applied before
functional use.


Hold-off
========

The hold-off is active from a core reset until ``HOLDOFF`` x 1024 core cycles
after the core has loaded its configuration. While it is active no request is
granted and every completion is dropped and counted in ``HOLDOFF_DROPPED``, so
that completions of requests sent before the reset drain first. The value must
cover the fabric port's completion timeout *T* at the ``clk_a`` period, so that
it holds in both rate modes:

``HOLDOFF >= T / (1024 x 1.0 ns)``

The default of 50,000 covers 51.2 ms. ``HOLDOFF`` must be programmed before
``core_rst_n`` is released for the first time, because the hold-off's count
starts as soon as the core has loaded its configuration. The core compares the
count with the value in use in every cycle, so a write during a hold-off
changes its length.


Fabric port
===========

The block expects the following of the fabric port.

* Completions return the requester ID and tag of the request unchanged.
* Completions of one request arrive in address order, split on dword
  boundaries, and the beats of one completion are not interleaved with those of
  another.
* A successful completion carries data.
* The fabric port times out lost requests. For each it returns one completion
  with error status and with the byte count of the request's bytes not yet
  returned, and no completion of that request follows it. Its timeout is at
  most 67.1 ms, the longest hold-off in fast mode.
* Any other completion is consumed and counted by the block, not forwarded.


Translation unit
================

The block expects the following of the translation unit.

* Requests are memory reads with every byte enable set, dword aligned, at most
  4096 bytes long and not crossing a 4 KB boundary. The block does not check
  this.
* A request is offered only for a domain whose bit of ``xlat_req_ready`` is
  high in that cycle. Each domain has its own ready, so a domain that cannot be
  granted holds back only its own requests.
* The requester ID and tag of each request are those that its host expects in
  the completions.


Host transmit
=============

Host transmit may hold ``host_cpl_ready`` low at any time. The block then stops
taking completion beats from the fabric once its pipeline is full, and loses
nothing.

A core reset ends a host completion of several beats without its ``eop``
(``host_cpl_valid`` is 0 from the fall of ``core_rst_n``). Host transmit is to
discard such a completion.


Power
=====

The static IR drop target of 3% per supply net (21 mV at 0.70 V) applies
inside the block, measured from its M9 pins, with the macros at 3 mW per
context bank and 3.5 mW per register file. The chip's own drop to those pins
comes on top of it. Sign-off's drop check could not run on the third full
pass, because the supply pins of the clock mux cells were on no net. The flow's
own analysis of that layout gave 0.99% on each rail (run record "First full
pass"), and it is not a sign-off figure.


Spare cells
===========

The layout carries spare cell groups for fixes made in the metal and via
layers alone (specification, section "Spare cells"). Each group has two
``SDFHx1`` flip-flops on the register clock tree of its region, a tie-low cell,
two ``INVx2``, two ``BUFx2``, a ``NAND2x1``, a ``NOR2x1``, an ``AOI22x1``, an
``OAI22x1``, an ``XOR2x2``, an ``AO22x1`` and an ``HB1xp67``. Cells are named
``spare_G_KIND`` (``flop0``, ``flop1``, ``tie``, ``inv0``, ``inv1``,
``buf0``, ``buf1``, ``nand``, ``nor``, ``aoi``, ``oai``, ``xor``, ``ao``,
``delay``), every input is on the group's tie-low net ``spare_G_low``, and
every output is open. The flip-flops' D, SI and SE are tied low and their
clock pins are on the tree, so a fix that uses one changes no clock net. The
table gives each group's lower left corner in the release's
layout and the clock of its flip-flops.

.. include:: spare_groups.rst


Metal-only changes
==================

A change to a release's routed database that only reconnects existing and
spare cells is made by

::

   make -f flow/Makefile metal METAL_CHANGE=eco/NAME.txt

The change list names pins as ``INSTANCE/PIN``, one operation a line, in the
order given (``#`` starts a comment).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Line
     - Effect
   * - ``cut A/P``
     - takes pin ``A/P`` off its net
   * - ``join A/P B/Q``
     - moves ``B/Q`` from its net (a spare's tie-low net, say) to the net of
       ``A/P``, a new net if ``A/P`` has none

The target starts from the release's database (``METAL_START``, by default
``build/cormorant_trm_eco/6_final.odb``, which ``make`` rebuilds from the
committed files when it is missing) and compares its SHA-256 and that of its
GDS with the release record ``eco/release.sha256``. It adds, moves, resizes
and removes no cell and keeps the fill. It runs in five steps, each with its
log in ``build/cormorant_trm_metal/logs``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - What it does
   * - ``7_1_metal_change`` (``flow/eco_metal.tcl``)
     - makes the connections, destroys the wires of the touched nets (every
       net that a pin left or joined) and writes the changed database and its
       DEF; the spares' ``dont_touch`` is lifted for the edit and put back
   * - ``7_0_metal_before`` (``flow/eco_metal_slack.tcl``)
     - slacks of the start database, in a session that writes nothing
   * - ``7_2_metal_route`` (``flow/eco_metal_route.py``)
     - a scratch session read from the DEF: every other net becomes special
       wiring with its exact shapes (path segments as rectangles, vias as
       vias, and the router's patches, read from the DEF, as rectangles), so the detailed router holds it as fixed and can neither read
       it as its own routing nor move it; the touched nets get guides over
       their pins, 1 um wider, on M1 to M4, and are routed on M2 to M4; the
       cells that lie wholly outside the guides' box, widened by
       ``METAL_WINDOW_MARGIN`` (10 um), are taken out of the session, so the
       router reads pin access for a few thousand cells, not all; any
       violation left fails the step
   * - ``7_3_metal_splice`` (``flow/eco_metal_splice.py``)
     - copies the touched nets' wires into the changed database and fails
       unless each copy has the scratch wire's opcodes and shapes (layers and
       vias by name)
   * - ``7_4_metal_finish``, ``7_5_metal_after``
     - fails if a cell was added, moved or resized (fill included) or a net of
       two or more pins has no wire; writes the stage's database, then the
       final report and the GDS; slacks after the change

The slacks are read in sessions of their own because extraction rewrites
every wire of the database in memory: it orders each wire into a tree, with
zero-length points, and drops the router's patches (122,645 in release 1.2).
A detailed route in such a session reads broken wiring everywhere, which is
what stopped the stage's first form (run record "Metal-only rehearsal on
release 1.2"). The log gives the slacks before and after at both corners and
at the changed registers' pins, the router's violations, the nets routed
again and the layers whose shapes changed (``scripts/route_diff`` on the DEF
before and after), and the run time. A touched net is torn up whole, so a
change can remove wiring on a layer above M4 where such a net had a run
there. ``signoff/cormorant_trm_metal.toml`` signs such a change off with
``[frozen]`` against the release's database: placement, base layers (the
same cells in the same places, fill too), pins, pin order, outline, clock
tree and logic kept, and M6 to M9 and V5 to V9 unchanged.

The rehearsal on release 1.2 (run record "Metal-only rehearsal on release
1.2") put the spare buffer of group 88 in front of the scan input of
``u_cpl_rewrite.stage3_data[461]``: three nets routed again out of 66,182,
no violation, and the hold slack at that pin from +4.1 to +17.8 ps at FF. With
the cells outside the window taken out (``3601d01``) the stage took 11.2
minutes from the start database to the GDS (2.5 minutes of routing), against
the timing ECO's 43 minutes of detailed routing alone, and wrote the same
database, byte for byte, as the run that was signed off (21.8 minutes, every
cell in the session).
Its sign-off run with ``signoff/cormorant_trm_metal.toml`` ended with SIGNOFF
PASS, ``frozen`` 16 of 16 (no cell added, removed, resized or moved, M6 to M9
and V5 to V9 unchanged), hold +6.5 ps at FF (``runs/signoff_run_metal.rst``).
After a change, ``scripts/spare_check --used eco/NAME.txt`` takes the spares
that the change list names as used and checks the rest as before; without
``--used`` it fails on each group whose spare the change took.


Hand-off views
==============

The views are built from the routed database by ``make views``, which runs
``make -f flow/Makefile views``. The rules are in ``flow/views.mk``, and each
view is written in an OpenROAD session of its own into
``build/cormorant_trm/views``. ``make signoff`` builds them after the layout
and the timing ECO, from the ECO's database, into
``build/cormorant_trm_eco/views`` (from the layout's own database where the ECO
stage fails). The database, the GDS and the folder can be changed with
``VIEW_ODB``, ``VIEW_GDS`` and ``VIEW_DIR``. ``VIEW_PARASITICS=placement`` with
a placed database writes placement estimates instead of an extraction, to try
the views before routing, and is not for hand-off.

.. list-table::
   :header-rows: 1
   :widths: 24 22 30 24

   * - File
     - Contents
     - How it is made
     - Rests on
   * - ``cormorant_trm.gds``
     - layout with the standard cells merged
     - copy of the flow's final GDS
     - ``6_final.gds``; the SRAM macros are empty cells, because the kit has
       only their abstracts
   * - ``cormorant_trm.lef``
     - abstract with pins, supply pins and obstructions
     - ``write_abstract_lef -bloat_occupied_layers``, with each obstruction
       cut back to the L (``flow/views_lef.tcl``)
     - ``6_final.odb``
   * - ``cormorant_trm.v``
     - netlist without fillers, decaps, taps, end caps and antenna diodes
     - ``write_verilog -remove_cells`` (``flow/views_netlist.tcl``)
     - ``6_final.odb``
   * - ``cormorant_trm_physical.v``
     - netlist with every cell and the supply connections
     - ``write_verilog -include_pwr_gnd``, in the same session
     - ``6_final.odb``
   * - ``cormorant_trm_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - extracted parasitics
     - ``extract_parasitics`` with the platform's RCX rules
       (``flow/views_parasitics.tcl``)
     - ``6_final.odb``, which must hold routed nets
   * - ``cormorant_trm_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C), fast mode
     - ``write_timing_model``, one corner a session
       (``flow/views_liberty.tcl``)
     - ``6_final.odb``, the corner's SPEF, the committed constraints and the
       corner's libraries, which hold the SRAM macros' typical view at every
       corner, so each model is an estimate
   * - ``cormorant_trm_fast.sdc``, ``_reduced.sdc``, ``_shift.sdc``
     - constraints
     - ``write_sdc`` after the committed constraints are read for the mode,
       with the slow and fast corners loaded (``flow/views_sdc.tcl``)
     - ``6_final.odb``, the slow SPEF and the committed constraints, whose
       port delays count from the mean clock arrival at each corner

The views of the ECO stage's database are built by the same rules with
``BUILD=build/cormorant_trm_eco``, as ``make signoff`` does; they are the
hand-off views, into ``build/cormorant_trm_eco/views``. In the seventh full
pass they took 421 s.

The abstract's size is the bounding box. Its obstructions cover the L on
each layer that the block occupies, up to M9 and Pad, and leave the notch
free, so the translation unit can be placed and routed there. The ASAP7
technology LEF defines no overlap layer, so the L is given by the
obstructions alone. A placer that keeps macros apart by their bounding boxes
must be allowed to overlap the block's box with the translation unit.

ASAP7 has one RC set, so the three SPEF files hold the same extraction and
differ only in name.

Each timing model is written with only the libraries of its corner loaded,
because ``write_timing_model`` with several corners loaded gives each corner
the slow clock-to-output delays. The model reads the fast mode with clocks
propagated. The constraints' ``set_driving_cell`` commands are left out,
because ``write_timing_model`` would add the driver's delay to each arc from
a port, the clock ports included. The chip's drivers apply instead.
Source latency is set to 0, and the insertion delay stands in the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of each clock pin.
The supply ports are given as ``pg_pin`` groups.

``rate_sel``, ``scan_mode`` and ``scan_en`` are held by case analysis in fast
mode, so they and the scan ports carry no arcs in the models. Reduced-mode and
shift timing are not modelled, and the chip checks them with the netlist, the
SPEF and the SDC of the mode. The model's area is the sum of the cell areas,
not the outline.

The ``views`` target fails if a view is missing or empty. It then reads the
abstract back into the routed database and checks the following
(``flow/views_check.tcl``).

* The size equals the die, with the origin at 0, 0.
* On each layer the obstructions stay inside the die, none enters the notch,
  and on each routing layer up to the top pin layer they cover the L exactly.
* The abstract has a pin for each port, and no pin shape lies in the notch or
  off the die.
* Each timing model reads, and its cell has the database's signal ports and
  the two supplies as pg pins.

The notch that these checks use is the obstruction that the floorplan places
at the die's northeast corner.
