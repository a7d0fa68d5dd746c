# Functional ECO on release 1.1's routed database: repair with every start cell in place, route what changed
set flow_dir [file dirname [info script]]
set script [file normalize [info script]]
source $flow_dir/platform.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/detail_place.tcl
source $flow_dir/settings/cts_repair.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/eco.tcl

set results $::env(RESULTS)
set reports $results/reports
set logs $results/logs
set start_db $::env(START_RESULTS)/8_final.odb
set spef $results/eco_edit.spef
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "all"}]
file mkdir $reports $logs

# Pins of every signal net, with the place and master of each pin's cell
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [list PIN [$bterm getName]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Place and master of every cell but decap and fill
proc cell_places {block} {
  global decap_and_fill
  set places {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $decap_and_fill} {
      dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] $master]
    }
  }
  return $places
}

# The start database is read into a second database, ahead of the one that the step works on.
proc read_start {} {
  global start_db start_pins start_places
  set db [odb::dbDatabase_create]
  odb::read_db $db $start_db
  set block [[$db getChip] getBlock]
  set start_pins [net_pins $block]
  set start_places [cell_places $block]
  odb::dbDatabase_destroy $db
}

# Nets that are new or whose pins differ from the start database
proc changed_nets {block} {
  global start_pins
  set changed {}
  dict for {name pins} [net_pins $block] {
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
      lappend changed $name
    }
  }
  return $changed
}

proc start_cell_changes {block} {
  global start_places
  set places [cell_places $block]
  set moved 0
  set resized 0
  set removed 0
  dict for {name place} $start_places {
    if {![dict exists $places $name]} {
      incr removed
      continue
    }
    set now [dict get $places $name]
    if {[lrange $now 0 2] ne [lrange $place 0 2]} {
      incr moved
    }
    if {[lindex $now 3] ne [lindex $place 3]} {
      incr resized
    }
  }
  return [list $moved $resized $removed]
}

# The extraction of the edited database holds stale wires for the changed nets and none for the new
# ones, so those nets take placement estimates instead. The estimate comes first because it also
# sets the source that the resizer uses for the nets it adds.
proc read_parasitics {changed} {
  global spef
  estimate_parasitics -placement
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
  foreach name $changed {
    set net [get_nets -quiet $name]
    if {$net ne ""} {
      est::estimate_parasitic_net $net
    }
  }
  sta::delays_invalid
}

proc slack_table {channel title} {
  puts $channel $title
  puts $channel [format "%-8s %-6s %10s %12s" corner check worst total]
  foreach corner {SS FF} {
    foreach {check side} {setup max hold min} {
      puts $channel [format "%-8s %-6s %10.1f %12.1f" $corner $check [sta::worst_slack -corner $corner -$side] [sta::total_negative_slack -corner $corner -$side]]
    }
  }
  puts $channel ""
}

# Extraction, and the shift slack of the edited database
if {$step eq "extract"} {
  read_start
  read_db $results/eco_edit.odb
  read_timing {SS FF}
  source $rc_script
  foreach {layer resistance} $upper_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef

  read_parasitics [changed_nets [ord::get_db_block]]
  set ::clock_tree_built 1
  read_sdc $::env(SDC_SHIFT)
  set_propagated_clock [all_clocks]
  set report [open $reports/eco_shift_before.txt w]
  slack_table $report "Slack of the edited database, shift constraints (ps)"
  close $report
  exit
}

