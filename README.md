# Floro-VSU

Floro-VSU is the two-lane trilinear volume sampler of one core cluster of a 3D-occupancy NPU. It takes up to two sample queries a cycle, reads each sample point's dilated offset, fetches the eight corners from sixteen parity-banked voxel SRAMs, interpolates four INT8 channels per lane and returns weighted 16-bit results on a 128-bit stream. It is built flat in ASAP7 as `floro_vsu`, with 20 SRAM macros and about 103,000 standard cells, for a 980 ps core clock at SS (0.63 V, 100 C) and a 940 ps ECO revision.

![floorplan of floro_vsu](doc/images/floro_vsu_floorplan.png)

The picture is the final layout of the fourth pass after its hold stage and routing repair, drawn by the flow's final stage (`flow/floorplan_picture.tcl` and `.py`, run by `make final`): the SRAMs outlined and labelled, the standard cells coloured by unit and the clock trunk and upper tree levels in red. The routed picture of the same layout is `doc/images/floro_vsu_routed.png`.

## Status

**Release 1.0 is signed off; the flow of this commit is not yet.** `signoff run --release` gave `SIGNOFF PASS` for the base revision at 980 ps (`signoff/floro_vsu.toml`) and for the ECO revision at 940 ps (`signoff/floro_vsu_eco.toml`) on the layouts of release 1.0 (commit b124655). Those layouts were built in parts across several sessions, and commit b124655 does not rebuild them (see *Release 1.0* below). The table gives release 1.0's figures, from the fourth pass and its release runs (`runs/closure_fourth.rst`, `runs/repair_release_fourth.rst`).

The flow of this commit differs from release 1.0's: two runs from an empty `build/` now write the same databases, the clock tree is the fifth, and the routing stages were changed for memory and time (see *Fifth pass* below). It has been run from an empty `build/` through detailed routing, which ended with no marker. On that routed layout the clock report passes at every corner, with 340.7 ps of insertion at SS. The stages after it (hold stage, routing repair, finish, ECO, views) and the sign-off runs have not run to the end on this flow, so nothing of it is signed off and release 1.1 is open.

| target | limit | measured | run |
|---|---|---|---|
| core clock, base | 980 ps at SS | setup +17.8 ps, hold +6.1 ps, met in both modes at SS, TT and FF (pass) | release run, base revision |
| core clock, ECO | 940 ps at SS | setup +4.2 ps, hold +4.0 ps, met in both modes at SS, TT and FF (pass); frozen table, equivalence, period goal and power at 940 ps (142.2 mW) pass | release run, ECO revision |
| throughput, random-offset workload | at least 1.3 samples a cycle | 1.929 on RTL and on the synthesized and final netlists | release runs (bench, gatesim) |
| conflict-free latency | at most 18 cycles | 17 on RTL and on both netlists | release runs (bench, gatesim) |
| equivalence, rtl, crossings, structure, LVS, grid, placement, power, mutants, coverage | signoff | pass | release runs |
| slew, capacitance and fanout | signoff | pass | release runs |
| DRC | no class beyond a stock block's | pass | release runs |
| routing | no overflow, no marker | 0 overflow; sign-off's routing check 0 markers, 0 opens, 0 shorts (pass) | fourth pass (global route), release runs |
| static IR drop | 3% a rail | worst rail 2.04% (12.9 mV) in the base revision and 2.11% (13.3 mV) in the ECO revision at 940 ps (pass; power 137.6 mW on the workload) | release runs |
| clock insertion delay | 350 ps | 355.4 ps at SS (fail, pending after four attempts), 276.4 ps at TT, 234.5 ps at FF | `make clock-report`, final layout |
| clock skew | 80 ps | 55.4 ps at SS, 46.8 at TT, 41.8 at FF | `make clock-report`, final layout |
| four-state reset simulation | no unknown control output after reset | pass, 1,987 clk cycles (RTL) | `make four-state` |
| scan shift through every chain | all 16 chains | pass, 2,071 bits on the final netlist | `make scan-sim`, final layout |
| arbiter tag invariants | assertions hold | pass, 6 runs, widest candidate span 6 beats | `make tag-check` |
| SLVT share | at most 25% of cells | 15.7% of 117,668 cells (base), 15.8% after the ECO round | `make vt-mix` and the ECO round report |
| starting utilization | 46% | 46.4% at the floorplan; 53.2% of the core with macros in the final layout | `make floorplan-check`, `make utilization` |
| die area | at most 47,200 um2 | 47,121.1 um2 | locked goal, release runs |
| ECO disturbance | at most 3% of cells changed, 1% moved | 148 changed (0.13%), none moved (pass) | `make eco-disturbance` |

