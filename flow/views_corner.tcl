set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set design floro_vsu
set corner $::env(VIEW_CORNER)
set process [string toupper $corner]
set start [clock seconds]

# inputs
foreach input [list $::env(IN_ODB) $::env(IN_SPEF)] {
  if {![file isfile $input]} {
    utl::error FLW 981 "view input $input is missing"
  }
}
set model $::env(VIEWS_DIR)/${design}_$corner.lib
file delete $model

# liberty
# Only this corner's Liberty is read. With several corners in one session the
# fast model takes the slow clock to output, which hides hold misses at the top.
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1140
foreach vt {LVT SLVT} {
  set libraries [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_${process}_nldm_*.lib*]]
  if {[llength $libraries] != 5} {
    utl::error FLW 982 "expected 5 $vt $process libraries, found [llength $libraries]"
  }
  foreach library $libraries {
    read_liberty $library
  }
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib.gz
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_db $::env(IN_ODB)

# constraints
# The clock ports are left without a driving cell while the functional
# constraints are read, because write_timing_model adds the driver's delay to
# every arc of the model.
rename set_driving_cell constraints_set_driving_cell
proc set_driving_cell {args} {
  set data_ports [all_inputs -no_clocks]
  set ports {}
  foreach port [lindex $args end] {
    if {$port in $data_ports} {
      lappend ports $port
    }
  }
  constraints_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
set ::clock_tree_built 1
set sdc constraints/${design}_func.sdc
tee -quiet -variable log [list read_sdc $sdc]
puts $log
set faults [regexp -all -inline -line {^.*(?:\[WARNING STA-|\[ERROR STA-|Warning:|Error:).*$} $log]
if {[llength $faults]} {
  utl::error FLW 983 "$sdc did not read cleanly:\n[join $faults \n]"
}

# The port loads come with the constraints, so the parasitics are read after them.
read_spef $::env(IN_SPEF)

write_timing_model -library_name ${design}_$corner -cell_name $design $model
if {![file isfile $model] || [file size $model] == 0} {
  utl::error FLW 984 "$model was not written"
}
puts "view $model [file size $model] bytes, clk period [get_property [get_clocks clk] period] ps, [expr {[clock seconds] - $start}] s"
