set changed_limit_pct 3.0
set moved_limit_pct 1.0

# one session a database
# Each database is listed in a session of its own, and the two lists are
# compared here.
if {[info exists ::env(DISTURBANCE_LIST)]} {
  read_db $::env(DISTURBANCE_LIST)
  set handle [open $::env(DISTURBANCE_OUT) w]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![$master isCore] || [string match FILLER* $name] || [string match TAPCELL* $name]} {
      continue
    }
    puts $handle "[$inst getName] $name [join [$inst getLocation]] [$inst getOrient]"
  }
  close $handle
  exit 0
}

foreach name {ECO_START_ODB ECO_FINAL_ODB ECO_REPORT} {
  if {![info exists ::env($name)]} {
    puts stderr "eco disturbance: $name is not set"
    exit 1
  }
}
foreach file [list $::env(ECO_START_ODB) $::env(ECO_FINAL_ODB)] {
  if {![file exists $file]} {
    puts stderr "eco disturbance: $file is missing"
    exit 1
  }
}

# cell lists
set lists {}
foreach {key odb} [list start $::env(ECO_START_ODB) final $::env(ECO_FINAL_ODB)] {
  set file $::env(ECO_REPORT).$key
  file delete $file
  if {[catch {exec env DISTURBANCE_LIST=$odb DISTURBANCE_OUT=$file \
      openroad -exit -no_init -threads 1 [info script] >@ stdout 2>@ stderr}]} {
    puts stderr "eco disturbance: listing $odb failed"
    exit 1
  }
  set cells [dict create]
  set handle [open $file]
  foreach line [split [string trim [read $handle]] \n] {
    if {[llength $line] != 5} {
      puts stderr "eco disturbance: unparsed line in $file: $line"
      exit 1
    }
    lassign $line inst master x y orient
    dict set cells $inst [list $master $x $y $orient]
  }
  close $handle
  file delete $file
  if {[dict size $cells] == 0} {
    puts stderr "eco disturbance: no cells in $odb"
    exit 1
  }
  dict set lists $key $cells
}

# comparison
# A cell counts as changed when it is new, removed or of another master, and
# as moved when a cell of the start database stands elsewhere or turned.
set start [dict get $lists start]
set final [dict get $lists final]
set added 0
set removed 0
set resized 0
set moved 0
set examples {}
dict for {inst state} $final {
  if {![dict exists $start $inst]} {
    incr added
    continue
  }
  lassign [dict get $start $inst] master x y orient
  if {$master ne [lindex $state 0]} {
    incr resized
  }
  if {[lrange $state 1 3] ne [list $x $y $orient]} {
    incr moved
    if {[llength $examples] < 10} {
      lappend examples $inst
    }
  }
}
dict for {inst state} $start {
  if {![dict exists $final $inst]} {
    incr removed
  }
}

set total [dict size $start]
set changed [expr {$added + $removed + $resized}]
set changed_pct [expr {100.0 * $changed / $total}]
set moved_pct [expr {100.0 * $moved / $total}]
set report [open $::env(ECO_REPORT) w]
puts $report "start_cells $total"
puts $report "final_cells [dict size $final]"
puts $report "cells_added $added"
puts $report "cells_removed $removed"
puts $report "cells_resized $resized"
puts $report [format "cells_changed %d (%.2f%%, limit %.1f%%)" $changed $changed_pct $changed_limit_pct]
puts $report [format "cells_moved %d (%.2f%%, limit %.1f%%) %s" $moved $moved_pct $moved_limit_pct $examples]
set failed [expr {$changed_pct > $changed_limit_pct || $moved_pct > $moved_limit_pct}]
puts $report [expr {$failed ? "eco disturbance: FAIL" : "eco disturbance: PASS"}]
close $report
set handle [open $::env(ECO_REPORT)]
puts [read $handle]
close $handle
exit $failed
