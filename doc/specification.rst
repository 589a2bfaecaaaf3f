Floro-VSU specification
=======================

Floro-VSU (top module ``floro_vsu``) is the volume sampler of one core cluster of the 3D-occupancy NPU. Each cycle it accepts a query beat of up to two samples, one per lane. For each sample it reads three offsets of the sample point, scales them by the layer's dilation, reads the eight corners of the displaced position from sixteen voxel banks, interpolates four INT8 channels trilinearly and weights each channel. The two lanes' results leave as one 128-bit beat, in query order. Peak throughput is two samples a cycle, and conflict-free latency is 17 cycles against a bound of 18.

The block is one flat level in ASAP7 with 20 SRAM macros and about 103,000 standard cells. The base revision signs off with a 980 ps core clock. The ECO revision reaches 940 ps by timing ECO on the routed base database with the RTL unchanged.

Ports, registers, packet formats and the outcome of every concurrent request are specified in *Floro-VSU interface*. The reference model (``model/vsu_model.py``) is bit-exact to this document, and ``python3 model/vsu_model.py --check`` runs its self-checks. The throughput figures below come from the cycle model (``model/vsu_cycle.py``).

Parameters
----------

========== ===== =============================================
name       value meaning
========== ===== =============================================
CHANNELS   4     channels per lane per cycle (only 4 is built)
LANES      2     sample lanes
ENTRIES    8     collector entries per lane
FIFO_DEPTH 6     sample FIFO entries and FIFO credits per lane
OUT_DEPTH  20    output buffer entries per lane, output credits
TAG_BITS   5     beat tag width
DIL_BITS   4     dilation width
BANKS      16    voxel banks
CLASSES    8     parity classes
========== ===== =============================================

Function
--------

A tile of 16 x 16 x 16 voxels with four signed INT8 channels is resident in the voxel banks. Each of the 256 sample points has an offset of three signed 16-bit values with 8 fraction bits (in voxels) and a weight of four signed INT8 values, one per channel. Both tables are held once per lane. A query names a voxel (x, y, z) of the tile and a point. Its result is four signed 16-bit values, one per channel.

A beat with at least one enabled slot sends one sample into each lane, so the lanes stay in lockstep. A disabled slot becomes a null sample, which reads no bank and gives zero. A beat with no enabled slot is accepted, takes no credit and gives no result.

Number formats and arithmetic
-----------------------------

All shifts are arithmetic, so ``>>> 8`` is a floor division by 256. Adding 128 before the shift rounds half up (an exact half goes toward plus infinity). The steps for each axis and channel are:

================ ================================================== ===============================
quantity         definition                                         format
================ ================================================== ===============================
offset o         from the offset table, per axis                    signed 16 bits, 8 fraction bits
dilation d       CTRL[3:0], 0 is legal                              unsigned 4 bits
scaled offset    d o                                                signed 20 bits
position p       256 v + d o                                        signed 20 bits, 8 fraction bits
corner c         p >>> 8                                            signed 12 bits
fraction f       p & 255                                            unsigned 8 bits
voxel value V    corner (cx + dx, cy + dy, cz + dz), channel ch        signed 8 bits
x lerp X(dy, dz) 256 a + (b - a) fx                                 signed 16 bits, 8 fraction bits
y lerp Y(dz)     (256 X(0,dz) + (X(1,dz) - X(0,dz)) fy + 128) >>> 8 signed 16 bits, 8 fraction bits
z lerp Z         (256 Y(0) + (Y(1) - Y(0)) fz + 128) >>> 8          signed 16 bits, 8 fraction bits
sample S         (Z + 128) >>> 8                                    signed 8 bits
result R         S W(ch)                                            signed 16 bits
================ ================================================== ===============================

In the x lerp, a is the corner at dx = 0 and b the corner at dx = 1 for the same dy and dz. Corner k = 4 dz + 2 dy + dx lies at (cx + dx, cy + dy, cz + dz). A corner with any axis outside 0 to 15 is out of the tile. It reads as zero in all four channels and takes no bank read.

