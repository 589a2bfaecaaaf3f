set test_period 10000

# clocks
# Both clocks shift at the tester's 100 MHz.
create_clock -name clk -period $test_period [get_ports clk]
create_clock -name pclk -period $test_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk pclk}]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram macros have only a typical view, so they take 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]

# test controls
# Shift mode holds the test mode high, which bypasses the reset synchronizers so
# that the reset pins drive the resets directly.
set_case_analysis 1 [get_ports test_mode]
# Shift mode holds the scan enable high at the scan flops, which selects their
# scan inputs. The clock gates' test enables are left to the timed port, since
# a constant there stops OpenSTA from passing the clock through the gate, and
# every gated register would be unclocked. Before the scan stage the netlist
# has no scan flops and the case matches nothing.
set scan_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
if {[llength $scan_enables] > 0} {
  set_case_analysis 1 $scan_enables
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 4 [all_inputs]

# The tester drives and strobes every pin 4.0 ns from the mean clock arrival at
# the port registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# scan enable
# The scan enable reaches the clock gates' test enables, so it is timed like
# the other pins. Gates on pclk take it across the clocks.
set_input_delay {*}$core_clock -max 4000 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]

# scan chains
# Chains 0 to 14 shift on clk and chain 15 on pclk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max 4000 [get_ports $core_scan_in]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_clock -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb_clock -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_clock -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[15]}]

# functional ports
set core_inputs [get_ports {query_valid query_data[*] result_ready axis_tvalid axis_tlast axis_tuser axis_tdest[*] axis_tdata[*]}]
set core_outputs [get_ports {query_ready result_valid result_data[*] result_lane_valid[*] axis_tready}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# resets
# With the synchronizers bypassed, rst_n and presetn reach the synchronous reset
# of every register, asynchronously to both clocks. The tester changes them no
# later than the other pins, so the rest of the test period bounds them, and no
# hold check applies to a pin that is static while the clocks pulse.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] [expr {$test_period - 4000}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clock crossings
# clk and pclk are asynchronous. In shift mode no chain crosses between them, and
# the functional crossings are synchronizers or held data, so no hold check
# applies and one test period bounds them.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $test_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $test_period
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
