source [file join [file dirname [info script]] .. flow common.tcl]

set slow_scene [lindex [lsearch -all -inline -nocase -regexp [get_scenes *] {ss|slow|wc}] 0]
set fast_scene [lindex [lsearch -all -inline -nocase -regexp [get_scenes *] {ff|fast|bc}] 0]
set round $::env(ECO_ROUND)
set report_file $::env(ECO_REPORT)

# extracted timing of one mode
# The port delays count from the mean clock arrival, so the constraints are
# read once the extracted clock nets are in, and the SPEF is read again after
# the port loads.
set ::clock_tree_built 1
set ::env(VSU_CLK_PERIOD_PS) 940
read_spef $::env(IN_SPEF)
read_constraints
read_spef $::env(IN_SPEF)
check_constraints [file rootname $report_file]_check_setup_$mode.txt

set report [open $report_file a]
puts $report "after, extracted, $mode mode"
if {$mode eq "func"} {
  puts $report "  wns_ps [format %.1f [sta::worst_slack -max -scene $slow_scene]]"
  puts $report "  tns_ps [format %.1f [sta::total_negative_slack -max -scene $slow_scene]]"
  puts $report "  failing_endpoints [sta::endpoint_violation_count max]"
}
puts $report "  hold_wns_slow_ps [format %.1f [sta::worst_slack -min -scene $slow_scene]]"
puts $report "  hold_wns_fast_ps [format %.1f [sta::worst_slack -min -scene $fast_scene]]"
puts $report "  hold_tns_fast_ps [format %.1f [sta::total_negative_slack -min -scene $fast_scene]]"
puts $report "  hold_failing_endpoints [sta::endpoint_violation_count min]"
close $report

set paths [file rootname $report_file]_$mode.paths
report_checks -path_delay min -scenes $fast_scene -group_path_count 3 -fields {fanout capacitance slew} > $paths
if {$mode eq "func"} {
  report_checks -path_delay max -scenes $slow_scene -group_path_count 5 -fields {fanout capacitance slew} >> $paths
}