The widths follow from the ranges. The scaled offset reaches 15 x 32,768 = 491,520 in magnitude, below 2^19. The x lerp is exact and lies between -32,768 and 32,512, since it equals a (256 - fx) + b fx. Each rounded lerp is a rounded convex combination of two such values and stays in the same range. The y and z lerps need a 17 x 8 product and a 25-bit sum. The sample lies in -128 to 127 without saturation, because (32,512 + 128) >>> 8 = 127 and (-32,768 + 128) >>> 8 = -128. The result lies in -16,256 to 16,384.

Two cases worked by hand show the rounding. At the centre of a cube (all fractions 128) with channel corners 0 and 1 alternating along x, every lerp gives 128 and the sample is (128 + 128) >>> 8 = 1. With corners -1 and 0 the lerps give -128 and the sample is 0. With fx = 1, fy = 128 and only V(1,0,0) = 1 set, X(0,0) = 1 and Y(0) = (256 - 128 + 128) >>> 8 = 1.

Voxel banks
-----------

Each voxel is one 32-bit word, channel c in byte c. The tile is spread over sixteen 256 x 32 banks:

================ ==========================================
item             definition
================ ==========================================
parity class     p = 4 z[0] + 2 y[0] + x[0]
hash half        h = x[1] ^ y[1] ^ z[1]
bank             2 p + h
word address     {z[3:1], y[3:1], x[3:2]}
================ ==========================================

The eight corners of one sample differ in every parity bit combination, so they fall in eight different classes and the corner of class p comes from bank 2p or 2p + 1. In a collector entry the corner of class p has index k = p ^ {cz[0], cy[0], cx[0]}. The four voxels x0 to x0 + 3 of a load beat (x0 a multiple of 4) take both values of x[0] and of h, so they write four different banks and the tile loads at one beat a cycle. The map is one to one over the 4,096 voxels. For example, voxel (2, 1, 0) is in bank 5 at word 0.

Pipeline
--------

A query beat accepted at edge 0 moves through the following registers. Nothing after the offset read stalls, and only the collector can hold a sample.

==== ================================================================================= ==================
edge registered                                                                        unit
==== ================================================================================= ==================
0    query beat, split into slots, with its tag and the dilation in force               vsu_query_in
1    offset SRAM read, address from the query register                                  vsu_offset
2    three products d o                                                                 vsu_offset
3    position, corner, fraction and bank map, written into a collector entry or FIFO    vsu_collector
4    corner grant, bank address registered, pending bit cleared                         vsu_corner_arbiter
5    bank SRAM read                                                                     vsu_bank
6    read data with lane and entry in the bank's return register                        vsu_bank
7    data written into slot p of the collector entry                                    vsu_collector
8    complete head entry read out, corners ordered by k, x differences b - a            vsu_interp
9    x lerp                                                                             vsu_interp
10   y products, carry-save                                                             vsu_interp
11   y sum and rounding, point passed on for the weight read                            vsu_interp
12   z products, weight SRAM read                                                       vsu_interp, vsu_output
13   z sum and rounding to INT8, weight data registered                                 vsu_interp, vsu_output
14   weight multiply                                                                    vsu_output
15   output buffer write, per lane                                                      vsu_output
16   result register, result_valid high                                                 vsu_output
==== ================================================================================= ==================

Latency is counted from the edge at which the query is accepted to the first edge at which its result_valid is sampled high. Without conflicts and with result_ready high the result is accepted at edge 17. The bound is 18 cycles, which leaves one cycle for a wire stage if placement needs one.

The lerps are split because one lerp a cycle does not fit the period at SS. The head mux (100 ps), the 9-bit difference (180 ps), a 9 x 8 product tree (400 ps), a 17-bit add (225 ps) and clock to Q (70 ps) come to 975 ps, about 1,048 ps with derate and setup, against 950 ps available at 980 ps and 910 ps at 940 ps. A y or z lerp in one cycle is about 986 ps for the same reason. The head read and x differences therefore take edge 8, and each of the y and z lerps is split into products and sum.

