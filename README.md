# Floro-VSU

Floro-VSU is the two-lane trilinear volume sampler of one core cluster of a 3D-occupancy NPU. It takes up to two sample queries a cycle, reads each sample point's dilated offset, fetches the eight corners from sixteen parity-banked voxel SRAMs, interpolates four INT8 channels per lane and returns weighted 16-bit results on a 128-bit stream. It is built flat in ASAP7 as `floro_vsu`, with 20 SRAM macros and about 103,000 standard cells, for a 980 ps core clock at SS (0.63 V, 100 C) and a 940 ps ECO revision.

![floorplan of floro_vsu](doc/images/floro_vsu_floorplan.png)

The picture is the sixth pass's layout, finished from its detailed route without the post-route hold stage, drawn by the flow's final stage (`flow/floorplan_picture.tcl` and `.py`, run by `make final`): the SRAMs outlined and labelled, the standard cells coloured by unit and the clock trunk and upper tree levels in red. The routed picture of the same layout is `doc/images/floro_vsu_routed.png`.

## Status

**Release 1.0 is signed off; this commit is not.** `signoff run --release` gave `SIGNOFF PASS` for the base revision at 980 ps (`signoff/floro_vsu.toml`) and for the ECO revision at 940 ps (`signoff/floro_vsu_eco.toml`) on the layouts of release 1.0 (commit b124655). Those layouts were built in parts across several sessions, and commit b124655 does not rebuild them (see *Release 1.0* below). The table gives release 1.0's figures, from the fourth pass and its release runs (`runs/closure_fourth.rst`, `runs/repair_release_fourth.rst`).

This commit differs from release 1.0 in the RTL's status crossing (see *RTL freeze*), in the shift constraints, which now clock every gated register in OpenSTA, and in the flow (fifth clock tree, repeatable rebuild, routing stages). Its layouts, the sixth pass, were built from an empty `build/` through detailed routing, but the post-route hold stage failed, so the layout was finished from the detailed route without the stage's hold buffers, and it is not signed off (see *Sixth pass*).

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

### Sixth pass

The sixth pass is `make signoff` from an empty `build/`, started at commit 01b3a98 with the fifth pass's flow, the status crossing of the current RTL and the current shift constraints (`runs/status_shift_sixth.rst`). Its later stages read the scripts of commit 10d872f, which were committed before those stages began.

| stage | result | time |
|---|---|---|
| synthesis | 102,651 cells | 3 min |
| detailed placement | +40.0 / 0.0 ps at 980 / 940 ps, no endpoint failing | 18 min from the start |
| tree stage | +38.0 / -2.0 ps, 13 endpoints failing 940 ps, hold at FF +7.4 ps, SLVT 14.2% | 22.5 min |
| global-route stage | +18.0 / -22.0 ps, hold at FF +9.8 ps, 0 overflow | 35 min |
| detailed route | 0 markers, extracted +21.8 / -18.2 ps, hold at FF -2.6 ps (one endpoint), peak 44.5 GB on 12 threads | 58 min |
| post-route hold stage | failed: 32 hold buffers (func) and 7 (shift) placed, then every route left 577 markers (FLW-0963) | 1 h 54 min |
| routing-repair check | 1,220 markers from the router's checker over the whole detailed route, which the router counted clean, stopped the stage (FLW-0988); sign-off's routing check passes the same layout | 5 min |
| finish, by hand on the detailed route | 118,755 cells, SLVT 15.5%, +21.8 / -18.2 ps, hold at FF -2.6 ps (one endpoint) | 4 min |
| clock report, base revision | pass: SS 285.5 to 333.8 ps (skew 48.4 ps), TT 217.5 to 258.5 ps (41.0), FF 182.3 to 219.0 ps (36.8), every sink clocked in both modes | 6 min |
| ECO round 1 | 65 Vt swaps (22 registers), none moved, 940 ps from -18.2 to +5.6 ps, hold at FF -2.3 ps as before; round 2 changed nothing; disturbance 65 cells changed (0.05%), none moved (pass) | 11 min |
| clock report, ECO revision | pass, the base revision's figures to 0.1 ps at every corner | 6 min |
| sign-off, base revision | `SIGNOFF FAIL floro_vsu (not signed off): 26 passed; failed: crossings; open: slack`; setup +21.8 ps at 980 ps, power 146.1 mW; crossings passed (8 of 8) in a run of its own once the status entry named the register (see below) | 40 min |
| sign-off, ECO revision | `SIGNOFF FAIL floro_vsu_eco (not signed off): 27 passed; failed: crossings; open: slack`; setup +5.6 ps at 940 ps, frozen table and period goal pass; crossings passed in a run of its own as for the base | 37 min |
| views | both revisions written, each mode's constraints clean in check_setup; the shift SDC holds 15,337 SE pins at 1 | 6 and 6 min |

The stages up to detailed routing ran as one `make signoff` from an empty `build/` in 2 hours 15 minutes. After the hold stage failed, the finish, the stream, the ECO rounds, both sign-off runs (side by side, `--record`), the project's checks and the views were run by hand with the Makefile's commands, on the detailed-route database, so the layout has no routing-repair stage either.

