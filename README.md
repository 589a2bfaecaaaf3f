# Floro-VSU

Floro-VSU is the two-lane trilinear volume sampler of one core cluster of a 3D-occupancy NPU. It takes up to two sample queries a cycle, reads each sample point's dilated offset, fetches the eight corners from sixteen parity-banked voxel SRAMs, interpolates four INT8 channels per lane and returns weighted 16-bit results on a 128-bit stream. It is built flat in ASAP7 as `floro_vsu`, with 20 SRAM macros and about 103,000 standard cells, for a 980 ps core clock at SS (0.63 V, 100 C) and a 940 ps ECO revision.

![routed floro_vsu](doc/images/floro_vsu_routed.png)

The picture is the routed and filled layout of the third pass from the flow's final stage (`make final`), recorded in `runs/routing_third.rst`.

## Status

The design is **not signed off**. The third pass of the flow, routed with no marker, fixed the first sign-off run's clock-pin slew, VSS drop and clock skew misses. In its whole `signoff` run 23 checks passed, IR drop among them (VSS 2.04%), and three fail: electrical (scan-enable slew at 123 SE pins of clock-gate clones), slack (hold at FF by 1.2 ps on two input ports) and DRC (one V1 marker). The ECO run passes the frozen table, equivalence and gate-level simulation; its power and IR checks did not run at the revision's period, which the configuration now passes. The ECO revision's Vt-swap round took 940 ps from -17.5 to -12.7 ps but did not close it.

