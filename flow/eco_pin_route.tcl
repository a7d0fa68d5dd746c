# Detailed route of the pin-spacing stage's prepared database, one attempt (called by eco_pin.tcl)
set flow_dir [file dirname [info script]]
source $flow_dir/platform.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl

set results $::env(RESULTS)
set reports $results/reports
read_db $::env(ECO_PIN_ROUTE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $tree_clock_layers
detailed_route -output_drc $reports/eco_pin_route_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "detailed route after the pin-spacing ECO: $violations violations"
if {$violations > 0} {
  error "the pin-spacing ECO left $violations violations"
}
write_db $results/7_6_eco_pin.odb
