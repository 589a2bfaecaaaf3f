# ECO round: cell sizes on the failing paths
# Starts from the previous round's routed database and its extracted
# parasitics, and writes a database whose changed nets have new global routes
# and no wires, for eco/route.tcl.
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] paths.tcl]

set start [clock seconds]
set block [ord::get_db_block]
set slow_scene [lindex [lsearch -all -inline -nocase -regexp [get_scenes *] {ss|slow|wc}] 0]
set fast_scene [lindex [lsearch -all -inline -nocase -regexp [get_scenes *] {ff|fast|bc}] 0]
set round $::env(ECO_ROUND)
set out_dir [file dirname $::env(OUT_ODB)]
set report_file $out_dir/round$round.rpt
file mkdir $out_dir

# start state
# The port delays count from the mean clock arrival, so the constraints are read
# once the extracted clock nets are in, and the SPEF is read again after the
# port loads. No parasitics are estimated in this round: a resized cell keeps
# its nets and their extracted wires, and only its pins' loads and drive change.
set ::clock_tree_built 1
set ::env(VSU_CLK_PERIOD_PS) 940
read_spef $::env(IN_SPEF)
read_constraints
read_spef $::env(IN_SPEF)

set report [open $report_file w]
puts $report "round $round (sizes)"
report_timing $report "before"
puts $report "  slvt_pct [format %.1f [slvt_pct]]"

# A start that meets the period leaves nothing to size: the round then writes
# the database as it came and a marker, and the routing stage hands the
# previous round's layout on unchanged.
file delete $out_dir/unchanged
if {[sta::worst_slack -max -scene $slow_scene] >= 0} {
  puts $report "no endpoint fails at 940 ps, so the round changes nothing"
  puts $report "cells_resized 0"
  puts $report "cells_moved 0"
  close $report
  write_db $::env(OUT_ODB)
  set handle [open $out_dir/unchanged w]
  puts $handle "round $round: no endpoint failed at its start"
  close $handle
  exit
}

# sizes of one function
# ASAP7 names a cell FUNCTIONxSIZE_ASAP7_75t_VT. The sizes that the flow keeps
# out of repair (xp and x1p) stay out here too, and so do registers, clock gates
# and the RVT flavour. A cell may take any other size of its function in its own
# flavour or in SLVT.
set families [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![regexp {^([A-Z0-9]+)x([0-9]+f?)_ASAP7_75t_(L|SL)$} $name -> function size vt]} {
      continue
    }
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $function] || [get_lib_cells -quiet */$name] eq ""} {
      continue
    }
    dict lappend families $function $master
  }
}

proc pin_names {master} {
  return [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
}

# A register on a failing path may take its SLVT twin, which has the same
# layout apart from the implant: it keeps its place, its clock and scan pins
# and its name, so the tree and the chains stay as they are. It takes no other
# size, since a wider register would have to move.
proc register_twin {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(SDFH|DFFHQN)x[0-9]+_ASAP7_75t_L$} $name]} {
    return {}
  }
  set twin [[ord::get_db] findMaster [string range $name 0 end-1]SL]
  if {$twin eq "NULL" || [pin_names $twin] ne [pin_names $master] || [get_lib_cells -quiet */[$twin getName]] eq ""} {
    return {}
  }
  return [list $twin]
}

proc alternatives {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[is_register $inst]} {
    return [register_twin $inst]
  }
  if {![regexp {^([A-Z0-9]+)x([0-9]+f?)_ASAP7_75t_(L|SL)$} $name -> function size vt]} {
    return {}
  }
  if {![dict exists $::families $function]} {
    return {}
  }
  set result {}
  foreach other [dict get $::families $function] {
    if {$other eq $master || [pin_names $other] ne [pin_names $master]} {
      continue
    }
    regexp {_ASAP7_75t_(L|SL)$} [$other getName] -> other_vt
    if {$other_vt ne $vt && $other_vt ne "SL"} {
      continue
    }
    lappend result $other
  }
  return $result
}

# frozen cells
# Macros, clock gates, clock-tree cells and the cells of the scan and test trees
# keep their masters, and no register moves (the frozen table of the sign-off
# configuration). Registers are not in this list, since they may take their
# SLVT twins in place.
proc is_frozen {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    return 1
  }
  if {[$master isSequential] || [is_register $inst]} {
    return [expr {[register_twin $inst] eq ""}]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return [regexp {^(scan_|test_|clk|cts|clkbuf)} [$inst getName]]
}

# The figure of merit is the setup slack at SS: the worst slack first and the
# total negative slack second. A change must keep hold at SS and at FF no worse
# than the start or 0 ps, whichever is lower.
set hold_floor [expr {min(0.0, [sta::worst_slack -min -scene $fast_scene], [sta::worst_slack -min -scene $slow_scene])}]
proc merit {} {
  return [list [sta::worst_slack -max -scene $::slow_scene] [sta::total_negative_slack -max -scene $::slow_scene]]
}
proc hold_ok {} {
  return [expr {[sta::worst_slack -min -scene $::fast_scene] >= $::hold_floor - 1e-3 &&
                [sta::worst_slack -min -scene $::slow_scene] >= $::hold_floor - 1e-3}]
}
proc better {new old} {
  lassign $new new_wns new_tns
  lassign $old old_wns old_tns
  if {$new_wns > $old_wns + 0.05} {
    return 1
  }
  return [expr {$new_wns >= $old_wns - 1e-3 && $new_tns > $old_tns + 0.05}]
}

