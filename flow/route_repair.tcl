# routing repair on the routed database
# Each entry of the repair table gives one wire end of a routed net a new
# extension: the segment on the named layer that starts at the named point
# is extended past that point by the given length (DEF units, from the point;
# the router's default is half the wire width). The table names markers that
# the router's own count missed and the sign-off routing check found, and
# says for each why the extension clears it. No cell moves and no other wire
# changes. Markers are found by sign-off's routing check alone: the router's
# checker, run once over the whole block, reported 1,220 markers on the sixth
# pass's detailed route, which sign-off's routing check passed.
#
# The detailed router offers no local reroute here: run on a routed database
# with two nets' wires destroyed, it assigned tracks to every net again and
# reached 42 GB before its first pass, the cost of a full route.
#
# The stage checks its own work with the router's checker in a box of 2 um
# around each entry: before the repair the box must hold a marker that names
# the entry's net (else the entry is stale), and after it no marker. The
# router's checker keeps the design it loaded for the session, so the check
# after the repair runs in a session of its own on the written database.
set start [clock seconds]
set flow_dir [file dirname [info script]]
set report_file $::env(REPORT_DIR)/route_repair.rpt
set out_odb $::env(OUT_ODB)
set work_def [file rootname $out_odb]_nets.def

# markers of the router's checker in box {x0 y0 x1 y1}, as a list of
# {type layer sources} in the order of its report
proc box_markers {box file name} {
  file delete $file
  drt::check_drc -box $box -output_file $file -marker_name $name
  set markers {}
  if {![file exists $file]} {
    return $markers
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach {- type sources layer} [regexp -all -inline -line \
      {^violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = .* on Layer (\S+)} $text] {
    lappend markers [list $type $layer [string trim $sources]]
  }
  if {[llength $markers] != [regexp -all -line {^violation type:} $text]} {
    utl::error FLW 984 "the checker's report $file has lines that this stage does not read"
  }
  return $markers
}

# markers that name net $net (in the report's escaped form)
proc naming {markers net} {
  lmap marker $markers {
    if {"net:$net" ni [split [lindex $marker 2] " "]} {
      continue
    }
    set marker
  }
}

if {[info exists ::env(ROUTE_REPAIR_CHECK)]} {
  # session of its own: the check after the repair
  read_db $::env(ROUTE_REPAIR_CHECK)
  set handle [open $::env(ROUTE_REPAIR_BOXES)]
  set entries [read $handle]
  close $handle
  set left 0
  foreach {net box} $entries {
    set markers [naming [box_markers $box $::env(REPORT_DIR)/route_repair_after.rpt after] $net]
    puts "after $net: [llength $markers] markers $markers"
    incr left [llength $markers]
  }
  if {$left} {
    utl::error FLW 985 "$left markers name a repaired net after the repair"
  }
  exit
}

read_db $::env(IN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set handle [open $::env(REPAIR_TABLE)]
set entries {}
foreach line [split [read $handle] \n] {
  set line [string trim [regsub {#.*$} $line {}]]
  if {$line eq ""} {
    continue
  }
  # split on blanks, so that the escaped brackets of a name stay as written
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 5 || ![string is integer -strict [lindex $fields 2]] \
      || ![string is integer -strict [lindex $fields 3]] || ![string is integer -strict [lindex $fields 4]]} {
    utl::error FLW 980 "repair table line '$line' is not 'net layer x y extension'"
  }
  lappend entries $fields
}
close $handle

set report [open $report_file w]
if {![llength $entries]} {
  puts $report "entries 0, database unchanged"
  puts $report "runtime_s [expr {[clock seconds] - $start}]"
  close $report
  write_db $out_odb
  exit
}

# before: each entry's box must hold a marker naming its net
set boxes {}
foreach entry $entries {
  lassign $entry net layer x y extension
  if {[$block findNet $net] eq "NULL" || [[$block findNet $net] getWire] eq "NULL"} {
    utl::error FLW 981 "net $net of the repair table is not a routed net of the block"
  }
  set box [list [expr {$x - 2 * $dbu}] [expr {$y - 2 * $dbu}] [expr {$x + 2 * $dbu}] [expr {$y + 2 * $dbu}]]
  set markers [naming [box_markers $box $::env(REPORT_DIR)/route_repair_before.rpt before] $net]
  if {![llength $markers]} {
    utl::error FLW 982 "no marker names $net within 2 um of ($x, $y): the repair table is stale"
  }
  puts $report "before $net: [llength $markers] markers $markers"
  lappend boxes $net $box
}

# The routed nets are written as DEF, the named segment ends get their
# extension in the text, and the nets are read back after their wires are
# destroyed, as a DEF reader restores any routed net.
write_def $work_def
set handle [open $work_def]
set lines [split [read $handle] \n]
close $handle
set nets_at [lsearch -regexp $lines {^NETS }]
set bodies [dict create]
foreach entry $entries {
  lassign $entry net layer x y extension
  if {![dict exists $bodies $net]} {
    set first [lsearch -start $nets_at -exact $lines "    - $net"]
    if {$first < 0} {
      set first [lsearch -start $nets_at -glob $lines "    - [string map {\\ \\\\ * \\* ? \\? [ \\[ ] \\]} $net] *"]
    }
    if {$first < 0} {
      utl::error FLW 983 "net $net is not in the DEF written by this stage"
    }
    set last $first
    while {![string match "*;" [string trim [lindex $lines $last]]]} {
      incr last
    }
    dict set bodies $net [lrange $lines $first $last]
  }
  set body [dict get $bodies $net]
  set found {}
  set index 0
  foreach line $body {
    if {[regexp "^(\\s*(?:\\+ ROUTED|NEW) $layer )\\( $x $y \\)( .*)\$" $line -> head tail]} {
      lappend found $index "${head}( $x $y $extension )$tail"
    }
    incr index
  }
  if {[llength $found] != 2} {
    utl::error FLW 983 "[expr {[llength $found] / 2}] segments of $net on $layer start at ($x, $y); the entry needs exactly one"
  }
  lset body [lindex $found 0] [lindex $found 1]
  dict set bodies $net $body
  puts $report "extended $net $layer ($x, $y) to $extension: [string trim [lindex $found 1]]"
}

set patch_def [file rootname $out_odb]_patch.def
set handle [open $patch_def w]
puts $handle [join [lrange $lines 0 [lsearch -regexp $lines {^UNITS }]] \n]
puts $handle "NETS [dict size $bodies] ;"
dict for {net body} $bodies {
  puts $handle [join $body \n]
}
puts $handle "END NETS\nEND DESIGN"
close $handle
# the pins of net $net, sorted
proc net_pins {net} {
  set dbnet [[ord::get_db_block] findNet $net]
  lsort [concat [lmap iterm [$dbnet getITerms] {
    concat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }] [lmap bterm [$dbnet getBTerms] { $bterm getName }]]
}
set pins [dict create]
dict for {net body} $bodies {
  dict set pins $net [net_pins $net]
  odb::dbWire_destroy [[$block findNet $net] getWire]
}
# The reader connects the DEF's pins again, in the DEF's order.
read_def -floorplan_initialize $patch_def
dict for {net body} $bodies {
  if {[[$block findNet $net] getWire] eq "NULL"} {
    utl::error FLW 986 "net $net has no wire after the repair"
  }
  if {[net_pins $net] ne [dict get $pins $net]} {
    utl::error FLW 986 "net $net has other pins after the repair"
  }
}
file delete $work_def
write_db $out_odb

# after: a session of its own on the written database
set boxes_file [file rootname $out_odb]_boxes.txt
set handle [open $boxes_file w]
puts $handle $boxes
close $handle
flush $report
set failed [catch {
  exec env ROUTE_REPAIR_CHECK=$out_odb ROUTE_REPAIR_BOXES=$boxes_file \
    openroad -exit -no_init -threads [ord::thread_count] [info script] >@ $report 2>@ stderr
}]
puts $report "runtime_s [expr {[clock seconds] - $start}]"
close $report
if {$failed} {
  file delete $out_odb
  utl::error FLW 987 "markers are left after the repair, see $report_file"
}