Arbitration
-----------

Each lane has a collector of ENTRIES entries, a circular queue in beat order. An entry holds the sample's fractions, point, class addresses, the mask ``bank_pending[15:0]`` of banks still to be read and the corner data. A sample enters with its in-tile corners pending.

Every pending bit requests its bank, and each bank grants at most one request a cycle. Within a lane the entry nearest the head wins. Between the two lanes' candidates the older beat wins by a wrap-around compare of the 5-bit tags. The tags of two live entries differ by at most ENTRIES + FIFO_DEPTH - 1 = 13, because a lane holds at most that many beats from its head to the newest accepted one, so the compare is exact. When both candidates carry the same tag, a priority bit that toggles every cycle picks the lane. The edge at which lane 0 first wins after reset is given in *Floro-VSU interface*, section Concurrent requests.

Only the two candidates of a bank are compared, and they are never more than seven beats apart. Take lane 1's candidate as the older, and follow it from the cycle in which lane 1 starts to request the bank after a time without a request. The candidate has then just entered lane 1's collector, and lane 0 holds no beat more than five beyond it, because a beat is accepted only while lane 1 has a FIFO credit, and the six credits cover the beats that lane 1 has not yet taken in. In each later cycle the bank is granted to one of the lanes. If lane 1 gets it, lane 1's next candidate is at least one beat newer while lane 0 takes in at most one new beat, so lane 0's newest beat gets no further ahead. If lane 0 gets it, the granted entry is no younger than lane 1's candidate and stays in lane 0's collector until its data returns three edges later, so in the next cycle lane 0's newest beat is at most ENTRIES - 1 = 7 beats beyond lane 1's candidate. Lane 0's candidate is never newer than lane 0's newest beat, which bounds the distance at seven. The case in which lane 0's candidate is the older is the mirror image.

Both collectors take every sample-carrying beat in order, starting from entry 0 at the same core reset that clears the tag counter. The low three bits of a live entry's tag therefore equal its entry index, and the tags of lane 0's entry i and lane 1's entry j differ by i - j modulo 8. The equal-tag term of the compare can only be true for two entries with the same index. Both properties concern state inside the arbiter and cannot be seen at the ports.

The granted bit is cleared at the grant edge, so the grant loop closes in one cycle and takes no pipeline stage. Read data returns three edges later and is written into the entry's class slot. An entry is complete when no bit is pending and all granted data has been written. The head leaves at the next edge if it is complete, one entry per lane per cycle. An entry released at an edge can take a new sample at that same edge. A null sample, or one with every corner out of the tile, is complete as soon as it is written and leaves when it reaches the head. Each lane keeps its order and the output stage pairs the lanes, so results are never reordered.

A sample is written into the collector at edge 3 when the FIFO is empty and an entry is free. Otherwise it joins the sample FIFO, whose head enters the collector as soon as an entry is free.

Credits and pool sizing
-----------------------

The query port accepts a beat only when both lanes hold a FIFO credit and an output credit is free. query_ready is a register whose next value is computed from the counters with this cycle's take and returns. A sample-carrying beat takes one FIFO credit of each lane and one output credit (the lanes are paired, so one counter serves both). A FIFO credit returns when the lane's sample enters a collector entry, at edge 3 without conflicts. An output credit returns when the result beat is accepted at the port, at edge 17 without conflicts. The return is counted at the edge of the event, so the accept at the next edge can use it.

The loop of a pool is the number of cycles from the accept that takes a credit to the accept that can use it again. It is 4 for the FIFO credits and 18 for the output credits. A pool equal to its loop holds the peak of two samples a cycle, and one credit fewer lowers it. Each pool is two larger than its loop (6 and 20), which keeps the peak if registers are added on the credit return paths. Every stage added inside a loop adds one credit and one entry to its pool, and every stage added between grant and collector write adds one collector entry. The cycle model is run again at the final stage count.

