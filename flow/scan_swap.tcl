source [file join [file dirname [info script]] common.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

# synchronizers
# vsu_reset_sync and vsu_sync hold only their two stages. Synthesis keeps the
# name stage_meta on the first stage but may name the second after the output
# port, so every flop beside a stage_meta flop in the same instance stays a
# plain flop.
set synchronizer_parents {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set position [string first stage_meta $name]
  if {$position > 0 && [[$inst getMaster] isSequential]} {
    lappend synchronizer_parents [string range $name 0 [expr {$position - 1}]]
  }
}
set synchronizer_parents [lsort -unique $synchronizer_parents]

proc is_synchronizer {name} {
  foreach parent $::synchronizer_parents {
    set rest [string range $name [string length $parent] end]
    if {[string equal -length [string length $parent] $parent $name] && ![regexp {[./]} $rest]} {
      return 1
    }
  }
  return 0
}

set scan_enable_term [$block findBTerm scan_en]
if {$scan_enable_term eq "NULL"} {
  utl::error FLW 901 "port scan_en not found"
}
set scan_enable [$scan_enable_term getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_term connect $scan_enable
}

# flop swap
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[123])_ASAP7_75t_(L|SL)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[is_synchronizer $name]} {
    lappend kept $name
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 902 "no SDFH${drive}_ASAP7_75t_$vt in the libraries"
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable

  # SI takes the flop's own QN until the chains are stitched, which keeps
  # it defined without giving the placer a net that spans the die
  set output [$scan_inst findITerm QN]
  set output_net [$output getNet]
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block "${name}_qn"]
    $output connect $output_net
  }
  [$scan_inst findITerm SI] connect $output_net

  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}

# clock gate test enables
set gates 0
set tie_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set old_net [$enable getNet]
  if {$old_net ne "NULL" && $old_net ne $scan_enable} {
    lappend tie_nets [$old_net getName]
  }
  $enable disconnect
  $enable connect $scan_enable
  incr gates
}

# tie cells left without a load
# The nets go by name, since sorting the objects themselves orders them by
# their addresses, which change from run to run, and the order of the removals
# decides the ids that later stages get for their new objects.
set removed_ties 0
foreach name [lsort -unique $tie_nets] {
  set net [$block findNet $name]
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    if {$driver ne "" && [string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      incr removed_ties
    }
    odb::dbNet_destroy $net
  }
}

global_connect

# no functional flop may stay unswapped
set leftover {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || ![$master isSequential] || [string match SDFH* [$master getName]]} {
    continue
  }
  if {[string match ICG* [$master getName]] || [is_synchronizer [$inst getName]]} {
    continue
  }
  lappend leftover "[$inst getName] ([$master getName])"
}
if {[llength $leftover] > 0} {
  utl::error FLW 903 "flops without a scan twin: [lrange $leftover 0 9]"
}

set report [open $::env(REPORT_DIR)/scan_swap.rpt w]
puts $report "swapped_flops $swapped"
puts $report "clock_gates_on_scan_en $gates"
puts $report "synchronizer_flops_kept [llength $kept]"
puts $report "tie_cells_removed $removed_ties"
foreach name [lsort $kept] {
  puts $report "kept $name"
}
close $report
utl::info FLW 904 "swapped $swapped flops, $gates clock gates on scan_en, kept [llength $kept] synchronizer flops"

write_db $::env(OUT_ODB)