The whole sign-off runs failed the crossings check because the status crossing's entry (`signoff/floro_vsu_common.toml`) still named `u_cdc.core_status`, which the mask made a gate's output. It now names the register `u_cdc.status_data`. Their one open item is hold at FF, -2.5 ps on one endpoint (`query_data[50]` to `u_query_in/query[52]`) in func and shift mode, which the post-route hold stage exists to repair (`signoff/pending`). Setup, clocks (port registers included), routing, DRC, LVS, IR, power, equivalence, gate simulation, coverage and mutants passed. With every gated register clocked, sign-off's shift mode times 35,886 hold endpoints against 33,735 in func mode.

### Post-route hold stage

`make final` runs a stage between detailed routing and the finish (`flow/route_hold.tcl`, `flow/route_hold_mode.tcl`). It reads the extracted parasitics, checks each mode's constraints with check_setup, repairs hold at FF with a 7 ps margin in func mode and then in shift mode (setup margin 40 ps at 980 ps), and places the new cells with every earlier cell locked, in their rows' orientation. The whole block is then routed again from its global routes in a session of its own (`flow/route_again.tcl`) and extracted, and hold is checked again in both modes on the routed layout. The stage fails on any router marker, an unrouted net or a hold miss.

The route runs in a new session because the router keeps the design that it loaded for a session's first route and, for a later route in the same session, brings that design up to date from the database instead of reading it again. On the sixth pass the stage's second and third routes ran in the session of the first, and both stopped at the same 577 spacing markers between clock nets of the root rule (double spacing) and the rails, where the detailed-route stage had routed the same nets with the same rules and guides to none. The block is routed whole because the incremental route of the changed nets alone stopped with DRT-1231 ("Pin ... does not have access point") on a scan flop's SE or SI pin on the fourth, fifth and sixth passes, on nets that the repair had not touched. The cause of DRT-1231 is still open. A whole route takes about an hour and up to 47 GB on 12 threads. On the seventh pass the stage added 32 hold buffers in func mode and 7 in shift mode, and its route in a session of its own ended with no marker after 61 minutes (44.1 GB), converging as the detailed-route stage's had (`runs/hold_route_seventh.rst`).

### Routing repair

The routing-repair stage (`flow/route_repair.tcl`) applies the entries of `flow/route_repair.table`. Each entry gives a wire end of a named net a new extension through a DEF round trip, for a marker that sign-off's routing check found and the router's own count missed, and is checked with the router's checker before (a marker must name the net, else the entry is stale) and after, in a session of its own. The marker of release 1.0 was an M3 corner-spacing case (`LEF58_CORNERSPACING CONVEXCORNER ... SPACING 0.02`) between the via boxes of two nets on neighbouring tracks; the router patches such cases only inside the worker that holds the via, and no router setting was found that prevents it. The table is empty, and the stage then passes the database on unchanged. Markers are taken from sign-off's routing check alone. The router's checker, run once over the whole detailed route of the sixth pass, reported 1,220 markers (mostly `Lef58EolKeepOut` on M2 and M3) on a layout that sign-off's routing check passed, whose strips reported markers of the same kinds on two tile grids and found none that stood on both.

## RTL freeze

The RTL was frozen at commit dae00a8. Since then only the status crossing (`rtl/vsu_cdc.sv`, commit 01b3a98) has changed: STATUS bits 0 to 2 read 0 in every read in which bit 3 reads 1, and the status data keeps its value through a core reset, so that it is stable while the pclk side can see the acknowledge. The testbench's resets run fails on the previous crossing and passes on this one. Coverage (lines and branches) and mutants run in CI with the testbench. Any later RTL change needs a reason from a report, a review or a failing test.

## ECO revision

The ECO revision starts from the routed base database (`make eco`, `eco/`). Round 1 (`eco/round.tcl`) swaps LVT cells for their SLVT twins on every path that misses 940 ps by less than a 5 ps margin, walking each path from the endpoint back to the launching register, both registers included, and returns a swapped cell to LVT if its path then misses hold. A twin shares its cell's layout apart from the implant, so no cell moves, no wire changes, and a register keeps its place, its clock and scan pins and its name. Round 2 (`eco/size.tcl`, `eco/route.tcl`) tries every other size of each cell on the paths still failing, keeps a size only if the worst slack (then the total) improves on the extracted wires with hold no worse, legalizes with registers and frozen cells locked, and routes the nets that it changed in a session of its own (`flow/route_again.tcl`), failing on a stop of the router. When round 1 leaves no endpoint failing, round 2 changes nothing and round 1's layout is the revision's. Each round reports setup, hold at FF in both modes and the cells changed and moved (`build/eco/round1/round1.rpt`, `build/eco/round2/round2.rpt`). Sign-off runs the revision with `signoff/floro_vsu_eco.toml`, which holds the same limits, the 940 ps clock, a goal of a period of at most 0.94 ns (seen to fail on the base database: `fail period_ns: 0.98 (at most 0.94)`) and a frozen table against the base database. `make eco-round1-equiv` proves round 1's netlist equal to the synthesized one with the command's own check, `make eco-disturbance` compares the two databases cell by cell against the 3% and 1% caps, and `make eco-views` writes the revision's hand-off views.

