# Cormorant-TRM

Cormorant-TRM is the tag and completion remapper of one fabric egress port of a multi-host NTB bridge.
Non-posted reads from the address translation unit get a 14-bit extended tag on one of the bridge's
functions and leave for the fabric. The completions that return are matched to their request by a
two-way hashed context table, get the original requester ID and tag back, are merged into 256-byte
completions in coalescing slots, and go to host transmit, in request order for the domains that need it.
The block serves eight host domains over 512 shared contexts (`CONTEXTS`, which the design also accepts at 1,024) and is one flat level, `cormorant_trm`,
in SystemVerilog, taken to layout in ASAP7 at 1.0 GHz.

**Status.** Not signed off. The RTL is frozen at commit `d455d52`, which added a second set of
pass-through bits to each coalescing slot so that an error folded into an open slot no longer
overwrites those of the slot's data, the functional miss known in the earlier passes. The testbench passes all twelve
runs with the mutant and coverage bars met, and all of them are in CI. The flow takes the design
through scan stitching, the clock tree, global and detailed routing to GDS, and `make signoff` runs the
flow, the hand-off views, the full `signoff` run and the project's own checks in one go.

`make signoff` has not yet run to its end. Two full passes from clean clones (`4f636c8` and
`3eaa02b`, both with the RTL of `d9bcabd`) stopped in detailed routing: the first with 13 violations
that did not clear, the second in its second iteration, after the first had taken 71 minutes and left
27,875 violations, four fifths of them on M2 and M3 (`runs/full_pass.rst`). So the routed-layout checks
(timing from extracted parasitics, power, IR drop, DRC, LVS) and the post-route own checks have no
result, and `signoff/pending` is still empty. Since those passes, the per-element register names of
synthesis make the `rtl` check pass, the clock tree has been rebuilt to meet its limits at the clock
tree stage, hold repair uses delay cells, and global routing moves wire off M2 to M4; these were
measured on the working tree up to global routing and are not yet in a full pass. Figures below name
their run and commit. Flat timing across a hierarchy does not apply: the block is one level.

![globally routed layout](runs/layout_grt.png)

