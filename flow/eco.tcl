# Timing ECO on the routed database: repair on extracted parasitics, then route only what changed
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

# Rounds: each starts from the last one's database and its own extraction, so that the misses
# that the rerouted wires of one round leave are repaired in the next.
set round $::env(ECO_ROUND)
set source $results/$::env(ECO_FROM).odb
set target $results/$::env(ECO_TO).odb
set spef $results/7_3_eco_${round}_before.spef

# Extraction rewrites every wire in its own order and drops the router's patches, which the detailed
# route would then have to mend on every kept wire. It therefore runs in a session of its own,
# started below, and this session reads only its SPEF.
if {[info exists ::env(ECO_EXTRACT)]} {
  read_db $source
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  exit
}

# Detailed route of the prepared database, in an openroad run of its own
if {[info exists ::env(ECO_ROUTE)]} {
  set_thread_count $route_threads
  read_db $results/7_3_eco_${round}_route_in.odb
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $tree_clock_layers
  detailed_route -output_drc $reports/eco_${round}_route_drc.rpt -verbose 1
  write_db $target
  exit
}

set_thread_count $route_threads
read_db $source
set block [ord::get_db_block]

if {!$eco_enabled} {
  puts "ECO switched off in the settings: the routed database passes through"
  write_db $target
  exit
}

exec env ECO_EXTRACT=1 openroad -exit -no_init -threads $route_threads [info script] >@ stdout 2>@ stderr

# Wire values for the nets that the repair adds or changes
read_timing {SS FF}
source $rc_script
foreach {layer resistance} $upper_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# The SDC's port loads are timed wrongly until the parasitics are read again after them. Without it the
# round saw +5.2 ps of shift hold at FF on an input port path that sign-off timed at -0.05 ps (run 32).
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
unset_case_analysis [get_ports {scan_en test_mode}]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $tree_clock_layers

proc slack_table {file title} {
  set report [open $file w]
  puts $report $title
  puts $report [format "%-8s %-6s %10s %12s" corner check worst total]
  foreach corner {SS FF} {
    foreach {check side} {setup max hold min} {
      puts $report [format "%-8s %-6s %10.1f %12.1f" $corner $check [sta::worst_slack -corner $corner -$side] [sta::total_negative_slack -corner $corner -$side]]
    }
  }
  close $report
}
slack_table $reports/eco_${round}_before.txt "Slack on extracted parasitics before ECO round $round (ps)"

# Register clock pins far from their leaf, such as the enable flops beside the gates, see a slow
# edge. Those over the bound at SS get a buffer of their own.
set slow_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max_rise] > $clock_pin_slew_bound} {
    lappend slow_clock_pins $pin
  }
}

# A routed database that meets setup at SS, hold at both corners, the slew limits and the clock-pin
# bound passes through unchanged.
set setup_worst [sta::worst_slack -corner SS -max]
set hold_worst [expr {min([sta::worst_slack -corner SS -min], [sta::worst_slack -corner FF -min])}]
set slew_violations [sta::max_slew_violation_count]
puts "before the ECO: $slew_violations pins over their slew limit"
if {$setup_worst >= 0 && $hold_worst >= 0 && $slew_violations == 0 && [llength $slow_clock_pins] == 0} {
  puts [format "no ECO needed: setup %.1f ps, hold %.1f ps" $setup_worst $hold_worst]
  write_db $target
  exit
}

# Every cell's place and master before the edits
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental
set count 0
foreach pin $slow_clock_pins {
  # The database keeps the netlist's escaped brackets in instance names.
  set inst [$block findInst [string map {"[" "\\[" "]" "\\]"} [get_full_name [get_cells -of_objects $pin]]]]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $clock_pin_buffer -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]] -buffer_name clk_pin_buffer_$count
  incr count
}
puts "$count clock pins over [format %.0f $clock_pin_slew_bound] ps at SS got a buffer of their own"
# Long wires over the slew limit get buffers, with a margin for the new wires' extraction.
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization
detailed_placement -max_displacement $max_displacement
puts "after the repair: [sta::max_slew_violation_count] pins over their slew limit on estimated wires"

# cells new, moved or resized
set changed 0
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    incr changed
    dict set changed_cells $name 1
  }
}
puts "$changed cells new, moved or resized"

global_route -end_incremental -congestion_report_file $reports/congestion_eco_$round.rpt

# Decap and fill go back before the router runs, so that it clears any wire that a new decap's
# metal now touches.
filler_placement $decap_and_fill
global_connect
check_placement -verbose

# Every signal net loses its wires and is routed again from its guides. A route over the kept wires
# stopped with DRT-1231 on pins of nets that the round had not touched (run 31, five attempts), as did
# a route of the unchanged routed database. Run 31's first round routed from its guides alone in
# 40 minutes with no violation.
# Clock nets whose cells all stayed keep the tree's wires, since routing them again among every signal net
# lengthened them (run 32's insertion at SS rose to 351.4 ps). If that route fails, they lose them too.
proc clear_wires {block keep_clocks} {
  global changed_cells
  set cleared 0
  set kept 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    if {$keep_clocks && [$net getSigType] eq "CLOCK"} {
      set moved 0
      foreach iterm [$net getITerms] {
        if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
          set moved 1
          break
        }
      }
      if {!$moved} {
        incr kept
        continue
      }
    }
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  puts "$cleared nets lose their wires, $kept clock nets keep theirs"
}

foreach keep_clocks {1 0} {
  if {!$keep_clocks} {
    puts "the route with the clock wires kept failed, so every signal net is routed again"
  }
  clear_wires $block $keep_clocks
  write_db $results/7_3_eco_${round}_route_in.odb
  set log $results/logs/eco_${round}_route_$keep_clocks.log
  set begin [clock seconds]
  set failed [catch {exec env ECO_ROUTE=1 openroad -exit -no_init -threads $route_threads [info script] >& $log}]
  puts "route: [expr {[clock seconds] - $begin}] s, log $log"
  if {!$failed} {
    break
  }
  puts [exec tail -n 30 $log]
  if {!$keep_clocks} {
    error "the route of ECO round $round failed"
  }
}
