Third pass to GDS
=================

The third pass carries the fixes for the first sign-off run's misses (``signoff_first.rst``): M8 and M9 straps every 5.4 um, the scan-enable tree in the repair stage, the third clock tree (``clock_tree_third.rst``) and a repeater on each test control net. It was run with ``make final`` from the grid stage on, with the flow's thread counts (6, and 12 for detailed routing).

Two runs stopped before the end and were fixed:

- The repeaters were first added inside the global router's incremental mode, and ``repair_design`` then stopped with ``[ERROR EST-0104] inconsistent parasitics state``. They are now inserted and legalized before the first global route.
- Sign-off's Verilog reader rejected the final netlist: ``ERROR: Cannot add cell `\scan_en_tree_1_0' because a signal with the same name was already created``. The scan-enable tree named each net after its buffer. The finish stage now renames any net that shares an instance's name (546 nets) before the netlist is written.

Global routing found no overflow (``Total 6001124 1185975 19.76% 0 / 0 / 0``, 886,098 um). Its repair inserted 403 buffers and 950 hold buffers and resized 2,527 cells (2,006 Vt swaps), in 56 minutes. Detailed routing ended with no marker and no unrouted net after 59 minutes, at a peak of 43.8 GB::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 10:31:26, elapsed time = 00:58:45, memory = 38597.78 (MB), peak = 43755.41 (MB)

Timing from the stage reports at SS with propagated clocks (extracted after detailed routing):

====================== ============ ============ ================== ================= ===============
point                  WNS at 980   WNS at 940   failing at 940     hold WNS (SS/FF)  hold endpoints
====================== ============ ============ ================== ================= ===============
tree stage, repaired   +30.5 ps     -9.5 ps      22                 +23.8 / -4.3 ps   4
global route           -37.0 ps     -77.0 ps     240                +22.2 / -6.1 ps   6
after its repair       +2.7 ps      -37.3 ps     35                 +27.6 / +5.9 ps   0
detailed route         +22.5 ps     -17.5 ps     21                 +23.1 / -0.8 ps   3
====================== ============ ============ ================== ================= ===============

The final layout has 120,442 cells (against 123,343 in the second pass, with about 2,000 fewer clock buffers and 1,000 fewer hold buffers), 14.6% of them SLVT. Three hold endpoints miss at FF after routing, by at most 1.5 ps at 940 ps and 0.8 ps at 980 ps: query_data[47] into the query register, a bank's SRAM address register into its SRAM, and apb_pwdata[8] into the configuration handshake. The flow repairs hold only up to global routing, so these stand unless a later round adds delay.

Sign-off of the third pass
--------------------------

``signoff run signoff/floro_vsu.toml -j 7 --record`` on the final layout (about 40 minutes, run beside the ECO run) ended::

   SIGNOFF FAIL floro_vsu (not signed off): 23 passed; failed: ir, drc, slack, clocks; open: electrical

IR and clocks failed only on pending rows that no longer had a miss below them (the first layout's VSS drop and clock-pin slew), which are removed. The VSS drop fell from 3.44% to 2.04% (12.9 mV) and VDD to 1.24%, and no clock pin is over 60 ps at TT. Setup slack at 980 ps was +22.5 ps and power 137.7 mW. What fails:

- electrical: ``slew/func/SS: 123 pins over; worst g_lane[1].u_interp/_41784__split16/SE 0.6805 ns (at most 0.32)``. The scan-enable tree is built in the repair stage, and the tree stage later splits the clock gates; each clone's SE joins its gate's scan-enable leaf net, which then reaches every clone of that gate. The tree must be built after the split.
- slack: ``hold/func/FF: -0.001243 ns, query_data[46] to u_query_in/query[48]$_DFFE_PP_/D; 2 of 32708 endpoints miss``, the same in shift mode. Hold is repaired only up to global routing.
- drc: ``rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances' at (54.28, 82.79)``, not yet diagnosed.

The project's scripts on the same layout: the clock report reads 322.4 to 373.7 ps at SS (skew 51.2 ps, the latest sinks the bank 8, bank 9 and lane-1 offset SRAMs), 248.5 to 294.4 ps at TT (skew 45.9 ps) and 209.4 to 252.7 ps at FF (skew 43.3 ps), so insertion delay misses at SS alone and skew passes everywhere; the scan shift simulation passed all 16 chains (2,071 bits); the four-state simulation passed; SLVT is 14.6%; core utilization is 53.7% with the macros (44.4% for the standard cells). ``make views`` and ``make eco-views`` wrote the hand-off views of both revisions.

ECO round
---------

``make eco`` ran the Vt-swap round with a 5 ps margin on this layout (``build/eco/final/round1.rpt``)::

   pass 1: 41 endpoints under the margin, 56 cells swapped
   pass 2: 8 endpoints under the margin, 6 cells swapped
   pass 3: 8 endpoints under the margin, 4 cells swapped
   pass 4: 6 endpoints under the margin, 0 cells swapped

=================== =========== =========== ========== ======== ============= ===============
point               WNS at 940  TNS at 940  failing    hold FF  cells changed cells moved
=================== =========== =========== ========== ======== ============= ===============
base                -17.5 ps    -117.8 ps   21         -1.5 ps  n/a           n/a
after round 1       -12.7 ps    -15.9 ps    4          -1.5 ps  66 (0.05%)    0
=================== =========== =========== ========== ======== ============= ===============

The four remaining endpoints are interpolator x-difference registers whose paths hold no LVT cell any more. ``make eco-disturbance`` compared the two databases: 66 cells resized, none added, removed or moved. Given the tree-stage database as its start instead, the same check failed (1,577 cells moved, 1.32% against 1%). ``signoff run signoff/floro_vsu_eco.toml -j 6 --record`` passed 24 checks, the frozen table and equivalence among them, and failed slack (setup -12.7 ps on 4 endpoints, and the base's hold miss), electrical and DRC (both as in the base), and power and IR, because the workload ran the bench at 980 ps. The configuration now passes the bench the 940 ps period; power and IR have not been run with it.
