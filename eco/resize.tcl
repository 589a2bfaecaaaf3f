source [file join [file dirname [info script]] .. flow common.tcl]

set start [clock seconds]
set block [ord::get_db_block]
set slow_scene [lindex [lsearch -all -inline -nocase -regexp [get_scenes *] {ss|slow|wc}] 0]
set fast_scene [lindex [lsearch -all -inline -nocase -regexp [get_scenes *] {ff|fast|bc}] 0]
set round $::env(ECO_ROUND)
set out_dir [file dirname $::env(OUT_ODB)]
set report_file $out_dir/round$round.rpt
file mkdir $out_dir

proc report_setup {channel title} {
  puts $channel $title
  puts $channel "  wns_ps [format %.1f [sta::worst_slack -max -scene $::slow_scene]]"
  puts $channel "  tns_ps [format %.1f [sta::total_negative_slack -max -scene $::slow_scene]]"
  puts $channel "  failing_endpoints [sta::endpoint_violation_count max]"
  puts $channel "  hold_wns_fast_ps [format %.1f [sta::worst_slack -min -scene $::fast_scene]]"
  puts $channel "  hold_failing_endpoints [sta::endpoint_violation_count min]"
  flush $channel
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# nets and buffers reached from a net through buffers and inverters
proc buffer_tree {net direction} {
  set nets [list $net]
  set buffers {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {![is_buffer $inst] || $inst in $buffers} {
        continue
      }
      if {($direction eq "forward" && ![$iterm isInputSignal]) ||
          ($direction eq "backward" && ![$iterm isOutputSignal])} {
        continue
      }
      lappend buffers $inst
      foreach other [$inst getITerms] {
        if {[$other getSigType] ni {POWER GROUND} && [$other getNet] ne "NULL" && [$other getNet] ni $nets} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return [list $nets $buffers]
}

# frozen objects
# The clock tree, the scan connections and the test control trees are held as
# dont_touch. Registers and macros are not, since a dont_touch load also stops
# repair from buffering the net in front of it, so no sequential cell is given
# to repair as a size instead. All of them are checked again at the end.
set_dont_use [get_lib_cells {*/DFF* */SDF* */ICG* */DHL* */DLL*}]
set frozen_insts [dict create]
set frozen_nets [dict create]
set held_insts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    dict set frozen_insts $inst 1
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  dict set frozen_nets $net 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set held_insts [$iterm getInst] 1
    }
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getNet] eq "NULL" || ![string match scan_* $name] && $name ne "test_mode"} {
    continue
  }
  set direction [expr {[$bterm getIoType] eq "OUTPUT" ? "backward" : "forward"}]
  lassign [buffer_tree [$bterm getNet] $direction] nets buffers
  foreach net $nets {
    dict set frozen_nets $net 1
  }
  foreach inst $buffers {
    dict set held_insts $inst 1
  }
}
foreach inst [dict keys $frozen_insts] {
  set si [$inst findITerm SI]
  if {$si ne "NULL" && [$si getNet] ne "NULL"} {
    lassign [buffer_tree [$si getNet] backward] nets buffers
    foreach net $nets {
      dict set frozen_nets $net 1
    }
    foreach buffer $buffers {
      dict set held_insts $buffer 1
    }
  }
}
set frozen_pins [dict create]
foreach net [dict keys $frozen_nets] {
  $net setDoNotTouch 1
  dict set frozen_pins $net [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}
foreach inst [dict keys $held_insts] {
  $inst setDoNotTouch 1
  dict set frozen_insts $inst 1
}

# cells as they stand
set cells_before [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match FILLER* $name] || [string match TAPCELL* $name]} {
    continue
  }
  dict set cells_before [$inst getName] [list $name {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers

# start state
# Repair estimates the nets that it changes from placement, which came within
# 5% of the extracted wire capacitance on the near-critical nets, and every
# other net keeps its extracted parasitics. The port delays count from the mean
# clock arrival, so the constraints are read once the extracted clock nets are
# in, and the SPEF is read again after the port loads.
set ::clock_tree_built 1
set ::env(VSU_CLK_PERIOD_PS) 940
estimate_parasitics -placement
read_spef $::env(IN_SPEF)
read_constraints
read_spef $::env(IN_SPEF)
est::set_parasitics_src placement

set report [open $report_file w]
puts $report "round $round"
report_setup $report "before"
puts $report "frozen [dict size $frozen_insts] cells, [dict size $frozen_nets] nets"

# setup, by sizing and buffering
# The global router takes up the stored routes first, with the flow's layers,
# and reroutes every net that the round changes once it ends.
#
# repair_timing switches a routed database to the global router's estimates,
# which read the median near-critical net 50% heavier than extraction, so its
# two repair commands are called directly, with the arguments of its own call
# less pin swaps, gate cloning and buffer removal. A move that repair tries and
# takes back leaves its nets estimated, so the SPEF is read again after each
# pass, and the next pass starts from the extracted wires of every net that
# still has them.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
set setup_margin_ps $::env(ECO_SETUP_MARGIN_PS)
set setup_margin [sta::time_ui_sta $setup_margin_ps]
set hold_margin [sta::time_ui_sta $::env(ECO_HOLD_MARGIN_PS)]
# Loads that repair moved behind a new buffer are no longer on the net that the
# SPEF names, which the reader reports for every such pin.
suppress_message STA 1651
for {set pass 1} {$pass <= 3} {incr pass} {
  rsz::repair_setup $setup_margin 1.0 10000 -1 1 0 1 sizeup,size,vt_swap,buffer,split "" \
    1 1 0 0 1 0 0 0
  read_spef $::env(IN_SPEF)
  est::set_parasitics_src placement
  report_setup $report "after setup pass $pass, estimated"
  if {[sta::worst_slack -max -scene $slow_scene] >= $setup_margin_ps} {
    break
  }
}

# hold in both modes
# Shift mode's constraints are read over the functional ones. Both set the same
# clocks, case analysis and port delays, and the exceptions that the functional
# constraints add bound setup alone, so the shift mode's hold checks are those
# of a session of its own. Functional setup is read again after both.
rsz::repair_hold $setup_margin $hold_margin 0 0.2 10000 -1 0 1
report_setup $report "after functional hold repair, estimated"

set mode shift
read_constraints
puts $report "shift mode before its hold repair"
puts $report "  hold_wns_fast_ps [format %.1f [sta::worst_slack -min -scene $fast_scene]]"
puts $report "  hold_failing_endpoints [sta::endpoint_violation_count min]"
rsz::repair_hold $setup_margin $hold_margin 0 0.2 10000 -1 0 1
puts $report "after shift hold repair, estimated"
puts $report "  hold_wns_fast_ps [format %.1f [sta::worst_slack -min -scene $fast_scene]]"
puts $report "  hold_failing_endpoints [sta::endpoint_violation_count min]"
set mode func
read_constraints

# legal places for new and resized cells
# Every other cell is locked while the detailed placer runs, so that only the
# round's own cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
      [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
check_placement -verbose -report_file_name $out_dir/round${round}_placement.rpt

# changes against the start
# A Vt swap keeps the cell's layout, so only the nets of added, resized and
# moved cells are routed again.
set added {}
set resized {}
set swapped {}
set moved {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match FILLER* $master] || [string match TAPCELL* $master]} {
    continue
  }
  if {![dict exists $cells_before $name]} {
    lappend added $inst
    continue
  }
  lassign [dict get $cells_before $name] old_master x y orient
  if {$old_master ne $master} {
    if {[regsub {_(L|SL)$} $old_master ""] eq [regsub {_(L|SL)$} $master ""]} {
      lappend swapped $inst
    } else {
      lappend resized $inst
    }
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    lappend moved $inst
  }
}
set removed 0
dict for {name state} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

# frozen objects unchanged
set faults {}
foreach inst [concat $resized $swapped $moved] {
  if {[dict exists $frozen_insts $inst]} {
    lappend faults "frozen cell [$inst getName] changed"
  }
}
dict for {net pins} $frozen_pins {
  if {[lsort [lmap iterm [$net getITerms] {$iterm getName}]] ne $pins} {
    lappend faults "frozen net [$net getName] connects other pins"
  }
}
if {$removed} {
  lappend faults "$removed cells removed"
}

# wires of the changed nets
set dirty [dict create]
foreach inst [concat $added $resized $moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
      dict set dirty $net 1
    }
  }
}
set unguided {}
foreach net [dict keys $dirty] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  lappend faults "[llength $unguided] changed nets have no global route: [lrange $unguided 0 9]"
}

foreach net [dict keys $frozen_nets] {
  $net setDoNotTouch 0
}
foreach inst [dict keys $held_insts] {
  $inst setDoNotTouch 0
}

report_setup $report "after legalization, estimated"
set cells [dict size $cells_before]
set changed [expr {[llength $added] + [llength $resized] + [llength $swapped]}]
puts $report "cells_added [llength $added]"
puts $report "cells_resized [llength $resized]"
puts $report "cells_vt_swapped [llength $swapped]"
puts $report "cells_changed $changed ([format %.2f [expr {100.0 * $changed / $cells}]]% of $cells)"
puts $report "cells_moved [llength $moved] ([format %.2f [expr {100.0 * [llength $moved] / $cells}]]%)"
puts $report "nets_to_route [dict size $dirty]"
puts $report "resize_runtime_s [expr {[clock seconds] - $start}]"
close $report

if {[llength $faults]} {
  utl::error FLW 981 "eco round $round broke the frozen design:\n[join [lrange $faults 0 19] \n]"
}
write_db $::env(OUT_ODB)
