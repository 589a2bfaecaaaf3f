# Floro-VSU

Floro-VSU is the two-lane trilinear volume sampler of one core cluster of a 3D-occupancy NPU. It takes up to two sample queries a cycle, reads each sample point's dilated offset, fetches the eight corners from sixteen parity-banked voxel SRAMs, interpolates four INT8 channels per lane and returns weighted 16-bit results on a 128-bit stream. It is built flat in ASAP7 as `floro_vsu`, with 20 SRAM macros and about 103,000 standard cells, for a 980 ps core clock at SS (0.63 V, 100 C) and a 940 ps ECO revision.

![routed floro_vsu](doc/images/floro_vsu_routed.png)

The picture is the routed and filled layout from the flow's final stage (`make final`), from the run recorded in `runs/routing_first.rst`.

## Status

The design is **not signed off**. The whole flow now runs from the RTL to a routed, filled GDS with no routing marker. The clock tree misses its insertion-delay limit, and the whole `signoff` run on that layout was started but not finished in this pass. RTL freeze is declared below.

| target | limit | measured | run |
|---|---|---|---|
| core clock, base | 980 ps at SS | +14.7 ps WNS, hold +2.0 ps at FF, after detailed routing (flow timing, extracted) | routing, first complete pass |
| core clock, ECO | 940 ps at SS | -25.3 ps WNS, 8 endpoints, after detailed routing (flow timing) | routing, first complete pass |
| throughput, random-offset workload | at least 1.3 samples a cycle | 1.929 on RTL and the synthesized netlist | `signoff --only bench,gatesim`, test=workload |
| conflict-free latency | at most 18 cycles | 17 on RTL and the synthesized netlist | `signoff --only bench,gatesim`, test=latency |
| gate-level simulation of the final netlist | signoff | pass, 14 of 14 items | whole `signoff` run, not finished |
| equivalence, crossings, structure, LVS, grid, placement | signoff | pass on the final layout | whole `signoff` run, not finished |
| timing in every mode and corner, power and IR, DRC | signoff | not finished when this pass ended (power and IR stopped on a configuration error, since corrected) | |
| four-state reset simulation | no unknown control output after reset | pass, 1,987 clk cycles (RTL) | `make four-state` |
| coverage | 90% of lines and branches | 100% and 100% (RTL) | `make function` |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | `make function` |
| SLVT share | at most 25% of cells | 15.6% of 123,343 cells in the final layout | routing, first complete pass |
| starting utilization | 46% | 46.4% at the floorplan, 49.5% placed | trial placement |
| clock insertion and skew | 350 ps, 80 ps | about 384 to 448 ps at the registers and 481 ps at one SRAM, SS with OCV, estimated after the tree stage (missed) | second clock tree |
| routing | no overflow, no marker | 0 overflow, 0 markers, 0 unrouted nets | routing, first complete pass |
| cell count | planned 100,000 in the sign-off limits | 102,981 synthesized, 123,343 in the final layout (13,971 + 1,152 hold buffers) | first synthesis, routing |

The flow figures come from the stages of commit 20007da, rebuilt from synthesis, and the RTL simulation figures from commit 9da39ad, whose RTL is the frozen one. The whole-run results above are the checks that had passed when this pass ended, on the final layout of commit 20007da. The throughput and latency of the placed netlist were measured on the previous placement (commit cbe23d8).

## RTL freeze

The RTL is frozen as it stands at commit dae00a8 and is unchanged since. The routed runs called for no RTL change: the eight endpoints that fail 940 ps after routing (worst -25.3 ps) are left to the ECO revision, and the clock misses come from the tree, not from the RTL. Coverage (lines and branches) and mutants run in CI with the testbench. Any later RTL change needs a reason from a report, a review or a failing test.

## Open items

- Clock insertion delay misses 350 ps. After splitting the large clock gates and making every gate SLVT, the registers' sinks span about 384 to 448 ps and the lane-1 offset SRAM, hung on a leaf 42 um away, is at 481 ps (SS with OCV, estimated). What remains is the buffered trunk from the southwest pin to the middle of the core (about 110 ps) and the stacked top and gate trees. The clock report on the final layout was started at the end of this pass and is not recorded.
- The whole `signoff` run on the final layout had passed lock, design, bench, size, coverage, structure, placement, equivalence, mutants, gatesim, grid, crossings, rtl and LVS when this pass ended. Timing in both modes at SS, TT and FF, DRC and the record check had not finished, so `runs/signoff.csv` is not written yet. Power and IR drop stopped with a configuration error (the workload run must be named with its seed, `test=workload,seed=1`); the configuration is corrected, and the two checks have not yet run with it.
- The tree stage inserted 13,971 hold buffers with its 10 ps hold margin. A smaller margin should be tried before the next full pass.
- The own scripts (scan shift, Vt mix, utilization, clock report) have not yet run on the final database, and the hand-off views (`make views`) have been written only on a trial database.
- Eight endpoints fail 940 ps after routing by up to 25.3 ps, for the ECO revision.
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
