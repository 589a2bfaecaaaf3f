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
