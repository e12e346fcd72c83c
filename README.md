# Cormorant-TRM

Cormorant-TRM is the tag and completion remapper of one fabric egress port of a multi-host NTB bridge.
Non-posted reads from the address translation unit get a 14-bit extended tag on one of the bridge's
functions and leave for the fabric. The completions that return are matched to their request by a
two-way hashed context table, get the original requester ID and tag back, are merged into 256-byte
completions in coalescing slots, and go to host transmit, in request order for the domains that need it.
The block serves eight host domains over 512 shared contexts (`CONTEXTS`, which the design also accepts at 1,024) and is one flat level, `cormorant_trm`,
in SystemVerilog, taken to layout in ASAP7 at 1.0 GHz.

**Status.** Release 1.2 adds spare cells for metal-only fixes, and a metal-only ECO stage, to the
signed-off design; its function, RTL, testbench, constraints and locked limits were those of release
1.1. Since the release the locked limits plan 50,000 cells (100,000 before), and the four-state
reset check releases each reset at its minimum length; both checks pass on the release's RTL at
`3557f7f` (run record `runs/reset_check_and_size.rst`). The testbench now forms and decodes tags
with its own functions (run record `runs/tag_format_test.rst`); the RTL is unchanged. Its layout was built and signed off by `make signoff` with `SIGNOFF_RECORD=1` in a clean clone
of commit `d15d901`, beside the locked limits (the seventh full pass, run record "Seventh full pass:
spare cells" in `runs/full_pass.rst`): **SIGNOFF PASS** in the modes `fast`, `reduced` and `shift` on one routed
layout, 29 checks passed, `faults` among them, and record written (`runs/signoff_run_seventh.rst`),
with every own check passing on it (scan shift, four-state reset, clock tree, cell share, spare
groups, switchover). The release run and the metal-only rehearsal are given in the section "Release
1.2" below. Every figure below is from the seventh pass unless its row names another run. Release
1.1 (`50e33d0`, the sixth pass) had no spare cells, and its timing ECO tore up every wire. The RTL
changed once after its freeze (`d455d52`): the context table's insert buffer grew from three
entries to five, so that one domain is granted in every cycle (specification, section "Context
table"). The block is one flat level, so flat timing across a hierarchy does not apply.

![routed layout](runs/layout_readme.png)

The picture is the routed layout of the seventh pass, drawn by `scripts/layout_picture.py` in its
readme mode from the ECO stage's DEF: the standard-cell area in grey with the signal routing on M2
to M4, the macros coloured by unit (context banks along the north edge of the west arm, the eight
coalescing macros in the southwest and the two queue macros in the south arm), the 94 spare groups
as red squares (each drawn 3 um across; the cells of a group take 3.8 by 0.54 um), the notch at the
northeast corner kept free for the translation unit, and the pins as bars along the edges, coloured
and named by interface. The power grid and the routing on M5 and above are left out;
`runs/layout_final.png` shows every layer.

The die is 185.49 um by 185.49 um (34,406.5 um2 as a box), fixed at the box that the starting
utilization gave the frozen netlist; the notch lies above and right of (102.069, 102.06) um, and the
core L is 26,650 um2.

## Release 1.2

Release 1.2 is commit `cce35e8`. `signoff run --release` in a clean clone of that commit, beside the
locked limits, on the seventh pass's ECO database (`6_final.odb`, SHA-256 `cd3efd97...`; both SHA-256
in the integration notes and in `eco/release.sha256`) ended with **SIGNOFF PASS** under the release
bars: 30 checks passed, `lock`, `faults` (5 of 5) and `record` (18 of 18 figures) among them, none
open, and every figure equal to the seventh pass's sign-off run but the run time of the RTL
simulation (`runs/release_run.rst`; release 1.1's table is `runs/release_run_1_1.rst`). The commits
from `d15d901` to `cce35e8` change no file that the layout reads.

The metal-only rehearsal on release 1.2 (`make -f flow/Makefile metal` with
`eco/hold_stage3_data_461.txt`, at `d20b44e`, run record "Metal-only rehearsal on release 1.2")
put the spare buffer of group 88 in front of the scan input of `u_cpl_rewrite.stage3_data[461]`,
the worst hold endpoint at FF. From the release's database (SHA-256 equal to the release record) to
the GDS it took 21.8 minutes, routed 3 of 66,182 nets again with no violation, moved no cell, and
lifted the hold slack at that pin from +4.1 to +17.8 ps at FF (the block's worst hold at FF from
+4.1 to +6.4 ps); `runs/metal_change.png` shows the three nets before and after. At `3601d01`,
which takes the cells far from the change out of the scratch session, the same run took 11.2
minutes and wrote the same database byte for byte (its GDS differs in 1,590 bytes, and
`scripts/gds_compare` finds the same layout).
`signoff run signoff/cormorant_trm_metal.toml` on the change's database, beside the locked limits,
ended with **SIGNOFF PASS**: 31 checks passed, `record` among them, `frozen` 16 of 16 (placement,
base layers with the fill, pins, pin order, outline, clock tree and logic kept; M6 to M9 and V5 to
V9 unchanged; 0 cells added, removed, resized or moved, 3 nets routed again), setup +32.4 ps at SS
and hold +6.5 ps at FF in fast mode (`runs/signoff_run_metal.rst`). On the change's layout scan
shift (17 chains, 18,006 flip-flops), the clock tree and the cell share pass, and
`scripts/spare_check` passes with `--used` and the change list (group 88's buffer taken as used)
and fails on group 88 without it. The stage's first form, which read the slacks in the routing
session, never got through the router's first iteration: the extraction for those slacks had
rewritten every wire in memory (zero-length points, the router's 122,645 patches gone).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock, fast mode | 1.0 ns at SS | setup +32.4 ps at SS; hold +4.1 ps at FF | seventh full pass, sign-off run |
| clock, reduced and shift modes | 1.6 ns and 10 ns | setup +332.2 ps and +381.3 ps at SS; hold +4.1 ps and +4.1 ps at FF | same |
| unordered completion rate | at least 99% of one beat a cycle | 100% (`cpl_rate_pct`) | same, bench run `test=workload` |
| header latency, no reorder or merge | at most 8 cycles | 8 (`cpl_latency_cycles`), at the head of an ordered queue; 7 for an unordered request | same, run `test=latency+backtoback` |
| ordered throughput | reported on its own | 69.4% of the beats a cycle in that run | same, run `test=ordered` |
| back-to-back grants of one domain | every cycle | 200 grants in 200 cycles beside two domains at their quota, at the committed seed and at seeds 3, 9 and 11 (bench runs); seeds 1 to 30 all 200 | same; the seed sweep in the specification, "Context table" |
| cells | about 50,000 as placed; planned size at 512 contexts in the specification, "Sizes" | 65,866 placed on the routed layout, 1,316 of them spares (the corrected planned size, divided by origin in the specification); 50,551 logic cells as the `size` check counts them (at most 75,000 with 50,000 planned), 54,511 from synthesis | same, `scripts/cell_count`; `size` against the 50,000 planned: `signoff run --only lock,size` at `3557f7f` |
| SRAMs | 14 planned | 12 (two context banks go at 512 contexts) | `runs/contexts.rst` |
| spare cells | 1.5% to 2% of the placed cells, every site within about 15 um of a group | 94 groups of 14 cells, 1,316 cells, 2.00% of 65,866; every row within 15 um of a group, largest distance 14.71 um; all whole, fixed, tied and unused after the ECO | same, `scripts/spare_check` |
| utilization of the L | 53% at the start | 53.8% at synthesis (spares aside), 60.4% on the routed layout | same, `scripts/cell_share` |
| SLVT share | at most 32% of cells | 6.7% (4,386 of 65,866; the spares' 1,128 SLVT cells add 1.7 points) | same |
| skew and insertion delay | 80 ps, 350 ps at every corner | latest register 316.3 ps at the slow corner in both modes, mean 281.2 ps; skew 69.0 ps at the slow corner, 62.9 ps typical, 63.7 ps fast; 17,732 registers, 188 of them spare flip-flops (179 on the core tree, 9 on `clk_ring`) | same, `scripts/clock_tree` |
| clock-pin slew | 60 ps at the typical corner | 37.9 ps | same, sign-off `clocks` |
| port skew | 50 ps (fast), 80 ps (reduced) | 35.3 ps | same |
| scan | 16 core chains, chain 16 on `clk_ring` | 17 chains, 18,006 flip-flops shifted through the final netlist, the spare flip-flops outside them; pass | same, `scripts/scan_shift` |
| equivalence, structure, crossings, size, LVS | pass | pass on the routed layout with the spares in, with no setting for them; LVS traces metal and vias to the cells' pins, since the kit has no LVS deck | same, sign-off run |
| netlist against the RTL (`rtl`), gate-level simulation | pass | pass, 7 of 7 and 24 of 24 items | same |
| mutants | 85% of 30, 70% of 20 | 90% (27 of 30), 95% (19 of 20); the four survivors are argued in the specification's test plan | same |
| RTL coverage | 90% lines and branches | 99.8% of lines, 99.6% of branches | same, and in CI |
| four-state reset | no unknown control output | none in fast and reduced mode, `core_rst_n` released at its minimum (4 ns, 6.4 ns) before and after `ring_rst_n` (40 ns); pass | `make xcheck` at `3557f7f` (the seventh pass ran an earlier form with both resets low from time 0 to 40 ns) |
| uncertainty, port budgets, derates, exceptions | specification's | `sdc`, `constrained` and `exceptions` pass in all three modes | same, sign-off run |
| 100 switchovers, 500 ps minimum pulse | none under 500 ps, completions intact | pass: 100 switchovers (50 each way), shortest pulse 500.0 ps at the rate mux output and the core clock with ideal cells, no completion lost (`runs/switchover.rst`, commit `d15d901`) | same, `scripts/switchover` |
| own checks fail on a planted fault | each | `faults` passes, 5 of 5: a bypassed scan flip-flop, a late register, a glitching mux, an SLVT swap and a missing spare group each fail their check | same, sign-off run |
| power at the workload | reported | 132.6 mW at the typical corner | same, sign-off `power` |
| static IR drop | 3% per rail | 1.65% on the worse rail | same, sign-off `ir` |
| design rules | none | 0 markers; 0 router violations | same, sign-off `drc` and `routing` |
| signals on M1 to M7 | M7 top | routed on M2 to M7, no overflow, 560 mm of wire (M7 12.2 mm) | same |
| sign-off in every mode on one layout | SIGNOFF PASS | SIGNOFF PASS | same |
| release | `signoff run --release` passes | SIGNOFF PASS, 30 checks, nothing open, every figure equal to the seventh pass's sign-off run | release 1.2 run at `cce35e8`, `runs/release_run.rst`; release 1.1 at `50e33d0` (`runs/release_run_1_1.rst`) and 1.0 at `fb70be0` (`runs/release_run_1_0.rst`) likewise |
| metal-only change | SIGNOFF PASS with `frozen` | SIGNOFF PASS, 31 checks, `frozen` 16 of 16 (no cell added, removed, resized or moved; M6 to M9 and V5 to V9 unchanged); 3 nets routed again with no violation; hold +6.5 ps at FF; 21.8 minutes from the release database to the GDS, 11.2 with the cells far from the change left out of the route | rehearsal at `d20b44e` (and `3601d01`, 11.2 minutes), run record "Metal-only rehearsal on release 1.2" |

The timing of every clock and port group in each mode and corner is in the integration notes
(`doc/timing.rst`, generated by `scripts/timing_tables` from that run), with the three worst paths of
each mode in `runs/timing_fast.txt`, `runs/timing_reduced.txt` and `runs/timing_shift.txt`. The pin
order is `doc/pin_order.rst`, generated by `scripts/pin_order` from the routed database.

## Closed and open

Closed by releases 1.0 and 1.1 and held since: setup and hold in every mode, the clock tree with
every register one cell below the leaves and the muxes and trunk in the clock corridor, IR drop,
design rules, the pin plan, the input buffer on `core_rst_n`, every supply pin on its net, and a
timing ECO stage inside `make signoff` that reads the constraints after the extracted parasitics
and puts delay cells where hold repair gains nothing (run records "Fifth full pass" and "Sixth full
pass" in `runs/full_pass.rst`).

Closed by release 1.2:

- Spare cells. 94 groups of 14 cells (two scan flip-flops, a tie-low cell, two inverters, two
  buffers, NAND2, NOR2, AOI22, OAI22, XOR2, AO22 and a delay cell) stand fixed on a 15 um
  checkerboard lattice over the L, with more along the 512-bit completion path and a fill where
  macros and keep-outs leave sites out of reach, inserted by the flow after the taps and never in
  the RTL (specification, "Spare cells"; the list with coordinates in the integration notes). Every
  site lies within 14.71 um of a group. The spare flip-flops hang on the register tree of their
  region (9 on `clk_ring`) and stay out of the chains. Every spare came through placement repair,
  the tree, hold repair, the timing ECO and the fill unchanged, and the logic checks needed no
  setting for them. `scripts/spare_check` runs in CI at placement (31 s of a CI rehearsal from a
  clean clone with an empty HOME, 8 of 8 steps passed in 25 minutes beside two other runs) and in
  `make signoff`, and was seen to fail on a placement with one group taken out
  (`runs/own_check_faults.rst`).
- What the spares move, seventh pass against sixth: 1,316 more cells (65,866 against 64,416 placed,
  2.00% spares), SLVT share 6.7% against 5.4% (the spare logic is SLVT, 1,128 cells), utilization
  of the L 60.4% against 59.8%, 179 more plain registers under the core trunk's group buffers
  (4,997 in 542 groups against 4,818 in 518) and 9 on `clk_ring`, and about 10 uW of leakage at
  the typical corner, 6.5% of the standard cells' (`scripts/spare_leakage.tcl`), which is under
  0.01% of the block's 132.6 mW.
- The planned size at 512 contexts is given in the specification ("Sizes"): 65,866 placed
  cells on the routed layout, divided by origin (50,532 from synthesis, 4,811 hold cells, 4,064
  repair cells, 2,807 in the clock tree, 1,747 port and select buffers, 1,316 spares, 350 in the
  scan enable tree and 239 tie cells), with 5,762 taps besides.
- The timing ECO's parasitics: the scan enable tree names its nets apart from its buffers, so the
  final stage renames no net (329 before) and the ECO's log has no STA-1650 line.
- Metal-only changes: `make -f flow/Makefile metal` makes a change list's connections on the
  release's database and routes only the touched nets, in a scratch session where every other net
  is fixed special wiring, then copies their wires back with a check of each copy (integration
  notes, "Metal-only changes"). Its rehearsal (above) routed 3 nets in 2.5 minutes where the timing
  ECO routes every net in 42.9, 11.2 minutes from the release's database to the GDS, and its
  layout is signed off (SIGNOFF PASS with `frozen`).
- Timing: setup +32.4 ps at SS in fast mode (release 1.1: +9.5 ps) and hold +4.1 ps at FF (+3.6
  ps). The layout's global route met its 25 ps setup margin as in the sixth pass (+25.5 ps against
  +25.2 ps), and the ECO stage found setup +18.1 ps before repair where the sixth pass had -8.1 ps;
  the cause of that difference was not looked into.

Closed since release 1.2:

- The four-state reset check drives real reset edges and releases `core_rst_n` at its minimum
  length in each rate mode, once before and once after `ring_rst_n` at its own minimum; it passes
  (`runs/reset_check_and_size.rst`).
- The `size` check passes beside the locked limits' 50,000 planned cells (50,551 against at most
  75,000). No full sign-off run has been made beside these limits; the release's runs were made
  beside the earlier ones (100,000 planned).
- The testbench checks the tag format of the specification with functions of its own instead of
  the design package's (`runs/tag_format_test.rst`).

Open:

- The testbench still takes the header field positions, register offsets, reset values,
  identification value and request size from the design package, so a one-line fault there
  changes both alike. Two such faults (`ID_VALUE` with its last bit cleared, a length of 0 read
  as 4,092 bytes) pass every run (`runs/tag_format_test.rst`).
- The metal-only stage tears a touched net up whole: in the rehearsal the chain net's old run on
  M5 went with it, so the change moved M5 and V4 where its new wiring needed only M2 to M4.
  Keeping the untouched part of such a net's wiring was not built.
- The metal-only stage's scratch session holds only the cells within 10 um of the guides' box; a
  route that left that box would not see the cells outside it. The rehearsal's route stayed inside
  (the same wires as with every cell in), and the sign-off run's drc check is the guard.
- The timing ECO inside `make signoff` still rebuilds every wire from the kept guides (43 minutes
  in the seventh pass); changing it was not part of this release, and the metal-only stage's
  scratch route was not tried on it.
- Spare flip-flops are assigned to `clk_ring` one by one from their neighbours, so one group near
  the ring node's edge has one flip-flop on each clock.
- The spare logic is SLVT, for fixes on setup paths; RVT spares would leak less than the 10 uW
  given above.
- 12 SRAMs are built against 14 planned, since 512 contexts take two context banks.
- Mutant survivors 4, 27 and 91 change no port in any cycle, and 29 only moves ordered slow-path
  releases between domains, which the interface leaves free; no test kills them, and the
  specification's test plan gives the argument for each (section "Mutants without a port
  difference").
- Model checking (`make model`) runs outside CI; what the two models leave out is listed in the
  specification, section "Protocol models".

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the checks run on every landing: bench, mutants, coverage, four-state reset check, flow through global placement, floorplan and scan-chain targets, spare groups at placement, early sign-off in every mode |
| `make bench` | `signoff run --only lock,design,bench` |
| `make lint` | Verilator lint of the RTL |
| `make xcheck` | four-state reset simulation in Icarus, both resets at their minimum lengths, in each rate mode, the core reset released before and after the ring reset |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow stage by stage, under `build/cormorant_trm/` |
| `make views` | hand-off views from the routed database (integration notes, "Hand-off views") |
| `make switchover` | 100 rate switchovers with resets at random phase; writes `runs/switchover.rst` |
| `make early` | `signoff run --early` on the placed database |
| `make model` | the two Murphi models (needs the Debian package `rumur`; not run in CI) |
| `make signoff` | the flow to GDS, the timing ECO, the views, the full sign-off run and the own checks on the ECO's database (`scripts/signoff_all`); with `SIGNOFF_RECORD=1` the run writes `runs/signoff.csv` |
| `make eco` | timing ECO on the routed database into `build/cormorant_trm_eco/`, from the SPEF of the layout's views (built first where missing) with the constraints read after it, with the worst slacks before and after, the cells added and resized, delay cells at endpoints that hold repair leaves under half its margin, the wires torn up, the router's iterations and violations and the run times |
| `scripts/signoff_summary REPORT --run TEXT` | a check table for `runs/` from a sign-off run's `report.json` |
| `scripts/timing_tables [RUN] [--rst FILE] [--excerpts FOLDER]` | worst setup and hold slack of each clock and port group in every mode and corner from a sign-off run (`build/signoff/full`) for the integration notes (`doc/timing.rst`), and the three worst setup and hold paths of each mode as `runs/timing_MODE.txt`; fails on a missing report, section or unreadable line |
| `klayout -zz -r scripts/layout_picture.py -rd def=DEF -rd png=PNG [-rd mode=readme]` | a picture of a placed or routed DEF; the readme mode draws the 800-pixel picture above (cells, macros by unit, notch, pins by interface, edge names) |
| `make -f flow/Makefile metal METAL_CHANGE=eco/NAME.txt` | a metal-only change on the release's routed database (integration notes, "Metal-only changes"; rehearsal in "Release 1.2"): connections only, no cell added, moved or resized, the fill kept; tears up only the touched nets and routes them on M2 to M4 in a scratch session in which every other net is fixed special wiring, then copies their wires back; reports slacks before and after, nets routed again, changed layers and run time into `build/cormorant_trm_metal/` |
| `signoff run signoff/cormorant_trm_metal.toml -D odb=... -D gds=...` | sign-off of a metal-only change, with `frozen` against the release's database |
| `scripts/spare_check [--odb DB] [--groups FILE] [--table RST] [--used CHANGE_LIST]` | every spare group whole, fixed, tied low and unused (but the spares that a metal-only change list names, which need only be whole and in place), and every standard-cell site within 15 um of a group; writes the integration notes' table of groups (`doc/spare_groups.rst`) |
| `scripts/cell_count [DB] [NETLIST]` | placed cells by origin (synthesis, clock tree, repair, hold, spares, taps), for the specification's planned size |
| `scripts/def_wire_scan FILE.def` | two-point wire segments, those whose ends coincide, and patches in a DEF's NETS section |
| `scripts/gds_compare A.gds B.gds` | whether two GDS files hold the same layout (KLayout's LayoutDiff), time stamps aside |
| `scripts/route_diff BEFORE.def AFTER.def` | nets routed again and layers whose wiring changed between two DEFs of one layout, and whether cells, pins and supply wiring stayed |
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
| `eco/` | change lists of metal-only changes and the release record that the metal-only stage checks its start against |
| `runs/` | the run table, run records, the layout picture and report excerpts |