Without conflicts an entry is written at edge 3 and released at edge 8, where it can be written again, so five entries per lane carry one sample per lane each cycle. ENTRIES = 8 leaves three entries to absorb conflicts.

Cycle model figures
~~~~~~~~~~~~~~~~~~~

The cycle model follows the pipeline, arbitration and credit rules above, with result_ready held high. Each figure is measured over 20,000 beats after 500 beats of fill. In the uniform workload each sample's corners lie anywhere in the tile, all in it. The random-offset workload is the specification's: coordinates uniform over the tile, offsets uniform over plus or minus 4 voxels, dilation 1 and both slots enabled in every beat. Out-of-tile corners take no bank read.

============================ ========== ========== ==========
samples per cycle            4 entries  6 entries  8 entries
============================ ========== ========== ==========
uniform corners, all in tile 1.312      1.563      1.684
random-offset workload       1.447      1.817      1.925
============================ ========== ========== ==========

With eight entries the random-offset workload gives 1.93 samples a cycle against the target of 1.3. Four entries would leave the uniform case at 1.31, at the target.

Without conflicts the model gives a latency of 17 cycles for every beat and accepts a beat in every cycle. The peak rate against the pool sizes is:

============ ============== ============ =============================
FIFO credits output credits as designed  one register on each return
============ ============== ============ =============================
6            20             2.000        2.000
5            20             2.000        2.000
4            20             2.000        1.600
3            20             1.500        1.200
6            19             2.000        2.000
6            18             2.000        1.895
6            17             1.889        1.790
============ ============== ============ =============================

Loading and mode
----------------

Loads and queries exclude each other in hardware, because every SRAM has a single port. A mode register in the core selects LOAD or QUERY. The core enters LOAD after every core reset and after a query beat with tile_end is accepted. It enters QUERY after the last write of a packet whose last beat carries axis_tuser = 1, which ends a load set.

In LOAD, query_ready is low. axis_tready rises only when the pipeline is idle (every credit returned and the query register empty) and the load beat register can take a beat. The edges at which it rises after a reset and after a tile are given in *Floro-VSU interface*, section Concurrent requests. In QUERY, axis_tready is low and load beats wait. A voxel beat writes its four banks in one cycle. An offset beat takes two write cycles and a weight beat four, and axis_tready paces the beats. Table contents survive a mode change, so a load set may contain only the tables that change. The packet formats and error rules are given in *Floro-VSU interface*, section Load stream.

Registers
---------

The APB register file (ID, CTRL and STATUS) is specified in *Floro-VSU interface*, section Registers. It lives in the pclk domain and holds the master copy of the configuration, which is the dilation and the error clear.

Clocks and resets
-----------------

clk is the core clock, 980 ps in the base revision and 940 ps in the ECO revision. pclk is the APB clock, 10 ns and asynchronous to clk. Both have 30 ps setup and 8 ps hold uncertainty.

Each reset pin (rst_n for clk, presetn for pclk) passes a two-flop synchronizer (``vsu_reset_sync``) in its own domain, on assertion and on release. No ASAP7 scan flop has an asynchronous reset, so every register resets synchronously from the synchronizer's output. query_ready, axis_tready, result_valid and apb_pready are gated at the port by the same signal, so ports change only at clock edges. In test mode the synchronizer is bypassed and the pin drives the reset directly.

After rst_n the core is in LOAD mode and not configured, its pipeline is empty and the SRAM contents are undefined, so a new load set is required. After presetn the registers return to their reset values, and the default configuration (dilation 1) is sent to the core. Queries already accepted finish with their own dilation.

Each reset pin must be held low for at least 40 ns, alone or together with the other. The length covers the longest chain that a reset starts:

