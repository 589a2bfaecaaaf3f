source [file join [file dirname [info script]] common.tcl]

set start [clock seconds]
set slow_scene [lindex [lsearch -all -inline -nocase -regexp [get_scenes *] {ss|slow|wc}] 0]
set fast_scene [lindex [lsearch -all -inline -nocase -regexp [get_scenes *] {ff|fast|bc}] 0]
set report_file $::env(REPORT_DIR)/global_route.rpt

# step times for the report
set step_times {}
proc timed {label body} {
  set step_start [clock milliseconds]
  uplevel 1 $body
  lappend ::step_times [format "  %s %.0f" $label [expr {([clock milliseconds] - $step_start) / 1000.0}]]
}

proc report_timing_at {period channel} {
  set ::env(VSU_CLK_PERIOD_PS) $period
  read_constraints
  puts $channel "period_ps $period"
  puts $channel "  wns_ps [format %.1f [sta::worst_slack -max -scene $::slow_scene]]"
  puts $channel "  tns_ps [format %.1f [sta::total_negative_slack -max -scene $::slow_scene]]"
  puts $channel "  failing_endpoints [sta::endpoint_violation_count max]"
  puts $channel "  hold_wns_slow_ps [format %.1f [sta::worst_slack -min -scene $::slow_scene]]"
  puts $channel "  hold_wns_fast_ps [format %.1f [sta::worst_slack -min -scene $::fast_scene]]"
  puts $channel "  hold_failing_endpoints [sta::endpoint_violation_count min]"
}

# overflow from the router's final congestion table
proc overflow {log} {
  set total ""
  foreach line [split $log \n] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> value]} {
      set total $value
    }
  }
  if {$total eq ""} {
    utl::error FLW 951 "no overflow total in the global router's output"
  }
  return $total
}

# layers
# Signals use M2 to M7, with M1 left to the cell pins. Clock nets that drive
# only buffers and gates use M6 and M7, the layers of lowest resistance below
# the grid, where the tree stage estimated them. Leaf nets route like signals.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25

set ::clock_tree_built 1
set ::env(VSU_CLK_PERIOD_PS) 940
read_constraints

# test control nets
# Case analysis holds test_mode and the scan enable constant, and repair_design
# passes over such nets, so the port buffers on the west edge drive them across
# the core alone. Each net gets a repeater halfway to the middle of its loads,
# and both port buffers get the repeater's drive.
set block [ord::get_db_block]
set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach name {test_mode scan_en} {
  set net [$block findNet ${name}_buffered]
  set port_buffer [$block findInst ${name}_buffer]
  if {$net eq "NULL" || $port_buffer eq "NULL"} {
    utl::error FLW 952 "${name}_buffered or ${name}_buffer not found"
  }
  $port_buffer swapMaster $repeater_master
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
  }
  lassign [$port_buffer getLocation] port_x port_y
  set repeater [odb::dbInst_create $block $repeater_master ${name}_repeater]
  set far [odb::dbNet_create $block ${name}_far]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $far
  }
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $far
  $repeater setLocation [expr {($port_x + $sum_x / [llength $loads]) / 2}] [expr {($port_y + $sum_y / [llength $loads]) / 2}]
  $repeater setPlacementStatus PLACED
}
detailed_placement

timed pin_access {pin_access}
# The only overflow on this block is on a few clock nets with the root rule's
# double spacing, which the router clears by dropping the rule on those nets
# once its extra passes run out. With the default 50 passes the global route
# took 25 minutes and with 3 it took half a minute, to the same overflow of 0.
timed global_route {tee -quiet -variable route_log {global_route -congestion_iterations 3 -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose}}
puts $route_log
set first_overflow [overflow $route_log]

estimate_parasitics -global_routing
set report [open $report_file w]
puts $report "overflow $first_overflow"
puts $report "\nbefore repair"
report_timing_at 980 $report
report_timing_at 940 $report
close $report

# repair on routed parasitics
set ::env(VSU_CLK_PERIOD_PS) 940
read_constraints
estimate_parasitics -global_routing
global_route -start_incremental

timed repair_design {repair_design -slew_margin 10 -cap_margin 10}
timed repair_setup {repair_timing -setup -repair_tns 100}
timed repair_hold {repair_timing -hold -hold_margin 10}
timed legalize {detailed_placement}
# The incremental route runs fewer passes against overflow than a full one.
# On the fifth pass it left overflow after the repair (GRT-0116), so it may
# leave some, and the block is then routed again in full, which had reached no
# overflow on the same placement before the repair.
timed incremental_route {tee -quiet -variable route_log {global_route -end_incremental -allow_congestion -congestion_iterations 3 -congestion_report_file $::env(REPORT_DIR)/congestion_repair.rpt -verbose}}
puts $route_log
set incremental_overflow [overflow $route_log]
set final_overflow $incremental_overflow
if {$incremental_overflow > 0} {
  timed full_route {tee -quiet -variable route_log {global_route -congestion_iterations 3 -congestion_report_file $::env(REPORT_DIR)/congestion_final.rpt -verbose}}
  puts $route_log
  set final_overflow [overflow $route_log]
}
check_placement -verbose -report_file_name $::env(REPORT_DIR)/check_placement_grt.rpt

# antennas
# Neither checked nor repaired here, since the ASAP7 technology LEF has no
# antenna rules and the library no diode. The checker still turns every global
# route into temporary wires, which took over half an hour on this block.

estimate_parasitics -global_routing
set report [open $report_file a]
puts $report "\nafter repair"
puts $report "overflow_after_incremental_route $incremental_overflow"
puts $report "overflow $final_overflow"
report_timing_at 980 $report
report_timing_at 940 $report
puts $report "runtime_s [expr {[clock seconds] - $start}]"
puts $report "step_seconds"
puts $report [join $step_times \n]
close $report
report_checks -path_delay max -scenes $slow_scene -group_path_count 5 -fields {fanout capacitance slew} >> $report_file
report_checks -path_delay min -scenes $fast_scene -group_path_count 3 -fields {fanout capacitance slew} >> $report_file

write_db $::env(OUT_ODB)
if {$final_overflow > 0} {
  utl::error FLW 953 "global routing left an overflow of $final_overflow"
}
