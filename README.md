# Cormorant-TRM

Cormorant-TRM is the tag and completion remapper of one fabric egress port of a multi-host NTB bridge.
Non-posted reads from the address translation unit get a 14-bit extended tag on one of the bridge's
functions and leave for the fabric. The completions that return are matched to their request by a
two-way hashed context table, get the original requester ID and tag back, are merged into 256-byte
completions in coalescing slots, and go to host transmit, in request order for the domains that need it.
The block serves eight host domains over 512 shared contexts (`CONTEXTS`, which the design also accepts at 1,024) and is one flat level, `cormorant_trm`,
in SystemVerilog, taken to layout in ASAP7 at 1.0 GHz.

**Status.** Not signed off. The RTL is frozen at commit `d455d52`. `make signoff` has run to its end
once, in a clean clone of commit `40882c7` with an empty HOME (the third full pass,
`runs/full_pass.rst`): the flow to GDS, the hand-off views, the full `signoff` run in every mode and
the project's own checks, in 3 h 25 min on eight cores. The sign-off run ended **SIGNOFF FAIL**: 20
checks pass, and the seven that fail (slack, electrical, clocks, grid, ir, drc, routing) are listed,
with figures and causes, in `signoff/pending`; the record check failed only for want of
`runs/signoff.csv`, which a `--record` run on the same build then wrote. Of the own checks, scan
shift, four-state reset, cell share and switchover pass, and `scripts/clock_tree` fails by 5 ps of
insertion delay at the slow corner. Every figure below is from that pass unless its row names another
run. Flat timing across a hierarchy does not apply: the block is one level.

Since that pass, the flow connects the clock mux cells to the supply, narrows the M8 straps under
the M6 width rule, buffers the rate mux's synchronizer clocks and `core_rst_n`, repairs with larger
setup, hold and slew margins and ends route repair when it stops gaining; `make eco`, a timing ECO
stage on the routed database, now routes the whole layout again from the kept guides, and `make
signoff` runs it between the layout and the views, but neither has yet run to its end. These are measured only as
the section "Open items" says: at the floorplan and clock tree stages, and in a fourth pass from a
clean clone of `84074f6` that reached global route (setup +10.43 ps and hold +6.83 ps after the
clock tree with 3,752 hold cells, no overflow), not yet at sign-off.

![routed layout](runs/layout_readme.png)

The picture is the routed layout of the third full pass, drawn by `scripts/layout_picture.py` in its
readme mode from the pass's DEF: the standard-cell area in grey with the signal routing on M2 to M4,
the macros coloured by unit (context banks along the north edge of the west arm, the eight
coalescing macros in the southwest and the two queue macros in the south arm), the notch at the
northeast corner kept free for the translation unit, and the pins as bars along the edges, coloured
and named by interface. The power grid and the routing on M5 and above are left out.
`runs/layout_final.png` shows every layer, and `runs/congestion_final.png` and
`runs/ir_flow_final.png` are the flow's own congestion and drop maps of the same layout.