============================================================= =============
step                                                          time
============================================================= =============
pin seen by its own synchronizer, two edges                   20 ns (pclk)
reset flag seen by the other domain's synchronizer, two edges 1.96 ns (clk)
far end of each handshake cleared, one edge of each domain    10.98 ns
total                                                         32.94 ns
============================================================= =============

The table is written for presetn. For rst_n the first two steps swap clocks and the total is the same. It is rounded up to four pclk periods. At 940 ps the clk terms shrink and 40 ns still holds.

Crossings
---------

Configuration and status cross in ``vsu_cdc`` by one four-phase request and acknowledge handshake with the pclk side as master. The request carries {error_clear, dilation}, held stable while req is high. The acknowledge carries the core status {configured, query mode, load error}, which changes only in the cycle after a capture, while ack is low, and keeps its value through a core reset, so it is stable whenever the pclk side can see ack high. The pclk side repeats the request continuously, so status is refreshed and the configuration is sent again after any reset. Outside a core reset, a CTRL write completes only when a request carrying its value has been acknowledged, and error_clear is sent in exactly one request.

The core sets ``configured`` when it captures a request, and the dilation is then in force. It clears ``configured`` on its own reset and while it sees the pclk domain in reset. Each side clears its end of the handshake while it sees the other domain in reset.

============================= =========== =========== ==================================================
signal                        from        to          scheme
============================= =========== =========== ==================================================
req                           pclk        clk         two-flop synchronizer (``vsu_sync``)
configuration data            pclk        clk         held stable while req is high, captured on req
ack                           clk         pclk        two-flop synchronizer
status data                   clk         pclk        stable while ack is seen high, captured on ack
core in reset, pclk in reset  each        other       two-flop synchronizer
rst_n, presetn                pin         own domain  two-flop reset synchronizer
test_mode, scan_en            pin         both        static in each mode
============================= =========== =========== ==================================================

The synchronizer flops are the only flops outside the scan chains.

Modes
-----

===== ========= ========= ========= ======= ============================================================
mode  clk       pclk      test_mode scan_en notes
===== ========= ========= ========= ======= ============================================================
func  980 ps    10 ns     0         0       940 ps in the ECO revision
shift 10 ns     10 ns     1         1       scan ports have 4.0 ns each way, scan_en is held at the SE pins
===== ========= ========= ========= ======= ============================================================

Clock gating and scan
---------------------

Clock gates are inferred at synthesis (ICGx1 cells) on register groups with a common enable, and their test enable is driven by scan_en. The RTL therefore writes plain enabled registers. Flat synthesis gives one gate to each enable, and the largest gates clock up to 321 registers across the interpolators. Ahead of the clock tree, every gate with more than eight registers is split by location into clones that share its enable and test enable, each placed at the middle of its registers, and every gate becomes an SLVT ICGx8DC cell. Each gate then drives its registers directly, without a tree of its own below it.

Scan is full. Synthesis maps flops to DFFHQN cells, since DFFHQx4 has no scan twin and is not used. After the floorplan a script swaps each DFFHQN for an SDFH cell, and after global placement it stitches sixteen chains in placement order. Chains 0 to 14 are on clk and balanced within one flop, 1,021 or 1,022 flops each. Chain 15 holds the pclk domain. SDFH has only a QN output, so every stage inverts and a pattern alternates polarity along the chain. scan_out is tied low in the RTL until stitching.

The scan enable reaches every scan flop and clock gate, 17,488 pins (15,337 flops and 2,151 gates). Its net gets a buffer tree of its own in the clock-tree stage, after the clock gates are split, so that the clones' test enables are among its loads. repair_design leaves the net alone. The tree has groups of at most 48 loads by location, each driven by a BUFx8 at its middle, and these are grouped again by 16 until the port buffer drives 16 at most. test_mode and the scan enable also get a repeater between the west-edge port buffer and their loads.

Floorplan
---------

