# detailed routing again on a routed database
# The router loads the whole block even for a few nets. Three incremental
# routes of the hold stage on the fourth pass each stopped with DRT-1231 ("Pin
# ... does not have access point") on a pin of a net that the repair had not
# touched, a new pin each time, 16 to 45 minutes into the run: two SE pins of
# the scan-enable tree, and after every scan-enable net had been routed again,
# the D pin of an output-stage register (u_output/g_lane[0].buffer[14][26]).
# Destroying the wires of the nets named before did not stop the next one.
# The detailed-route stage's full route from the same guides never showed it,
# so a stage on a routed database destroys every signal and clock wire and
# routes the whole block from the guides in the database, at about the
# detailed-route stage's time and memory.
source [file join [file dirname [info script]] v1_keepouts.tcl]

# Every wire of a net that is neither a supply nor special is destroyed; the
# nets keep their guides. Returns the number of nets.
proc destroy_all_wires {} {
  set block [ord::get_db_block]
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
  return $destroyed
}

# Runs the detailed router with the V1 keep-outs, as the detailed-route stage
# does. A DRT-1231 stop is raised again with the pins that the log names.
proc route_again {drc_file log_file} {
  file delete $drc_file
  set keepouts [add_v1_keepouts]
  # tee runs its command without this procedure's variables, so the command
  # is built as a list (in braces the report went to a file named '$drc_file').
  set failed [catch {
    tee -file $log_file [list detailed_route -output_drc $drc_file -drc_report_iter_step 10 \
      -droute_end_iter 30 -verbose 1]
  } message]
  foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
  }
  if {!$failed} {
    return
  }
  set handle [open $log_file]
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
  close $handle
  if {[llength $pins]} {
    utl::error FLW 972 "detailed routing stopped on pins without access point: [lmap {line pin} $pins {set pin}]"
  }
  utl::error FLW 974 "detailed routing failed with $message"
}
