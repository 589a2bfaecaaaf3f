set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set odb_file build/flow/final/floro_vsu.odb
set spef_file build/flow/final/floro_vsu.spef
set report_file build/flow/reports/clock_report.txt
set insertion_limit 350.0
set skew_limit 80.0
foreach {name variable} {CLOCK_ODB odb_file CLOCK_SPEF spef_file CLOCK_REPORT report_file
                         CLOCK_INSERTION_LIMIT_PS insertion_limit CLOCK_SKEW_LIMIT_PS skew_limit} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}

# one session a corner
# Pin properties give the worst over every loaded corner, so each corner is
# measured in a session of its own and the sessions' reports are joined here.
if {![info exists ::env(CLOCK_CORNER)]} {
  set failed 0
  set joined [open $report_file w]
  puts $joined "limits: insertion $insertion_limit ps, skew $skew_limit ps"
  foreach corner {ss tt ff} {
    set part $report_file.$corner
    file delete $part
    set status [catch {exec env CLOCK_CORNER=$corner CLOCK_REPORT=$part \
      openroad -exit -no_init -threads 1 [info script] >@ stdout 2>@ stderr}]
    if {![file exists $part]} {
      puts $joined "\n$corner: no report written"
      set failed 1
      continue
    }
    set handle [open $part]
    set text [read $handle]
    close $handle
    file delete $part
    puts -nonewline $joined "\n$text"
    if {$status || ![regexp -line {^PASS$} $text]} {
      set failed 1
    }
  }
  puts $joined [expr {$failed ? "\nclock report: FAIL" : "\nclock report: PASS"}]
  close $joined
  set handle [open $report_file]
  puts [read $handle]
  close $handle
  exit $failed
}

set corner $::env(CLOCK_CORNER)
foreach file [list $odb_file $spef_file] {
  if {![file exists $file]} {
    puts stderr "clock report: $file is missing"
    exit 1
  }
}

# liberty
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1140
set process [string toupper $corner]
foreach vt {LVT SLVT} {
  foreach library [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_${process}_nldm_*.lib*]] {
    read_liberty $library
  }
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib.gz
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_db $odb_file
set block [ord::get_db_block]

# clock tree by connectivity
# From the port, the tree runs through buffers, inverters and the clock gates'
# GCLK outputs. Every pin on those nets belongs to the tree, and the clock
# inputs of flops and SRAMs are its sinks.
proc clock_tree {port} {
  set tree_pins {}
  set sinks {}
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      lappend tree_pins $pin
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
        set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
        set next [[$inst findITerm $output] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      } else {
        lappend sinks $pin
      }
    }
  }
  return [list $tree_pins $sinks]
}

# clock-path slew limit that the constraints set, if any
proc clock_slew_limit {} {
  set file [file rootname $::report_file]_[pid].sdc
  write_sdc -no_timestamp $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  file delete $file
  set limit ""
  foreach line [split $text \n] {
    if {[string match *set_max_transition* $line] && [string match *-clock_path* $line]} {
      foreach word $line {
        if {[string is double -strict $word] && ($limit eq "" || $word < $limit)} {
          set limit $word
        }
      }
    }
  }
  return $limit
}

proc pin_value {pin name} {
  set value [get_property [get_pins $pin] $name]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

set failures {}
set report [open $report_file w]
set ::clock_tree_built 1
foreach mode {func shift} {
  read_sdc constraints/floro_vsu_$mode.sdc
  read_spef $spef_file
  set slew_limit [clock_slew_limit]

  foreach port {clk pclk} {
    set name "$mode $corner $port"
    lassign [clock_tree $port] tree_pins sinks
    if {[llength $sinks] == 0} {
      lappend failures "$name: no sink found"
      continue
    }

    # insertion and skew
    set arrivals {}
    set missing {}
    foreach pin $sinks {
      set arrival [pin_value $pin arrival_max_rise]
      if {$arrival eq ""} {
        lappend missing $pin
      } else {
        lappend arrivals [list $pin $arrival]
      }
    }
    if {[llength $missing]} {
      lappend failures "$name: [llength $missing] sinks without a clock arrival, first [lrange $missing 0 4]"
      continue
    }
    set arrivals [lsort -real -index 1 $arrivals]
    set earliest [lindex $arrivals 0 1]
    set latest [lindex $arrivals end 1]
    set skew [expr {$latest - $earliest}]
    set sum 0.0
    foreach entry $arrivals {
      set sum [expr {$sum + [lindex $entry 1]}]
    }
    if {$latest > $insertion_limit} {
      lappend failures [format "%s: insertion %.1f ps over %.1f at %s" $name $latest $insertion_limit [lindex $arrivals end 0]]
    }
    if {$skew > $skew_limit} {
      lappend failures [format "%s: skew %.1f ps over %.1f, from %s to %s" $name $skew $skew_limit \
        [lindex $arrivals 0 0] [lindex $arrivals end 0]]
    }

    # slew on the tree
    set slews {}
    foreach pin $tree_pins {
      set slew [pin_value $pin slew_max]
      if {$slew eq ""} {
        lappend failures "$name: no slew at $pin"
      } else {
        lappend slews [list $pin $slew]
      }
    }
    set slews [lsort -real -decreasing -index 1 $slews]
    if {$slew_limit ne ""} {
      foreach entry $slews {
        lassign $entry pin slew
        if {$slew > $slew_limit} {
          lappend failures [format "%s: slew %.1f ps over %.1f at %s" $name $slew $slew_limit $pin]
        }
      }
    }

    puts $report [format "%s: %d sinks, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
      $name [llength $arrivals] $earliest $latest [expr {$sum / [llength $arrivals]}] $skew]
    puts $report "  latest sinks"
    foreach entry [lrange [lreverse $arrivals] 0 2] {
      puts $report [format "    %.1f %s" [lindex $entry 1] [lindex $entry 0]]
    }
    puts $report "  earliest sinks"
    foreach entry [lrange $arrivals 0 2] {
      puts $report [format "    %.1f %s" [lindex $entry 1] [lindex $entry 0]]
    }
    if {$slew_limit eq ""} {
      set limit_text "no clock-path limit in the $mode constraints"
    } else {
      set limit_text [format "clock-path limit %.1f ps" $slew_limit]
    }
    puts $report [format "  slew on %d clock-tree pins, worst %.1f ps at %s, %s" \
      [llength $slews] [lindex $slews 0 1] [lindex $slews 0 0] $limit_text]
  }
}

puts $report ""
if {[llength $failures]} {
  puts $report "FAIL"
  foreach failure $failures {
    puts $report "  $failure"
  }
} else {
  puts $report "PASS"
}
close $report
exit [expr {[llength $failures] > 0}]
