# Clock trees by script: core_clk lines from the root to each regional gate, local trees below the gates and the link and cfg muxes, scan_clk legs
set flow_dir [file dirname [info script]]
source $flow_dir/platform.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/cts.tcl

set results $::env(RESULTS)
set reports $results/reports
set_thread_count 4

read_db $results/5_place.odb
read_timing SS
read_sdc $::env(SDC_FUNC)
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $tree_clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc pin_xy {name} {
  set box [lindex [[lindex [[$::block findBTerm $name] getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc place_at {inst x y} {
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driver"
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Macro boxes with their halo. A tree cell that would land on one moves to the macro's nearer west
# or south side, which faces the root and so adds no length to the paths below it.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - $macro_clearance}] [expr {[$box yMin] / double($dbu) - $macro_clearance}] \
      [expr {[$box xMax] / double($dbu) + $macro_clearance}] [expr {[$box yMax] / double($dbu) + $macro_clearance}]]
  }
}

proc clear_of_macros {x y} {
  for {set pass 0} {$pass < 8} {incr pass} {
    set moved 0
    foreach box $::macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        if {$x - $x0 <= $y - $y0} {
          set x $x0
        } else {
          set y $y0
        }
        set moved 1
      }
    }
    if {!$moved} {
      break
    }
  }
  return [list $x $y]
}

proc new_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  place_at $inst {*}[clear_of_macros $x $y]
  set output [odb::dbNet_create $::block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# A buffer at the start point and one more every trunk_stage_length along the line to the end
# point. Returns the last buffer's output net, which the caller loads at the end point.
proc buffer_line {prefix master input x0 y0 x1 y1} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $::trunk_stage_length)))}]
  set net $input
  for {set k 0} {$k < $count} {incr k} {
    set fraction [expr {double($k) / $count}]
    set net [new_buffer ${prefix}_$k $master [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}] $net]
  }
  return $net
}

# Clock cells in SLVT: the test muxes and regional gates keep their function and change flavour
foreach {pattern master} [list *.u_mux AO22x2_ASAP7_75t_SL *.u_icg $gate_cell] {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $inst swapMaster [$db findMaster $master]
    }
  }
}

# Test clock muxes beside their pins
foreach {clock mux} {core_clk u_core_clock_mux.u_mux link_clk u_link_clock_mux.u_mux cfg_clk u_cfg_clock_mux.u_mux} {
  lassign [pin_xy $clock] x y
  set inst [$block findInst $mux]
  set core [$block getCoreArea]
  set y [expr {min(max($y, [$core yMin] / double($dbu) + $mux_offset), [$core yMax] / double($dbu) - 2 * $mux_offset)}]
  place_at $inst $x $y
  dict set mux_xy $clock [list $x $y]
}


# Regional gates and ungated flops on core_clk_root
set root [$block findNet core_clk_root]
set gates {}
set ungated {}
foreach iterm [$root getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } else {
    lappend ungated $iterm
  }
}
if {[llength $gates] != 7} {
  error "expected 7 regional gates on core_clk_root, found [llength $gates]"
}

