# Cormorant-TRM

Cormorant-TRM is the tag and completion remapper of one fabric egress port of a multi-host NTB bridge.
Non-posted reads from the address translation unit get a 14-bit extended tag on one of the bridge's
functions and leave for the fabric. The completions that return are matched to their request by a
two-way hashed context table, get the original requester ID and tag back, are merged into 256-byte
completions in coalescing slots, and go to host transmit, in request order for the domains that need it.
The block serves eight host domains over 512 shared contexts (`CONTEXTS`, which the design also accepts at 1,024) and is one flat level, `cormorant_trm`,
in SystemVerilog, taken to layout in ASAP7 at 1.0 GHz.

**Status.** Not signed off. The RTL is complete at `CONTEXTS` = 512 and the testbench passes all ten
runs with the mutant bars met. The flow reaches detailed placement on the L floorplan, and the early
sign-off (constraints, exceptions, taps) passes in all three modes. The clock tree, routing, GDS, the
full `signoff` run, scan stitching and the switchover record are not done yet, so no target that needs
a routed layout has a measured value. Figures below come from commit `36e2987` unless a row names
another run. Flat timing across a hierarchy does not apply: the block is one level.

![placed layout](runs/layout_placed.png)

The picture is the placed database of the run named in `runs/table.rst` (macros dark, the notch at the
northeast corner kept empty, context banks along the north edge of the west arm, the eight coalescing
macros in the southwest and the two queue macros in the south arm).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock, fast mode | 1.0 ns at SS | placed WNS -63 ps, TNS -3,293 ps (ideal clock, placement parasitics); the goal at placement is -50 ps | `runs/placement.rst` |
| clock, reduced and shift modes | 1.6 ns and 10 ns | not measured | placement report times fast mode only |
| unordered completion rate | at least 99% of one beat a cycle | 100% (`cpl_rate_pct`) | `signoff --only bench`, run `test=workload` |
| header latency, no reorder or merge | at most 8 cycles | 8 (`cpl_latency_cycles`) | run `test=latency` |
| ordered throughput | reported on its own | 69.4% of the beats a cycle in that run | run `test=ordered` |
| back-to-back grants of one domain | every cycle | 200 grants in 204 cycles beside two blocked domains | run `test=limits` |
| cells | about 50,000 as placed | 49,897 before the clock tree and hold repair | `runs/contexts.rst` |
| SRAMs | 14 planned | 12 (two context banks go at 512 contexts) | `runs/contexts.rst` |
| starting utilization | 53% of the L | 53.4% | placement report |
| SLVT share | at most 32% of cells | 0.1% at placement (clock tree not built) | placement report |
| uncertainty, port budgets, derates | specification's | early sign-off `sdc` and `constrained` pass in all three modes | `make early` |
| mutants | 85% of 30, 70% of 20 | 90% (27 of 30), 95% (19 of 20) | `signoff --only mutants` |
| RTL coverage | 90% lines and branches | 99.6% of lines, 99.3% of branches | `signoff --only coverage` (not yet in CI) |
| four-state reset | no unknown control output | none in fast and reduced mode | `make xcheck` |
| skew and insertion delay | 80 ps, 350 ps | not measured | no clock tree yet |
| static IR drop | 3% per rail | not measured | no routed layout |
| signals on M1 to M7 | M7 top | set in the flow; not routed yet | |
| 100 switchovers, 500 ps minimum pulse | none under 500 ps | not run | the switchover script is not written |
| sign-off in every mode on one layout | SIGNOFF PASS | not run | no routed layout |

## Open items

- The clock tree, routing, fill, GDS, hand-off views and `make signoff` are not built. The Makefile
  target `signoff` names a `final` stage that the flow does not have yet.
- Scan chains are not stitched and have no shift simulation; the flip-flops are already scan cells.
- The switchover script and record are not written.
- Coverage is not yet part of CI.
- Mutant survivors without a better test yet: a stuck-at on the search's reset gate in `trm_tag_alloc`,
  a reset constant of `lookup_ctx` in `trm_ctx_table`, one candidate of the ordering queue's pick and
  one found-select bit in `trm_slot_ctl`.
- Grant rate at 512 contexts with a lookup in every cycle is about 82% of cycles, because two banks
  serve both inserts and lookups. Completions are not slowed by it (the workload run gives 100%).
- Placed setup misses by 13 to 63 ps at the slow corner. The worst paths run from `xlat_req_hdr` into the
  chunk count of `trm_req_ingress`, computed before any register (`runs/placement.rst`).
- The grant loop with the exact ordered slot check estimates about 890 ps in RVT before placement; the
  plan's LVT for that loop is not applied yet.
- Model checking (`make model`) runs outside CI; what the two models leave out is listed in the
  specification, section "Protocol models".

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the checks run on every landing: bench, mutants, four-state reset check, flow through global placement, floorplan and scan targets, early sign-off in every mode |
| `make bench` | `signoff run --only lock,design,bench` |
| `make lint` | Verilator lint of the RTL |
| `make xcheck` | four-state reset simulation in Icarus |
| `make synth`, `make floorplan`, `make place` | the flow up to global placement, under `build/cormorant_trm/` |
| `make early` | `signoff run --early` on the placed database |
| `make model` | the two Murphi models (needs the Debian package `rumur`; not run in CI) |
| `make signoff` | the whole flow to GDS and the full sign-off run |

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
