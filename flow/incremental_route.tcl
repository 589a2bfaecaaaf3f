# detailed routing again on a routed database
# Only nets without a wire are routed, the routed nets stay as they are. On
# the fourth pass three such routes stopped with DRT-1231 ("Pin ... does not
# have access point") on pins of nets that the repair had not touched, a new
# pin each time: two SE pins of scan flops and the D pin of another scan flop.
# On the fifth pass, with no cell moved and no V1 blockage at the flops, the
# route of 111 nets stopped the same way on the SE pin of a scan flop in its
# first pass, so the cause is still open. A route that stops on DRT-1231
# reroutes the named pins' nets, and after a second stop every wire is
# destroyed and the whole block is routed from its guides.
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
# does. Returns the pins that a DRT-1231 stop names, or an empty list when the
# route ends.
proc route_once {drc_file log_file} {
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
    return {}
  }
  set handle [open $log_file]
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
  close $handle
  if {![llength $pins]} {
    utl::error FLW 974 "detailed routing failed with $message"
  }
  return [lmap {line pin} $pins {set pin}]
}

# Routes the nets without a wire, as the comment at the top says. Returns a
# list of lines for the stage report.
proc route_again {drc_file log_file} {
  set block [ord::get_db_block]
  set lines {}
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set pins [route_once $drc_file $log_file.$attempt]
    if {![llength $pins]} {
      lappend lines "route $attempt ended"
      return $lines
    }
    lappend lines "route $attempt stopped on DRT-1231 at $pins"
    if {$attempt == 2} {
      lappend lines "every wire destroyed: [destroy_all_wires] nets"
      continue
    }
    foreach pin $pins {
      set position [string last / $pin]
      set inst_name [string range $pin 0 [expr {$position - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst eq "NULL"} {
        utl::error FLW 975 "DRT-1231 names pin $pin, whose instance is not in the block"
      }
      set net [[$inst findITerm [string range $pin [expr {$position + 1}] end]] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  utl::error FLW 972 "detailed routing stopped on pins without access point three times, last at $pins"
}