proc sum {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return $total
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Groups of at most size points {x y item}: columns by x, then runs by y within each column
proc strip_groups {points size} {
  set count [llength $points]
  set needed [expr {int(ceil(double($count) / $size))}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set columns [expr {min($needed, max(1, int(round(sqrt($needed * $width / $height)))))}]
  set per_column [expr {int(ceil(double($count) / $columns))}]
  set by_x [lsort -real -index 0 $points]
  set groups {}
  for {set first 0} {$first < $count} {incr first $per_column} {
    set column [lsort -real -index 1 [lrange $by_x $first [expr {$first + $per_column - 1}]]]
    set runs [expr {int(ceil(double([llength $column]) / $size))}]
    set per_run [expr {int(ceil(double([llength $column]) / $runs))}]
    for {set start 0} {$start < [llength $column]} {incr start $per_run} {
      lappend groups [lrange $column $start [expr {$start + $per_run - 1}]]
    }
  }
  return $groups
}

# A group wider than the limit is halved across its longer side, so that no leaf wire runs far.
proc split_wide {group limit} {
  set xs [lmap point $group {lindex $point 0}]
  set ys [lmap point $group {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $group] < 2 || $width + $height <= $limit} {
    return [list $group]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $group]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_wide [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_wide [lrange $sorted $half end] $limit]]
}

# Compact groups of at most size points: cut across the longer side, with each side's share of
# points in proportion to the groups it will hold
proc bisect_groups {points size diameter} {
  set count [llength $points]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= 1 || ($count <= $size && $width + $height <= $diameter)} {
    return [list $points]
  }
  set parts [expr {max(2, int(ceil(double($count) / $size)))}]
  set cut [expr {int(round(double($count) * ($parts / 2) / $parts))}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
  return [concat [bisect_groups [lrange $sorted 0 [expr {$cut - 1}]] $size $diameter] \
    [bisect_groups [lrange $sorted $cut end] $size $diameter]]
}

# One buffer at the middle of each group, driving the group's items
proc buffer_groups {groups master prefix} {
  set nodes {}
  set index 0
  foreach group $groups {
    set x [expr {[sum [lmap point $group {lindex $point 0}]] / [llength $group]}]
    set y [expr {[sum [lmap point $group {lindex $point 1}]] / [llength $group]}]
    set name ${prefix}_$index
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    place_at $inst {*}[clear_of_macros $x $y]
    set output [odb::dbNet_create $::block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    foreach point $group {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $output
    }
    lappend nodes [list $x $y [$inst findITerm A]]
    incr index
  }
  return $nodes
}

# Local tree of a region from its sink pins: leaf clusters and macro leaves, then branch levels of
# compact groups until few enough remain to be the region's spines. Returns the spines' inputs.
proc build_region {sinks label} {
  global leaf_buffer branch_buffer sink_cluster_size sink_cluster_diameter branch_fanout branch_diameter spine_diameter top_fanout
  set points {}
  set macro_points {}
  foreach iterm $sinks {
    set point [concat [pin_center $iterm] [list $iterm]]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_points [list $point]
    } else {
      lappend points $point
    }
  }

  # A macro clock pin loads as much as about fifty flops, so each gets a leaf buffer of its own at
  # the pin, where the legalizer finds it a site beside the pin edge.
  set groups [concat {*}[lmap group [strip_groups $points $sink_cluster_size] {split_wide $group $sink_cluster_diameter}]]
  set nodes [buffer_groups $groups $leaf_buffer clk_${label}_0]
  set index [llength $nodes]
  foreach point $macro_points {
    lassign [lindex $point 0] x y iterm
    set name clk_${label}_0_$index
    set inst [odb::dbInst_create $::block [$::db findMaster $leaf_buffer] $name]
    place_at $inst $x $y
    set output [odb::dbNet_create $::block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    $iterm disconnect
    $iterm connect $output
    lappend nodes [list $x $y [$inst findITerm A]]
    incr index
  }
  set level 1
  while {[llength $nodes] > $top_fanout} {
    set diameter [expr {$level == 1 ? $branch_diameter : $level == 2 ? $spine_diameter : 1e9}]
    set nodes [buffer_groups [bisect_groups $nodes $branch_fanout $diameter] $branch_buffer clk_${label}_$level]
    incr level
  }
  puts [format "%-28s %5d sinks, %d spines, %d levels" $label [llength $sinks] [llength $nodes] $level]
  return $nodes
}

# A buffered line from a region's head to each spine. Each line is a balancing unit.
set units {}
proc spine_lines {head_net x y spines label} {
  set index 0
  foreach spine $spines {
    lassign $spine spine_x spine_y input
    set net [buffer_line clk_line_${label}_$index $::line_buffer $head_net [expr {$x + 1.0}] $y $spine_x $spine_y]
    $input connect $net
    dict set ::units ${label}_$index [list [[$::block findInst clk_line_${label}_${index}_0] findITerm Y] [$input getInst]]
    incr index
  }
}

# Root buffer at the mux
lassign [dict get $mux_xy core_clk] mux_x mux_y
set root_x [expr {$mux_x + 1.0}]
set root_y $mux_y
set root_net [new_buffer clk_root_buffer $root_buffer $root_x $root_y $root]

# Gated regions: the gates stand in a row beside the root buffer, and each gate drives one line to
# every spine of its region. A line from the root to a gate at its region would add a stage, since
# each of the two lines starts with a buffer. The enable flops stay where placement put them, next
# to the logic of their terms, because the enable itself has most of a cycle to reach the gate.
set region_nets {}
set column 0
foreach gate $gates {
  regsub -all {[^A-Za-z0-9]+} [string map {.u_icg ""} [$gate getName]] _ label
  set gated [$gate findITerm GCLK]
  set sinks {}
  foreach iterm [[$gated getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set spines [build_region $sinks $label]
  set x [expr {$root_x + $gate_pitch * ($column + 1)}]
  set y [expr {$root_y + $gate_pitch * ($column % 2)}]
  place_at $gate $x $y
  move_loads [list [$gate findITerm CLK]] $root_net
  spine_lines [$gated getNet] $x $y $spines $label
  dict set region_nets $label [$gated getNet]
  incr column
}

# The ungated flops get the same tree below a tap of their own in the row
set spines [build_region $ungated ungated]
foreach iterm $ungated {
  if {[$iterm getNet] eq $root} {
    error "ungated sink [[$iterm getInst] getName] left on the root"
  }
}
set x [expr {$root_x + $gate_pitch * ($column + 1)}]
set y [expr {$root_y + $gate_pitch * ($column % 2)}]
set ungated_net [new_buffer clk_tap_ungated $tap_buffer $x $y $root_net]
spine_lines $ungated_net $x $y $spines ungated
dict set region_nets ungated $ungated_net

# The link and cfg trees hang on their mux outputs
dict set domain_roots link_clk [$block findNet link_clk_root]
dict set domain_roots cfg_clk [$block findNet cfg_clk_root]

# Tree below a clock net: leaf buffers at the middle of sink clusters, branch buffers above them
# until a few remain, and one spine buffer beside the driver for those.
proc build_tree {net label} {
  global block leaf_buffer branch_buffer spine_buffer sink_cluster_size sink_cluster_diameter branch_fanout top_fanout
  set points {}
  set macro_pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_pins $iterm
    } else {
      lappend points [concat [pin_center $iterm] [list $iterm]]
    }
  }
  set sinks [expr {[llength $points] + [llength $macro_pins]}]

  # A macro clock pin loads as much as about fifty flops, so each gets a leaf buffer of its own.
  set macro_leaves {}
  set index 0
  foreach iterm $macro_pins {
    lassign [pin_center $iterm] x y
    set name clk_${label}_macro_$index
    set inst [odb::dbInst_create $block [$::db findMaster $leaf_buffer] $name]
    place_at $inst $x $y
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    $iterm disconnect
    $iterm connect $output
    lappend macro_leaves [list $x $y [$inst findITerm A]]
    incr index
  }
  set level 0
  set size $sink_cluster_size
  set master $leaf_buffer
  while {[llength $points] > $top_fanout} {
    set groups [strip_groups $points $size]
    if {$level == 0} {
      set groups [concat {*}[lmap group $groups {split_wide $group $sink_cluster_diameter}]]
    }
    set next {}
    set index 0
    foreach group $groups {
      set x [expr {[sum [lmap point $group {lindex $point 0}]] / [llength $group]}]
      set y [expr {[sum [lmap point $group {lindex $point 1}]] / [llength $group]}]
      set name clk_${label}_${level}_$index
      set inst [odb::dbInst_create $block [$::db findMaster $master] $name]
      place_at $inst $x $y
      set output [odb::dbNet_create $block ${name}_out]
      $output setSigType CLOCK
      [$inst findITerm Y] connect $output
      foreach point $group {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $output
      }
      lappend next [list $x $y [$inst findITerm A]]
      incr index
    }
    if {$level == 0} {
      set next [concat $next $macro_leaves]
    }
    set points $next
    set size $branch_fanout
    set master $branch_buffer
    incr level
  }
  set driver [driver_of $net]
  lassign [center $driver] x y
  set spine [odb::dbInst_create $block [$::db findMaster $spine_buffer] clk_${label}_spine]
  place_at $spine [expr {$x + 1.5}] $y
  set output [odb::dbNet_create $block clk_${label}_spine_out]
  $output setSigType CLOCK
  [$spine findITerm Y] connect $output
  foreach point $points {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $output
  }
  [$spine findITerm A] connect $net
  puts [format "%-28s %5d sinks, %d levels below the spine" $label $sinks $level]
}

build_tree [dict get $domain_roots link_clk] link
build_tree [dict get $domain_roots cfg_clk] cfg

# Chains follow the leaves, so that consecutive flops share a leaf buffer and need no hold buffer
source $flow_dir/scan_reorder.tcl

# Clock nets below a net, through the tree's buffers and inverters
proc tree_nets_below {net} {
  set nets [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|INV|CLKBUF|ICG)} $master]} {
        set output [[[$iterm getInst] findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
          lappend queue $output
        }
      }
    }
  }
  return $nets
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max