# Timing repair in one mode
if {$step eq "repair"} {
  set mode $::env(ECO_MODE)
  if {$mode eq "func"} {
    set source $results/eco_edit.odb
    set target $results/eco_func.odb
    set sdc $::env(SDC_FUNC)
  } else {
    set source $results/eco_func.odb
    set target $results/eco_repair.odb
    set sdc $::env(SDC_SHIFT)
  }
  read_start
  read_db $source
  set block [ord::get_db_block]
  set changed [changed_nets $block]

  # Fill goes before the parasitics are estimated, since the resizer refuses to start on estimates
  # that an edit has made stale (EST-0104).
  remove_fillers
  set protected {}
  set present {}
  foreach inst [$block getInsts] {
    dict set present [$inst getName] 1
    if {[dict exists $start_places [$inst getName]] && ![$inst isDoNotTouch]} {
      lappend protected $inst
    }
  }

  read_timing {SS FF}
  source $rc_script
  foreach {layer resistance} $upper_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
  }
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $tree_clock_layers
  read_parasitics $changed
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  set report [open $reports/eco_${mode}_repair.txt w]
  if {$mode eq "func"} {
    set before [open $reports/eco_func_before.txt w]
    slack_table $before "Slack of the edited database, func constraints (ps)"
    close $before
  }
  slack_table $report "Slack before repair, $mode constraints as written (ps)"
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_dont_use $dont_use_cells
  slack_table $report "Slack before repair, scan_en and test_mode free (ps)"

  # Start cells keep their master and place. Only the cells that the start database does not hold
  # are sized, in a pass with the start cells dont_touch; the other passes add buffers and clones.
  # A dont_touch cell cannot have a pin moved to a new buffer (ODB-0370), so it is cleared for them.
  set start_masters {}
  foreach inst $protected {
    dict set start_masters [$inst getName] [$inst getMaster]
  }
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

  # A repair may resize a start cell that now drives new loads. Such a cell gets its master back and
  # stays dont_touch while its paths are mended again with buffers and new cells.
  proc restore_start_masters {protected start_masters} {
    set restored {}
    foreach inst $protected {
      set master [dict get $start_masters [$inst getName]]
      if {[$inst getMaster] ne $master} {
        $inst swapMaster $master
        lappend restored $inst
      }
    }
    return $restored
  }

  set restored [restore_start_masters $protected $start_masters]
  if {[llength $restored] > 0} {
    puts "repair_design resized [llength $restored] start cells; their masters are restored and their nets buffered"
    foreach inst $restored {
      $inst setDoNotTouch 1
    }
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  }
  foreach inst $protected {
    $inst setDoNotTouch 1
  }
  repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization -sequence sizeup -skip_last_gasp
  foreach inst $protected {
    $inst setDoNotTouch 0
  }
  repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization -sequence buffer,split,clone \
    -skip_buffer_removal -skip_last_gasp
  set restored [restore_start_masters $protected $start_masters]
  if {[llength $restored] > 0} {
    puts "the setup repair resized [llength $restored] start cells; their masters are restored and new cells sized again"
    foreach inst $protected {
      $inst setDoNotTouch 1
    }
    repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization -sequence sizeup -skip_last_gasp
    foreach inst $protected {
      $inst setDoNotTouch 0
    }
  }
  repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization
  set restored [restore_start_masters $protected $start_masters]
  if {[llength $restored] > 0} {
    puts "the hold repair resized [llength $restored] start cells; their masters are restored"
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $max_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  lassign [start_cell_changes $block] moved resized removed
  set taken 0
  foreach name [dict keys $present] {
    if {[dict exists $start_places $name] && [$block findInst $name] eq "NULL"} {
      incr taken
    }
  }
  puts "start cells after the $mode repair: $moved moved, $resized resized, $taken removed ($removed missing since the start)"
  if {$moved > 0 || $resized > 0 || $taken > 0} {
    error "the $mode repair moved $moved, resized $resized and removed $taken start cells"
  }

  # Cells that this repair added
  set added [open $reports/eco_${mode}_cells.txt w]
  set count 0
  foreach inst [$block getInsts] {
    if {![dict exists $present [$inst getName]]} {
      puts $added "[$inst getName] [[$inst getMaster] getName]"
      incr count
    }
  }
  close $added
  puts "the $mode repair added $count cells"

  slack_table $report "Slack after repair on estimated wires, scan_en and test_mode free (ps), $count cells added"
  close $report
  write_db $target
  exit
}

# Detailed route of the prepared database, one openroad run for each attempt
if {$step eq "attempt"} {
  read_db $results/eco_route_in.odb
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $tree_clock_layers
  detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
  set violations [drt::detailed_route_num_drvs]
  set antennas [check_antennas -report_file $reports/eco_antennas.txt]
  puts "detailed route: $violations violations, $antennas antenna violations"
  if {$violations > 0 || $antennas > 0} {
    write_db $results/eco_route_failed.odb
    error "detailed route left $violations violations and $antennas antenna violations"
  }
  write_db $results/eco_route.odb
  exit
}

if {$step ni {all route}} {
  error "unknown ECO_STEP $step"
}

