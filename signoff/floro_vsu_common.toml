[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

# shift mode runs both clocks at 10 ns, and every port gets the tester's 4.0 ns
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan ports carry no function in func mode, so they get 490 ps each way
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.49]
output_ns = [0.0, 0.49]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and sixteen chains stitched after global placement; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset pin is synchronized on assertion and release by two flops in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, so the tester drives every register's reset directly"

# structure
[[allow]]
what = "constant_output"
names = ["apb_prdata[4]", "apb_prdata[5]", "apb_prdata[6]", "apb_prdata[7]", "apb_prdata[8]", "apb_prdata[9]", "apb_prdata[10]", "apb_prdata[11]", "apb_prdata[12]", "apb_prdata[13]", "apb_prdata[14]", "apb_prdata[15]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[27]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "read data bits that no register defines (ID 0x5653_0001, CTRL and STATUS in bits 3 to 0) always read as zero"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "write data bits that no register field takes"

[[allow]]
what = "unread_input"
names = ["query_data[20]", "query_data[21]", "query_data[22]", "query_data[23]", "query_data[24]", "query_data[25]", "query_data[26]", "query_data[27]", "query_data[28]", "query_data[29]", "query_data[52]", "query_data[53]", "query_data[54]", "query_data[55]", "query_data[56]", "query_data[57]", "query_data[58]", "query_data[59]", "query_data[60]", "query_data[61]", "query_data[62]"]
reason = "reserved query bits, and slot 1's tile_end bit, which the interface defines as ignored"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.ack", "u_cdc.req"]
reason = "four-phase request and acknowledge of the configuration handshake, each through two flops"

[[crossing]]
scheme = "reset"
from = ["u_reset_apb.stage_out", "u_reset_core.stage_out"]
reason = "each domain's synchronized reset reaches the other domain only through a two-flop synchronizer, as a reset flag"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.ack_data"]
to = ["u_cdc.status_data"]
reason = "the status data has no reset and changes only in the cycle after a capture, while the acknowledge is low, so it is stable whenever the synchronized acknowledge can be high, core reset included, and it is captured on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.req_data"]
to = ["u_cdc.clear_captured", "u_cdc.dilation"]
reason = "the configuration is held while the request is high and captured on the synchronized request"
