# Final database, DEF and netlist, with slack on extracted parasitics
set flow_dir [file dirname [info script]]
source $flow_dir/platform.tcl

set results $::env(RESULTS)
set reports $results/reports
set_thread_count 4

read_db $results/7_6_eco_pin.odb
global_connect

# The database and DEF are written before extraction, which drops the router's patches.
write_db $results/8_final.odb
write_def $results/8_final.def
write_verilog $results/8_final.v

# One extraction serves both corners, since the kit has one set of rules. The timer sees the
# parasitics only once they are read back from the SPEF.
foreach {layer resistance} $upper_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/8_final.spef

read_timing {SS FF}
foreach corner {SS FF} {
  read_spef -corner $corner $results/8_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
# port loads are timed rightly only once the parasitics are read after the SDC
foreach corner {SS FF} {
  read_spef -corner $corner $results/8_final.spef
}

set report [open $reports/final.txt w]
puts $report "Slack on extracted parasitics, func constraints (ps)"
puts $report [format "%-8s %-6s %10s %12s" corner check worst total]
foreach corner {SS FF} {
  foreach {check side} {setup max hold min} {
    puts $report [format "%-8s %-6s %10.1f %12.1f" $corner $check [sta::worst_slack -corner $corner -$side] [sta::total_negative_slack -corner $corner -$side]]
  }
}
close $report
report_checks -path_delay max -corner SS -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/final_setup.txt
report_checks -path_delay min -corner FF -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/final_hold.txt
report_design_area