# One step in an openroad run of its own, with its log in the results folder
proc run_step {name threads args} {
  global logs script
  set log $logs/eco_route_$name.log
  set begin [clock seconds]
  set failed [catch {exec env {*}$args openroad -exit -no_init -threads $threads $script >& $log}]
  puts "$name: [expr {[clock seconds] - $begin}] s, [expr {$failed ? "failed" : "done"}], log $log"
  return $failed
}

proc log_tail {name} {
  global logs
  set channel [open $logs/eco_route_$name.log]
  set lines [split [read $channel] "\n"]
  close $channel
  puts [join [lrange $lines end-30 end] "\n"]
}

if {$step eq "all"} {
  foreach {name settings} {
    extract {ECO_STEP=extract}
    repair_func {ECO_STEP=repair ECO_MODE=func}
    repair_shift {ECO_STEP=repair ECO_MODE=shift}
  } {
    if {[run_step $name 4 {*}$settings]} {
      log_tail $name
      error "ECO step $name failed"
    }
  }
}

# Route preparation
read_start
read_db $results/eco_repair.odb
set block [ord::get_db_block]
lassign [start_cell_changes $block] moved resized removed
puts "start cells before routing: $moved moved, $resized resized, $removed removed"
if {$moved > 0 || $resized > 0} {
  error "$moved start cells moved and $resized resized before routing"
}
set touched [changed_nets $block]

# The router finds the tree's nets only through the timer's clocks.
read_timing SS
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $tree_clock_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment

# The incremental global route reroutes only nets whose pins moved between its start and end, and
# these changes were made in earlier runs. Each changed net therefore loses one pin before the
# start and gets it back after it, which makes the router give it new guides.
remove_fillers
set reconnect {}
foreach name $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set terms [concat [$net getITerms] [$net getBTerms]]
  if {[llength $terms] > 1} {
    set term [lindex $terms 0]
    $term disconnect
    lappend reconnect $term $net
  }
}
global_route -start_incremental
foreach {term net} $reconnect {
  $term connect $net
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco_route.rpt
foreach {term net} $reconnect {
  if {[llength [$net getGuides]] == 0} {
    error "net [$net getName] has no guides after the incremental global route"
  }
}
puts "[llength $touched] nets new or changed, wires destroyed, [expr {[llength $reconnect] / 2}] given new guides"

filler_placement $decap_and_fill
global_connect
check_placement -verbose

# The router can stop with DRT-1231 on a pin, often on a net that the ECO did not touch, whose kept
# wires leave it no access point. Those nets lose their wires too and the route runs again, at most
# three times. Each attempt is a fresh openroad run on the prepared database, because the router of
# a run that has stopped keeps its state.
set retries [open $reports/eco_route_retries.txt w]
set rerouted [llength $touched]
for {set attempt 1} {1} {incr attempt} {
  write_db $results/eco_route_in.odb
  if {![run_step attempt_$attempt $route_threads ECO_STEP=attempt]} {
    break
  }
  set channel [open $logs/eco_route_attempt_$attempt.log]
  set output [read $channel]
  close $channel
  set pins {}
  foreach {all pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output] {
    lappend pins $pin
  }
  set pins [lsort -unique $pins]
  if {[llength $pins] == 0} {
    log_tail attempt_$attempt
    error "detailed route attempt $attempt failed without DRT-1231"
  }
  if {$attempt >= 3} {
    close $retries
    error "detailed route still stops with DRT-1231 after $attempt attempts"
  }
  foreach pin $pins {
    set slash [string last / $pin]
    set owner [string range $pin 0 [expr {$slash - 1}]]
    set term [string range $pin [expr {$slash + 1}] end]
    if {$owner eq "PIN"} {
      set net [[$block findBTerm $term] getNet]
    } else {
      set inst [$block findInst $owner]
      if {$inst eq "NULL"} {
        error "DRT-1231 names $pin, which has no instance"
      }
      set net [[$inst findITerm $term] getNet]
    }
    set line "attempt $attempt: DRT-1231 on $pin, net [$net getName] loses its wires"
    puts $line
    puts $retries $line
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
puts $retries "[expr {$attempt - 1}] retries, $rerouted nets routed again"
close $retries
puts "routed after [expr {$attempt - 1}] retries, $rerouted nets routed again"
