Clock tree, second pass
=======================

The first tree missed insertion delay by up to 125 ps. Its clock paths, read with ``report_checks -format full_clock_expanded`` at SS on the first tree's database, showed where the time went::

     1   15.65   34.15   29.69   51.95 ^ wire25888/Y (BUFx6f_ASAP7_75t_SL)
     1   12.84   28.75   35.11   87.06 ^ wire25887/Y (BUFx6f_ASAP7_75t_SL)
     2   14.58   31.79   32.89  119.95 ^ wire25886/Y (BUFx6f_ASAP7_75t_SL)
     1    3.66   11.03   24.07  144.02 ^ delaybuf_64_clk/Y (BUFx16f_ASAP7_75t_SL)
   ...
     1    2.72    8.84   17.40  250.33 ^ clkbuf_regs_0_clk/Y (BUFx16f_ASAP7_75t_SL)

About 120 ps is the buffered wire from the southwest pin to the root in the middle of the core. Behind it the builder puts the clock gates and the ungated registers on two trees, and it delays the register tree (six delay buffers, 107 ps) to match the gated branches. The gated branches are the long ones: a top tree to the gate, the gate, and then a tree of the gate's own, four levels deep below the gates that clock a few hundred interpolator registers (the largest has 321). Taking the delay buffers out left the latest sink at 487 ps, at a gated interpolator register, so they were not the cause.

Trial trees were built from the detailed-placement database with the stage's settings and measured with estimated parasitics, before repair:

===================================================== ============== =========== ==============
trial                                                 earliest (ps)  latest (ps) delay buffers
===================================================== ============== =========== ==============
first tree's settings                                 354            495         70
``-delay_buffer_derate 0`` or ``-balance_levels``     354            495         70
gates over 40 registers split by location             338            464         68
split, and gates made SLVT ICGx2                      332            448         41
split, SLVT ICGx2, clusters of 30 within 100 um       385            465         43
split, SLVT ICGx4, clusters of 30 within 100 um       385            465         39
===================================================== ============== =========== ==============

The earliest figures of the first three rows include the SRAM pins. The last two rows count registers alone. The derate and level options changed nothing (the builder reports ``-balance_levels`` as obsolete). Splitting the gates and making them SLVT at twice the drive took 47 ps off the latest sink, and larger leaf clusters took nothing more. The clock-tree stage now splits every gate with more than 40 registers (85 gates into 278) and gives every gate the SLVT ICGx2 cell.

The stage on the rebuilt placement gave, at SS with estimated parasitics after repair, clk sinks from 384 ps (1st percentile) to 415 ps (99th percentile), with the latest register sink at about 448 ps and the lane-1 offset SRAM at 481 ps. That SRAM's clock pin was hung on a leaf 41.8 um away, and it sets both the insertion delay and the skew. Insertion delay is still missed, by about 130 ps at the SRAM and about 100 ps at the latest register, and skew is judged by the clock report on the final layout. The tree is kept so that routing and sign-off can be reached. What is left is the trunk from the corner, the stacked top and gate trees, and the placement of the SRAM's clock pin.

The timing of the stage (``build/flow/reports/cts.rpt``), at SS with propagated clocks:

=============== ============ ============ ==================== ===============
point           WNS at 980   WNS at 940   hold WNS (SS / FF)   hold endpoints
=============== ============ ============ ==================== ===============
after the tree  -7.3 ps      -47.3 ps     -54.8 / -83.0 ps     2,495
after repair    +28.6 ps     -11.4 ps     +19.1 / -13.6 ps     84
=============== ============ ============ ==================== ===============

Hold repair with its 10 ps margin found 9,123 endpoints and inserted 13,971 hold buffers, which the next pass should lower by repairing with a smaller margin. SLVT is 14.3% of cells after the stage, which ran for 31 minutes on 6 threads.
