# Slew ECO on the routed database: a buffer in front of the load pins that the extracted wires leave over their slew limit
# The timing rounds' repair_design left 14 load pins of one long net over the FF limit in run 29, because it judges the
# new wires on estimates. This stage splits such loads off on their own buffer and routes only what changed.
set flow_dir [file dirname [info script]]
source $flow_dir/platform.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/detail_place.tcl
source $flow_dir/settings/cts_repair.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/eco.tcl

set results $::env(RESULTS)
set reports $results/reports
set source $results/7_4_eco_shift.odb
set target $results/7_5_eco_slew.odb
set spef $results/7_5_eco_slew_before.spef

# Extraction in a session of its own, as in the timing rounds
if {[info exists ::env(ECO_EXTRACT)]} {
  read_db $source
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  exit
}

set_thread_count $route_threads
read_db $source
set block [ord::get_db_block]
exec env ECO_EXTRACT=1 openroad -exit -no_init -threads $route_threads [info script] >@ stdout 2>@ stderr

read_timing {SS FF}
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
# port loads are timed rightly only once the parasitics are read after the SDC
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $tree_clock_layers

# Load pins over the limit at either corner, by net, read from the slew check's report
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set loads {}
foreach line [split $report "\n"] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    set pin [get_pins $name]
    if {[sta::Pin_is_load $pin]} {
      dict lappend loads [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
}
puts "before the ECO: [dict size $loads] nets with load pins over their slew limit"
if {[dict size $loads] == 0} {
  write_db $target
  exit
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
remove_fillers
global_route -start_incremental

# One buffer for the late loads of each net, at their centre
set slew_buffer BUFx12f_ASAP7_75t_L
set count 0
dict for {name pins} $loads {
  set pins [lsort -unique $pins]
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set inst [$block findInst [string map {"[" "\\[" "]" "\\]"} [get_full_name [get_cells -of_objects $pin]]]]
    lassign [$inst getLocation] px py
    set x [expr {$x + double($px) / [$block getDbUnitsPerMicron]}]
    set y [expr {$y + double($py) / [$block getDbUnitsPerMicron]}]
  }
  set n [llength $pins]
  insert_buffer -buffer_cell $slew_buffer -net [get_nets $name] -load_pins $pins \
    -location [list [expr {$x / $n}] [expr {$y / $n}]] -buffer_name slew_buffer_$count
  puts "net $name: $n load pins behind slew_buffer_$count"
  incr count
}
detailed_placement -max_displacement $max_displacement

# cells new or moved
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    incr changed
  }
}
puts "$changed cells new or moved"

global_route -end_incremental -congestion_report_file $reports/congestion_eco_slew.rpt
filler_placement $decap_and_fill
global_connect
check_placement -verbose

# Every signal net is routed again from its guides, as in the timing ECO rounds (eco.tcl).
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $reports/eco_slew_route_drc.rpt -verbose 1
write_db $target
