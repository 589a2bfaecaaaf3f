source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] v1_keepouts.tcl]

set start [clock seconds]
set block [ord::get_db_block]
set slow_scene [lindex [lsearch -all -inline -nocase -regexp [get_scenes *] {ss|slow|wc}] 0]
set fast_scene [lindex [lsearch -all -inline -nocase -regexp [get_scenes *] {ff|fast|bc}] 0]
set report_file $::env(REPORT_DIR)/detail_route.rpt
set drc_file $::env(REPORT_DIR)/route_drc.rpt

# The port loads are set again with the constraints, so the extracted
# parasitics are read after them.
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

set ::clock_tree_built 1
set ::env(VSU_CLK_PERIOD_PS) 940
read_constraints

set_routing_layers -signal M2-M7 -clock M6-M7
file delete $drc_file
set keepouts [add_v1_keepouts]
# memory that the session holds before the router starts, which every one of
# the router's own memory figures (DRT-0267) includes
set handle [open /proc/self/status]
regexp {VmRSS:\s+(\d+)} [read $handle] -> before_kb
close $handle
# The router stops after 30 passes, so that markers it cannot clear are left to
# the count below and to sign-off instead of running to the default 64.
detailed_route -output_drc $drc_file -drc_report_iter_step 10 -droute_end_iter 30 -verbose 1

# markers left by the router
set violations 0
if {[file exists $drc_file]} {
  set handle [open $drc_file]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}

foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}
puts "v1_keepouts [llength $keepouts]"

# nets with more than one pin and no wire
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}

# The database is written before extraction, which drops the router's patches.
write_db $::env(OUT_ODB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $::env(OUT_ODB)].spef
write_spef $spef
set report [open $report_file w]
puts $report "drc_violations $violations"
puts $report "unrouted_nets [llength $unrouted] [lrange $unrouted 0 9]"
report_timing_at 980 $report $spef
report_timing_at 940 $report $spef
set handle [open /proc/self/status]
regexp {VmHWM:\s+(\d+)} [read $handle] -> peak_kb
close $handle
puts $report "memory_before_route_mb [expr {$before_kb / 1024}]"
puts $report "peak_memory_mb [expr {$peak_kb / 1024}]"
puts $report "v1_keepouts [llength $keepouts]"
puts $report "runtime_s [expr {[clock seconds] - $start}]"
close $report
report_checks -path_delay max -scenes $slow_scene -group_path_count 5 -fields {fanout capacitance slew} >> $report_file
report_checks -path_delay min -scenes $fast_scene -group_path_count 3 -fields {fanout capacitance slew} >> $report_file

if {[llength $unrouted]} {
  utl::error FLW 961 "[llength $unrouted] nets are not routed, first [lrange $unrouted 0 9]"
}
