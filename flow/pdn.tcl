read_db $::env(IN_ODB)
set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2, a fine mesh on M5 and M6, and M8 and M9 straps of 1.6 um for
# the supply, fed from the bumps above. M6 and M8 both run east-west, so sparse M7
# straps join them. The first VSS bumps stand 50 um in from the south edge, and
# with one strap of each net every 10.8 um the VSS drop there was 3.4%, so M8 and
# M9 carry one of each every 5.4 um (M8 is at most 2 um wide).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.800 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.100 -pitch 5.400 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.100 -pitch 5.400 -offset 2.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 arrays stand 34 nm apart against a 45 nm rule, and the default
# V8 arrays break the deck's wide-wire via rule, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# sram grid
# The fakeram supply pins are M4 rails across the whole macro. A denser M5 mesh
# over each macro picks them up and hands them to the core's M6 straps.
define_pdn_grid -name sram -macro -cells {fakeram7_256x32 fakeram_256x64} \
  -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.700 -offset 0.600
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# supply checks
# Every supply pin must sit on a net of its kind, and each net must reach every
# instance from its M9 pins.
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  error "[llength $unconnected] supply pins are not on a supply net, first [lrange $unconnected 0 9]"
}

foreach net {VDD VSS} {
  set errors $::env(REPORT_DIR)/power_grid_$net.txt
  file delete $errors
  check_power_grid -net $net -error_file $errors
  if {[file exists $errors] && [file size $errors] > 0} {
    error "$net grid is not connected, see $errors"
  }
}

write_db $::env(OUT_ODB)
