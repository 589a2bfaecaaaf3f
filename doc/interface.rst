Floro-VSU interface
===================

``floro_vsu`` has four interfaces. The cluster sequencer sends query beats on the query port, the vector unit takes result beats from the result port, the DMA loads the tables over an AXI4-Stream port, and configuration and status go over APB. The first three run on clk and APB runs on pclk, which is asynchronous to clk. Numbers used here without derivation, such as periods, budgets and the reset length, are given in *Floro-VSU specification*.

Ports
-----

===================== ===== ===== ======= ==================== ==============================================
port                  dir   width clock   edge                 description
===================== ===== ===== ======= ==================== ==============================================
clk                   in    1             west, southwest      core clock
rst_n                 in    1     async   west, southwest      core reset, active low
query_valid           in    1     clk     east                 query beat offered
query_ready           out   1     clk     east                 query beat taken
query_data            in    64    clk     east                 slot 0 in [31:0], slot 1 in [63:32]
result_valid          out   1     clk     east                 result beat offered
result_ready          in    1     clk     east                 result beat taken
result_data           out   128   clk     east                 lane 0 in [63:0], lane 1 in [127:64]
result_lane_valid     out   2     clk     east                 slot enables of the query beat
axis_tvalid           in    1     clk     north                load beat offered
axis_tready           out   1     clk     north                load beat taken
axis_tdata            in    128   clk     north                load data
axis_tlast            in    1     clk     north                last beat of a packet
axis_tdest            in    2     clk     north                table of the packet
axis_tuser            in    1     clk     north                on the tlast beat, last packet of a load set
pclk                  in    1             north                APB clock
presetn               in    1     async   north                APB reset, active low
apb_psel              in    1     pclk    north                APB select
apb_penable           in    1     pclk    north                APB enable
apb_pwrite            in    1     pclk    north                APB write
apb_paddr             in    12    pclk    north                byte address
apb_pwdata            in    32    pclk    north                write data
apb_prdata            out   32    pclk    north                read data, 0 when not reading
apb_pready            out   1     pclk    north                transfer complete
apb_pslverr           out   1     pclk    north                transfer error
test_mode             in    1             west                 1 in scan modes, bypasses the reset synchronizers
scan_en               in    1             west                 scan shift enable, clock gate test enable
scan_in               in    16    clk     west                 chain inputs, chain 15 on pclk
scan_out              out   16    clk     west                 chain outputs, chain 15 on pclk
===================== ===== ===== ======= ==================== ==============================================

Every handshake follows the usual valid and ready rule. A transfer completes at a rising edge where both are high, and an offered beat keeps its data until it is taken. result_valid, once high, stays high with result_data and result_lane_valid unchanged until result_ready takes the beat.

Port budget reference
~~~~~~~~~~~~~~~~~~~~~

The input and output delays of the timing budgets count from the mean clock arrival at the block's port registers, not from the clk or pclk pin. Integration must clock the neighbouring registers (the sequencer's, the vector unit's, the DMA's and the APB bridge's) at that latency, so that the block's insertion delay is not counted against the budget on either side. The latency is reported with each hand-off.

Query port
----------

A query slot is 32 bits:

====== =========== ===============================================================
bits   field       use
====== =========== ===============================================================
3:0    x           voxel x in the tile
7:4    y           voxel y
11:8   z           voxel z
19:12  point       sample point, index of the offset and weight tables
29:20  reserved    ignored
30     tile_end    read in slot 0 only (query_data[30]), query_data[62] is reserved
31     enable      slot enable
====== =========== ===============================================================

Slot 0 always goes to lane 0 and slot 1 to lane 1. Every accepted beat with at least one enabled slot returns exactly one result beat, and results return in query order. A beat with no enabled slot is accepted and returns nothing. Each accepted beat is computed with the dilation in force when it is accepted.

query_ready is high when all of these hold:

- the core is in QUERY mode and holds a configuration,
- each lane has a free sample FIFO credit and an output credit is free,
- no beat with tile_end has been accepted since the last load set ended,
- the clk-domain reset is released.

A beat with tile_end is the last one accepted before the core returns to LOAD mode. Its tile_end is read even when neither slot is enabled.

Result port
-----------

================================== =========================
bits of result_data                value
================================== =========================
16 ch + 15 : 16 ch                 lane 0, channel ch
64 + 16 ch + 15 : 64 + 16 ch       lane 1, channel ch
================================== =========================

Each channel is a signed 16-bit result, the INT8 sample times the INT8 weight. result_lane_valid[l] is the enable of slot l of the query beat. The 64 bits of a disabled lane are zero.

Load stream
-----------

A packet is a run of beats ending with tlast. Its table is taken from axis_tdest of the first beat. Each packet writes one table, and in the offset and weight tables both lanes' copies are written. axis_tuser is read on the tlast beat only.

===== ============ ===== ================================================================================
tdest table        beats contents of beat i
===== ============ ===== ================================================================================
0     voxel tile   1024  voxels (x, y, z) with z = i[9:6], y = i[5:2], x = 4 i[1:0] + j, voxel j in [32j+31:32j]
1     offset table 128   offset word 2i in [63:0], word 2i + 1 in [127:64]
2     weight table 64    weight word 4i + j in [32j+31:32j]
3     none         any   every beat taken and dropped, error
===== ============ ===== ================================================================================

============ ===================================================================
word         format
============ ===================================================================
voxel        channel c in byte c, signed INT8
offset       ox in [15:0], oy in [31:16], oz in [47:32], signed with 8 fraction bits, [63:48] unused
weight       weight of channel c in byte c, signed INT8
============ ===================================================================

A voxel beat is written in one cycle, an offset beat in two and a weight beat in four, and axis_tready paces the beats accordingly. A packet whose tlast beat carries axis_tuser = 1 ends the load set, and the core enters QUERY mode after that packet's last write.