In the table, "final layout" is release 1.0's base revision, after the routing repair. The flow ran as `make detail_route` and `make final` on the fourth pass and, in this run, `make route_hold` and `make final` again from the hold stage (the stages before it were up to date; the hold stage wrote the same database byte for byte), `make eco`, both release runs and the project's checks and views with the Makefile's targets. `make signoff` has not run as one target from an empty `build/`. The earlier passes and their sign-off runs are recorded in `runs/`, and `runs/signoff.csv` holds the figures of both revisions' whole runs, which the release runs found within 2%.

### Release 1.0

Release 1.0 is commit b124655, signed off by the release runs as `SIGNOFF PASS floro_vsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` for the base revision and `SIGNOFF PASS floro_vsu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults` for the ECO revision. The two layouts that these runs signed off were not built from that commit alone. They were built in a `build/` folder kept across several sessions and machines: the fourth pass reused a synthesized netlist written by an earlier build (the stage stamps then covered the committed inputs but not the tools), ran from the floorplan to detailed routing at commit 6585003, and the hold stage, the routing repair and the stages after them ran at commit ad8b1f4. A later rebuild of the same flow from an empty `build/` gave a different layout: detailed placement with three endpoints failing 940 ps instead of one, a tree stage at +31.6 ps instead of +25.7 ps at 980 ps, and a detailed route of 2 hours 49 minutes instead of 78 minutes, on which the routing-repair table's one entry is stale, so the repair stage stops there by design. Commit b124655 therefore does not rebuild the layouts of release 1.0. Two causes were found: the scan-swap stage removed unused tie nets in the order of their objects' addresses, which change from run to run, so that two runs from the same floorplan wrote different databases and every later stage followed them apart, and the stage stamps did not cover the tools, so that a carried `build/` kept results of other tool builds. Open at the release: the clock insertion delay at SS (above and under *Open items*), the rebuild, and the weaknesses listed under *Open items*.

### Fifth pass

The fifth pass runs the flow of this commit from an empty `build/` (`runs/rebuild_fifth.rst`, `runs/clock_tree_fifth.rst`).

- Rebuild. The scan-swap stage removed unused tie nets in the order of their objects' addresses, which change from run to run, so two runs from the same floorplan wrote different databases. It now removes them by name. Two clones built side by side wrote the same databases from synthesis through the tree stage. The stage stamps also hash the tool binaries and the flow's platform and script files.
- Fifth clock tree. The builder takes the clock gates as macro sinks with a tree of their own and delays a second tree for the ungated registers to match. Tree buffers at most every 70 um drop the buffers of the short lower levels, which takes one stage out of the latest paths, and gates of at most eight registers let the builder's balance end both trees together. The tree stage estimates 312.3 to 353.7 ps at SS before repair (fourth tree's settings on the same placement: 342.6 to 379.8 ps). The change was reviewed before routing (`doc/design_review.rst`, CR-1 to CR-9). The tree stage took 26 minutes (51 in the rebuild of commit ddfc436), with +29.6 / -10.4 ps at 980 / 940 ps and +7.1 ps of hold at FF.
- Global route. The only overflow is on a few clock nets with the root rule's double spacing, which the router clears by dropping the rule on them. Three overflow passes instead of 50 took the global route from 25 minutes to 25 seconds, and the stage from 92 minutes (rebuild of ddfc436) to 45, with pin access on 12 threads. After repair: +11.9 / -28.1 ps, 0 overflow.
- Detailed routing. The V1 keep-outs stand only at the clock gates (40,869 against 253,505), and routing runs on 12 threads. The router's memory is in its passes' workers, not in pin access (2.2 GB) or track assignment (4.2 GB). The route ended with no marker after 71 minutes (stage 83), with a peak of 44.9 GB, and read +12.9 / -27.1 ps at 980 / 940 ps and +1.2 ps of hold at FF after extraction.
- Routed clock. The clock report on the detailed-route layout passes: 277.3 to 340.7 ps at SS (skew 63.4 ps), 213.8 to 266.0 ps at TT and 180.6 to 227.4 ps at FF. The tree routed 13 ps under its estimate, not the fourth tree's 23.9 ps.

