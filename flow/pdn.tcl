# Power grid: M1/M2 rails, M5/M6 straps, M7 joins, M8/M9 mesh with the M9 straps as pins
set flow_dir [file dirname [info script]]
source $flow_dir/platform.tcl
source $flow_dir/settings/pdn.tcl

set results $::env(RESULTS)
set reports $results/reports
set_thread_count 4

read_db $results/2_floorplan.odb

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap M8 $m8_strap M9 $m9_strap] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $m6_m7_cut_pitch $m6_m7_cut_pitch]
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $m8_m9_cut_pitch $m8_m9_cut_pitch]

# Macros: M4 supply pins to the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo $macro_halo -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

set report [open $reports/pdn.txt w]
foreach net {VDD VSS} {
  puts $report "$net: [llength [[[ord::get_db_block] findNet $net] getSWires]] special wires"
}
close $report
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/3_pdn.odb
write_verilog $results/3_pdn.v
