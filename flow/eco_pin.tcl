# Pin-spacing ECO on the routed database: an M1 spacing marker between the pins of two abutting cells, which no
# route can clear, is cleared by moving one of the two cells a site apart, and only the moved cell's nets are
# routed again. The markers come from the slew stage's route. Any other marker stops the stage.
set flow_dir [file dirname [info script]]
source $flow_dir/platform.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl

set results $::env(RESULTS)
set reports $results/reports
set source $results/7_5_eco_slew.odb
set target $results/7_6_eco_pin.odb
set markers_file $reports/eco_slew_route_drc.rpt
set_thread_count $route_threads

read_db $source
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Markers: type, the two nets and the box, in the router's report format
set handle [open $markers_file]
set text [read $handle]
close $handle
set markers {}
foreach {all type srcs x0 y0 x1 y1 layer} [regexp -all -inline \
  {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
  lappend markers [list $type $srcs $x0 $y0 $x1 $y1 $layer]
}
set stated [regexp -all {violation type:} $text]
if {$stated != [llength $markers]} {
  error "read [llength $markers] of $stated markers in $markers_file"
}
puts "markers after the slew stage's route: [llength $markers]"
if {[llength $markers] == 0} {
  write_db $target
  exit
}

# Site width and the cells that may give way: fill and decap
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc is_fill {inst} {
  return [expr {[[$inst getMaster] getName] in $::decap_and_fill}]
}

# The cells that must shift one site toward side (-1 west, +1 east) so that inst moves a site apart from its
# neighbour on the other side: inst and the cells that abut it in that direction, up to the first site that only
# fill holds. Empty when no such site lies within eight cells or the core edge comes first.
proc row_cells {inst} {
  set box [$inst getBBox]
  set cells {}
  foreach other [$::block getInsts] {
    if {[is_fill $other]} {
      continue
    }
    set obox [$other getBBox]
    if {[$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
      lappend cells $other
    }
  }
  return $cells
}
proc shift_chain {inst side} {
  set core [$::block getCoreArea]
  set row [row_cells $inst]
  set chain [list $inst]
  set current $inst
  for {set count 0} {$count < 8} {incr count} {
    set box [$current getBBox]
    set x0 [expr {$side < 0 ? [$box xMin] - $::site_width : [$box xMax]}]
    set x1 [expr {$x0 + $::site_width}]
    if {$x0 < [$core xMin] || $x1 > [$core xMax]} {
      return {}
    }
    set next ""
    foreach other $row {
      if {$other eq $current} {
        continue
      }
      set obox [$other getBBox]
      if {[$obox xMin] < $x1 && [$obox xMax] > $x0} {
        set next $other
      }
    }
    if {$next eq ""} {
      return $chain
    }
    if {[[$next getMaster] getType] ne "CORE" || [$next getPlacementStatus] in {FIRM LOCKED COVER}} {
      return {}
    }
    lappend chain $next
    set current $next
  }
  return {}
}

# For each marker, the two abutting cells whose pins on its nets touch the marker, and a move that parts them
set moves {}
foreach marker $markers {
  lassign $marker type srcs x0 y0 x1 y1 layer
  if {$type ne "Metal Spacing" || $layer ne "M1"} {
    error "marker $type on $layer at ($x0, $y0) is not an M1 pin spacing; this stage clears only those"
  }
  set nets [regexp -all -inline {net:(\S+)} $srcs]
  if {[llength $nets] != 4} {
    error "marker at ($x0, $y0) names [llength $nets] nets, not two: $srcs"
  }
  set box [list [expr {round(($x0 - 0.1) * $dbu)}] [expr {round(($y0 - 0.1) * $dbu)}] \
    [expr {round(($x1 + 0.1) * $dbu)}] [expr {round(($y1 + 0.1) * $dbu)}]]
  set cells {}
  foreach {all name} $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "marker net $name is not in the database"
    }
    foreach iterm [$net getITerms] {
      set ibox [[$iterm getInst] getBBox]
      if {[$ibox xMin] <= [lindex $box 2] && [$ibox xMax] >= [lindex $box 0] && [$ibox yMin] <= [lindex $box 3] && [$ibox yMax] >= [lindex $box 1]} {
        lappend cells [$iterm getInst]
      }
    }
  }
  set cells [lsort -unique $cells]
  if {[llength $cells] != 2} {
    error "marker at ($x0, $y0) touches [llength $cells] cells of its nets, not two"
  }
  lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $cells] west east
  if {[[$west getBBox] xMax] != [[$east getBBox] xMin]} {
    error "marker at ($x0, $y0): [$west getName] and [$east getName] do not abut"
  }
  set west_chain [shift_chain $west -1]
  set east_chain [shift_chain $east 1]
  if {[llength $west_chain] && (![llength $east_chain] || [llength $west_chain] <= [llength $east_chain])} {
    foreach inst $west_chain {
      lappend moves [list $inst -1]
    }
  } elseif {[llength $east_chain]} {
    foreach inst $east_chain {
      lappend moves [list $inst 1]
    }
  } else {
    error "marker at ($x0, $y0): no free site within eight cells west of [$west getName] or east of [$east getName]"
  }
}

# Moved cells lose their nets' wires, and the incremental global route gives those nets new guides.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $tree_clock_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
remove_fillers
set touched {}
foreach move $moves {
  lassign $move inst side
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched $net
    }
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -start_incremental
foreach move $moves {
  lassign $move inst side
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $side * $site_width}] $y
  puts [format "%s (%s) moved one site %s" [$inst getName] [[$inst getMaster] getName] [expr {$side < 0 ? "west" : "east"}]]
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco_pin.rpt
foreach net $touched {
  if {[llength [$net getGuides]] == 0} {
    error "net [$net getName] has no guides after the incremental global route"
  }
}
filler_placement $decap_and_fill
global_connect
check_placement -verbose
puts "[llength $moves] cells moved, [llength $touched] nets routed again"

# The router can stop with DRT-1231 on the pin of a cell that this stage did not touch, whose kept wires leave it
# no access point. That pin's net loses its wires too and the route runs again, at most three times, each attempt
# in a fresh openroad run on the prepared database, since a router that has stopped keeps its state.
set attempt_db $results/7_6_eco_pin_in.odb
file mkdir $results/logs
for {set attempt 1} {1} {incr attempt} {
  write_db $attempt_db
  set log $results/logs/7_6_eco_pin_attempt_$attempt.log
  set failed [catch {exec env ECO_PIN_ROUTE=$attempt_db openroad -exit -no_init -threads $route_threads \
    $flow_dir/eco_pin_route.tcl >& $log}]
  set handle [open $log]
  set output [read $handle]
  close $handle
  if {!$failed} {
    break
  }
  set pins [lsort -unique [lmap {all pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output] {set pin}]]
  if {[llength $pins] == 0} {
    puts [join [lrange [split $output "\n"] end-30 end] "\n"]
    error "detailed route attempt $attempt failed without DRT-1231"
  }
  if {$attempt >= 3} {
    error "detailed route still stops with DRT-1231 after $attempt attempts"
  }
  foreach pin $pins {
    set slash [string last / $pin]
    set owner [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $owner]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {"\\" ""} $owner]]
    }
    if {$inst eq "NULL"} {
      error "DRT-1231 names $pin, which has no instance"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    puts "attempt $attempt: DRT-1231 on $pin, net [$net getName] loses its wires"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "routed after [expr {$attempt - 1}] retries"