The outline follows from the synthesized area. Standard cells take 13,547 um2 and the macros 7,725 um2:

=============== ===== =============== ==========
macro           count size (um)       area (um2)
=============== ===== =============== ==========
fakeram7_256x32 18    8.36 x 42.0     6,320
fakeram_256x64  2     16.72 x 42.0    1,405
=============== ===== =============== ==========

At 46% starting utilization the core is about 46,240 um2, which at 1.4 to 1 gives 253.4 x 182.5 um, long east to west. The utilization is low because the bank-to-lane wiring is heavy.

The macros stand in two rows, flush with the core's north and south edges. A class pair is bank 2p (mirrored, MY) beside bank 2p + 1 (R0), with their pin edges facing one 16 um channel that holds both banks' interface registers. Pairs abut back to back, so no row shorter than 16 um is left beside a macro. The north row holds classes 0 to 3 and lane 0's weight and offset SRAMs, the south row classes 4 to 7 and lane 1's. A lane's weight and offset SRAMs face each other across one more channel at the east end of the row. A row is 4 x (2 x 8.36 + 16) + 8.36 + 16 + 16.72 = 172 um long. The south row is flipped about the horizontal axis (MX and R180), so that in both rows the read-data pins face the middle band. It starts 16 um east of the west core edge, which leaves the clock root a pocket beside the clock pin. Macros have a 1 um halo.

::

     north edge: axis_* and apb_* over the east half
    +--------------------------------------------------------------+
    | B0 B1 | B2 B3 | B4 B5 | B6 B7 | W0 O0 |          east strip  |
    |------------------------------------------+                   |
    |  collectors, arbiter     interpolators     output stage      | query_*
    |  (return network)        lane 0 above, lane 1 below          | result_*
    |------------------------------------------+                   |
    |pk| B8 B9 | B10 B11 | B12 B13 | B14 B15 | W1 O1 |              |
    +--------------------------------------------------------------+
     clk and rst_n at the southwest corner (pk: clock root pocket)

This leaves an east strip of 80 um beside the north row and 64 um beside the south row for the query input, the output stage and the result register. The middle band is 182.5 - 2 x 42 = 98.5 um high and carries addresses west and data east. The sixteen banks' read data, 512 bits, funnels from ten channels into the collectors, and the congestion map decides how close each class's collector slots sit to its channel. The floorplan scripts find macros by name pattern.

=============================================== ==========================
pins                                            edge
=============================================== ==========================
clk, rst_n                                      west, at the southwest corner
query_*, result_*                               east
axis_*, pclk, presetn, apb_*                    north, over the east half
test_mode, scan_en, scan_in, scan_out           west
=============================================== ==========================

Signals route on M1 to M7. M8 and M9 carry power.

Clock tree and Vt mix
---------------------

The clock enters at the southwest corner, the corner farthest from the lanes, so insertion delay and skew come straight out of the bank-to-lane paths. The tree is built by the stock builder from the pin, on the port nets alone. The builder takes the clock gates (about 2,150 after the split) as macro sinks with an insertion delay and builds them a tree of their own, whose leaf buffers drive up to nine gates in clusters within 40 um. The registers that no gate clocks (about 950) get a second tree, whose root carries delay buffers so that its arrivals match those of the gated registers behind their gates. Both trees hang from one trunk of three repeaters from the pin to the middle of the core. Tree buffers stand at most every 70 um, so that the lower levels, whose branches are short, drive their branches without a buffer of their own.

The latest sinks are gated registers at the far end of the gate tree. Their clock passes nine cells before the register's clock pin:

============================== =========================== =====================
stage                          cell                        arrival at SS (ps)
============================== =========================== =====================
trunk, three repeaters         BUFx6f, BUFx6f, BUFx12f     102
gate tree root                 BUFx16f                     133
three tree levels              BUFx12, BUFx12, BUFx16f     252
gate cluster leaf              BUFx12, up to nine gates    282
clock gate                     ICGx8DC, up to 8 registers  319
register clock pin             SDFHx1                      354
============================== =========================== =====================

