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
# port loads.
set ::clock_tree_built 1
set ::env(VSU_CLK_PERIOD_PS) 940
read_spef $::env(IN_SPEF)
read_constraints
read_spef $::env(IN_SPEF)

set report [open $report_file w]
puts $report "round $round"
report_timing $report "before"
puts $report "  slvt_pct [format %.1f [slvt_pct]]"
flush $report

# SLVT twin of an LVT cell of a data path, or nothing
# Clock gates, latches and the clock tree stay as in the base database; the
# clock buffers are SLVT already. A register may take its SLVT twin: the twin
# has the same layout apart from the implant, so the register keeps its place,
# its name and its clock and scan pins, and the tree and the chains keep their
# cells, places and sinks.
proc slvt_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $name] || [regexp {^(DHL|DLL|ICG)} $name]} {
    return ""
  }
  if {[is_register $inst] && ![regexp {^(SDFH|DFFHQN)x} $name]} {
    return ""
  }
  set twin [[ord::get_db] findMaster [string range $name 0 end-1]SL]
  if {$twin eq "NULL" || [get_lib_cells -quiet */[$twin getName]] eq ""} {
    return ""
  }
  return $twin
}

# Vt swaps on the failing paths
# An LVT cell and its SLVT twin have one layout apart from the implant, so a
# swap moves nothing and leaves every wire and its extracted parasitics as they
# are. Each pass swaps every LVT cell on the worst path to each failing
# endpoint, from the endpoint back to the launching register, both registers
# among them. The cells of all paths are taken before the first swap.
set margin $::env(ECO_SETUP_MARGIN_PS)
set swapped [dict create]
for {set pass 1} {$pass <= 20} {incr pass} {
  set path_ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack]
  if {[llength $path_ends] == 0} {
    break
  }
  set count 0
  set path_cells [lmap path_end $path_ends {data_path_cells $path_end 1}]
  foreach cells $path_cells {
    foreach inst $cells {
      set twin [slvt_twin $inst]
      if {$twin ne ""} {
        dict set swapped [$inst getName] [[$inst getMaster] getName]
        $inst swapMaster $twin
        incr count
      }
    }
  }
  puts $report "pass $pass: [llength $path_ends] endpoints under the margin, $count cells swapped"
  if {$count == 0} {
    break
  }
}
report_timing $report "after setup swaps"
flush $report

# hold
# A swapped cell that sits on a path now short of hold at either corner goes
# back to LVT.
set restored 0
foreach scene [list $fast_scene $slow_scene] {
  set path_ends [find_timing_paths -path_delay min -scene $scene -group_path_count 2000 \
    -endpoint_path_count 1 -slack_max 0]
  set path_cells [lmap path_end $path_ends {data_path_cells $path_end 1}]
  foreach cells $path_cells {
    foreach inst $cells {
      if {[dict exists $swapped [$inst getName]]} {
        $inst swapMaster [[ord::get_db] findMaster [dict get $swapped [$inst getName]]]
        dict unset swapped [$inst getName]
        incr restored
      }
    }
  }
}
puts $report "hold: $restored swapped cells restored to LVT"

# final views
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_db $::env(OUT_ODB)
write_def [file rootname $::env(OUT_ODB)].def
write_verilog -remove_cells {FILLER* TAPCELL*} [file rootname $::env(OUT_ODB)].v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $::env(OUT_ODB)].spef
write_spef $spef
read_constraints
read_spef $spef

set cells 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isCore] && ![string match TAPCELL* $name] && ![string match FILLER* $name]} {
    incr cells
  }
}
report_timing $report "after, extracted"
puts $report "  slvt_pct [format %.1f [slvt_pct]]"
puts $report "cells $cells"
set registers 0
foreach name [dict keys $swapped] {
  if {[is_register [$block findInst $name]]} {
    incr registers
  }
}
puts $report "cells_changed [dict size $swapped] ([format %.2f [expr {100.0 * [dict size $swapped] / $cells}]]%, Vt swaps, $registers of them registers)"
puts $report "cells_moved 0"
puts $report "runtime_s [expr {[clock seconds] - $start}]"
close $report
report_checks -path_delay max -scenes $slow_scene -group_path_count 5 -fields {fanout capacitance slew} >> $report_file
report_checks -path_delay min -scenes $fast_scene -group_path_count 3 -fields {fanout capacitance slew} >> $report_file
