source [file join [file dirname [info script]] common.tcl]

set start [clock seconds]
set block [ord::get_db_block]
set slow_scene [lindex [lsearch -all -inline -nocase -regexp [get_scenes *] {ss|slow|wc}] 0]
set fast_scene [lindex [lsearch -all -inline -nocase -regexp [get_scenes *] {ff|fast|bc}] 0]
set report_file $::env(REPORT_DIR)/cts.rpt

# step times for the report
set step_times {}
proc timed {label body} {
  set step_start [clock milliseconds]
  uplevel 1 $body
  lappend ::step_times [format "  %s %.0f" $label [expr {([clock milliseconds] - $step_start) / 1000.0}]]
}

proc slvt_pct {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / $cells}]
}

proc report_timing_at {period channel} {
  set ::env(VSU_CLK_PERIOD_PS) $period
  read_constraints
  puts $channel "period_ps $period"
  puts $channel "  wns_ps [format %.1f [sta::worst_slack -max -scene $::slow_scene]]"
  puts $channel "  tns_ps [format %.1f [sta::total_negative_slack -max -scene $::slow_scene]]"
  puts $channel "  failing_endpoints [sta::endpoint_violation_count max]"
  puts $channel "  hold_wns_slow_ps [format %.1f [sta::worst_slack -min -scene $::slow_scene]]"
  puts $channel "  hold_wns_fast_ps [format %.1f [sta::worst_slack -min -scene $::fast_scene]]"
  puts $channel "  hold_failing_endpoints [sta::endpoint_violation_count min]"
}

# sram clock pins off the net
# Left on the clock net, the builder gives the SRAMs a macro tree of their own,
# which clocks them well ahead of the flops. They are hung on the nearest leaf of
# the register tree once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {[[$iterm getNet] getName] ne "clk"} {
    utl::error FLW 942 "[$inst getName] is not clocked from the clk port net"
  }
  lappend sram_pins $iterm
  $iterm disconnect
}
if {[llength $sram_pins] != 20} {
  utl::error FLW 940 "expected 20 SRAM clock pins, found [llength $sram_pins]"
}

# clock gate splitting
# Each gate drives its registers directly, as a leaf of the tree, so gates with
# more than max_gate_sinks registers are split by location into clones that
# share the gate's enable and test enable, each placed at the middle of its
# registers. A gate with a tree of its own below it stacks that tree on the
# top tree, which set the insertion delay of the second tree. Eight registers
# a gate keep the gate's own stage short, and the builder's estimate of the
# gates' insertion delay, by which it delays the ungated registers' tree,
# then matches the gated branches (see the fifth tree's record).
set max_gate_sinks 8

proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign $sink iterm x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_sinks [lrange $sorted $half end] $limit]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clones 0
set split_gates 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set groups [split_sinks $sinks $max_gate_sinks]
  if {[llength $groups] == 1} {
    continue
  }
  incr split_gates
  set master [$gate getMaster]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set name "[$gate getName]_split$index"
    set clone [odb::dbInst_create $block $master $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$output getName]_split$index"]
    [$clone findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $clone setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $clone setPlacementStatus PLACED
    incr clones
  }
  # original gate moves to its own group
  set sum_x 0
  set sum_y 0
  foreach sink [lindex $groups 0] {
    lassign $sink iterm x y
    incr sum_x $x
    incr sum_y $y
  }
  $gate setLocation [expr {$sum_x / [llength [lindex $groups 0]]}] [expr {$sum_y / [llength [lindex $groups 0]]}]
}

# gate flavour
# The gates sit in every gated clock path as its leaf driver, so they take the
# SLVT flavour of the clock buffers at the largest drive.
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# scan enable tree
# repair_design passes over the scan enable net, whose port buffer drives every
# flop and clock gate (over 15,000 pins), even with the enable free of case
# analysis. The net gets a tree of its own, built here after the gates are
# split so that the clones' test enables are among its loads. The loads are
# split by location into groups of at most 48, each driven by a buffer at its
# middle, and the buffers are grouped again by 16 until the port buffer drives
# 16 at most.
set enable_net [$block findNet scan_en_buffered]
if {$enable_net eq "NULL"} {
  utl::error FLW 931 "scan_en_buffered not found"
}
set loads {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads [list $iterm {*}[[$iterm getInst] getLocation]]
  }
}
set enable_buffers 0
set group_limit 48
set level 0
while {[llength $loads] > 16} {
  incr level
  set master [[ord::get_db] findMaster [expr {$level == 1 ? "BUFx8_ASAP7_75t_L" : "BUFx12f_ASAP7_75t_L"}]]
  set next {}
  foreach group [split_sinks $loads $group_limit] {
    set buffer [odb::dbInst_create $block $master scan_en_tree_${level}_$enable_buffers]
    set net [odb::dbNet_create $block scan_en_tree_${level}_$enable_buffers]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $enable_net
    lappend next [list [$buffer findITerm A] $x $y]
    incr enable_buffers
  }
  set loads $next
  set group_limit 16
}
[$block findInst scan_en_buffer] swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
detailed_placement

