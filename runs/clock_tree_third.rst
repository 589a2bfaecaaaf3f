Clock tree, third pass
======================

On the final layout of the second tree the clock report read 348.1 to 448.0 ps at SS, with the registers at most about 415 ps and the three latest sinks all SRAMs. Trial trees were built from the detailed-placement database of that pass with the stage's settings and measured with estimated parasitics before repair, and the clock paths of the latest sinks were traced cell by cell. The trial script and its databases were scratch files and are not kept.

The second tree's latest register path, from the trial with its own settings::

     arrival  pin                                     cell
      22.9    wire24001/A                             BUFx6f_ASAP7_75t_SL   (3.3, 6.3)
     101.0    wire23999/A                             BUFx6f_ASAP7_75t_SL   (93.7, 69.7)
     133.5    delaybuf_34_clk/A                       BUFx16f_ASAP7_75t_SL
     196.1    clkbuf_regs_0_clk/A                     BUFx16f_ASAP7_75t_SL
     331.6    clkbuf_4_8__f_clk_regs/A                BUFx16f_ASAP7_75t_SL
     373.9    clkbuf_leaf_97_clk_regs/A               BUFx12_ASAP7_75t_SL   (137.2, 8.4)
     428.5    g_bank[15].u_bank/ram_addr[7]/CLK       SDFHx1_ASAP7_75t_L
     480.8    g_lane[1].u_offset/u_offset_ram/u_ram/clk   on the same leaf

Two things stand out. The leaf that drives the latest registers also drives the lane-1 offset SRAM, whose clock pin is 25 fF; that load costs the leaf 54 ps and the SRAM another 53 ps of wire. And every gated register sits two buffer levels below its gate (gate trees of depth 2 in all 462 gates sampled), so the builder delays the ungated register tree by three delay buffers (63 ps) to match.

===================================================================== ============= ============= =========== ============ ==============
trial                                                                 registers p1  registers p99 latest reg  SRAMs        clock buffers
===================================================================== ============= ============= =========== ============ ==============
second tree's settings (gates split at 40, ICGx2)                     383.3         413.8         428.5       416.6-480.8  2,492
gates split at 16, ICGx4                                              394.3         425.7         446.0       434.0-498.3  3,928
split at 40, an own buffer for each SRAM, BUFx16f trunk               381.1         412.5         429.2       412.9-436.6  2,512
split at 16, ICGx8DC, tree on the port nets only, own SRAM buffers,   356.0         386.7         399.2       383.1-406.5  512
BUFx16f trunk
===================================================================== ============= ============= =========== ============ ==============

All figures are in ps at SS with OCV, estimated. Splitting the gates further only adds tree levels while the builder still builds a tree below each gate. Building the tree on the port nets alone (``clock_tree_synthesis -clk_nets {clk pclk}``) leaves each gate to drive its registers directly, so that a gate takes the place of a leaf buffer, and the builder balances gates and register leaves as sinks of one tree. With own SRAM buffers this took 30 ps off the latest register and 74 ps off the latest SRAM, and the spread from the first percentile to the latest sink fell to about 50 ps. Swapping the three trunk buffers from BUFx6f to BUFx16f gained nothing (the larger input slows the port's own driver), so the stage keeps the builder's trunk.

Two more trials on the third pass's own placement, against the committed settings measured the same way on its tree-stage database (registers 358.5 to 401.7 ps, SRAMs up to 409.0 ps), gave nothing:

================================================================ ============= ============= =========== ============
trial                                                            registers p1  registers p99 latest reg  latest SRAM
================================================================ ============= ============= =========== ============
trunk left to ``repair_clock_nets -max_wire_length 250`` after    456.0         485.3         503.1       510.4
the build
BUFx16f tree buffers, BUFx24 root, leaf clusters of 24           333.5         392.2         446.4       472.4
================================================================ ============= ============= =========== ============

The clock-tree stage now splits gates above 16 registers and makes every gate ICGx8DC in SLVT, builds the tree with ``-clk_nets {clk pclk}``, hangs each SRAM's clock pin on a BUFx12 of its own beside the pin, driven from the parent of the nearest register leaf, and repairs the electrical rules after the split (the clones load their gates' enable nets). The trial figures are still about 50 ps over the 350 ps limit. On the second tree the final layout read 30 to 35 ps earlier than the trial estimate, so the routed figure of this tree decides whether the limit is met.