### Post-route hold stage

`make final` runs a stage between detailed routing and the finish (`flow/route_hold.tcl`, `flow/route_hold_mode.tcl`). It reads the extracted parasitics, repairs hold at FF with a 7 ps margin in func mode and then in shift mode (setup margin 40 ps at 980 ps), places the new cells with every earlier cell locked and gives them their rows' orientation, and routes only the nets that lost their wires (`flow/incremental_route.tcl`). On the fourth pass the incremental route stopped three times with DRT-1231 on pins of scan flops whose nets the repair had not touched. The router raises DRT-1231 when a routed net's wire no longer ends on an access point of its pin, and two causes were suspected: routed cells moved by the legalizer, and the V1 keep-outs around the flops' own cuts. On the fifth pass the stage locked every earlier cell (none moved), no keep-out stood at a flop, and the route of the 111 changed nets still stopped with DRT-1231 on the SE pin of a scan flop (`g_lane[0].u_collector/entry_data[1880]`) in its first pass, 20 minutes into the routing session, so neither cause holds and the cause is still open. A DRT-1231 stop reroutes the named pins' nets, and a second one routes the whole block from its guides; that retry was running when this was written and has not been seen to end. On the fourth pass, with the full route, it added 46 hold buffers and took hold at FF from -4.0 to +5.8 ps (func) and +7.1 ps (shift).

### Routing repair

The routing-repair stage (`flow/route_repair.tcl`) runs the router's checker over the whole block, as sign-off's routing check does, because the router's own count only sums its workers' markers and checks no spot again after its last pass. Every marker must lie within 2 um of an entry of `flow/route_repair.table` that names one of its nets, or the stage fails and lists it. Each entry gives a wire end of a named net a new extension through a DEF round trip, and is checked with the checker before (a marker must name the net, else the entry is stale) and after, in a session of its own. The marker of release 1.0 was an M3 corner-spacing case (`LEF58_CORNERSPACING CONVEXCORNER ... SPACING 0.02`) between the via boxes of two nets on neighbouring tracks; the router patches such cases only inside the worker that holds the via, and no router setting was found that prevents it. The table's one entry belonged to release 1.0's route and was removed, so the table is empty until the fifth pass's route is checked.

## RTL freeze

The RTL is frozen as it stands at commit dae00a8 and is unchanged since. The routed runs called for no RTL change. Coverage (lines and branches) and mutants run in CI with the testbench. Any later RTL change needs a reason from a report, a review or a failing test.

## ECO revision

The ECO revision starts from the routed base database (`make eco`, `eco/`). Round 1 (`eco/round.tcl`) swaps LVT cells for their SLVT twins on every path that misses 940 ps by less than a 5 ps margin, walking each path from the endpoint back to the launching register, both registers included, and returns a swapped cell to LVT if its path then misses hold. A twin shares its cell's layout apart from the implant, so no cell moves, no wire changes, and a register keeps its place, its clock and scan pins and its name. Round 2 (`eco/size.tcl`, `eco/route.tcl`) tries every other size of each cell on the paths still failing, keeps a size only if the worst slack (then the total) improves on the extracted wires with hold no worse, legalizes with registers and frozen cells locked, and routes the block again. When round 1 leaves no endpoint failing, round 2 changes nothing and round 1's layout is the revision's. Each round reports setup, hold at FF in both modes and the cells changed and moved (`build/eco/round1/round1.rpt`, `build/eco/round2/round2.rpt`). Sign-off runs the revision with `signoff/floro_vsu_eco.toml`, which holds the same limits, the 940 ps clock, a goal of a period of at most 0.94 ns (seen to fail on the base database: `fail period_ns: 0.98 (at most 0.94)`) and a frozen table against the base database. `make eco-round1-equiv` proves round 1's netlist equal to the synthesized one with the command's own check, `make eco-disturbance` compares the two databases cell by cell against the 3% and 1% caps, and `make eco-views` writes the revision's hand-off views.

On the fourth pass with its hold stage, round 1 swapped 148 cells, 53 of them registers, and took 940 ps from -22.2 ps (17 endpoints) to +4.2 ps in the flow's extracted timing, with hold at FF +2.7 ps in both modes, so round 2 changed nothing. Round 2's sizing was tried on the fourth pass's earlier database, before round 1 took registers: on the extracted wires it took -19.7 to -14.5 ps in two passes, before legalization, and it was neither routed nor signed off. No round has added buffers, since none was needed once the registers took their twins.

