Global and detailed routing, first complete pass
================================================

The second clock tree (``clock_tree_second.rst``) was taken through global routing (``flow/global_route.tcl``, 6 threads) and detailed routing (``flow/detail_route.tcl``, 12 threads). This is the first pass in which the design is fully routed.

Global routing found no overflow on any layer, before or after repair::

   Total          6013043       1167862           19.42%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 876757 um

Repair on global-route parasitics against 940 ps removed 28 buffers, inserted 432, resized 2,641 cells (2,030 of them Vt swaps) and inserted 1,152 hold buffers. The stage took 51 minutes, most of it in the setup repair, which runs on one thread. Detailed routing ended with no marker and no unrouted net after 73 minutes, at a peak of 43 GB::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 11:40:56, elapsed time = 01:13:13, memory = 38780.68 (MB), peak = 43171.32 (MB)

Timing from the stage reports, at SS with propagated clocks (extracted parasitics after detailed routing):

====================== ============ ============ ==================== ================= ===============
point                  WNS at 980   WNS at 940   failing at 940       hold WNS (SS/FF)  hold endpoints
====================== ============ ============ ==================== ================= ===============
global route           -36.1 ps     -76.1 ps     263                  +14.8 / -21.2 ps  144
after its repair       +4.8 ps      -35.2 ps     52                   +21.8 / +7.8 ps   0
detailed route         +14.7 ps     -25.3 ps     8                    +9.6 / +2.0 ps    0
====================== ============ ============ ==================== ================= ===============

Setup came out 10 ps better after extraction than on the global-route estimate. The eight endpoints that fail 940 ps are left to the ECO revision. The memory peak means that nothing else of size can run beside detailed routing on this machine.
