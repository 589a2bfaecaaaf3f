set start [clock seconds]
set round $::env(ECO_ROUND)
set out_dir [file dirname $::env(OUT_ODB)]
set report_file $::env(ECO_REPORT)

# routing
# The sizing step removed the wires of every net that it changed, and the
# global router gave them new guides. Those nets alone are routed, in a
# session of its own (flow/route_again.tcl), so that no other wire of the
# frozen layout changes. A stop of the router fails the round.
source [file join [file dirname [info script]] .. flow route_again.tcl]
set routed_odb $out_dir/round${round}_routed.odb
set route_lines [route_again $::env(IN_ODB) $routed_odb 0 "" $out_dir round${round}]
set ::env(IN_ODB) $routed_odb
source [file join [file dirname [info script]] .. flow common.tcl]
set block [ord::get_db_block]

# fill and supplies, as in the finish stage
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose -report_file_name $out_dir/round${round}_placement_final.rpt
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# names
# Verilog gives nets and instances one name space, so a new net that shares its
# name with an instance is renamed.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# final views
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_db $::env(OUT_ODB)
write_def [file rootname $::env(OUT_ODB)].def
write_verilog -remove_cells {FILLER* TAPCELL*} [file rootname $::env(OUT_ODB)].v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file rootname $::env(OUT_ODB)].spef

set report [open $report_file a]
puts $report "routing"
foreach line $route_lines {
  puts $report "  $line"
}
puts $report "  runtime_s [expr {[clock seconds] - $start}]"
close $report