# Clock arrival at every sink below a net, at SS: flop clock pins and macro clock pins
proc sink_arrivals {net} {
  set arrivals {}
  foreach below [tree_nets_below $net] {
    foreach iterm [$below getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {([string match SDF* [$master getName]] && $pin eq "CLK") || ([$master isBlock] && $pin in {clk wclk rclk})} {
        lappend arrivals [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
      }
    }
  }
  return $arrivals
}

proc region_spread {nets} {
  set spread {}
  dict for {label net} $nets {
    set values [sink_arrivals $net]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    dict set spread $label [list $low $high [llength $values]]
  }
  return $spread
}

# Gates and line starts whose sinks all clock well ahead of the latest sink load their shared driver
# with a smaller first cell, so that the root and the latest region's gate drive less and its lines
# start earlier. A unit that the swap brings within early_guard of the new latest takes its first
# cell back.
proc latest_of {spread} {
  set latest 0.0
  dict for {label values} $spread {
    set latest [expr {max($latest, [lindex $values 1])}]
  }
  return $latest
}
set unit_nets [dict map {label entry} $units {[lindex $entry 0] getNet}]
set latest_before [latest_of [region_spread $region_nets]]
set early_swaps {}
dict for {label values} [region_spread $region_nets] {
  if {$label ne "ungated" && $latest_before - [lindex $values 1] > $early_gate_margin} {
    set gate [driver_of [dict get $region_nets $label]]
    dict set early_swaps gate_$label [list $gate [[$gate getMaster] getName] $label]
    $gate swapMaster [$db findMaster $early_gate_cell]
  }
}
dict for {label values} [region_spread $unit_nets] {
  if {$latest_before - [lindex $values 1] > $early_line_margin} {
    set start [$block findInst clk_line_${label}_0]
    dict set early_swaps line_$label [list $start [[$start getMaster] getName] $label]
    $start swapMaster [$db findMaster $early_line_buffer]
  }
}
estimate_parasitics -placement
for {set round 0} {$round < 4} {incr round} {
  set regions [region_spread $region_nets]
  set lines [region_spread $unit_nets]
  set latest_after [latest_of $regions]
  set reverted 0
  dict for {key entry} $early_swaps {
    lassign $entry inst master label
    set high [lindex [dict get [expr {[string match gate_* $key] ? $regions : $lines}] $label] 1]
    if {$high > $latest_after - $early_guard} {
      $inst swapMaster [$db findMaster $master]
      dict unset early_swaps $key
      incr reverted
    }
  }
  if {$reverted == 0} {
    break
  }
  estimate_parasitics -placement
}
puts [format "early first cells: %d swapped (%s), latest %.1f ps before, %.1f ps after" [dict size $early_swaps] \
  [join [dict keys $early_swaps] " "] $latest_before [latest_of [region_spread $region_nets]]]

# Balance the spine lines by delay buffers ahead of each early line's spine, until every line's
# earliest sink is within the skew goal of the latest sink before any buffer. Lines are not pulled
# to a common middle, since the latest line would then be delayed too. The delay buffers stand at
# the spines, spread over the die, and not in the crowd of line starts beside the gates.
set unit_nets [dict map {label entry} $units {[lindex $entry 0] getNet}]
set added 0
set target 0.0
set spread [region_spread $unit_nets]
dict for {label values} $spread {
  set target [expr {max($target, [lindex $values 1])}]
}
foreach {label values} [lrange [lsort -stride 2 -index {1 1} -real -decreasing $spread] 0 9] {
  puts [format "line %-36s %5d sinks %7.1f to %7.1f ps before balancing" $label [lindex $values 2] {*}[lrange $values 0 1]]
}
for {set round 0} {$round < $balance_limit} {incr round} {
  set spread [region_spread $unit_nets]
  set moved 0
  dict for {label values} $spread {
    lassign $values low high
    if {$target - $low > $skew_goal && $high + $balance_step < $target} {
      set spine [lindex [dict get $units $label] 1]
      set input [$spine findITerm A]
      lassign [center $spine] spine_x spine_y
      set net [new_buffer clk_delay_${label}_$added $delay_buffer $spine_x $spine_y [$input getNet]]
      move_loads [list $input] $net
      incr added
      incr moved
    }
  }
  puts "round $round: $moved delay buffers, target [format %.1f $target]"
  if {$moved == 0} {
    break
  }
  estimate_parasitics -placement
}
puts "$added delay buffers added in $round rounds"

# scan_clk runs from its pin to the three muxes through legs of its own. In shift, the link and
# cfg legs are delayed until their flops clock with the core leaves, since scan_clk times the
# crossings between the domains and the ports against its mean arrival.
set scan [$block findNet scan_clk]
unset_dont_touch [get_nets scan_clk]
lassign [pin_xy scan_clk] scan_x scan_y
set scan_y [expr {$scan_y + $mux_offset}]
set scan_loads {}
foreach iterm [$scan getITerms] {
  if {![$iterm isInputSignal] || [$iterm getInst] eq "NULL"} {
    continue
  }
  dict lappend scan_loads [[$iterm getInst] getName] $iterm
}
set scan_root [new_buffer scan_clk_buffer $trunk_buffer [expr {$scan_x + 2.0}] $scan_y $scan]
foreach {clock mux} {core_clk u_core_clock_mux.u_mux link_clk u_link_clock_mux.u_mux cfg_clk u_cfg_clock_mux.u_mux} {
  lassign [dict get $mux_xy $clock] x y
  set net [buffer_line scan_clk_$clock $trunk_buffer $scan_root [expr {$scan_x + 4.0}] $scan_y $x $y]
  move_loads [dict get $scan_loads $mux] $net
  dict set scan_legs $clock [$block findInst scan_clk_${clock}_0]
}

# Latency of each domain below its mux, and of each scan leg up to its mux
create_clock -name scan_probe -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_probe]
proc domain_latency {clock mux} {
  set below [list [[[$::block findInst $mux] findITerm Y] getNet]]
  set values [sink_arrivals [lindex $below 0]]
  set mean [expr {[sum $values] / [llength $values]}]
  return [expr {$mean - [get_property [get_pins $mux/A1] arrival_max_rise]}]
}
proc leg_arrival {mux} {
  return [get_property [get_pins $mux/B1] arrival_max_rise]
}
set scan_delays 0
for {set round 0} {$round < $scan_balance_limit} {incr round} {
  estimate_parasitics -placement
  set totals {}
  foreach {clock mux} {core_clk u_core_clock_mux.u_mux link_clk u_link_clock_mux.u_mux cfg_clk u_cfg_clock_mux.u_mux} {
    dict set totals $clock [expr {[leg_arrival $mux] + [domain_latency $clock $mux]}]
  }
  puts "scan round $round: [dict map {clock value} $totals {format %.0f $value}]"
  set moved 0
  foreach clock {link_clk cfg_clk} {
    if {[dict get $totals core_clk] - [dict get $totals $clock] > $scan_balance_tolerance} {
      set leg [dict get $scan_legs $clock]
      set input [$leg findITerm A]
      set net [new_buffer scan_delay_${clock}_$scan_delays $scan_delay_buffer [expr {$scan_x + 3.0}] $scan_y [$input getNet]]
      move_loads [list $input] $net
      incr scan_delays
      incr moved
    }
  }
  if {$moved == 0} {
    break
  }
}
delete_clock [get_clocks scan_probe]
puts "$scan_delays delay buffers on the scan legs"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max

