# Floro-VSU

Floro-VSU is the two-lane trilinear volume sampler of one core cluster of a 3D-occupancy NPU. It takes up to two sample queries a cycle, reads each sample point's dilated offset, fetches the eight corners from sixteen parity-banked voxel SRAMs, interpolates four INT8 channels per lane and returns weighted 16-bit results on a 128-bit stream. It is built flat in ASAP7 as `floro_vsu`, with 20 SRAM macros and about 103,000 standard cells, for a 980 ps core clock at SS (0.63 V, 100 C) and a 940 ps ECO revision.

![floorplan of floro_vsu](doc/images/floro_vsu_floorplan.png)

The picture is the final layout of the fourth pass after its hold stage and routing repair, drawn by the flow's final stage (`flow/floorplan_picture.tcl` and `.py`, run by `make final`): the SRAMs outlined and labelled, the standard cells coloured by unit and the clock trunk and upper tree levels in red. The routed picture of the same layout is `doc/images/floro_vsu_routed.png`.

## Status

**Both revisions are signed off.** `signoff run --release` gives `SIGNOFF PASS` for the base revision at 980 ps (`signoff/floro_vsu.toml`) and for the ECO revision at 940 ps (`signoff/floro_vsu_eco.toml`), on layouts built in parts across several sessions (see *Release 1.0* below, which also says why commit b124655 does not rebuild them). Release 1.0 is commit b124655. One of the project's own checks still misses: the clock insertion delay at SS is 355.4 ps against 350 ps after four clock trees, and it stays in `signoff/pending`. The figures are from the fourth pass (flow of commit 6585003 up to detailed routing, `runs/closure_fourth.rst`), completed by the post-route hold stage, the routing-repair stage and the stages after them at commit ad8b1f4, and from the release run of each revision (`runs/repair_release_fourth.rst`). The routing-repair stage cleared the one M3 corner-spacing marker that the hold stage's full route had left, which was the last check failing in both revisions.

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

"Final layout" is the base revision's, after the routing repair. The flow ran as `make detail_route` and `make final` on the fourth pass and, in this run, `make route_hold` and `make final` again from the hold stage (the stages before it were up to date; the hold stage wrote the same database byte for byte), `make eco`, both release runs and the project's checks and views with the Makefile's targets. `make signoff` has not run as one target from an empty `build/`: the flow takes about 5.5 hours here and the sign-off runs 45 minutes more. The earlier passes and their sign-off runs are recorded in `runs/`, and `runs/signoff.csv` holds the figures of both revisions' whole runs, which the release runs found within 2%.

### Release 1.0

Release 1.0 is commit b124655, signed off by the release runs as `SIGNOFF PASS floro_vsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` for the base revision and `SIGNOFF PASS floro_vsu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults` for the ECO revision. The two layouts that these runs signed off were not built from that commit alone. They were built in a `build/` folder kept across several sessions and machines: the fourth pass reused a synthesized netlist written by an earlier build (the stage stamps then covered the committed inputs but not the tools), ran from the floorplan to detailed routing at commit 6585003, and the hold stage, the routing repair and the stages after them ran at commit ad8b1f4. A later rebuild of the same flow from an empty `build/` gave a different layout: detailed placement with three endpoints failing 940 ps instead of one, a tree stage at +31.6 ps instead of +25.7 ps at 980 ps, and a detailed route of 2 hours 49 minutes instead of 78 minutes, on which the routing-repair table's one entry is stale, so the repair stage stops there by design. Commit b124655 therefore does not rebuild the layouts of release 1.0. Two causes were found: the scan-swap stage removed unused tie nets in the order of their objects' addresses, which change from run to run, so that two runs from the same floorplan wrote different databases and every later stage followed them apart, and the stage stamps did not cover the tools, so that a carried `build/` kept results of other tool builds. Open at the release: the clock insertion delay at SS (above and under *Open items*), the rebuild, and the weaknesses listed under *Open items*.

### Post-route hold stage

`make final` runs a stage between detailed routing and the finish (`flow/route_hold.tcl`, `flow/route_hold_mode.tcl`). It reads the extracted parasitics, repairs hold at FF with a 7 ps margin in func mode and then in shift mode (setup margin 40 ps at 980 ps), legalizes the new cells and gives them their rows' orientation, and routes again. On the fourth pass it added 46 hold buffers and took hold at FF from -4.0 to +5.8 ps (func) and +7.1 ps (shift) in the flow's own extracted timing; setup at 980 ps went from +16.8 to +17.8 ps. The incremental detailed route of the 98 changed nets alone stopped three times with DRT-1231 on pins of nets that the repair had not touched, so the stage destroys every wire and routes the whole block from its guides (`flow/incremental_route.tcl`): 67 to 73 minutes, 0 markers in the router's count, with a peak of 47.6 GB at 8 threads, which is this machine's limit. Run twice at 8 threads, the stage wrote the same database byte for byte.

### Routing repair

