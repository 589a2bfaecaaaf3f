# Floro-VSU

Floro-VSU is the two-lane trilinear volume sampler of one core cluster of a 3D-occupancy NPU. It takes up to two sample queries a cycle, reads each sample point's dilated offset, fetches the eight corners from sixteen parity-banked voxel SRAMs, interpolates four INT8 channels per lane and returns weighted 16-bit results on a 128-bit stream. It is built flat in ASAP7 as `floro_vsu`, with 20 SRAM macros and about 103,000 standard cells, for a 980 ps core clock at SS (0.63 V, 100 C) and a 940 ps ECO revision.

![floorplan of floro_vsu](doc/images/floro_vsu_floorplan.png)

The picture is the seventh pass's base layout, drawn by the flow's final stage (`flow/floorplan_picture.tcl` and `.py`, run by `make final`): the SRAMs outlined and labelled, the standard cells coloured by unit and the clock trunk and upper tree levels in red. The routed picture of the same layout is `doc/images/floro_vsu_routed.png`.

## Status

**Both revisions of the seventh pass are signed off.** The seventh pass is `make eco` and then `make signoff` from an empty `build/` on one machine, at commit fb8b4c0, whose RTL, constraints, flow and sign-off configuration this commit keeps unchanged (later commits change only documents, run records, the pending list, the script of the Liberty views and a comment in the hold stage's routing script, after which the hold stage and every later stage rebuilt the same databases). Its whole sign-off runs (`--record`) ended `SIGNOFF PASS floro_vsu: 28 passed` for the base revision at 980 ps and `SIGNOFF PASS floro_vsu_eco: 29 passed` for the ECO revision at 940 ps, and the project's own checks in `make signoff` passed (`runs/hold_route_seventh.rst`). In a later session, `signoff run --release` on the same layouts ended `SIGNOFF PASS floro_vsu: 29 passed` and `SIGNOFF PASS floro_vsu_eco: 30 passed`, with every recorded figure within its bound. This is release 1.1. The table gives the seventh pass's figures.

| target | limit | measured | run |
|---|---|---|---|
| core clock, base | 980 ps at SS | setup +24.2 ps, hold +4.9 ps, met in both modes at SS, TT and FF (pass) | sign-off, base revision |
| core clock, ECO | 940 ps at SS | setup +6.1 ps, hold +2.8 ps, met in both modes at SS, TT and FF (pass); frozen table, equivalence, period goal and power at 940 ps (151.0 mW) pass | sign-off, ECO revision |
| throughput, random-offset workload | at least 1.3 samples a cycle | 1.929 on RTL and on the synthesized and final netlists | sign-off (bench, gatesim) |
| conflict-free latency | at most 18 cycles | 17 on RTL and on both netlists | sign-off (bench, gatesim) |
| equivalence, rtl, crossings, structure, LVS, grid, placement, power, mutants, coverage | signoff | pass | sign-off, both revisions |
| slew, capacitance and fanout | signoff | pass | sign-off, both revisions |
| DRC | no class beyond a stock block's | pass | sign-off, both revisions |
| routing | no overflow, no marker | 0 overflow; 0 router markers in the detailed route and in the hold stage's route; sign-off's routing check passes | flow reports, sign-off |
| static IR drop | 3% a rail | worst rail 2.09% (13.2 mV, VSS) in the base revision and 2.16% (13.6 mV) in the ECO revision (pass; power 146.1 mW on the workload) | sign-off |
| clock insertion delay | 350 ps | 332.9 ps at SS, 256.8 ps at TT, 218.1 ps at FF, the same in both modes and both revisions (pass) | `make clock-report`, both revisions |
| clock skew | 80 ps | 48.5 ps at SS, 40.3 ps at TT, 36.8 ps at FF (pass) | `make clock-report`, both revisions |
| four-state reset simulation | no unknown control output after reset | pass, 1,987 clk and 193 pclk cycles (RTL) | `make four-state` |
| scan shift through every chain | all 16 chains | pass, 2,071 bits through all 16 chains | `make scan-sim`, final base layout |
| arbiter tag invariants | assertions hold | pass, 6 runs, widest candidate span 6 beats | `make tag-check` |
| SLVT share | at most 25% of cells | 15.5% of 118,794 cells (base), 15.6% (ECO) (pass) | `make vt-mix` |
| starting utilization | 46% | 46.4% at the floorplan; 55.0% of the core with macros in the final layout | `make floorplan-check`, `make utilization` |
| die area | at most 47,200 um2 | 47,121.1 um2 | locked goal, sign-off |
| ECO disturbance | at most 3% of cells changed, 1% moved | 77 changed (0.06%), none moved (pass) | `make eco-disturbance` |

### Seventh pass

| stage | result | time |
|---|---|---|
| synthesis | 102,651 cells | 3 min |
| detailed placement | +40.5 / +0.5 ps at 980 / 940 ps, no endpoint failing | 19 min from the start |
| tree stage | +38.0 / -2.0 ps, 13 endpoints failing 940 ps, hold at FF +7.4 ps, SLVT 14.2% | 25 min |
| global-route stage | +18.0 / -22.0 ps, hold at FF +9.8 ps, 0 overflow | 43 min |
| detailed route | 0 markers, extracted +21.8 / -18.2 ps, hold at FF -2.6 ps (one endpoint), peak 45.1 GB on 12 threads | 66 min |
| post-route hold stage | 32 hold buffers (func) and 7 (shift), whole block routed again in a session of its own to 0 markers (61 min, 44.1 GB), hold at FF +7.1 ps in both modes, +24.2 / -15.8 ps | 77 min |
| routing repair, finish | table empty, database unchanged; 118,794 cells, SLVT 15.5% | 4 min |
| ECO round 1 | 77 Vt swaps (21 registers), none moved, 940 ps from -15.8 ps (7 endpoints) to +6.1 ps, hold at FF +2.1 ps in both modes; round 2 changed nothing | 8 min |
| sign-off, both revisions side by side | `SIGNOFF PASS` for both | 38 min |
| project's checks and views | clock report on both revisions, four-state, tag, floorplan, constraints, scan shift, Vt mix, utilization, disturbance and round 1 equivalence pass; views of both revisions written | 36 min |

The flow took 2 hours 34 minutes to detailed routing and 4 hours 11 minutes to the ECO revision, on 15 cores. The sixth pass (`runs/status_shift_sixth.rst`) ran the same stages to detailed routing with the same figures, and its hold stage failed because its later routes ran in the session of its first (see *Post-route hold stage*).

### Releases

Release 1.1 is commit d0f3846, the seventh pass. Its layouts are built by `make eco` from that commit's files, whose flow up to the hand-off views is that of fb8b4c0, and both revisions passed `signoff run --release`. The Liberty views of both revisions were written again at d0f3846 without driving cells on the inputs (`runs/hold_route_seventh.rst`, section Liberty views written again).

Release 1.0 was commit b124655, signed off by `signoff run --release` as `SIGNOFF PASS` for both revisions, with clock insertion at 355.4 ps at SS against 350 ps left open. Its layouts were built in parts across several sessions and machines, and that commit does not rebuild them (`runs/repair_release_fourth.rst`, `runs/rebuild_fifth.rst`). The routing-repair table entry that mended its one M3 corner-spacing marker runs at that commit, and the table is empty now.

### Post-route hold stage

`make final` runs a stage between detailed routing and the finish (`flow/route_hold.tcl`, `flow/route_hold_mode.tcl`). It reads the extracted parasitics, checks each mode's constraints with check_setup, repairs hold at FF with a 7 ps margin in func mode and then in shift mode (setup margin 40 ps at 980 ps), and places the new cells with every earlier cell locked, in their rows' orientation. The whole block is then routed again from its global routes in a session of its own (`flow/route_again.tcl`) and extracted, and hold is checked again in both modes on the routed layout. The stage fails on any router marker, an unrouted net or a hold miss.

The route runs in a new session because the router keeps the design that it loaded for a session's first route and, for a later route in the same session, brings that design up to date from the database instead of reading it again. On the sixth pass the stage's second and third routes ran in the session of the first, and both stopped at the same 577 spacing markers between clock nets of the root rule (double spacing) and the rails, where the detailed-route stage had routed the same nets with the same rules and guides to none. The block is routed whole because the incremental route of the changed nets alone stopped with DRT-1231 ("Pin ... does not have access point") on a scan flop's SE or SI pin on the fourth, fifth and sixth passes, on nets that the repair had not touched. The stop comes from a wire of the detailed route that ends on a pin across a boundary of the router's workers from every access point of that pin (an SDFHx1 SE pin, whose M2 bar spans a micrometre), and the incremental route, when it ran, saved about a quarter of a pass's CPU time and no memory (`runs/incremental_route_probe.rst`). A whole route takes about an hour and up to 47 GB on 12 threads. On the seventh pass the stage added 32 hold buffers in func mode and 7 in shift mode, and its route in a session of its own ended with no marker after 61 minutes (44.1 GB), converging as the detailed-route stage's had (`runs/hold_route_seventh.rst`). Run again on the same build folder after a change to a comment of `flow/route_again.tcl`, the stage wrote a byte-identical database, and so did every later stage.

### Routing repair

The routing-repair stage (`flow/route_repair.tcl`) applies the entries of `flow/route_repair.table`. Each entry gives a wire end of a named net a new extension through a DEF round trip, for a marker that sign-off's routing check found and the router's own count missed, and is checked with the router's checker before (a marker must name the net, else the entry is stale) and after, in a session of its own. The marker of release 1.0 was an M3 corner-spacing case (`LEF58_CORNERSPACING CONVEXCORNER ... SPACING 0.02`) between the via boxes of two nets on neighbouring tracks; the router patches such cases only inside the worker that holds the via, and no router setting was found that prevents it. The table is empty, and the stage then passes the database on unchanged. Markers are taken from sign-off's routing check alone. The router's checker, run once over the whole detailed route of the sixth pass, reported 1,220 markers (mostly `Lef58EolKeepOut` on M2 and M3) on a layout that sign-off's routing check passed, whose strips reported markers of the same kinds on two tile grids and found none that stood on both.

## RTL freeze

The RTL was frozen at commit dae00a8. Since then only the status crossing (`rtl/vsu_cdc.sv`, commit 01b3a98) has changed: STATUS bits 0 to 2 read 0 in every read in which bit 3 reads 1, and the status data keeps its value through a core reset, so that it is stable while the pclk side can see the acknowledge. The testbench's resets run fails on the previous crossing and passes on this one. Coverage (lines and branches) and mutants run in CI with the testbench. Any later RTL change needs a reason from a report, a review or a failing test.

## ECO revision

The ECO revision starts from the routed base database (`make eco`, `eco/`). Round 1 (`eco/round.tcl`) swaps LVT cells for their SLVT twins on every path that misses 940 ps by less than a 5 ps margin, walking each path from the endpoint back to the launching register, both registers included, and returns a swapped cell to LVT if its path then misses hold. A twin shares its cell's layout apart from the implant, so no cell moves, no wire changes, and a register keeps its place, its clock and scan pins and its name. Round 2 (`eco/size.tcl`, `eco/route.tcl`) tries every other size of each cell on the paths still failing, keeps a size only if the worst slack (then the total) improves on the extracted wires with hold no worse, legalizes with registers and frozen cells locked, and routes the nets that it changed in a session of its own (`flow/route_again.tcl`), failing on a stop of the router. When round 1 leaves no endpoint failing, round 2 changes nothing and round 1's layout is the revision's. Each round reports setup, hold at FF in both modes and the cells changed and moved (`build/eco/round1/round1.rpt`, `build/eco/round2/round2.rpt`). Sign-off runs the revision with `signoff/floro_vsu_eco.toml`, which holds the same limits, the 940 ps clock, a goal of a period of at most 0.94 ns (seen to fail on the base database: `fail period_ns: 0.98 (at most 0.94)`) and a frozen table against the base database. `make eco-round1-equiv` proves round 1's netlist equal to the synthesized one with the command's own check, `make eco-disturbance` compares the two databases cell by cell against the 3% and 1% caps, and `make eco-views` writes the revision's hand-off views.

On the seventh pass, round 1 swapped 77 cells (21 registers) and took 940 ps from -15.8 ps (7 endpoints) to +6.1 ps, with hold at FF +2.1 ps in both modes, so round 2 had nothing to do. On the fourth pass with its hold stage, round 1 swapped 148 cells, 53 of them registers, and took 940 ps from -22.2 ps (17 endpoints) to +4.2 ps in the flow's extracted timing, with hold at FF +2.7 ps in both modes, so round 2 changed nothing. Round 2's sizing was tried on the fourth pass's earlier database, before round 1 took registers: on the extracted wires it took -19.7 to -14.5 ps in two passes, before legalization, and it was neither routed nor signed off. No round has added buffers, since none was needed once the registers took their twins.

## Open items

- Post-route hold stage. The stage routes the whole block again, which costs an hour and 44 GB on 12 threads. The incremental route stops with DRT-1231 on a pin that a worker holds through an earlier wire but without any of the pin's access points, and it saved little time and no memory when it ran, so the stage keeps the whole route. What the router's update of its kept design misses, which left the sixth pass's later routes at 577 markers, was not traced.
- Sign-off holds nets with a non-default rule to the LEF's spacing, not to the rule's, so the root rule's double spacing is checked only by the router's own count (0 markers in both routes of the seventh pass).
- Round 2 of the ECO revision (sizing, then routing) has run only up to its estimate, on an older database. Its routing, the incremental route in a session of its own, stopped with DRT-1231 when it was run outside the flow on the seventh pass's ECO database with nothing to route (`runs/incremental_route_probe.rst`), so a round 2 would need its routing changed first. A whole route from the guides would also route the clock tree's nets again.
- Two mutants survive the sign-off command's mutant check, both in the arbiter's tag compare. Both are equivalent by argument (specification, section Arbitration), and the invariants they rest on are asserted by `make tag-check`, which fails on the stuck tag bit and on an arbiter that favours the younger beat. The second survivor stays equivalent while the tag-index invariant holds, so no run can tell it apart. The sign-off testbench may not reach inside the design, so the assertions live outside it.
- `make tag-check` simulates the platform's fakeram models, which OR a write into the old word. Its runs load each table once, so they are not affected, but a run that reloads a table would be.
- The clock report reads a slew of up to 82.6 ps at SS on the clock tree's pins (the input of the SRAM clock buffer `clkbuf_sram_17`). The constraints set no clock-path slew limit, sign-off's clocks check reads 35.2 ps at the registers' clock pins against 60 ps at TT, and its electrical check passes, so no limit applies to it.
- The testbench's APB master acts at the rising pclk edge, so an access that a test posts at that same edge may start at that edge or at the next one, as the simulator orders the two processes. Only the test of STATUS reads across a core reset depends on the exact start, and it posts its reads half a pclk cycle away from an edge. Other tests can see their accesses start one pclk cycle late, which no check of theirs depends on.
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
| `make ci` | the test command: testbench, coverage and mutants on the RTL, the tag check, the flow through detailed placement, the floorplan and constraints checks and the early sign-off run (23 minutes at a lower priority beside the seventh pass's placement and tree stages) |
| `make function` | testbench, coverage and mutants only |
| `make detail_place` | synthesis through detailed placement (`build/flow/db/`) |
| `make floorplan-check`, `make scan-sim` | floorplan and scan targets, scan shift through every chain |
| `make constraints-check` | check_setup in both modes on the placed scan netlist (fails on an unclocked register or unconstrained endpoint) |
| `make four-state`, `make vt-mix`, `make utilization`, `make clock-report` | four-state reset simulation, Vt mix, utilization, and clock insertion, skew and slew of both revisions (`build/flow/reports/clock_report.txt`, `build/eco/clock_report.txt`) |
| `make tag-check` | the corner arbiter's tag invariants (a live entry's tag modulo 8 equals its index, and a bank's two candidates are at most seven beats apart), asserted inside the RTL in the workload, backpressure and four conflicts runs |
| `make final` | the flow to the routed, filled GDS and its pictures (`build/flow/final/`), including the post-route hold stage and the routing repair; on the seventh pass the stages through detailed routing took 2 hours 34 minutes on 15 cores, and the hold stage 77 minutes |
| `make eco-size`, `make eco` | the ECO rounds on the final base database up to round 2's sizing, and then round 2's routing (`build/eco/round1/`, `round2/`, `final/`) |
| `make eco-round1-equiv`, `make eco-disturbance`, `make eco-views` | round 1's equivalence check, the disturbance check and the revision's hand-off views |
| `make signoff` | the flow to GDS and the ECO rounds, the whole `signoff` runs of both revisions side by side with `--record`, the project's own checks (the clock report on both revisions) and the hand-off views of both; on the seventh pass, after `make eco`, it took 1 hour 14 minutes |
| `python3 model/vsu_cycle.py` | the cycle model's throughput figures |

Each flow stage is skipped when the content of its inputs is unchanged (hash stamps in `build/flow/stamps/`). The thread count is fixed in the Makefile so that runs repeat.