# Tree report at SS
set spread [region_spread $region_nets]
set all_low 1e9
set all_high -1e9
set report [open $reports/cts.txt w]
puts $report "core_clk sink arrival at SS after the tree, placement parasitics (ps)"
puts $report [format "%-22s %6s %8s %8s %8s" region sinks earliest latest spread]
dict for {label values} $spread {
  lassign $values low high count
  set all_low [expr {min($all_low, $low)}]
  set all_high [expr {max($all_high, $high)}]
  puts $report [format "%-22s %6d %8.1f %8.1f %8.1f" $label $count $low $high [expr {$high - $low}]]
}
puts $report [format "%-22s %6s %8.1f %8.1f %8.1f" all "" $all_low $all_high [expr {$all_high - $all_low}]]
puts $report "delay buffers ahead of the spines: $added"
foreach clock {link_clk cfg_clk} {
  set values [sink_arrivals [dict get $domain_roots $clock]]
  puts $report [format "%-22s %6d %8.1f %8.1f %8.1f" $clock [llength $values] [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values] [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
puts $report "scan_clk leg plus tree latency at the last round (ps): [dict map {clock value} $totals {format %.1f $value}]"
puts $report "delay buffers on the scan legs: $scan_delays"

# Clock-pin slew at SS
set slow_pins 0
set worst_slew 0.0
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max_rise]
  if {[string is double -strict $slew]} {
    set worst_slew [expr {max($worst_slew, $slew)}]
    if {$slew > $clock_pin_slew_limit} {
      incr slow_pins
    }
  }
}
puts $report [format "clock pins over %.0f ps of slew at SS: %d (worst %.1f ps)" $clock_pin_slew_limit $slow_pins $worst_slew]
close $report

report_clock_skew > $reports/cts_skew.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/cts_worst_paths.txt

write_db $results/6_1_cts.odb