The die is 185.49 um by 185.49 um (34,406.5 um2 as a box); the L covers 27,446.0 um2, of which the
core L is 26,649 um2.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock, fast mode | 1.0 ns at SS | setup -8.4 ps at SS (1 of 39,122 endpoints), hold -4.3 ps at FF (4 endpoints); listed | third full pass, sign-off run |
| clock, reduced and shift modes | 1.6 ns and 10 ns | setup +309.7 ps and +396.0 ps at SS; hold -3.4 ps (4 endpoints) and -0.2 ps (2) at FF; listed | same |
| unordered completion rate | at least 99% of one beat a cycle | 100% (`cpl_rate_pct`) | same, bench run `test=workload` |
| header latency, no reorder or merge | at most 8 cycles | 8 (`cpl_latency_cycles`) | same, run `test=latency` |
| ordered throughput | reported on its own | 69.4% of the beats a cycle in that run | same, run `test=ordered` |
| back-to-back grants of one domain | every cycle | 200 grants in 204 cycles beside two blocked domains at the committed seed; 205 to 207 at seeds 3, 9 and 11 (listed below) | run `test=limits` |
| cells | about 50,000 as placed | 59,449 on the routed layout (17,882 flip-flops, 7,597 repair buffers), 48,796 logic cells as the `size` check counts them, 52,491 from synthesis | third full pass |
| SRAMs | 14 planned | 12 (two context banks go at 512 contexts) | `runs/contexts.rst` |
| utilization of the L | 53% at the start | 53.8% at placement, 57.7% on the routed layout (11,170 um2 of cells, 4,213 um2 of macros) | third full pass, `scripts/cell_share` |
| SLVT share | at most 32% of cells | 5.4% (3,190 of 59,449) | same |
| skew and insertion delay | 80 ps, 350 ps at every corner | skew 59.0 ps, latest register 355.0 ps (fast mode) and 353.8 ps (reduced) at the slow corner, mean 319.6 ps; within both limits at the typical and fast corners; fails at slow | third full pass, `scripts/clock_tree` |
| clock-pin slew | 60 ps at the typical corner | 58.5 ps | third full pass, sign-off `clocks` |
| scan | 16 core chains, chain 16 on `clk_ring` | 17 chains, 17,854 flip-flops shifted through the final netlist; pass | third full pass, `scripts/scan_shift` |
| equivalence, structure, crossings, size, LVS | pass | pass on the routed layout; LVS traces metal and vias to the cells' pins, since the kit has no LVS deck | third full pass, sign-off run |
| netlist against the RTL (`rtl`) | pass | pass, 7 of 7 items; 11 of 56,048 compare points rest on 20,000 random cycles rather than a proof (`runs/logic_checks.rst`) | same |
| gate-level simulation | pass | pass, 24 of 24 items | same |
| mutants | 85% of 30, 70% of 20 | 90% (27 of 30), 95% (19 of 20) | same |
| RTL coverage | 90% lines and branches | 99.8% of lines, 99.8% of branches | same, and in CI |
| four-state reset | no unknown control output | none in fast and reduced mode | third full pass, `scripts/reset_xcheck` |
| uncertainty, port budgets, derates, exceptions | specification's | `sdc`, `constrained` and `exceptions` pass in all three modes | same, sign-off run |
| 100 switchovers, 500 ps minimum pulse | none under 500 ps, completions intact | pass, 100 switchovers (`runs/switchover.rst`) | third full pass, `scripts/switchover` |
| power at the workload | reported | 133.8 mW, of which macros 102.0 mW and clock 15.1 mW | same, sign-off `power` |
| static IR drop | 3% per rail | no figure: the check stopped on the clock mux cells' open supply pins; the flow's own analysis gave 0.99% | same |
| design rules | none | 133 M6.W.2 markers in the 73 windows that the deck read; 1 router violation (M2 spacing to the notch) | same, sign-off `drc` and `routing` |
| signals on M1 to M7 | M7 top | routed on M2 to M7, no overflow, 527 mm of wire (M7 6.8 mm) | same |
| sign-off in every mode on one layout | SIGNOFF PASS | SIGNOFF FAIL, the failures listed in `signoff/pending` | same |

## Open items

- The rows of `signoff/pending`, from the third full pass: fast-mode setup (-8.4 ps) and hold at the
  fast corner (-4.3 ps in fast mode, -3.4 ps in reduced, -0.2 ps in shift); slew at the SE pins of
  clock gate copies (352 ps against 320 ps); no input buffer on `core_rst_n`; the clock mux cells'
  48 supply pins on no net, and with them no IR drop figure; 133 M6.W.2 markers at the M5 to M8 via
  stacks; one M2 spacing to the notch's obstruction; `clk_a` and `clk_b` clocking two registers each
  with no tree between. The flow fixes for the supply pins, M6.W.2 and the clock tree item are
  committed and seen at the floorplan and clock tree stages only; the timing, slew and port buffer
  items are taken by the flow's margins and the clock tree stage (next item), also unmeasured at
  sign-off.
- `make eco` has not yet produced a layout. Its two DRT-1231 stops on the third pass's database were
  on unchanged flip-flop pins that reach 2 to 32 nm past the edge of that iteration's routing
  window, with their access points on the near side (run record "ECO stage"). The stage now tears
  up every signal wire after the incremental global route and routes the whole layout from the
  kept guides. On the fourth pass's database it raised setup at the slow corner from -15.3 ps to
  +12.8 ps and hold at the fast corner from -0.9 ps to +6.7 ps (its own session, before routing)
  with 102 cells added and 2 resized, and its detailed route passed iteration 0 (23,409
  violations) without DRT-1231 before the session was ended in iteration 1. Convergence, the
  extracted slack after the ECO and the slew of the clock gates' SE pins are not yet measured. Those
  40 pins (up to 418 ps against 320 ps) share one scan enable net of 108 loads, whose loads the
  stage now splits by position under 24-load buffers before `repair_design`.
- `scripts/clock_tree` fails at the slow corner: the latest register is clocked at 355.0 ps in fast
  mode (353.8 ps in reduced), against 350 ps; the mean is 319.6 ps and skew 59.0 ps. Clock gate
  copies add a level behind the leaf buffers, and the worst setup path loses 56 ps to that skew.