## Open items

- Release 1.1. The fifth pass has run from an empty `build/` through detailed routing; its hold stage, routing repair, ECO rounds, sign-off runs and views have not run to the end, and no `make signoff` has run as one target from an empty `build/`.
- Clock insertion delay. Release 1.0 reads 355.4 ps at SS against 350 ps (`signoff/pending`). The fifth tree reads 340.7 ps at SS on the fifth pass's detailed route, a margin of 9.3 ps; the row stays pending until the clock report passes on both final layouts.
- Time budget. Measured in this pass: synthesis to detailed placement 30 minutes, tree stage 26, global-route stage 45, detailed-route stage 83, 3 hours 4 minutes in all. The hold stage, the finish, the ECO and the sign-off runs (45 minutes on release 1.0) have not been timed on this flow, so whether `make signoff` fits 5.5 hours is not yet shown. Detailed routing's peak of 44.9 GB leaves about 3 GB of the machine free.
- Post-route hold stage. Its incremental route still stops on DRT-1231 with no cell moved and no keep-out at the flops; its retries have not been seen to end, so the stage's time and memory on this flow are not known.
- Review findings CR-3 (gate enable setup with ICGx8DC) and CR-5 (port registers split across the two trees) wait for the routed layout and sign-off's clocks check.
- Round 2 of the ECO revision (sizing, then routing) has run only up to its estimate, on an older database.
- Two mutants survive the sign-off command's mutant check, both in the arbiter's tag compare. Both are equivalent by argument (specification, section Arbitration), and the invariants they rest on are asserted by `make tag-check`, which fails on the stuck tag bit and on an arbiter that favours the younger beat. The second survivor stays equivalent while the tag-index invariant holds, so no run can tell it apart. The sign-off testbench may not reach inside the design, so the assertions live outside it.
- The design is about twice the plan's cell estimate. The specification's size section records the count by unit.

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and cycle model |
| `doc/` | specification, interface, integration notes, design review |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | synthesis configuration and the flow's Tcl stages |
| `scripts/` | the project's own checks (floorplan and scan targets, scan shift, four-state and tag-invariant simulations, clock report, Vt mix, utilization, ECO disturbance) |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | table and records of the runs |

## Tools

The project needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3, ImageMagick for the routed picture, and the machine's `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/floro_vsu.toml` (and `signoff/floro_vsu_eco.toml` for the ECO revision) counts as signed off. `.ci/run` installs make, Python 3, Icarus Verilog and Verilator from Debian and the klayout module from PyPI when they are missing. The EDA tools come with the machine.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: testbench, coverage and mutants on the RTL, the tag check, the flow through detailed placement, the floorplan check and the early sign-off run (about 25 minutes on 15 cores) |
| `make function` | testbench, coverage and mutants only |
| `make detail_place` | synthesis through detailed placement (`build/flow/db/`) |
| `make floorplan-check`, `make scan-sim` | floorplan and scan targets, scan shift through every chain |
| `make four-state`, `make vt-mix`, `make utilization`, `make clock-report` | four-state reset simulation, Vt mix, utilization, clock insertion, skew and slew |
| `make tag-check` | the corner arbiter's tag invariants (a live entry's tag modulo 8 equals its index, and a bank's two candidates are at most seven beats apart), asserted inside the RTL in the workload, backpressure and four conflicts runs |
| `make final` | the flow to the routed, filled GDS and its pictures (`build/flow/final/`), including the post-route hold stage and the routing repair; on the fifth pass the stages through global routing took 1 hour 41 minutes on 15 cores, and the later stages have not been timed on this flow |
| `make eco-size`, `make eco` | the ECO rounds on the final base database up to round 2's sizing, and then round 2's routing (`build/eco/round1/`, `round2/`, `final/`) |
| `make eco-round1-equiv`, `make eco-disturbance`, `make eco-views` | round 1's equivalence check, the disturbance check and the revision's hand-off views |
| `make signoff` | the flow to GDS and the ECO rounds, the whole `signoff` runs of both revisions side by side with `--record`, the project's own checks and the hand-off views of both (run in parts so far, not as one target) |
| `python3 model/vsu_cycle.py` | the cycle model's throughput figures |

Each flow stage is skipped when the content of its inputs is unchanged (hash stamps in `build/flow/stamps/`). The thread count is fixed in the Makefile so that runs repeat.
