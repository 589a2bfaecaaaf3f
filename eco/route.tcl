source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow incremental_route.tcl]

set start [clock seconds]
set block [ord::get_db_block]
set round $::env(ECO_ROUND)
set out_dir [file dirname $::env(OUT_ODB)]
set report_file $::env(ECO_REPORT)
set drc_file $out_dir/round${round}_drc.rpt

# routing
# The sizing step removed the wires of every net that it changed, and the
# global router gave them new guides. Those nets alone are routed
# (flow/incremental_route.tcl).
set rerouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr rerouted
  }
}
set_routing_layers -signal M2-M7 -clock M6-M7
set route_lines [route_again $drc_file $out_dir/round${round}_drt.log]

# markers left by the router
set violations 0
if {[file exists $drc_file]} {
  set handle [open $drc_file]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}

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
puts $report "  nets_to_route $rerouted"
foreach line $route_lines {
  puts $report "  $line"
}
puts $report "  drc_violations $violations"
puts $report "  unrouted_nets [llength $unrouted] [lrange $unrouted 0 9]"
puts $report "  route_runtime_s [expr {[clock seconds] - $start}]"
close $report

if {$violations || [llength $unrouted]} {
  utl::error FLW 982 "eco round $round: $violations routing markers, [llength $unrouted] unrouted nets"
}
