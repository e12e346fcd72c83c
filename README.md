# Cormorant-TRM

Cormorant-TRM is the tag and completion remapper of one fabric egress port of a multi-host NTB bridge.
Non-posted reads from the address translation unit get a 14-bit extended tag on one of the bridge's
functions and leave for the fabric. The completions that return are matched to their request by a
two-way hashed context table, get the original requester ID and tag back, are merged into 256-byte
completions in coalescing slots, and go to host transmit, in request order for the domains that need it.
The block serves eight host domains over 512 shared contexts (`CONTEXTS`, which the design also accepts at 1,024) and is one flat level, `cormorant_trm`,
in SystemVerilog, taken to layout in ASAP7 at 1.0 GHz.

**Status.** Not signed off. The RTL is frozen at commit `d9bcabd` for the layout passes; one known
functional miss (below) will need an RTL change, which reopens the freeze. The testbench passes all
twelve runs, with the mutant and coverage bars met, and all of them are in CI. The flow takes the design
through scan stitching, the clock tree, global routing and detailed routing to GDS, and `make signoff` runs
the flow, the hand-off views, the full `signoff` run and the project's own checks in one go. The first
full pass, from a clean clone of commit `4f636c8`, was stopped in detailed routing with 13 routing
violations left after its fifth iteration (27,875 after the first), so the routed-layout checks have no
result yet (`runs/full_pass.rst`). Figures below name their run and commit. Flat
timing across a hierarchy does not apply: the block is one level.

![globally routed layout](runs/layout_grt.png)

The picture is the globally routed database of the clean build of `4f636c8` (macros dark with their
M5 grids, the notch at the northeast corner kept empty, context banks along the north edge of the west
arm, the eight coalescing macros in the southwest and the two queue macros in the south arm), drawn
by `scripts/layout_picture.py` from a DEF written out of that database.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock, fast mode | 1.0 ns at SS | placed WNS -39.7 ps (goal at placement -50 ps); after the clock tree and repair +0.3 ps, after global route and repair +0.8 ps, flow mode with estimated parasitics; not yet from extracted parasitics | clean build of `4f636c8`, `runs/placement.rst`, `runs/table.rst` |
| clock, reduced and shift modes | 1.6 ns and 10 ns | placed WNS +311.3 ps and +399.7 ps | clean build of `4f636c8` |
| unordered completion rate | at least 99% of one beat a cycle | 100% (`cpl_rate_pct`) | `make bench`, run `test=workload` |
| header latency, no reorder or merge | at most 8 cycles | 8 (`cpl_latency_cycles`) | run `test=latency` |
| ordered throughput | reported on its own | 69.4% of the beats a cycle in that run | run `test=ordered` |
| back-to-back grants of one domain | every cycle | 200 grants in 204 cycles beside two blocked domains | run `test=limits` |
| cells | about 50,000 as placed | 50,392 placed; 11,368 hold buffers follow at the clock tree and global route | `runs/placement.rst`, `runs/table.rst` |
| SRAMs | 14 planned | 12 (two context banks go at 512 contexts) | `runs/contexts.rst` |
| starting utilization | 53% of the L | 53.6% at placement | `scripts/cell_share`, placement report |
| SLVT share | at most 32% of cells | 0.1% at placement; not read after the tree | `scripts/cell_share` |
| skew and insertion delay | 80 ps, 350 ps at every corner | missed: 119 ps skew and 529 ps mean insertion at the slow corner on a working-tree tree with estimated parasitics | `runs/clock_tree.rst` |
| scan | 16 core chains, chain 16 on `clk_ring` | 16 chains of 967 or 968 flip-flops and one of 461; shift simulated through all 17 on the placed netlist | `scripts/check_floorplan`, `scripts/scan_shift` |
| equivalence, structure, crossings, gate simulation | pass | pass on the clock-tree netlist of the clean build | `signoff run --only function,logic` on `4_cts.odb` |
| netlist against the RTL (`rtl`) | pass | fails: 2,875 register next states not shown equal, 4,268 RTL registers without a partner (bits of two-dimensional arrays such as `u_slot_ctl.state[29][0]`) | same run |
| mutants | 85% of 30, 70% of 20 | 90% (27 of 30), 95% (19 of 20) | `make mutants` |
| RTL coverage | 90% lines and branches | 99.6% of lines (1,281 of 1,286), 99.3% of branches (446 of 449); the error fold of `trm_cpl_merge` is one of the branches not reached | `make coverage` at `2b5c2c3`, in CI |
| four-state reset | no unknown control output | none in fast and reduced mode | `make xcheck` |
| uncertainty, port budgets, derates | specification's | early sign-off `sdc` and `constrained` pass in all three modes | `make early` |
| 100 switchovers, 500 ps minimum pulse | none under 500 ps, completions intact | shortest pulse 500.000 ps, 929 outstanding completions intact | `runs/switchover.rst` at `2b5c2c3` |
| static IR drop | 3% per rail | not measured | routing not finished |
| signals on M1 to M7 | M7 top | global route uses M2 to M7, no overflow | clean build of `4f636c8` |
| sign-off in every mode on one layout | SIGNOFF PASS | not run | routing not finished |

