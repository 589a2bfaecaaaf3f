Rebuild from an empty build folder, fifth pass
==============================================

Release 1.0's layouts could not be rebuilt from its commit. A rebuild of commit ddfc436 from an empty ``build/`` gave another detailed placement, another tree stage and a detailed route of 2 hours 49 minutes, on which the routing-repair entry was stale. This pass finds where builds part, and runs the flow from an empty ``build/`` with the fixes and the fifth clock tree (``clock_tree_fifth.rst``).

Where the builds parted
-----------------------

Two clones of the same commit were built side by side from empty folders, on this machine, at the flow's thread counts, and each stage's database was compared by its SHA-256. The synthesized netlist, the floorplan and the grid were equal. The scan-swap stage's databases differed::

   results/asap7/floro_vsu/base/1_2_yosys.v c6e9beebf0916a7b c6e9beebf0916a7b
   db/2_floorplan.odb ae13ec27d1e822fa ae13ec27d1e822fa
   db/3_pdn.odb 950750c42c4dff97 950750c42c4dff97
   db/3_scan.odb 996c7a0b57ed70ca 8aaefe3fd8b90c26

The stage collected the tie nets that the clock gates' test enables left without a load as database objects and removed them in the order of ``lsort -unique`` on those objects. An object's Tcl name holds its address, which changes from run to run, so the nets were destroyed in another order each time, and the ids that the database later hands to new objects followed that order. Every later stage inherits those ids. The stage now collects the nets' names, sorts the names and looks each net up (``flow/scan_swap.tcl``). With that change the two clones wrote equal databases at every stage that was compared:

============== ================ ================
database       clone 1          clone 2
============== ================ ================
3_scan.odb     0a0f50483037839a 0a0f50483037839a
4_1_gpl.odb    5af3c19494ef8a21 5af3c19494ef8a21
4_2_stitch.odb 5a19c1919aa41e8d 5a19c1919aa41e8d
4_3_repair.odb 828ed35392c610d8 828ed35392c610d8
4_4_dpl.odb    2640d8e0c248b094 2640d8e0c248b094
5_1_cts.odb    0337d5819ded0a46 0337d5819ded0a46
============== ================ ================

The stages after the tree stage were run once in this pass. In the previous session the hold stage, run twice from the same inputs, wrote the same database byte for byte.

The second cause was the stage stamps. A stamp hashed the stage's committed inputs and its command, but not the tools, so a ``build/`` carried to a machine with another build of Yosys or OpenROAD kept results that those tools had not made. Release 1.0's fourth pass reused a synthesized netlist of an earlier build this way. The stamps now also hash the binaries of OpenROAD, Yosys, ABC and KLayout and every file of the flow scripts' folders and the ASAP7 platform (``flow/stage.sh``).

Synthesis gave 102,653 cells, as in the rebuild of commit ddfc436, and the stages up to detailed placement gave that rebuild's figures: repair +40.1 / +0.1 ps and detailed placement +39.0 / -1.0 ps at 980 / 940 ps, with three endpoints failing 940 ps.

Tree stage and global route
---------------------------

The tree stage (fifth tree) took 26 minutes, against 51 in the rebuild of ddfc436. The global-route stage first failed at its end: after repair, the incremental global route left overflow and stopped with ``GRT-0116`` ("Global routing finished with congestion"), 63 minutes in, with no database written. Its first global route had taken 25 minutes, of which nearly all were the router's 50 extra passes against overflow, and the only change those passes made was to drop the root rule's double spacing on three clock nets::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 1/50
   ...
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_6_15__leaf_clk

A global route of the tree stage's database in a session of its own with three passes reached no overflow in 28 seconds, after dropping the rule on six nets. The stage now runs three passes in every global route, lets the incremental route end with overflow and then routes the whole block again, and fails if any overflow is left. On the rerun the incremental route left no overflow:

================= ========= =====================================
step              seconds   note
================= ========= =====================================
pin access        437       12 threads
global route      26        0 overflow, rule dropped on 6 nets
repair_design     42
setup repair      1,377     -106.2 to -26.4 ps at 940 ps
hold repair       509       723 buffers, 10 ps margin
incremental route 22        0 overflow
stage             2,702     against 92 minutes in the rebuild
================= ========= =====================================

After repair the stage reads +11.9 / -28.1 ps at 980 / 940 ps, with 55 endpoints failing 940 ps, and +4.2 ps of hold at FF.

Detailed routing
----------------

The keep-outs now stand only at the clock gates (40,869 blockages against 253,505), and the stage runs on 12 threads. The router's own memory figures (``DRT-0267``, which include the 1.6 GB that the session held before routing) place the memory in the routing passes' workers, not in pin access or track assignment:

=========================== ========== ============ ===========
phase                       elapsed    memory (MB)  markers
=========================== ========== ============ ===========
pin access                  6:58       2,206
track assignment            0:29       4,186
pass 1                      21:05      39,536       32,743
pass 2                      24:12      41,183       4,037
pass 3                      14:12      40,165       2,790
pass 4                      8:00       40,101       63
later passes                3:18       40,044       0
whole route                 1:10:52    peak 44,880  0
=========================== ========== ============ ===========

The memory rises as each pass's workers are made (32 GB within the first 4 minutes of pass 1), which the router creates in batches and holds until a batch ends. The peak of 44.9 GB on 12 threads compares with 43.9 GB on 8 threads for the fourth pass with every cell's keep-outs, and leaves about 3 GB of the machine free, not a clear margin. The stage took 83 minutes with its extraction and reports (78 on 8 threads for the fourth pass, 2 hours 49 minutes for the rebuild of ddfc436). It ended with no marker in the router's count and no unrouted net, and extracted timing of +12.9 / -27.1 ps at 980 / 940 ps (20 endpoints failing 940 ps) and +1.2 ps of hold at FF.

Not run in this pass: the routing repair's whole-block check, the finish, the ECO rounds, the views and both sign-off runs. The hold stage was started (see the README for how far it came).

Hold stage
----------

The hold stage ran with every earlier cell locked while the new buffers were legalized. The functional session added 51 hold buffers (hold at FF +1.2 to +7.0 ps before routing, no cell moved, 7 new cells given their rows' orientation) and the shift session 2 (109 and then 111 nets to route). The incremental detailed route of those nets stopped in its first pass, 13 minutes after pin access, at 43 GB::

   [ERROR DRT-1231] Pin g_lane\[0\].u_collector/entry_data\[1880\]$_DFFE_PP_/SE does not have access point

No cell had moved and no keep-out stood at a flop, so the two suspected causes of the fourth pass's stops are ruled out for this one. The stage then destroyed the named net's wires and started the route again, which had not ended when this record was written. The hold stage's time, memory and result on this flow are therefore not known.