# greedy sizing
# Each pass takes the worst path to every endpoint under the margin, and tries
# each cell on it, from the endpoint back, in every other size. The size that
# improves the figure of merit most is kept, and every trial is taken back
# otherwise. A pass that keeps nothing ends the round.
set margin $::env(ECO_SETUP_MARGIN_PS)
set original [dict create]
for {set pass 1} {$pass <= 6} {incr pass} {
  set path_ends [find_timing_paths -path_delay max -scene $slow_scene -group_path_count 200 \
    -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
  set kept 0
  set tried 0
  # A path object lives only until the next change, so the cells of every path
  # are taken first.
  set path_cells [lmap path_end $path_ends {data_path_cells $path_end 1}]
  set endpoints [llength $path_ends]
  foreach cells $path_cells {
    foreach inst $cells {
      if {[is_frozen $inst]} {
        continue
      }
      set current [$inst getMaster]
      set best_master $current
      set best_merit [merit]
      foreach other [alternatives $inst] {
        incr tried
        if {![$inst swapMaster $other]} {
          continue
        }
        set trial [merit]
        if {[better $trial $best_merit] && [hold_ok]} {
          set best_master $other
          set best_merit $trial
        }
        $inst swapMaster $current
      }
      if {$best_master ne $current} {
        if {![dict exists $original [$inst getName]]} {
          dict set original [$inst getName] [$current getName]
        }
        $inst swapMaster $best_master
        incr kept
      }
    }
  }
  puts $report "pass $pass: $endpoints endpoints under the margin, $tried sizes tried, $kept kept"
  report_timing $report "  after pass $pass, extracted wires"
  if {$kept == 0 || $endpoints == 0} {
    break
  }
}

# changes
# A cell that comes back to its own master over several passes counts as
# unchanged.
set changed [dict create]
dict for {name master} $original {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne $master} {
    dict set changed $name [[$inst getMaster] getName]
  }
}

# The changes are taken back and made again inside an incremental global
# route, so that it reroutes the nets of the cells that changed and no trial's.
dict for {name master} $changed {
  [$block findInst $name] swapMaster [[ord::get_db] findMaster [dict get $original $name]]
}
set locations [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
remove_fillers
set_routing_layers -signal M2-M7 -clock M6-M7
global_route -start_incremental
dict for {name master} $changed {
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
}
# A larger size can overlap its neighbours; the legalizer moves the fewest
# cells by the least. Registers, macros and frozen cells are locked while it
# runs, so that only combinational cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ([is_frozen $inst] || [is_register $inst] || [[$inst getMaster] isSequential])} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $out_dir/round${round}_placement.rpt
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && [list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $locations $name]} {
    lappend moved $inst
  }
}
global_route -end_incremental

# Nets of changed and moved cells lose their wires, and every one of them must
# have a global route to follow.
set dirty [dict create]
foreach inst [concat [lmap name [dict keys $changed] {$block findInst $name}] $moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
      dict set dirty $net 1
    }
  }
}
set faults {}
foreach net [dict keys $dirty] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getGuides]] == 0} {
    lappend faults "net [$net getName] has no global route"
  }
}
foreach inst $moved {
  if {[is_frozen $inst] || [is_register $inst] || [[$inst getMaster] isSequential]} {
    lappend faults "frozen cell [$inst getName] moved"
  }
}
dict for {name master} $changed {
  set inst [$block findInst $name]
  if {[is_register $inst] || [[$inst getMaster] isSequential]} {
    if {[regsub {_SL$} $master _L] ne [dict get $original $name]} {
      lappend faults "register $name took another size"
    }
  } elseif {[is_frozen $inst]} {
    lappend faults "frozen cell $name resized"
  }
}

set cells 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isCore] && ![string match TAPCELL* $name] && ![string match FILLER* $name]} {
    incr cells
  }
}
report_timing $report "after legalization, extracted wires on unmoved nets"
puts $report "  slvt_pct [format %.1f [slvt_pct]]"
puts $report "cells $cells"
set registers [llength [lsearch -all -regexp [dict values $changed] {^(SDFH|DFFHQN)}]]
puts $report "cells_resized [dict size $changed] ([format %.2f [expr {100.0 * [dict size $changed] / $cells}]]%), $registers of them registers to SLVT"
puts $report "cells_moved [llength $moved] ([format %.2f [expr {100.0 * [llength $moved] / $cells}]]%) [lrange [lmap inst $moved {$inst getName}] 0 9]"
puts $report "nets_to_route [dict size $dirty]"
puts $report "resized:"
dict for {name master} $changed {
  puts $report "  $name [dict get $original $name] -> $master"
}
puts $report "size_runtime_s [expr {[clock seconds] - $start}]"
close $report

if {[llength $faults]} {
  utl::error FLW 983 "eco round $round broke the frozen design:\n[join [lrange $faults 0 19] \n]"
}
if {[dict size $changed] == 0} {
  utl::error FLW 984 "eco round $round found no size that improves setup"
}
write_db $::env(OUT_ODB)