- The router's one violation at the notch's inner corner did not clear, and route repair made it
  worse; its cause (a wire end 13 nm from the notch's obstruction) has no fix yet.
- The sign-off run in a clone has no lock folder beside it, so `lock` had nothing to compare there;
  it passes in the working checkout.
- `+test=limits` misses its grant margin at `+seed=3`, `9` and `11` (200 grants in 205 to 207 cycles
  against at most 204), and each of those seeds is a bench run of its own, so `bench` fails until the
  grant loop keeps the margin there. The committed seed passes. Two context banks serve both inserts
  and lookups, so with a lookup in every cycle about 82% of cycles can grant; completions are not
  slowed by it (the workload run gives 100%).
- Mutant survivors: 4 (reset gate of the search push in `trm_tag_alloc`), 27 (a reset constant of
  `lookup_ctx` in `trm_ctx_table`) and 91 (a found-select bit in `trm_slot_ctl`) change no port in
  any cycle, and 29 (a candidate of the ordering queue's pick) only moves ordered slow-path releases
  by up to two cycles, which the interface leaves free. The specification's test plan gives the
  argument for each (section "Mutants without a port difference").
- The trunk is not yet confined to the clock corridor of the floorplan: the test mux's output gate
  is placed at the tree's centre, and a buffer beside the rate mux drives the wire to it.
- The die grew with the fold-case fix (1,920 more flip-flops, core L 26,649 um2 against 24,950), and
  the cell count on the routed layout is 19% above the planned 50,000 (8% at placement).
- `scripts/pin_order` finds the abstract in agreement with the routed database, but 87 host data
  pins (`host_cpl_data[213]` to `[299]`) lie beyond the x span of the facing pair that holds their
  slice, under the 10 um gap between the two columns of coalescing macros: the pin script spreads
  each column's 256 bits over half the coalescing block (29.8 um) while a pair is 24.7 um wide.
- The planted clock tree fault (run record "Planted faults of the own checks") can pass the sign-off run's `faults`
  check only once `scripts/clock_tree` passes on the unfaulted layout.
- Model checking (`make model`) runs outside CI; what the two models leave out is listed in the
  specification, section "Protocol models".

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the checks run on every landing: bench, mutants, coverage, four-state reset check, flow through global placement, floorplan and scan-chain targets, early sign-off in every mode |
| `make bench` | `signoff run --only lock,design,bench` |
| `make lint` | Verilator lint of the RTL |
| `make xcheck` | four-state reset simulation in Icarus |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow stage by stage, under `build/cormorant_trm/` |
| `make views` | hand-off views from the routed database (integration notes, "Hand-off views") |
| `make switchover` | 100 rate switchovers with resets at random phase; writes `runs/switchover.rst` |
| `make early` | `signoff run --early` on the placed database |
| `make model` | the two Murphi models (needs the Debian package `rumur`; not run in CI) |
| `make signoff` | the flow to GDS, the timing ECO, the views, the full sign-off run and the own checks on the ECO's database (`scripts/signoff_all`); with `SIGNOFF_RECORD=1` the run writes `runs/signoff.csv` |
| `make eco` | timing ECO on the routed database into `build/cormorant_trm_eco/`, from the SPEF of the layout's views (built first where missing), with the worst slacks before and after, the cells added and resized, the wires torn up, the router's iterations and violations and the run times |
| `scripts/signoff_summary REPORT --run TEXT` | a check table for `runs/` from a sign-off run's `report.json` |
| `scripts/timing_tables [RUN] [--rst FILE] [--excerpts FOLDER]` | worst setup and hold slack of each clock and port group in every mode and corner from a sign-off run (`build/signoff/full`) for the integration notes (`doc/timing.rst`), and the three worst setup and hold paths of each mode as `runs/timing_MODE.txt`; fails on a missing report, section or unreadable line |
| `klayout -zz -r scripts/layout_picture.py -rd def=DEF -rd png=PNG [-rd mode=readme]` | a picture of a placed or routed DEF; the readme mode draws the 800-pixel picture above (cells, macros by unit, notch, pins by interface, edge names) |
| `scripts/pin_order [--odb DB] [--lef LEF] [--rst FILE]` | the pin order of the routed database for the integration notes (`doc/pin_order.rst`), checked against the views' abstract and the specification's pin plan; fails on any difference |

Tools: the `signoff` command installed on the machine is the project's sign-off and is required, as are
Yosys (with `read_slang`), OpenROAD and the OpenROAD flow scripts (`FLOW_HOME`), the ASAP7 platform,
Verilator, Icarus Verilog and KLayout. `build/` is a work area and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking testbench, the reference model package and the macro simulation models |
| `constraints/` | the SDC for the modes `fast`, `reduced` and `shift` |
| `flow/` | the flow: settings, synthesis, floorplan, macros, pins, power grid, scan and placement scripts |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `model/` | the Murphi models of the messages and of the allocation pipeline |
| `scripts/` | the project's own checks |
| `tests/` | inputs that the project's checks use |
| `doc/` | specification, interface, design review record and integration notes |
| `runs/` | the run table, run records, the layout picture and report excerpts |
