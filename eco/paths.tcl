# timing figures and cells of timing paths, shared by the ECO rounds

# setup at SS and hold at SS and FF, in ps, under a title
proc report_timing {channel title} {
  puts $channel $title
  puts $channel "  wns_ps [format %.1f [sta::worst_slack -max -scene $::slow_scene]]"
  puts $channel "  tns_ps [format %.1f [sta::total_negative_slack -max -scene $::slow_scene]]"
  puts $channel "  failing_endpoints [sta::endpoint_violation_count max]"
  puts $channel "  hold_wns_slow_ps [format %.1f [sta::worst_slack -min -scene $::slow_scene]]"
  puts $channel "  hold_wns_fast_ps [format %.1f [sta::worst_slack -min -scene $::fast_scene]]"
  puts $channel "  hold_failing_endpoints [sta::endpoint_violation_count min]"
  flush $channel
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]
}

# cells of a path, from its endpoint back to the launching register, which is
# left out unless launch is 1
proc data_path_cells {path_end {launch 0}} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    set sta_inst [$pin instance]
    if {$sta_inst eq "NULL" || [get_full_name $sta_inst] eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst $sta_inst]
    if {$inst eq "NULL"} {
      continue
    }
    if {[is_register $inst] && [$pin is_driver]} {
      if {$launch && $inst ni $cells} {
        lappend cells $inst
      }
      break
    }
    if {$inst ni $cells} {
      lappend cells $inst
    }
  }
  return $cells
}

proc slvt_pct {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![[$inst getMaster] isCore] || [string match TAPCELL* $name] || [string match FILLER* $name]} {
      continue
    }
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / $cells}]
}
