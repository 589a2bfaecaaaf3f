Floro-VSU design review
=======================

The plan was reviewed before design work, independently of its writing and from the requirements and the plan alone. Each finding below was shown with a concrete failing case, and the plan was fixed as stated. Findings DR-1 to DR-9 come from the review of the plan, SR-1 to SR-4 from the second review of the changes that followed, and CR-1 to CR-9 from the review of the fifth clock tree, which was given the requirements and the specification's clocking sections alone, before the tree was routed. Bench runs are named by their plusargs (test=NAME), and flow runs by stage.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A corner read of bank 5, word 0 and a tile beat for x = 4 to 7, y = 1, z = 0 meet on the single-port bank at one edge. One is lost, so the lane waits for data that never comes or the tile is silently wrong. The offset and weight SRAMs have the same clash.
     - high
     - Loads and queries exclude each other in hardware through the LOAD and QUERY mode. The load waits until every credit has returned.
     - test=loads
   * - DR-2
     - Dilation 2 is written and delivered, then rst_n alone is pulsed. The core returns to dilation 1 while APB still reads 2, and every later sample is scaled wrongly. presetn alone gives the mirror case, and both together from an all-ones start can deliver a stale request.
     - high
     - The APB register file is the master copy. Each domain sees the other's reset through a synchronized flag, both ends of the handshake are cleared, the whole configuration is sent again after release, and query_ready stays low until the core holds it.
     - test=resets
   * - DR-3
     - rst_n falls just after an edge while query_ready, a register, stays high to the next edge. The sequencer counts a beat that the reset drops. An APB write completing at presetn's release is discarded by the register file still in reset.
     - medium
     - query_ready, axis_tready, result_valid and apb_pready are gated at the port by the synchronized reset.
     - test=resets, with an access in the first cycle after each release
   * - DR-4
     - CTRL write A starts the handshake, which is busy for several pclk cycles. Write B completes meanwhile and is never delivered, so the core keeps A's dilation while APB reads B's.
     - medium
     - A CTRL write holds apb_pready low until the core acknowledges its value. While the core is in reset it completes at once and the resend delivers it.
     - test=apb
   * - DR-5
     - With 16 output credits and three stages added, the credit loop outgrows the pool and the peak falls to 1.88 samples a cycle. One stage added in the offset path drops 4 FIFO credits to 1.6.
     - medium
     - Each pool is two larger than its loop (6 FIFO and 20 output credits per lane). An added stage adds a credit, and a stage between grant and collector write adds a collector entry.
     - test=latency, and the cycle model's peak figures
   * - DR-6
     - Head mux, 9-bit difference, product tree, 17-bit add and clock to Q make about 1,048 ps with derate and setup, against 950 ps at 980 ps. A y or z lerp in one cycle is about 986 ps.
     - high
     - The head read and x differences get a stage, and the y and z lerps are split into products and sum. Conflict-free latency becomes 17 cycles.
     - placed timing at SS at 980 and 940 ps, trial netlist
   * - DR-7
     - A clock trunk of the block's own with the tree built below it leaves the gated branches unbalanced (84 ps of skew with 72 gates, over 80 ps), and the 141 um trunk pushes insertion over 350 ps.
     - high
     - The stock builder builds the tree from the pin with SLVT buffers, clock wire estimated on M5 and a double-width rule on the root nets.
     - clock tree insertion and skew, trial tree and final layout at every corner
   * - DR-8
     - 63 mW is about 1.8 W/mm2 over the core and more where the logic is dense. Scaled from 2.7% at 1.6 W/mm2 with one source point a bump on a 50 um pitch, the static drop reaches 3.0 to 3.4%, at or over 3%.
     - medium
     - Each bump is fed as source points on the M9 straps under its 16 um pad, about 1.6%, with M8 and M9 straps of about 1.6 um.
     - static IR drop at SS, final layout
   * - DR-9
     - Closing 40 ps by ECO at SS needs a quarter to a third of each critical cone swapped, about 5,600 cells across the 56 lerps, against about 1,500 changed and 500 moved.
     - medium
     - The base flow repairs setup against 940 ps while the base signs off at 980 ps, and base SLVT stays at or under 20%.
     - endpoints failing at 940 ps at every base stage, and each ECO round's record
   * - SR-1
     - Queries can run against a tile whose load is still under way or against the previous tile's tables, with no error at any port.
     - high
     - The core starts in LOAD mode. axis_tuser marks the last packet of a load set, which switches to QUERY, and a query beat with tile_end switches back to LOAD.
     - test=loads
   * - SR-2
     - A port gate that falls with the reset pin changes query_ready or apb_pready between clock edges, so a neighbour sees a handshake change within a cycle.
     - medium
     - Each reset is synchronized on assertion and release, so ports change only at clock edges. Transfers at the first two edges after the pin falls may complete and are discarded by the reset.
     - test=resets, and a bench check in every run that the ready, valid and pready outputs change only at their clock's rising edge
   * - SR-3
     - Budgets counted from the clock pin lose the insertion delay (about 300 ps) on outputs, so the result output's 575 ps shrinks to about 275 ps, and integration cannot tell which reference holds.
     - medium
     - Budgets count from the mean clock arrival at the port registers, and integration clocks the neighbouring registers at that latency.
     - routed timing at SS and FF with the port budgets, final layout
   * - SR-4
     - The order of voxels and table words within a 128-bit load beat is not stated, so the DMA and the block can disagree and load a scrambled tile.
     - medium
     - The packet formats are fixed in the interface document, section Load stream.
     - test=loads, and the reference model's packing round trip
   * - CR-1
     - The latest sink is estimated at 354 ps, 4 ps over the 350 ps limit, and the 20 ps margin rests on the 23.9 ps estimate-to-routed offset of the fourth tree, not of this one.
     - high
     - The estimate is kept as the decision to route, and the limit is judged only on the routed layout of this tree. The estimate's arrivals already include the 5% late derate, so no further derate applies. The clock insertion row stays open until the routed clock report passes.
     - ``make clock-report`` on both final layouts at SS, TT and FF
   * - CR-2
     - The stage table gave clusters of up to four gates in the text and nine in the table, ten cells where nine stand before the register, and stage delays that look long against the library's cell delays.
     - low
     - The text names leaf nets of up to nine gates and nine cells. Each row of the table is an arrival that includes the wire the cell drives, which the text now says.
     - path trace of the latest sink in the tree stage's record
   * - CR-3
     - An ICGx8DC needs 19 to 38 ps more enable setup than an ICGx4, and every gate is clocked ahead of its registers, so a gate's enable gets 70 to 90 ps less than a register endpoint. axis_tvalid into the load-beat register's gates keeps 283 ps at 940 ps.
     - medium
     - None. The tree stage showed the cost: before repair 240 of 431 endpoints failing 940 ps were gate enables (73 of 228 with the fourth tree's settings), and setup repair took the stage to -9.6 ps at 940 ps with four endpoints left. On the final layouts of the seventh pass the worst gate enable keeps 38.2 ps at 980 ps and 21.6 ps at 940 ps in the flow's extracted timing at SS, against 24.2 and 6.1 ps at the worst endpoint. ICGx4DC stays the fix if gate enables bind.
     - tree-stage and detailed-route reports at 940 ps, sign-off slack (gating checks) in both revisions
   * - CR-4
     - The port budget table subtracts only the external delay and the setup uncertainty, while the 5% derate on the clock path of a port register also takes 16.5 to 17.7 ps, so the AXI4-Stream input keeps about 418 ps at 980 ps, not 435.
     - medium
     - The table is the budget before the clock path's derate, as the text now says. Sign-off times the port paths with the derates and the mean arrival itself.
     - sign-off timing of the port paths in both modes at SS and FF
   * - CR-5
     - Gated and ungated registers sit in two trees, so one port's registers can spread beyond 30 ps of their mean arrival: 128 gated result_data registers at 354 ps and an ungated result_valid at 320 ps put result_valid 33.7 ps from the mean.
     - medium
     - None. Sign-off's clock check holds the registers of port paths to the window at every corner, on the routed layout. On both final layouts of the seventh pass the farthest of the 390 clk port registers is 17.1 ps from their mean at SS, against 49 ps at 980 ps and 47 ps at 940 ps. If it fails, the port's registers go onto one tree.
     - sign-off clocks check on both final layouts
   * - CR-6
     - Scan chains are stitched by placement across both trees, so a hop from an early ungated register to a late gated one fails hold at FF by about 21 ps, and shift hold is repaired only after routing.
     - medium
     - No change to the stitching. The SI hold checks of the scan flops do not depend on the scan enable, so the functional hold repair of the tree stage and the global-route stage already sees every such hop (743 of the 1,461 hold endpoints failing before repair in the tree-stage trial were SI pins). In shift mode the constraints hold the scan enable at 1 on the flops' SE pins only, because a test enable held at 1 stops OpenSTA's clock at the gate and would leave every gated register unclocked. The hold stage's shift session therefore times the hops into and out of gated flops, and it fails on an unclocked register or an unconstrained endpoint.
     - tree-stage hold repair report, the hold stage's shift session, ``make constraints-check``, ``make scan-sim`` on the final netlist
   * - CR-7
     - The mode table sets scan_en to 1 in shift mode while the hold paragraph called it free, so it was unclear whether the scan enable tree is timed in any mode.
     - low
     - The paragraph is corrected: shift mode holds scan_en at 1 at the scan flops. The enable is static within each mode and changes only between shift and capture, which the tester spaces by a test period, so its tree is held to slew and capacitance. In shift mode its paths to the clock gates' test enables are also timed from the port, like the other pins.
     - sign-off electrical check on the scan enable tree
   * - CR-8
     - The skew figure left out the SRAM clock pins, which arrive at about 303 ps, so the estimated skew is 50 ps, not 41.
     - low
     - The table gives 50 ps with the SRAMs. The clock report measures every clock sink, macros included.
     - ``make clock-report``
   * - CR-9
     - The scan enable load count was understated, and double width was said to fail on M4 and M5 for its vias while the width table there allows 24 nm and then 120 nm, and the M6/M7 rule as written also covers the gate tree's leaf nets.
     - low
     - Load count, width-table reason and the nets on M6 and M7 are corrected in the text.
     - read-through of the clocking sections