On the sixth pass's hand-finished layout, round 1 swapped 65 cells (22 registers) and took 940 ps from -18.2 ps (9 endpoints) to +5.6 ps, so round 2 had nothing to do. On the fourth pass with its hold stage, round 1 swapped 148 cells, 53 of them registers, and took 940 ps from -22.2 ps (17 endpoints) to +4.2 ps in the flow's extracted timing, with hold at FF +2.7 ps in both modes, so round 2 changed nothing. Round 2's sizing was tried on the fourth pass's earlier database, before round 1 took registers: on the extracted wires it took -19.7 to -14.5 ps in two passes, before legalization, and it was neither routed nor signed off. No round has added buffers, since none was needed once the registers took their twins.

## Open items

- Sign-off of this commit. The sixth pass's post-route hold stage failed (577 spacing markers at the root-rule clock nets in every route of the stage, and DRT-1231 stops), so its layout misses hold at FF by 2.5 ps on one endpoint in sign-off and is not signed off. No whole sign-off run has been made since the crossing entry was corrected. `make signoff` has not run to the end on this commit, and the views of the sixth pass were not written.
- Routing repair. The stage's whole-block check reported 1,220 markers on a route that the router counted clean and that sign-off's routing check passes, so the stage stops a clean layout. The check is to be brought in line with sign-off's (see *Routing repair*).
- Post-route hold stage's marker count. The stage fails on every router marker, the root rule's double spacing included, which sign-off does not apply.
- Clock insertion delay. Release 1.0 reads 355.4 ps at SS against 350 ps (`signoff/pending`). On the sixth pass both revisions read 333.8 ps at SS, skew 48.4 ps (`make clock-report`, pass at every corner); the row stays until both revisions' layouts pass the clock report and are signed off.
- Post-route hold stage. The cause of DRT-1231 on scan-flop pins and of the stage's spacing markers is open.
- Review findings CR-3 (gate enable setup with ICGx8DC) and CR-5 (port registers split across the two trees) wait for a signed-off layout. Sign-off's clocks check, which holds the port registers to their window, passed on both layouts of the sixth pass.
- Round 2 of the ECO revision (sizing, then routing) has run only up to its estimate, on an older database.
- Two mutants survive the sign-off command's mutant check, both in the arbiter's tag compare. Both are equivalent by argument (specification, section Arbitration), and the invariants they rest on are asserted by `make tag-check`, which fails on the stuck tag bit and on an arbiter that favours the younger beat. The second survivor stays equivalent while the tag-index invariant holds, so no run can tell it apart. The sign-off testbench may not reach inside the design, so the assertions live outside it.
- `make tag-check` simulates the platform's fakeram models, which OR a write into the old word. Its runs load each table once, so they are not affected, but a run that reloads a table would be.
- The Liberty views are written from an SDC that sets a driving cell on every input, the clock ports included, which may add the driver's delay to every arc of the model. Not examined.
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
| `make ci` | the test command: testbench, coverage and mutants on the RTL, the tag check, the flow through detailed placement, the floorplan and constraints checks and the early sign-off run (19 minutes on 15 cores beside other work) |
| `make function` | testbench, coverage and mutants only |
| `make detail_place` | synthesis through detailed placement (`build/flow/db/`) |
| `make floorplan-check`, `make scan-sim` | floorplan and scan targets, scan shift through every chain |
| `make constraints-check` | check_setup in both modes on the placed scan netlist (fails on an unclocked register or unconstrained endpoint) |
| `make four-state`, `make vt-mix`, `make utilization`, `make clock-report` | four-state reset simulation, Vt mix, utilization, and clock insertion, skew and slew of both revisions (`build/flow/reports/clock_report.txt`, `build/eco/clock_report.txt`) |
| `make tag-check` | the corner arbiter's tag invariants (a live entry's tag modulo 8 equals its index, and a bank's two candidates are at most seven beats apart), asserted inside the RTL in the workload, backpressure and four conflicts runs |
| `make final` | the flow to the routed, filled GDS and its pictures (`build/flow/final/`), including the post-route hold stage and the routing repair; on the sixth pass the stages through detailed routing took 2 hours 15 minutes on 15 cores, and the hold stage failed after 1 hour 54 minutes |
| `make eco-size`, `make eco` | the ECO rounds on the final base database up to round 2's sizing, and then round 2's routing (`build/eco/round1/`, `round2/`, `final/`) |
| `make eco-round1-equiv`, `make eco-disturbance`, `make eco-views` | round 1's equivalence check, the disturbance check and the revision's hand-off views |
| `make signoff` | the flow to GDS and the ECO rounds, the whole `signoff` runs of both revisions side by side with `--record`, the project's own checks (the clock report on both revisions) and the hand-off views of both (not yet run to the end as one target) |
| `python3 model/vsu_cycle.py` | the cycle model's throughput figures |

Each flow stage is skipped when the content of its inputs is unchanged (hash stamps in `build/flow/stamps/`). The thread count is fixed in the Makefile so that runs repeat.
