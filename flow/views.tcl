set start [clock seconds]

# inputs
foreach input [list $::env(IN_ODB) $::env(IN_SPEF) $::env(IN_VERILOG) $::env(IN_GDS)] {
  if {![file isfile $input]} {
    utl::error FLW 981 "view input $input is missing"
  }
}

source [file join [file dirname [info script]] common.tcl]

set views_dir $::env(VIEWS_DIR)
set views [list $views_dir/${design}_$mode.sdc]
if {$mode eq "func"} {
  lappend views $views_dir/$design.lef $views_dir/$design.v $views_dir/$design.spef $views_dir/$design.gds
}
file delete {*}$views

# constraints
# The constraints are read again with the tree propagated and the extracted
# parasitics in place, so that each port delay refers to the register clock pin
# nearest the mean clock arrival of the final layout. The SDC is then written
# with every figure resolved.
set ::clock_tree_built 1
read_spef $::env(IN_SPEF)
read_constraints
check_constraints [file dirname $views_dir]/[file tail $views_dir]_check_setup_$mode.txt
write_sdc -no_timestamp $views_dir/${design}_$mode.sdc

# abstract and layout
# Every layer that the block uses is blocked over the whole outline, so that the
# top level routes no wire across the block, where it would couple to nets that
# were extracted without it.
if {$mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  file copy $::env(IN_VERILOG) $views_dir/$design.v
  file copy $::env(IN_SPEF) $views_dir/$design.spef
  file copy $::env(IN_GDS) $views_dir/$design.gds
}

# machine paths
# A view must read on another machine, so any path of this one fails the stage.
# grep runs in the C locale so that it also matches inside the binary GDS.
proc machine_paths {view} {
  set roots {/(var|work|opt|tmp|home|root|usr|mnt|srv|scratch)/|build/|\$\{?FLOW_HOME}
  foreach path [list [pwd] $::env(FLOW_HOME)] {
    append roots "|[regsub -all {[][\\.^$*+?(){}|]} $path {\\&}]"
  }
  set pattern "(^|\[^\[:alnum:\]_./-\])($roots)\[^\[:space:\]\[:cntrl:\]\"'{}\]{0,80}"
  if {[catch {exec env LC_ALL=C grep -a -o -m 5 -E $pattern $view} found]} {
    if {[lindex $::errorCode 0] eq "CHILDSTATUS" && [lindex $::errorCode 2] == 1} {
      return {}
    }
    utl::error FLW 986 "grep could not read $view: $found"
  }
  return [lrange [split $found \n] 0 4]
}

# plain sdc
# An SDC view holds SDC commands and object queries alone, with no variable,
# so that a top-level STA reads it without this flow's Tcl. Braced names are
# dropped first, since bus bits and cell names carry brackets and dollar signs.
set sdc_commands {
  current_design create_clock create_generated_clock group_path set_case_analysis
  set_clock_gating_check set_clock_groups set_clock_latency set_clock_sense
  set_clock_transition set_clock_uncertainty set_data_check set_disable_timing
  set_drive set_driving_cell set_false_path set_fanout_load set_ideal_network
  set_input_delay set_input_transition set_load set_logic_one set_logic_zero
  set_max_capacitance set_max_delay set_max_fanout set_max_transition set_min_delay
  set_min_pulse_width set_multicycle_path set_output_delay set_port_fanout_number
  set_propagated_clock set_sense set_timing_derate set_units set_wire_load_model
}
set query_commands {
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
  all_inputs all_outputs all_clocks all_registers list
}
proc foreign_commands {sdc} {
  set handle [open $sdc]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  set found {}
  set command ""
  foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} continue
    set plain [string trim [regsub -all {\{[^{}]*\}} $command {{}}]]
    set command ""
    if {$plain eq "" || [string index $plain 0] eq "#"} continue
    regexp {^(\S+)} $plain -> name
    set fault [expr {$name ni $::sdc_commands || [string first "\$" $plain] >= 0}]
    foreach {match query} [regexp -all -inline {\[\s*([^\s\[\]]+)} $plain] {
      if {$query ni $::query_commands} {
        set fault 1
      }
    }
    if {$fault} {
      lappend found [string range $plain 0 120]
    }
  }
  return [lrange $found 0 4]
}

# view checks
foreach view $views {
  if {![file isfile $view] || [file size $view] == 0} {
    utl::error FLW 984 "$view was not written"
  }
  set paths [machine_paths $view]
  if {[llength $paths]} {
    utl::error FLW 985 "$view holds paths of the build machine:\n[join $paths \n]"
  }
  if {[file extension $view] eq ".sdc"} {
    set commands [foreign_commands $view]
    if {[llength $commands]} {
      utl::error FLW 987 "$view is not plain SDC:\n[join $commands \n]"
    }
  }
  puts "view $view [file size $view] bytes"
}
puts "views of $mode mode, clk period [get_property [get_clocks clk] period] ps, [expr {[clock seconds] - $start}] s"
