set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set design floro_vsu
set corner $::env(VIEW_CORNER)
set process [string toupper $corner]
set views_dir $::env(VIEWS_DIR)
set start [clock seconds]

# machine paths
# A view must read on another machine, so any path of this one fails the stage.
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

# inputs
# The model is made from the netlist, parasitics and functional constraints of
# the views themselves, so every corner's run shows that they read without the
# flow's scripts, its database or the sign-off Tcl.
set netlist $views_dir/$design.v
set parasitics $views_dir/$design.spef
set sdc $views_dir/${design}_func.sdc
foreach input [list $netlist $parasitics $sdc] {
  if {![file isfile $input]} {
    utl::error FLW 981 "view $input is missing, and the func mode views must be written before the Liberty models"
  }
  set paths [machine_paths $input]
  if {[llength $paths]} {
    utl::error FLW 985 "$input holds paths of the build machine:\n[join $paths \n]"
  }
}
set model $views_dir/${design}_$corner.lib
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

# netlist
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeram7_256x32.lef
read_lef $lef_dir/fakeram_256x64.lef
read_verilog $netlist
link_design $design

# constraints and parasitics
# No port gets a driving cell. write_timing_model adds the driver's delay to the
# input arcs of the model (5 to 34 ps on the setup, hold and combinational arcs
# at SS), and the top times its own drivers into the ports, so that delay would
# count twice and make the hold arcs optimistic. The parasitics are read after
# the constraints, which set the port loads, and any warning while either is
# read fails the run.
proc set_driving_cell {args} {}
foreach {command file} [list read_sdc $sdc read_spef $parasitics] {
  tee -quiet -variable log [list $command $file]
  puts $log
  set faults [regexp -all -inline -line {^.*(?:\[WARNING |\[ERROR |Warning:|Error:).*$} $log]
  if {[llength $faults]} {
    utl::error FLW 983 "$file did not read cleanly:\n[join [lrange $faults 0 9] \n]"
  }
}

write_timing_model -library_name ${design}_$corner -cell_name $design $model
if {![file isfile $model] || [file size $model] == 0} {
  utl::error FLW 984 "$model was not written"
}
set paths [machine_paths $model]
if {[llength $paths]} {
  utl::error FLW 985 "$model holds paths of the build machine:\n[join $paths \n]"
}
puts "view $model [file size $model] bytes, clk period [get_property [get_clocks clk] period] ps, [expr {[clock seconds] - $start}] s"