## Open items

- The first full pass was stopped in detailed routing with 13 violations left (M2 to M4 spacing and
  end-of-line), so fill, GDS, hand-off views, the full `signoff` run (timing at every corner, power,
  IR, DRC, LVS) and the post-route own checks have no result. Detailed routing took 28 minutes for its
  first iteration and about 6 minutes for each later one on 8 threads. Nothing is yet in `signoff/pending`, because no full run has produced its failures.
- The clock tree misses both limits. The builder buffers the nets above and between the clock muxes and
  balances the gated branches with delay buffers (`runs/clock_tree.rst`). The planned fix is one tree
  below the test mux with every register behind one clock gate level.
- Hold repair puts a buffer on most scan inputs (11,368 hold buffers in the clean build), because every
  `SI` is driven straight from the previous flip-flop's `QN`.
- The `rtl` check fails on the clock-tree netlist while equivalence with the synthesized netlist
  passes and the bench passes on both netlists (gatesim). The RTL registers without a partner are bits
  of two-dimensional arrays (`u_slot_ctl.state[29][0]` and 4,267 more), and the registers reported as
  different are among those fed by them. A synthesis without state machine extraction
  (`SYNTH_ARGS=-noabc -nofsm`) failed the same way (2,878 registers), so recoding is not the cause.
  Keeping the array bits' names through synthesis is the next step; until then this is not shown to
  be a naming gap rather than a real difference.
- Known functional miss: when an error completion ends an ordered request whose chunk is partly in a
  slot and no spare slot is free, `trm_cpl_merge` folds the error into the open slot, and the flushed
  data completion carries the error completion's completer ID and pass-through bits instead of those
  of the completion that supplied its last piece ("Cormorant-TRM interface", host completion header).
  The committed seeds pass; `+test=errors` fails with `+seed=6`, `10`, `11` or `77`, and
  `+test=resets_reduced` with `+seed=6` or `66`. `+test=limits` also misses its grant margin at
  `+seed=3`, `9` and `11` (200 grants in 205 to 207 cycles against 204).
- Mutant survivors: 4 (reset gate of the search push in `trm_tag_alloc`), 27 (a reset constant of
  `lookup_ctx` in `trm_ctx_table`) and 91 (a found-select bit in `trm_slot_ctl`) gave no difference at
  any port in a side-by-side run of all twelve tests, and no port behaviour was found that they change.
  29 (a candidate of the ordering queue's pick) only moves ordered slow-path releases by a cycle, which
  reorders completions of different domains in a way the specification leaves free.
- The trunk is not yet confined to the clock corridor of the floorplan.
- Grant rate at 512 contexts with a lookup in every cycle is about 82% of cycles, because two banks
  serve both inserts and lookups. Completions are not slowed by it (the workload run gives 100%).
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
