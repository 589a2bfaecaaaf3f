# Floro-VSU

Floro-VSU is the two-lane trilinear volume sampler of one core cluster of a 3D-occupancy NPU. It takes up to two sample queries a cycle, reads each sample point's dilated offset, fetches the eight corners from sixteen parity-banked voxel SRAMs, interpolates four INT8 channels per lane and returns weighted 16-bit results on a 128-bit stream. It is built flat in ASAP7 as `floro_vsu`, with 20 SRAM macros and about 103,000 standard cells, for a 980 ps core clock at SS (0.63 V, 100 C) and a 940 ps ECO revision.

![routed floro_vsu](doc/images/floro_vsu_routed.png)

The picture is the routed and filled first routed layout from the flow's final stage (`make final`), recorded in `runs/routing_first.rst`.

## Status

The design is **not signed off**. The whole `signoff` run of the first routed layout passed 25 checks and failed three: electrical (the scan enable net's slew), clocks (clock-pin slew at TT on three registers) and IR (VSS drop 3.44% against 3%). The project's clock report on that layout also misses insertion delay and skew. The flow has since been changed against all five misses (third clock tree, scan-enable tree, doubled top straps), and that third pass has not yet been signed off. The ECO revision is a Vt-swap round on the routed base database; on the first routed layout it closed 940 ps in sign-off's timing with 39 swaps.

| target | limit | measured | run |
|---|---|---|---|
| core clock, base | 980 ps at SS | setup +14.7 ps, hold +2.6 ps, both modes at SS, TT and FF (pass) | whole `signoff` run, first routed layout |
| core clock, ECO | 940 ps at SS | setup +0.4 ps, hold +2.6 ps (pass), 39 Vt swaps, frozen table and equivalence pass | `signoff --only frozen,equiv,timing` with the ECO configuration, ECO round on the first routed layout |
| throughput, random-offset workload | at least 1.3 samples a cycle | 1.929 on RTL and on the synthesized and final netlists | whole `signoff` run (bench, gatesim), first routed layout |
| conflict-free latency | at most 18 cycles | 17 on RTL and on both netlists | whole `signoff` run (bench, gatesim), first routed layout |
| equivalence, rtl, crossings, structure, LVS, DRC, grid, routing, placement, power | signoff | pass (power 138.7 mW on the workload) | whole `signoff` run, first routed layout |
| slew, capacitance and fanout | signoff | fail: 15,802 scan-enable pins over 320 ps (worst 637.8 ps) | whole `signoff` run, first routed layout |
| clock-pin slew | 60 ps at TT | fail: 68.4 ps on three registers | whole `signoff` run, first routed layout |
| static IR drop | 3% a rail | VDD 1.9%, VSS 3.44% (fail) | whole `signoff` run, first routed layout |
| clock insertion delay | 350 ps | 448.0 ps at SS (an SRAM), about 415 ps at the registers (fail) | `make clock-report`, first routed layout |
| clock skew | 80 ps | 99.9 ps at SS, 88.7 at TT, 83.3 at FF (fail) | `make clock-report`, first routed layout |
| four-state reset simulation | no unknown control output after reset | pass, 1,987 clk cycles (RTL) | `make four-state` |
| scan shift through every chain | all 16 chains | pass, 2,071 bits on the final netlist | `make scan-sim`, first routed layout |
| coverage | 90% of lines and branches | 100% and 100% (RTL) | whole `signoff` run |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | whole `signoff` run |
| SLVT share | at most 25% of cells | 15.6% of 123,343 cells | `make vt-mix`, first routed layout |
| starting utilization | 46% | 46.4% at the floorplan; 53.8% of the core with macros in the final layout | `make floorplan-check`, `make utilization` |
| routing | no overflow, no marker | 0 overflow, 0 markers, 0 unrouted nets | first routed layout |
| ECO disturbance | at most 3% of cells changed, 1% moved | 39 changed (0.03%), none moved | ECO round on the first routed layout |

The first routed layout is the flow of commit 20007da rebuilt from synthesis; its records are `runs/routing_first.rst` and `runs/signoff_first.rst`, and `runs/signoff.csv` holds the figures of its whole run. The ECO figures come from a scratch run of the round script on that layout with no setup margin; with the committed 5 ps margin the same round swapped 72 cells there, and that database has not been through sign-off. The RTL is the frozen one throughout.

## RTL freeze

The RTL is frozen as it stands at commit dae00a8 and is unchanged since. The routed runs called for no RTL change: the endpoints that miss 940 ps are left to the ECO revision, and the clock, slew and drop misses come from the tree, the flow and the grid. Coverage (lines and branches) and mutants run in CI with the testbench. Any later RTL change needs a reason from a report, a review or a failing test.

## ECO revision

The ECO revision starts from the routed base database (`make eco`, `eco/round.tcl`). Its first round swaps LVT cells for their SLVT twins on every path that misses 940 ps by less than a 5 ps margin, walking each path from the endpoint back to the launching register, and returns a swapped cell to LVT if its path then misses hold. The twins share one layout apart from the implant, so no cell moves and no wire changes. The round writes the database, DEF, netlist and SPEF, and `make eco` streams its GDS. Sign-off runs it with `signoff/floro_vsu_eco.toml`, which holds the same limits, the 940 ps clock and a frozen table against the base database (ports, clock tree, logic, pins, pin order, outline). `make eco-disturbance` compares the two databases cell by cell against the 3% and 1% caps, and `make eco-views` writes the revision's hand-off views.

## Open items

- Clock insertion delay and skew miss their limits after three attempts: split and SLVT gates (second tree), then gates as leaves of one tree built on the port nets with an own buffer for each SRAM (third tree, `runs/clock_tree_third.rst`). The third tree's estimate after the tree stage is 359 to 402 ps at the registers and up to 409 ps at the SRAMs, so the insertion delay is expected to stay over 350 ps. What limits it is the 106 ps buffered trunk from the southwest pin to the middle of the core and five levels of tree at about 30 ps each at SS.
- The third pass (scan-enable tree, test control repeaters, M8 and M9 straps every 5.4 um, third tree) is being routed, and has not been through `signoff` or the own scripts.
- The tree stage inserts about 13,000 hold buffers with its 10 ps hold margin; hold at FF was +2.6 ps in sign-off, so the margin was kept.
- Hand-off views have been written from the first routed layout in a trial (7.8 minutes), not from a committed layout of this pass.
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
| `make final` | the flow to the routed, filled GDS and its picture (`build/flow/final/`), about 2.5 hours on 15 cores |
| `make signoff` | the flow to GDS, the whole `signoff` run, the project's own checks and the hand-off views (`make views`) (not yet completed on this design) |
| `python3 model/vsu_cycle.py` | the cycle model's throughput figures |

Each flow stage is skipped when the content of its inputs is unchanged (hash stamps in `build/flow/stamps/`). The thread count is fixed in the Makefile so that runs repeat.