| target | limit | measured | run |
|---|---|---|---|
| core clock, base | 980 ps at SS | setup +22.5 ps, met in both modes at every corner; hold -1.2 ps at FF on 2 of 32,708 endpoints (fail) | whole `signoff` run, third pass |
| core clock, ECO | 940 ps at SS | setup -12.7 ps on 4 endpoints after 66 Vt swaps (fail); frozen table and equivalence pass | whole `signoff` run with the ECO configuration, third pass |
| throughput, random-offset workload | at least 1.3 samples a cycle | 1.929 on RTL and on the synthesized and final netlists | whole `signoff` run (bench, gatesim), third pass |
| conflict-free latency | at most 18 cycles | 17 on RTL and on both netlists | whole `signoff` run (bench, gatesim), third pass |
| equivalence, rtl, crossings, structure, LVS, grid, routing, placement, power | signoff | pass (power 137.7 mW on the workload) | whole `signoff` run, third pass |
| slew, capacitance and fanout | signoff | fail: 123 SE pins of clock-gate clones over 320 ps (worst 680.5 ps) | whole `signoff` run, third pass |
| clock-pin slew, port skew | 60 ps at TT | pass | whole `signoff` run, third pass |
| DRC | no class beyond a stock block's | one V1.S.2 marker (fail) | whole `signoff` run, third pass |
| static IR drop | 3% a rail | VDD 1.24%, VSS 2.04% (pass; VSS was 3.44% on the first layout) | whole `signoff` run, third pass (worst node of each rail's voltage map) |
| clock insertion delay | 350 ps | 373.7 ps at SS (fail), 294.4 ps at TT, 252.7 ps at FF | `make clock-report`, third pass |
| clock skew | 80 ps | 51.2 ps at SS, 45.9 at TT, 43.3 at FF | `make clock-report`, third pass |
| four-state reset simulation | no unknown control output after reset | pass, 1,987 clk cycles (RTL) | `make four-state` |
| scan shift through every chain | all 16 chains | pass, 2,071 bits on the final netlist | `make scan-sim`, third pass |
| coverage | 90% of lines and branches | 100% and 100% (RTL) | whole `signoff` run |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | whole `signoff` run |
| SLVT share | at most 25% of cells | 14.6% of 120,442 cells (base and after the ECO round) | `make vt-mix` and the ECO round report, third pass |
| starting utilization | 46% | 46.4% at the floorplan; 53.7% of the core with macros in the final layout | `make floorplan-check`, `make utilization` |
| routing | no overflow, no marker | 0 overflow, 0 markers, 0 unrouted nets | third pass |
| ECO disturbance | at most 3% of cells changed, 1% moved | 66 changed (0.05%), none moved | ECO round report, third pass |

The third pass is the flow of commit a183b1e, run from the grid stage on (the stages before it are unchanged), recorded in `runs/routing_third.rst`; `runs/signoff.csv` holds the figures of its whole run. The first routed layout, its sign-off run and an ECO trial on it are recorded in `runs/signoff_first.rst` and the runs table. The RTL is the frozen one throughout.

## RTL freeze

The RTL is frozen as it stands at commit dae00a8 and is unchanged since. The routed runs called for no RTL change: the endpoints that miss 940 ps are left to the ECO revision, and the clock, slew and drop misses come from the tree, the flow and the grid. Coverage (lines and branches) and mutants run in CI with the testbench. Any later RTL change needs a reason from a report, a review or a failing test.

## ECO revision

The ECO revision starts from the routed base database (`make eco`, `eco/round.tcl`). Its first round swaps LVT cells for their SLVT twins on every path that misses 940 ps by less than a 5 ps margin, walking each path from the endpoint back to the launching register, and returns a swapped cell to LVT if its path then misses hold. The twins share one layout apart from the implant, so no cell moves and no wire changes. The round writes the database, DEF, netlist and SPEF, and `make eco` streams its GDS. Sign-off runs it with `signoff/floro_vsu_eco.toml`, which holds the same limits, the 940 ps clock and a frozen table against the base database (ports, clock tree, logic, pins, pin order, outline). `make eco-disturbance` compares the two databases cell by cell against the 3% and 1% caps, and `make eco-views` writes the revision's hand-off views. On the first routed layout the round closed 940 ps in sign-off's timing with 39 swaps; on the third pass four interpolator paths have no LVT cell left and miss by up to 12.7 ps, so a round that sizes cells or adds buffers is still to come.

## Open items

- Clock insertion delay is 373.7 ps at SS against 350 ps after three trees (`runs/clock_tree_second.rst`, `runs/clock_tree_third.rst`). The third tree, with the clock gates as leaves of one tree built on the port nets and a buffer of its own for each SRAM, took the latest sink from 448 ps and brought skew within its limit. What remains is the 106 ps buffered trunk from the southwest pin to the middle of the core and five levels of tree at about 30 ps each at SS.
- The scan-enable tree is built in the repair stage, before the tree stage splits the clock gates, so the clones join their gate's scan-enable net and 123 SE pins miss the slew limit. The tree must be built after the split.
- Hold misses by 1.2 ps at FF on two query input ports after detailed routing. The flow repairs hold only up to global routing.
- One V1.S.2 DRC marker is not yet diagnosed.
- The ECO revision misses 940 ps by 12.7 ps after its Vt-swap round and needs a round that sizes cells or adds buffers.
- Two mutants survive. Neither can change a port: one needs the lanes' candidates for a bank eight beats apart, which search never found above six, and the other inverts a tag-difference bit of an entry pair whose tags always differ by 3 modulo 8.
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
| `scripts/` | the project's own checks (floorplan and scan targets, scan shift simulation) |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | table and records of the runs |

## Tools

The project needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3, and the machine's `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/floro_vsu.toml` counts as signed off.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: testbench, coverage and mutants on the RTL, the flow through detailed placement, the floorplan check and the early sign-off run (about 22 minutes on 15 cores) |
| `make function` | testbench, coverage and mutants only |
| `make detail_place` | synthesis through detailed placement (`build/flow/db/`) |
| `make floorplan-check`, `make scan-sim` | floorplan and scan targets, scan shift through every chain |
| `make four-state`, `make vt-mix`, `make utilization`, `make clock-report` | four-state reset simulation, Vt mix, utilization, clock insertion, skew and slew |
| `make final` | the flow to the routed, filled GDS and its picture (`build/flow/final/`), about 3.5 hours on 15 cores |
| `make eco`, `make eco-disturbance`, `make eco-views` | the ECO round on the final base database (`build/eco/final/`), its disturbance check and its hand-off views |
| `make signoff` | the flow to GDS and the ECO round, the whole `signoff` run of both revisions, the project's own checks and the hand-off views of both (run in parts in this pass, not as one target) |
| `python3 model/vsu_cycle.py` | the cycle model's throughput figures |

Each flow stage is skipped when the content of its inputs is unchanged (hash stamps in `build/flow/stamps/`). The thread count is fixed in the Makefile so that runs repeat.
