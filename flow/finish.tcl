source [file join [file dirname [info script]] common.tcl]

set start [clock seconds]
set block [ord::get_db_block]
set slow_scene [lindex [lsearch -all -inline -nocase -regexp [get_scenes *] {ss|slow|wc}] 0]
set fast_scene [lindex [lsearch -all -inline -nocase -regexp [get_scenes *] {ff|fast|bc}] 0]
set final_dir [file dirname $::env(OUT_ODB)]
set report_file $::env(REPORT_DIR)/finish.rpt
file mkdir $final_dir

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

# fill
# Plain fillers only, in both flavours, since the filler must match the implant
# of its neighbours. The decap cells carry M1 shapes that can break spacing to
# wires that are already routed.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose -report_file_name $::env(REPORT_DIR)/check_placement_final.rpt

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $kind)} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  utl::error FLW 971 "$unconnected supply pins are not on a supply net"
}

# names
# Verilog gives nets and instances one name space, and the scan-enable tree
# names each net after its buffer, so a net that shares its name with an
# instance is renamed before the netlist is written.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"

# final views
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_db $::env(OUT_ODB)
write_def $final_dir/floro_vsu.def
write_verilog -remove_cells {FILLER* TAPCELL*} $final_dir/floro_vsu.v

# final timing
set ::clock_tree_built 1
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $final_dir/floro_vsu.spef
write_spef $spef
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isCore] && ![string match TAPCELL* $name] && ![string match FILLER* $name]} {
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
}
set report [open $report_file w]
puts $report "cells $cells"
puts $report "slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
report_timing_at 980 $report $spef
report_timing_at 940 $report $spef
puts $report "runtime_s [expr {[clock seconds] - $start}]"
close $report
report_checks -path_delay max -scenes $slow_scene -group_path_count 5 -fields {fanout capacitance slew} >> $report_file
report_checks -path_delay min -scenes $fast_scene -group_path_count 3 -fields {fanout capacitance slew} >> $report_file
