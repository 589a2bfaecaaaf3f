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

foreach view $views {
  if {![file isfile $view] || [file size $view] == 0} {
    utl::error FLW 984 "$view was not written"
  }
  puts "view $view [file size $view] bytes"
}
puts "views of $mode mode, clk period [get_property [get_clocks clk] period] ps, [expr {[clock seconds] - $start}] s"