# tree
# SLVT buffers take about 40 ps off an LVT tree of this size. They count in the
# Vt mix like any other cell.
set clock_buffer BUFx12_ASAP7_75t_SL
set root_buffer BUFx16f_ASAP7_75t_SL
# Only the port nets get a tree, so the gates' output nets are left to the
# gates. The builder takes the gates as macro sinks with an insertion delay,
# builds them a tree of their own and balances the ungated registers' tree
# against it with delay buffers at its root. With buffers at most every 70 um
# the levels of short branches get none, which takes one stage out of the
# gated paths, and gate clusters of at most 40 um keep the leaf wires short.
timed tree {
  clock_tree_synthesis -root_buf $root_buffer -buf_list $clock_buffer -clk_nets {clk pclk} \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none \
    -distance_between_buffers 70 -macro_clustering_max_diameter 40
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# true when a net hangs below the root net through buffers alone
proc below_root {net root} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[$net getName] eq $root} {
      return 1
    }
    set inst [driver $net]
    if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# sram clock pins
# An SRAM clock pin loads a net as much as fifty flops, so each SRAM gets a
# buffer of its own beside the pin. The buffer hangs one level above the
# parent of the nearest register leaf. The SRAMs were the latest sinks when
# they hung on the parent itself, because their buffers' long input wires and
# the 25 fF pins add about 45 ps to a leaf's delay. One level up takes that
# back and gives the read paths, which start at a 240 ps clock to data, a
# little more time. The address and write-data registers sit in the channel
# beside the macro, so their paths into the SRAM have the slack to give.
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]] || ![below_root $net clk]} {
    continue
  }
  set register_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match {*DF*} [[[$iterm getInst] getMaster] getName]]} {
      incr register_loads
    }
  }
  if {$register_loads > 0} {
    lappend leaves [list $net {*}[center [[driver $net] getBBox]]]
  }
}
if {[llength $leaves] == 0} {
  utl::error FLW 941 "no leaf net of the clk tree drives a register"
}
set sram_buffer [[ord::get_db] findMaster $root_buffer]
set sram_report {}
set index 0
foreach iterm $sram_pins {
  lassign [center [$iterm getBBox]] x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set parent [[[driver $best] findITerm A] getNet]
  set upper [driver $parent]
  if {$upper ne "NULL" && [string match BUF* [[$upper getMaster] getName]]} {
    set parent [[$upper findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  # beside the pin, outside the macro
  set macro [[$iterm getInst] getBBox]
  if {$x <= ([$macro xMin] + [$macro xMax]) / 2} {
    set buffer_x [expr {[$macro xMin] - 2 * [$block getDbUnitsPerMicron]}]
  } else {
    set buffer_x [expr {[$macro xMax] + [$block getDbUnitsPerMicron]}]
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  lappend sram_report [format "%s %s %s %.1f" [[$iterm getInst] getName] [$buffer getName] [$parent getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
  incr index
}

# root nets
# Nets that feed only clock buffers carry the whole tree, so they get double
# spacing against coupling. They are marked as clock nets, which keeps the
# repeaters' nets on the trunk on the clock layers too. Double width is left
# out. On M6 and M7 the technology's width table allows 32 nm and then 160 nm
# and wider, so a 64 nm wire is illegal there, and on M4 and M5 the wide wires
# met the default vias in L shapes that broke the rect-only rule.
create_ndr -name clock_root -spacing {*2}
set root_nets {}
set pending [list [$block findNet clk]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set buffers {}
  set other 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
    } else {
      incr other
    }
  }
  if {$other == 0 && [llength $buffers]} {
    lappend root_nets $net
    # dummy loads of the balancer have no output net
    foreach buffer $buffers {
      set output [[$buffer findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
}
set root_rule [$block findNonDefaultRule clock_root]
foreach net $root_nets {
  $net setNonDefaultRule $root_rule
  $net setSigType CLOCK
}

# timing with the tree
# Port budgets follow the clock arrival at the port registers, so the
# constraints are read again once the tree is built.
set ::clock_tree_built 1
set ::env(VSU_CLK_PERIOD_PS) 940
read_constraints
estimate_parasitics -placement

set report [open $report_file w]
puts $report "sram_clock_pins"
foreach line $sram_report {
  puts $report "  $line"
}
puts $report "clock_gates_split $split_gates clones $clones"
puts $report "scan_enable_buffers $enable_buffers"
puts $report "root_nets_with_ndr [llength $root_nets]"
puts $report "\nbefore repair"
report_timing_at 980 $report
report_timing_at 940 $report
close $report

# repair against 940 ps
# The fakeram inputs need their hold at every corner, and routing still moves
# hold by a few picoseconds, so hold is repaired with a margin.
set ::env(VSU_CLK_PERIOD_PS) 940

read_constraints
estimate_parasitics -placement

# The clones load their gates' enable nets.
timed repair_design {repair_design -slew_margin 10 -cap_margin 10}

timed repair_setup {repair_timing -setup -repair_tns 100}
timed repair_hold {repair_timing -hold -hold_margin 10}

timed legalize {detailed_placement}
check_placement -verbose -report_file_name $::env(REPORT_DIR)/check_placement_cts.rpt
estimate_parasitics -placement

set report [open $report_file a]
puts $report "\nafter repair"
puts $report "slvt_pct [format %.1f [slvt_pct]]"
report_timing_at 980 $report
report_timing_at 940 $report
puts $report "runtime_s [expr {[clock seconds] - $start}]"
puts $report "step_seconds"
puts $report [join $step_times \n]
close $report
report_clock_skew -setup -scenes $slow_scene >> $report_file
report_clock_skew -hold -scenes $fast_scene >> $report_file
report_clock_latency -scenes $slow_scene >> $report_file
report_checks -path_delay max -scenes $slow_scene -group_path_count 3 -fields {fanout capacitance slew} >> $report_file
report_checks -path_delay min -scenes $fast_scene -group_path_count 3 -fields {fanout capacitance slew} >> $report_file

write_db $::env(OUT_ODB)
