# Timing-driven global placement from the scan stage's stitching placement
set flow_dir [file dirname [info script]]
source $flow_dir/platform.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/global_place.tcl

set results $::env(RESULTS)
set reports $results/reports
set_thread_count 4

read_db $results/4_scan.odb
read_timing SS
read_sdc $::env(SDC_FUNC)
source $rc_script

# The functional constraints hold scan_en and test_mode low, which hides their nets from the
# resizer. The flow leaves them free, so that both are buffered to every scan flop, gate and mux.
unset_case_analysis [get_ports {scan_en test_mode}]

set_dont_use $dont_use_cells

# scan_clk is no clock in the functional constraints, so the resizer would buffer it as data.
set_dont_touch [get_nets scan_clk]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

global_placement -timing_driven -density $place_density -skip_initial_place

estimate_parasitics -placement
report_design_area
report_worst_slack -max

write_db $results/5_1_global_place.odb
write_verilog $results/5_1_global_place.v
