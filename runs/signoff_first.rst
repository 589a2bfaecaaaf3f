Whole sign-off run, first routed layout
=======================================

``signoff run signoff/floro_vsu.toml -j 10 --record`` ran on the final database of the first complete pass (``routing_first.rst``, flow stages of commit 20007da rebuilt from synthesis). It took 47 minutes and ended::

   SIGNOFF FAIL floro_vsu (not signed off): 25 passed; failed: ir, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures went to ``runs/signoff.csv``. Setup slack at SS was +14.7 ps at 980 ps, the same as the flow's own extracted figure, and hold slack +2.6 ps. Power on the random-offset workload was 138.7 mW. Timing passed in both modes at SS, TT and FF (slack, 36 of 36 items), as did DRC on 99 of the 494 windows that the deck samples, LVS, equivalence, gate-level simulation of the final netlist (14 of 14), crossings, routing and the grid.

Three checks failed.

Scan enable slew
----------------

::

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 15802 pins over; worst g_lane[1].u_collector/_26029__split3/SE 637.8 ns (at most 0.32)

The same 15,802 pins fail in both modes at every corner. All but four are SE pins of flops and clock gates, and they hang on one net, ``scan_en_buffered``, which a single BUFx4 drives. The timing report in the check's folder gives the slew as 637.8 against 320 in the Liberty unit (ps), so the message's "ns" is a unit slip of the report. A trial on the placed database showed why the flow left the net alone: ``repair_design -verbose`` visited every net and repaired none of them, with the estimated slew at the SE pins near 75 ns, whether the enable was held by case analysis or left free.

Fix: the repair stage builds a scan-enable tree of its own. The loads are split by location into groups of at most 48, each driven by a BUFx8 at its middle, and the group buffers are grouped again by 16 until the port buffer (now BUFx12f) drives 16 at most.

Clock-pin slew
--------------

::

   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 68.353 ps (at most 60), g_bank[15].u_bank/ram_addr[7]$_DFF_P_/CLK; 3 of 15349 pins over

The three registers share the leaf that the second tree also gave the lane-1 offset SRAM's clock pin, 42 um away. That pin loads the leaf with 25 fF, as much as fifty flops. The fix is part of the third tree (``clock_tree_third.rst``): each SRAM gets a buffer of its own.

Static IR drop on VSS
---------------------

::

   FAIL  ir           1 of 2 items passed
         fail drop/VSS: 3.4375 % (at most 3), 21.7 mV at g_bank[12].u_bank/u_voxel_ram/u_ram (86.7, 22.296)

VDD dropped 12.0 mV at most and passed. The VSS drop, binned by 20 um, was 5 to 9 mV in the middle rows and 17 to 22 mV along the south edge and in the northwest corner. The VSS bumps start 50 um in from the south edge and end 36 um short of the north edge, while the VDD bumps start 25 um in, so VSS current travels up to 50 um along the M8 and M9 straps, of which each net had one every 10.8 um. The M8 rule allows straps of at most 2 um, so the fix doubles the straps rather than widening them: M8 and M9 now carry one strap of each net every 5.4 um, and the bump points under each pad rise from six to nine.

The project's own scripts on the same layout
--------------------------------------------

============================= ========================================================================= =======
script                        result                                                                    verdict
============================= ========================================================================= =======
clock report, SS              clk sinks 348.1 to 448.0 ps (mean 373.1), skew 99.9 ps, worst at the lane-1 offset SRAM   fail
clock report, TT              269.6 to 358.3 ps, skew 88.7 ps                                           fail
clock report, FF              227.9 to 311.2 ps, skew 83.3 ps                                           fail
scan shift simulation         16 chains (15 of 1,021 or 1,022 flops, one of 17), 2,071 bits             pass
four-state reset simulation   1,987 clk and 193 pclk cycles, 69 results, 6 APB accesses                 pass
Vt mix                        SLVT 15.6% of 123,343 cells                                               pass
utilization                   core 53.8% (macros counted), standard cells 44.5% of the free core        pass
============================= ========================================================================= =======

The clock report measures both modes, which agree. The three latest sinks are SRAMs (the lane-1 offset SRAM at 448.0 ps, the lane-1 weight SRAM at 441.3 ps and bank 15 at 414.6 ps), and the worst clock-tree slew is 149.5 ps at SS on the lane-1 offset SRAM's clock pin. The hand-off views were not written from this layout.
