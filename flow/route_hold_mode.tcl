source [file join [file dirname [info script]] common.tcl]

set start [clock seconds]
set block [ord::get_db_block]
set slow_scene [lindex [lsearch -all -inline -nocase -regexp [get_scenes *] {ss|slow|wc}] 0]
set fast_scene [lindex [lsearch -all -inline -nocase -regexp [get_scenes *] {ff|fast|bc}] 0]
set report_file $::env(REPORT_DIR)/route_hold.rpt
set spef [file rootname $::env(OUT_ODB)].spef

# The port loads are set again with the constraints, so the extracted
# parasitics are read after them.
proc report_slack {channel spef} {
  read_constraints
  read_spef $spef
  puts $channel "    wns_ps [format %.1f [sta::worst_slack -max -scene $::slow_scene]]"
  puts $channel "    tns_ps [format %.1f [sta::total_negative_slack -max -scene $::slow_scene]]"
  puts $channel "    failing_endpoints [sta::endpoint_violation_count max]"
  puts $channel "    hold_wns_slow_ps [format %.1f [sta::worst_slack -min -scene $::slow_scene]]"
  puts $channel "    hold_wns_fast_ps [format %.1f [sta::worst_slack -min -scene $::fast_scene]]"
  puts $channel "    hold_failing_endpoints [sta::endpoint_violation_count min]"
}

# Shift mode runs at the tester's period whatever the core clock.
proc report_mode_timing {channel spef} {
  if {$::mode ne "func"} {
    puts $channel "  period_ps 10000"
    report_slack $channel $spef
    return
  }
  foreach period {980 940} {
    set ::env(VSU_CLK_PERIOD_PS) $period
    puts $channel "  period_ps $period"
    report_slack $channel $spef
  }
}

# The port budgets count from the mean clock arrival at the time the
# constraints are read, so parasitics are loaded ahead of the first read.
set ::clock_tree_built 1
read_spef $::env(IN_SPEF)
set report [open $report_file a]

# timing of the routed layout
if {[info exists ::env(ROUTE_HOLD_CHECK)]} {
  puts $report "routed layout, $mode mode"
  report_mode_timing $report $::env(IN_SPEF)
  close $report
  report_checks -path_delay min -scenes $fast_scene -group_path_count 3 -fields {fanout capacitance slew} >> $report_file
  set hold_fast [sta::worst_slack -min -scene $fast_scene]
  set hold_slow [sta::worst_slack -min -scene $slow_scene]
  if {$hold_fast < 0 || $hold_slow < 0} {
    utl::error FLW 964 "hold fails in $mode mode on the routed layout: [format %.1f $hold_slow] ps at SS, [format %.1f $hold_fast] ps at FF"
  }
  exit
}

puts $report "mode $mode"
puts $report "  before"
report_mode_timing $report $::env(IN_SPEF)
flush $report

set_routing_layers -signal M2-M7 -clock M6-M7

# hold repair
# Hold is repaired on the extracted parasitics, but every net that the repair
# changes is estimated from its global route. Those estimates read 6.7 ps more
# hold slack at FF than extraction did in the third pass (+5.9 to -0.8 ps) and
# 5.8 ps more in the second (+7.8 to +2.0 ps), so the hold margin is 7 ps.
# The constraints are at 980 ps, and the setup margin of 40 ps keeps every
# path that a hold buffer lengthens within the 940 ps revision's period.
set ::env(VSU_CLK_PERIOD_PS) 980
read_constraints
read_spef $::env(IN_SPEF)
check_constraints $::env(REPORT_DIR)/check_setup_route_hold_$mode.txt
set locations [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental
repair_timing -hold -hold_margin 7 -setup_margin 40 -verbose

set hold_buffers 0
foreach inst [$block getInsts] {
  if {![dict exists $locations [$inst getName]]} {
    incr hold_buffers
  }
}
# placement of the new cells
# Every cell that was there before is locked while the legalizer runs, so
# that only the hold buffers move. A routed cell that moved would keep wires
# that no longer end on its pins, and only the nets without a wire are routed.
if {$hold_buffers > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $locations [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -incremental
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # The incremental legalizer leaves a new cell that overlaps nothing where
  # repair put it, in R0 even in a flipped row, where its rails meet the other
  # supply: on the fourth pass 10 of 46 hold buffers shorted VDD to VSS and
  # were cut off from both (sign-off's grid and LVS checks). Each new cell
  # takes its row's orientation.
  set row_orient [dict create]
  foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
  }
  set reoriented 0
  foreach inst [$block getInsts] {
    if {[dict exists $locations [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {![dict exists $row_orient $y]} {
      utl::error FLW 968 "new cell [$inst getName] stands on no row (y = $y)"
    }
    # setOrient flips the cell about its origin, so it is put back in its row.
    if {[$inst getOrient] ne [dict get $row_orient $y]} {
      $inst setOrient [dict get $row_orient $y]
      $inst setLocation $x $y
      incr reoriented
    }
  }
  puts $report "  cells_reoriented $reoriented"
  check_placement -verbose -report_file_name $::env(REPORT_DIR)/check_placement_route_hold_$mode.rpt
}
set moved {}
dict for {name location} $locations {
  set inst [$block findInst $name]
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne $location} {
    lappend moved $name
  }
}
puts $report "  hold_buffers $hold_buffers"
puts $report "  instances_moved [llength $moved] [lrange $moved 0 9]"
if {[llength $moved]} {
  utl::error FLW 969 "[llength $moved] locked cells moved during legalization, first [lrange $moved 0 9]"
}

# The incremental global route removes the wires of every net that the repair
# or the legalizer changed and saves their guides in the database.
global_route -end_incremental -verbose
set to_route 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr to_route
  }
}
puts $report "  nets_to_route $to_route"
set handle [open [file rootname $::env(OUT_ODB)].nets w]
puts $handle $to_route
close $handle

# The nets without a wire are routed after both sessions
# (flow/route_hold.tcl), so that the router loads the block once.
write_db $::env(OUT_ODB)
file copy -force $::env(IN_SPEF) $spef
set hold_fast [sta::worst_slack -min -scene $fast_scene]
set hold_slow [sta::worst_slack -min -scene $slow_scene]
puts $report "  after, before routing"
puts $report "    hold_wns_slow_ps [format %.1f $hold_slow]"
puts $report "    hold_wns_fast_ps [format %.1f $hold_fast]"
puts $report "  runtime_s [expr {[clock seconds] - $start}]"
close $report
if {$hold_fast < 0 || $hold_slow < 0} {
  utl::error FLW 964 "hold fails in $mode mode after repair: [format %.1f $hold_slow] ps at SS, [format %.1f $hold_fast] ps at FF"
}