The hold stage's full route left one M3 corner-spacing marker that the router's own count missed and sign-off's routing check found: the M3 boxes of two vias on neighbouring tracks, of a scan-enable net and an output-stage net, came 18 nm apart in x and 2 nm in y against a 20 nm corner spacing. The router offers no local reroute here (a trial with the two nets' wires destroyed assigned tracks to every net again and reached 42 GB before its first pass), so `make final` runs a repair stage after the hold stage (`flow/route_repair.tcl`). It reads a table of wire ends (`flow/route_repair.table`, one line each, with its reason), gives each its new extension through a DEF round trip of the named nets, and checks with the router's checker within 2 um of each entry: a marker must name the net before the change (else the entry is stale) and none after it, in a session of its own (else the stage fails and writes no database). The one entry takes the scan-enable net's M3 wire 21 nm past its via's centre instead of 9, which moves the metal's end 7 nm lower, so that the two boxes run side by side for 5 nm at the tracks' 18 nm spacing. The checks were seen to fail with the extension left at the router's default and with the repaired database as input. The table belongs to this route: a change before the stage that moves these wires makes its entry stale, and the stage then stops.

## RTL freeze

The RTL is frozen as it stands at commit dae00a8 and is unchanged since. The routed runs called for no RTL change. Coverage (lines and branches) and mutants run in CI with the testbench. Any later RTL change needs a reason from a report, a review or a failing test.

## ECO revision

The ECO revision starts from the routed base database (`make eco`, `eco/`). Round 1 (`eco/round.tcl`) swaps LVT cells for their SLVT twins on every path that misses 940 ps by less than a 5 ps margin, walking each path from the endpoint back to the launching register, both registers included, and returns a swapped cell to LVT if its path then misses hold. A twin shares its cell's layout apart from the implant, so no cell moves, no wire changes, and a register keeps its place, its clock and scan pins and its name. Round 2 (`eco/size.tcl`, `eco/route.tcl`) tries every other size of each cell on the paths still failing, keeps a size only if the worst slack (then the total) improves on the extracted wires with hold no worse, legalizes with registers and frozen cells locked, and routes the block again. When round 1 leaves no endpoint failing, round 2 changes nothing and round 1's layout is the revision's. Each round reports setup, hold at FF in both modes and the cells changed and moved (`build/eco/round1/round1.rpt`, `build/eco/round2/round2.rpt`). Sign-off runs the revision with `signoff/floro_vsu_eco.toml`, which holds the same limits, the 940 ps clock, a goal of a period of at most 0.94 ns (seen to fail on the base database: `fail period_ns: 0.98 (at most 0.94)`) and a frozen table against the base database. `make eco-round1-equiv` proves round 1's netlist equal to the synthesized one with the command's own check, `make eco-disturbance` compares the two databases cell by cell against the 3% and 1% caps, and `make eco-views` writes the revision's hand-off views.

On the fourth pass with its hold stage, round 1 swapped 148 cells, 53 of them registers, and took 940 ps from -22.2 ps (17 endpoints) to +4.2 ps in the flow's extracted timing, with hold at FF +2.7 ps in both modes, so round 2 changed nothing. Round 2's sizing was tried on the fourth pass's earlier database, before round 1 took registers: on the extracted wires it took -19.7 to -14.5 ps in two passes, before legalization, and it was neither routed nor signed off. No round has added buffers, since none was needed once the registers took their twins.

## Open items

- Clock insertion delay is 355.4 ps at SS against 350 ps after four trees (`runs/clock_tree_fourth.rst`). The far gated registers sit behind about twelve buffer stages of 25 to 35 ps each.
- The hold stage's full detailed route peaks at 47.6 GB at 8 threads, at the limit of this machine's 48 GB, and nothing of size can run beside it. Why the incremental route stops on DRT-1231 was not found.
- The router's own count missed the corner-spacing marker that sign-off found after the hold stage's route. The repair stage fixes that marker by a table entry tied to this route; a new route would need the sign-off routing check again and, for any marker it finds, a new entry.
- `make signoff` has not run as one target from an empty `build/` (about 6.5 hours here); every stage has run from the Makefile's targets, in parts.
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
| `make final` | the flow to the routed, filled GDS and its pictures (`build/flow/final/`), about 5.5 hours on 15 cores, including the post-route hold stage (about 100 minutes) and the routing repair (under a minute) |
| `make eco-size`, `make eco` | the ECO rounds on the final base database up to round 2's sizing, and then round 2's routing (`build/eco/round1/`, `round2/`, `final/`) |
| `make eco-round1-equiv`, `make eco-disturbance`, `make eco-views` | round 1's equivalence check, the disturbance check and the revision's hand-off views |
| `make signoff` | the flow to GDS and the ECO rounds, the whole `signoff` runs of both revisions side by side with `--record`, the project's own checks and the hand-off views of both (run in parts so far, not as one target) |
| `python3 model/vsu_cycle.py` | the cycle model's throughput figures |

Each flow stage is skipped when the content of its inputs is unchanged (hash stamps in `build/flow/stamps/`). The thread count is fixed in the Makefile so that runs repeat.