The picture is the globally routed database of the working tree at `425bdc5` (macros dark with their
M5 grids, the notch at the northeast corner kept empty, context banks along the north edge of the west
arm, the eight coalescing macros in the southwest and the two queue macros in the south arm), drawn
by `scripts/layout_picture.py` from a DEF written out of that database.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock, fast mode | 1.0 ns at SS | placed WNS -31.3 ps (goal at placement -50 ps); after the clock tree and repair +0.15 ps, flow mode with estimated parasitics; not yet from extracted parasitics | working tree at `425bdc5`, `runs/table.rst` |
| clock, reduced and shift modes | 1.6 ns and 10 ns | placed WNS +311.3 ps and +399.7 ps | clean build of `4f636c8` |
| unordered completion rate | at least 99% of one beat a cycle | 100% (`cpl_rate_pct`) | `make bench`, run `test=workload` |
| header latency, no reorder or merge | at most 8 cycles | 8 (`cpl_latency_cycles`) | run `test=latency` |
| ordered throughput | reported on its own | 69.4% of the beats a cycle in that run | run `test=ordered` |
| back-to-back grants of one domain | every cycle | 200 grants in 204 cycles beside two blocked domains at the committed seed; 205 to 207 at seeds 3, 9 and 11 (listed below) | run `test=limits` |
| cells | about 50,000 as placed | 54,151 placed (17,882 flip-flops); 2,371 hold cells follow at the clock tree and global route | working tree at `425bdc5` |
| SRAMs | 14 planned | 12 (two context banks go at 512 contexts) | `runs/contexts.rst` |
| starting utilization | 53% of the L | 53.8% of a 26,649 um2 core L at placement | working tree at `425bdc5`, placement report |
| SLVT share | at most 32% of cells | 0.1% at placement; not read after the tree | `scripts/cell_share` |
| skew and insertion delay | 80 ps, 350 ps at every corner | 57.1 ps skew and 334.5 ps mean insertion (reduced mode 330.9 ps) at the slow corner, read with placement parasitics after the clock tree stage; not yet on a routed layout | working tree at `425bdc5`, `runs/clock_tree.rst` |
| scan | 16 core chains, chain 16 on `clk_ring` | 16 chains of 1,087 or 1,088 flip-flops and one of 461, traced port to port | `scripts/check_floorplan` at `425bdc5` |
| equivalence, structure, crossings, size | pass | pass on the clock-tree netlist | `signoff run --only size,equiv,rtl,structure,crossings,gatesim` on `4_cts.odb` of the working tree at `425bdc5` |
| netlist against the RTL (`rtl`) | pass | pass, 7 of 7 items; 11 of 56,048 compare points rest on 20,000 random cycles rather than a proof (`runs/logic_checks.rst`); the earlier synthesis failed it (2,875 registers) for lack of per-element register names | same run |
| gate-level simulation | pass | pass, 24 of 24 items, on the synthesized and the clock-tree netlist | same run |
| mutants | 85% of 30, 70% of 20 | 90% (27 of 30), 95% (19 of 20) | `make mutants` at `0e42dc8` |
| RTL coverage | 90% lines and branches | 99.8% of lines (1,289 of 1,291), 99.8% of branches (452 of 453) | `make coverage` at `0e42dc8`, in CI |
| four-state reset | no unknown control output | none in fast and reduced mode | `make xcheck` |
| uncertainty, port budgets, derates | specification's | early sign-off `sdc` and `constrained` pass in all three modes | `make early` in CI |
| 100 switchovers, 500 ps minimum pulse | none under 500 ps, completions intact | shortest pulse 500.000 ps, 929 outstanding completions intact | `runs/switchover.rst` at `2b5c2c3` |
| static IR drop | 3% per rail | not measured | routing not finished |
| signals on M1 to M7 | M7 top | global route uses M2 to M7, no overflow | working tree at `425bdc5` |
| sign-off in every mode on one layout | SIGNOFF PASS | not run | routing not finished |

## Open items

- `make signoff` has not run to its end (above). Detailed routing is the obstacle: 9 hours of CPU time
  for its first iteration on eight threads in the second pass, which shared the machine with other
  runs; alone, on the working tree at `425bdc5`, it took 34 minutes and 4 h 13 min and left 27,502
  violations, again mostly on M2 and M3, and the second iteration took 38 minutes and left 3,385.
  The next pass starts from a clean clone of the current commit, with the new global routing
  settings, whose effect on detailed routing is not yet measured.
- The clock tree figures are estimates at the clock tree stage. Skew and insertion on the routed
  layout, at every corner, are read by `scripts/clock_tree` in `make signoff`.
- `+test=limits` misses its grant margin at `+seed=3`, `9` and `11` (200 grants in 205 to 207 cycles
  against at most 204). The committed seed passes. Two context banks serve both inserts and lookups,
  so with a lookup in every cycle about 82% of cycles can grant; completions are not slowed by it
  (the workload run gives 100%).
- Mutant survivors: 4 (reset gate of the search push in `trm_tag_alloc`), 27 (a reset constant of
  `lookup_ctx` in `trm_ctx_table`) and 91 (a found-select bit in `trm_slot_ctl`) gave no difference at
  any port in a side-by-side run of all twelve tests, and no port behaviour was found that they change.
  29 (a candidate of the ordering queue's pick) only moves ordered slow-path releases by a cycle, which
  reorders completions of different domains in a way the specification leaves free.
- The trunk is not yet confined to the clock corridor of the floorplan: the test mux's output gate
  is placed at the tree's centre, and a buffer beside the rate mux drives the wire to it.
- The die grew with the fold-case fix (1,920 more flip-flops, core L 26,649 um2 against 24,950), and
  the placed cell count is 8% above the planned 50,000.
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
| `make signoff` | the flow to GDS, the views, the full sign-off run and the own checks (`scripts/signoff_all`) |
| `scripts/signoff_summary REPORT --run TEXT` | a check table for `runs/` from a sign-off run's `report.json` |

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
