set start [clock seconds]
set flow_dir [file dirname [info script]]
set report_file $::env(REPORT_DIR)/route_hold.rpt
set out_odb $::env(OUT_ODB)
set func_odb [file rootname $out_odb]_func.odb
set shift_odb [file rootname $out_odb]_shift.odb
set spef [file rootname $out_odb].spef
file delete $report_file
source [file join $flow_dir route_again.tcl]

# repair by mode
# Each mode runs in a session of its own, since constraints read into one
# session add up, and the scan enable that functional mode holds at 0 would
# hide the shift paths. The functional session hands its database and
# parasitics to the shift session.
proc run_mode {mode input output} {
  set command [list env VSU_MODE=$mode IN_ODB=$input IN_SPEF=[file rootname $input].spef OUT_ODB=$output]
  if {$output eq ""} {
    lappend command ROUTE_HOLD_CHECK=1
  }
  if {[catch {exec {*}$command openroad -exit -no_init -threads [ord::thread_count] \
      [file join $::flow_dir route_hold_mode.tcl] >@ stdout 2>@ stderr}]} {
    utl::error FLW 965 "hold stage session in $mode mode failed, see the log above"
  }
}
run_mode func $::env(IN_ODB) $func_odb
run_mode shift $func_odb $shift_odb

# routing
# The router loads the whole block even for a few nets, so the changes of both
# modes are routed once, in a session of its own (flow/route_again.tcl).
set handle [open [file rootname $shift_odb].nets]
set to_route [string trim [read $handle]]
close $handle
set report [open $report_file a]
if {$to_route > 0} {
  puts $report "routing, whole block"
  flush $report
  set lines [route_again $shift_odb $out_odb 1 $spef $::env(REPORT_DIR) route_hold]
} else {
  file copy -force $shift_odb $out_odb
  file copy -force [file rootname $shift_odb].spef $spef
  set lines [list "detailed routing skipped, no net lacks a wire"]
}
foreach line $lines {
  puts $report "  $line"
}
close $report

# Hold in shift mode is taken on the routed layout in a session of its own.
run_mode shift $out_odb ""

# final timing
# The shift session can change functional paths too, so the functional
# figures are taken again on the final layout.
set ::env(VSU_MODE) func
set ::env(IN_ODB) $out_odb
source [file join $flow_dir common.tcl]
set slow_scene [lindex [lsearch -all -inline -nocase -regexp [get_scenes *] {ss|slow|wc}] 0]
set fast_scene [lindex [lsearch -all -inline -nocase -regexp [get_scenes *] {ff|fast|bc}] 0]

proc report_timing_at {period channel spef} {
  set ::env(VSU_CLK_PERIOD_PS) $period
  read_constraints
  read_spef $spef
  puts $channel "period_ps $period"
  puts $channel "  wns_ps [format %.1f [sta::worst_slack -max -scene $::slow_scene]]"
  puts $channel "  tns_ps [format %.1f [sta::total_negative_slack -max -scene $::slow_scene]]"
  puts $channel "  failing_endpoints [sta::endpoint_violation_count max]"
  puts $channel "  hold_wns_slow_ps [format %.1f [sta::worst_slack -min -scene $::slow_scene]]"
  puts $channel "  hold_wns_fast_ps [format %.1f [sta::worst_slack -min -scene $::fast_scene]]"
  puts $channel "  hold_failing_endpoints [sta::endpoint_violation_count min]"
}

# The port budgets count from the mean clock arrival at the time the
# constraints are read, so parasitics are loaded ahead of the first read.
set ::clock_tree_built 1
read_spef $spef
set report [open $report_file a]
puts $report "final layout, func mode"
report_timing_at 980 $report $spef
set setup_980 [sta::worst_slack -max -scene $slow_scene]
report_timing_at 940 $report $spef
set hold_fast [sta::worst_slack -min -scene $fast_scene]
set hold_slow [sta::worst_slack -min -scene $slow_scene]
puts $report "runtime_s [expr {[clock seconds] - $start}]"
close $report
report_checks -path_delay max -scenes $slow_scene -group_path_count 5 -fields {fanout capacitance slew} >> $report_file
report_checks -path_delay min -scenes $fast_scene -group_path_count 3 -fields {fanout capacitance slew} >> $report_file

if {$setup_980 < 0} {
  utl::error FLW 966 "setup fails at 980 ps after hold repair: [format %.1f $setup_980] ps"
}
if {$hold_fast < 0 || $hold_slow < 0} {
  utl::error FLW 967 "functional hold fails on the final layout: [format %.1f $hold_slow] ps at SS, [format %.1f $hold_fast] ps at FF"
}