A packet shorter than its table keeps the words it wrote and sets the load error. In a longer packet the beats past the table's end are taken and dropped until tlast, and the load error is set. A packet with tdest 3 is taken and dropped and sets the load error. Dropped beats are taken one a cycle. A packet with an error still ends the load set when its tuser is 1. The load error is sticky and is cleared by a CTRL write with bit 8 set.

Registers
---------

The registers are in the pclk domain, at byte addresses.

======= ====== ====== =========== ==================================================================
address name   access reset       fields
======= ====== ====== =========== ==================================================================
0x000   ID     RO     0x5653_0001 [31:0] block identifier
0x004   CTRL   RW     0x0000_0001 [3:0] dilation; [8] error clear, write 1, reads 0; others read 0
0x008   STATUS RO     0x0000_0000 [0] load error; [1] query mode; [2] core configured; [3] core in reset
======= ====== ====== =========== ==================================================================

STATUS bits 0 to 2 are the core status of the last acknowledged handshake and are 0 while either domain is in reset. They show the core status as it was at most 9 pclk cycles before the read completes, except that they read 0 in a read that completes by the sixth pclk edge after presetn rises. Bit 3 follows the core reset through a synchronizer, and bits 0 to 2 read 0 in every read in which bit 3 reads 1.

Reads, and writes other than CTRL writes, complete in the first access cycle (pready high when psel and penable are high). A CTRL write holds apb_pready low until the core has acknowledged a request that carries the written value, so a completed write is in force in the core. A CTRL write completes at the latest in its eleventh access cycle, not counting access cycles that end before the third pclk edge after presetn rises. Once a CTRL write with bit 8 has completed, STATUS[0] reads 0 until a later load error, and a load error raised while the write is pending may count as later. While STATUS[3] is 1 a CTRL write completes at once, and the resend after reset delivers its dilation. Its error clear is dropped, since the core reset has cleared the load error. Note that a load error raised after the core reset ends, while STATUS[3] still reads 1, is not cleared by such a write. An access to any other address, or a write to ID or STATUS, completes at once with apb_pslverr = 1 and has no effect. apb_prdata is 0 except in the access phase of a read (apb_psel and apb_penable high, apb_pwrite low).

Concurrent requests
-------------------

Two lanes' corners on one bank
    The bank grants the older beat first. Between corners of the two samples of one beat, lane 0 wins a tie at the third clk edge after rst_n rises (the first in test mode), and the lanes alternate at every edge after it. Only latency changes, and the results are the same in either order.

Two entries of one lane on one bank
    The older entry is granted first. Results keep query order.

A load against queries
    Loads and queries never overlap. In QUERY mode axis_tready is low and load beats wait, without limit. A beat with tile_end switches the core to LOAD mode, and query_ready stays low from the cycle after its acceptance. axis_tready rises at the first clk edge after the tile's last result is accepted or at the second after its tile_end beat is accepted, whichever is later. In LOAD mode query_ready is low and query beats wait. query_ready rises at the second clk edge after the acceptance of the tlast beat that ends the load set if that beat is a voxel beat or is dropped, at the third if it is an offset beat and at the fifth if it is a weight beat, provided the core holds a configuration. A load and a query offered in the same cycle are never both taken.

APB writes during traffic
    Each query beat uses the dilation in force in the core at its acceptance. A beat accepted after a CTRL write has completed uses the new value. For a beat accepted while the write is pending, the order is free, and it uses either the old or the new value. Two CTRL writes are delivered in order, because the second cannot start before the first completes. A load error raised while a CTRL write with bit 8 is pending is either cleared by that write or kept, and the order is free.

Result backpressure
    While result_ready is low the result beat is held. The output buffers take every result already in flight, and once every output credit is in use query_ready goes low. No query, result or credit is lost, and the flow resumes when result_ready rises.

Reset of the core domain (rst_n)
    The synchronized reset asserts at the second clk edge after the pin falls. A transfer at either of those two edges may complete on any clk port and is then discarded by the reset. An accepted query gets no result, and an accepted load beat may or may not be written. From the synchronized assertion until it is released, two clk edges after the pin rises, query_ready, axis_tready and result_valid are low. The core then starts in LOAD mode, not configured, with undefined table contents, and a load set is needed before queries. The rest of a packet cut by the reset is taken as a new packet, starting again at beat 0. It ends the load set if its tuser is 1, and when the cut packet had its table's length it is short and sets the load error. The load set must be sent again from its first packet, after a beat with tile_end if the rest ended the load set. The APB port keeps working. STATUS[3] reads 1, and a CTRL write completes at once and its dilation is delivered by the resend. The resend's configuration arrives in the core between the third and the fifth pclk edge after rst_n rises, and query_ready rises at the edge given above for the end of the load set or at the first clk edge after that arrival, whichever is later.

Reset of the APB domain (presetn)
    The synchronized reset asserts at the second pclk edge after the pin falls. An APB transfer completing at either of those edges is then discarded, and a write to CTRL is lost. From the synchronized assertion until two pclk edges after the pin rises, apb_pready is low. The registers return to their reset values and the default configuration (dilation 1) is sent to the core. From the time the core sees the APB reset until that configuration arrives, between the third and the fourth pclk edge after presetn rises, query_ready is low. Queries already accepted complete with their own dilation, results continue to flow, and loads are not affected.

Both resets together
    Each domain behaves as above, and the configuration is sent once both are released.

First cycle after a reset
    A transfer can complete at the earliest at the third edge of the port's clock after the pin rises. axis_tready rises at the third clk edge after rst_n rises. An APB access whose setup phase starts in the first pclk cycle after presetn rises completes normally once apb_pready rises.
