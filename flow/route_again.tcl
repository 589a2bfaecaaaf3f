# detailed routing again on a routed database, in a session of its own
# The router keeps the design that it loaded for the first detailed_route of a
# session and, for the next one, brings it up to date from the database
# instead of reading it again. On the sixth pass the hold stage's second and
# third routes ran in the session of the first, and both stopped at the same
# 577 markers between clock nets of the root rule and the rails, where the
# detailed-route stage had routed the same nets with the same rules and guides
# to none. Each route therefore runs in a new session that reads the database
# from disk.
#
# The incremental route of the nets without a wire stopped with DRT-1231
# ("Pin ... does not have access point") on the fourth, fifth and sixth
# passes, each time on a scan flop's SE or SI pin of a net that the repair had
# not touched. With ROUTE_AGAIN_WHOLE set to 1 every wire is destroyed and the
# whole block is routed from the guides in the database, as the detailed-route
# stage does. With 0 only the nets without a wire are routed.
source [file join [file dirname [info script]] v1_keepouts.tcl]
set ::route_again_script [file normalize [info script]]

# Routes in_odb into out_odb in a session of its own and fails on a stop of
# the router, a marker or an unrouted net. With spef not empty the session
# extracts the routed database into it. Returns the session's report lines.
proc route_again {in_odb out_odb whole spef report_dir prefix} {
  set log_file $report_dir/${prefix}_drt.log
  set result_file $report_dir/${prefix}_route.txt
  file delete $result_file
  set failed [catch {
    exec env ROUTE_AGAIN_IN=$in_odb ROUTE_AGAIN_OUT=$out_odb ROUTE_AGAIN_WHOLE=$whole \
      ROUTE_AGAIN_SPEF=$spef ROUTE_AGAIN_DRC=$report_dir/${prefix}_drc.rpt ROUTE_AGAIN_RESULT=$result_file \
      openroad -exit -no_init -threads [ord::thread_count] $::route_again_script > $log_file 2>@1
  }]
  set lines {}
  if {[file exists $result_file]} {
    set handle [open $result_file]
    set lines [split [string trim [read $handle]] \n]
    close $handle
  }
  if {$failed} {
    set handle [open $log_file]
    set errors [regexp -all -inline -line {^\[ERROR .*$} [read $handle]]
    close $handle
    utl::error FLW 972 "detailed routing of $in_odb failed: [join [lrange $errors 0 4] {; }] (see $log_file)"
  }
  return $lines
}

if {![info exists ::env(ROUTE_AGAIN_IN)]} {
  return
}

# session of its own
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set start [clock seconds]
read_db $::env(ROUTE_AGAIN_IN)
set block [ord::get_db_block]
set drc_file $::env(ROUTE_AGAIN_DRC)
set lines {}

proc wireless_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

lappend lines "nets_without_wire [llength [wireless_nets $block]]"
if {$::env(ROUTE_AGAIN_WHOLE)} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    if {![llength [$net getGuides]]} {
      utl::error FLW 976 "net [$net getName] has a wire but no global route, so it cannot be routed again"
    }
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  lappend lines "wires_destroyed $destroyed"
}

# routing, with the keep-outs of the detailed-route stage
set_routing_layers -signal M2-M7 -clock M6-M7
file delete $drc_file
set keepouts [add_v1_keepouts]
detailed_route -output_drc $drc_file -drc_report_iter_step 10 -droute_end_iter 30 -verbose 1
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

# markers left by the router
set violations 0
if {[file exists $drc_file]} {
  set handle [open $drc_file]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
set unrouted [wireless_nets $block]
lappend lines "drc_violations $violations"
lappend lines "unrouted_nets [llength $unrouted] [lrange $unrouted 0 9]"

# The database is written before extraction, which drops the router's patches.
write_db $::env(ROUTE_AGAIN_OUT)
if {$::env(ROUTE_AGAIN_SPEF) ne ""} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(ROUTE_AGAIN_SPEF)
}
set handle [open /proc/self/status]
regexp {VmHWM:\s+(\d+)} [read $handle] -> peak_kb
close $handle
lappend lines "peak_memory_mb [expr {$peak_kb / 1024}]"
lappend lines "route_runtime_s [expr {[clock seconds] - $start}]"
set handle [open $::env(ROUTE_AGAIN_RESULT) w]
puts $handle [join $lines \n]
close $handle

if {[llength $unrouted]} {
  utl::error FLW 962 "[llength $unrouted] nets are not routed, first [lrange $unrouted 0 9]"
}
if {$violations} {
  utl::error FLW 963 "the router left $violations markers, see $drc_file"
}