The figures are arrivals of the tree stage's estimate before repair, with the constraints' 5% late derate and the trunk and upper levels estimated on M6. Each row includes the wire that the cell drives, so the gate's row holds the leaf's long wire and the register's row the gate's output net. On the fourth tree the routed layout read 23.9 ps less than this estimate, which would put the latest sink at about 330 ps. The offset was measured on another tree, so only the routed clock report of this tree decides the limit.

The nets of the tree that drive only buffers and gates (trunk, upper levels and the gate tree's leaf nets) are routed on M6 and M7, which have about 60% of the resistance of M4 and M5, and the tree stage estimates them on M6. The register tree's leaf nets and the gates' output nets route like signal nets. The root nets get a double-spacing rule. Double width is not used, since the width tables allow no double-width wire: 32 nm and then 160 nm on M6 and M7, 24 nm and then 120 nm on M4 and M5. The SRAM clock pins are taken off the net for the build, so that the macros are not clocked early on a tree of their own. Afterwards each SRAM clock pin, which loads a net as much as fifty flops, gets a BUFx16f of its own beside the pin, driven one level above the parent of the nearest leaf of the ungated registers' tree. The SRAMs then arrive among the earliest sinks (about 300 to 320 ps in the estimate), which gives the SRAM read paths slightly more time. The address and write-data registers sit in the channel beside each macro, so their short paths into the SRAM can give the time up.

=============== ====== ============================== ======
item            limit  estimate, fifth tree           margin
=============== ====== ============================== ======
insertion delay 350 ps 354 ps, about 330 ps routed    20 ps
skew            80 ps  50 ps with the SRAMs           30 ps
=============== ====== ============================== ======

Insertion delay, skew and clock-pin slew are measured on the final layout at every corner. LVT is the base flavour. SLVT goes to the clock buffers, where it takes about 40 ps off an LVT tree of this size, and to the paths that need it. SLVT is limited to 25% of cells and planned at 20% or less in the base revision, so that the ECO has room for swaps.

Power and IR drop
-----------------

Each 256 x 32 macro is modelled at 1.2 mW and each 256 x 64 at 2.0 mW, 25.6 mW together, about 28 mW with their leakage. Logic and clock add about 35 mW. The block takes about 63 mW, 100 mA at 0.63 V or about 1.8 W/mm2 over the core.

The static drop is limited to 3% per rail, 18.9 mV at 0.63 V. The block is flat, so the whole budget is its own. The grid has M1 and M2 rails, M5 and M6 straps with macro grids over the SRAMs, and M8 and M9 straps of 1.6 um with one strap of each net every 5.4 um on both layers. The supply enters at bump sites on a 50 um pitch for each net, with 16 um pads. Each bump is given to the analysis as source points on the M9 straps under its pad, not as one point, and not by feeding every strap, which would hide the drop. Scaled from a smaller ASAP7 grid (2.7% at 1.6 W/mm2), one point a bump would read 3.0% on average and about 3.4% where the logic is dense, and points under the pad about 1.6%.

Timing budgets
--------------

The port budgets are given at SS, 0.63 V, 100 C with 5% OCV, and count from the mean clock arrival at the block's port registers. The internal part of each path is the period less the external delay and the setup uncertainty:

=========================================== ======== ========== ==========
path                                        external at 980 ps  at 940 ps
=========================================== ======== ========== ==========
query_valid, query_data to first register   330 ps   620 ps     580 ps
register to query_ready                     330 ps   620 ps     580 ps
result_ready to first register              375 ps   575 ps     535 ps
register to result_valid, result_data       375 ps   575 ps     535 ps
axis_* to first register                    515 ps   435 ps     395 ps
register to axis_tready                     515 ps   435 ps     395 ps
apb_* each way (pclk, 10 ns)                4.0 ns   5.97 ns    5.97 ns
=========================================== ======== ========== ==========

The 435 ps of the load inputs leaves no room for decoding, so the load beat register sits at the north edge and decoding waits a cycle. The SRAMs have only a typical view, which is derated by 10%, giving 240 ps clock to data and 55 ps setup. Every SRAM output is registered in the cycle after the read.

The RTL is pipelined for 940 ps, and the base flow repairs setup against 940 ps while the base revision signs off at 980 ps. The 40 ps margin exists because the ECO cannot close such a gap within its change caps. At SS an SLVT swap gains 15 to 20% a cell, so 40 ps on a 900 ps stage needs a quarter to a third of each critical cone, about 5,600 cells across the 56 lerps against about 1,500 changed and 500 moved. The ECO then covers only the difference between the flow's timing and sign-off's. Every base stage reports the endpoints that fail at 940 ps.

Hold is repaired with a 10 ps margin in the tree stage and after global routing, at FF, in the functional mode. The scan flops' SI hold checks do not depend on the scan enable, so the scan paths from each flop's output to the next flop's SI are repaired there too. After detailed routing a stage of its own repairs hold again on the extracted parasitics, first in the functional mode and then in shift mode, where the scan paths are timed at the shift clock. The shift constraints hold the scan enable at 1 on the scan flops' SE pins and time its paths to the clock gates' test enables from the port, because OpenSTA passes no clock edge through a gate whose test enable is held at 1. Every register is then clocked in shift mode, and each session of the stage fails if check_setup finds an unclocked register or an unconstrained endpoint. Its margin is 7 ps, the largest drop of FF hold slack seen from global routing to extraction in the runs (6.7 ps), because the nets it changes are estimated from their global routes. Its hold buffers may not take setup slack below 40 ps at 980 ps, which keeps them off the paths that the ECO revision needs. The block is then routed again from its global routes, the new nets of both modes with the rest, and extracted again, and hold is checked once more in both modes on the routed layout.

Size
----

The plan estimated 52,500 cells and 14,250 flops. The first synthesis (ORFS with the project's synthesis script, LVT and SLVT at SS, clock gates inferred, hierarchy kept for the count) gives about twice the cell count:

============================= ============= =================
unit                          planned cells synthesized cells
============================= ============= =================
interpolators (2)             21,000        43,434
collectors with sample FIFOs  10,000        30,984
output stage                  7,500         13,425
corner arbiter                2,500         5,766
offset units (2)              4,500         3,638
bank interfaces (16)          4,000         3,248
load, query input, crossings  3,000         2,425
total                         52,500        102,981
============================= ============= =================

Synthesis maps 15,349 flops (14,250 planned) and 269 clock gates, so the flop count is close to the plan. The extra cells are arithmetic and multiplexing: the interpolators hold 28 multipliers a lane, each collector entry slot takes data from one of two banks, and the output buffers are read through 20-to-1 multiplexers. Standard cells take 13,547 um2 after synthesis.

CHANNELS stays at 4. At 2 the interpolators would roughly halve, which would bring the total to about 81,000 cells and no nearer the plan than the collectors allow, while the throughput would halve to about 0.96 samples a cycle, below the specification's 1.3. The count stays within the planned size of the sign-off configuration (100,000 cells, with synthesis allowed 1.5 times that).

ECO revision
------------

The ECO revision keeps the base database's outline, pins, macros, power grid, clock tree and scan chains. Each round is a script on the routed database that may resize cells, swap Vt, add buffers and make legal moves. The first round swaps LVT cells for their SLVT twins on the paths that miss 940 ps with a 5 ps margin. The twins share one layout apart from the implant, so the round moves no cell and leaves every wire and its parasitics as they are. A swapped cell on a path that then misses hold returns to LVT. Across all rounds at most 3% of instances are changed and 1% moved. Each round reports WNS, TNS, hold and instances changed, and its netlist is proved equivalent to the frozen RTL.
