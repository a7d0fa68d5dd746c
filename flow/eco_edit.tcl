# Functional ECO on the routed database: the changed cones of the resynthesized RTL, new scan flops and their places
set flow_dir [file dirname [info script]]
source $flow_dir/platform.tcl
source $flow_dir/settings/scan.tcl
source $flow_dir/settings/detail_place.tcl
source $flow_dir/settings/cts.tcl

set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports
set start_db $::env(ECO_FROM)
set netlist [expr {[info exists ::env(ECO_NETLIST)] ? $::env(ECO_NETLIST) : "$results/1_synth.v"}]
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set sdc [expr {[info exists ::env(SDC_FUNC)] ? $::env(SDC_FUNC) : "constraints/reconciler_func.sdc"}]
set limit [expr {[info exists ::env(ECO_LIMIT)] ? $::env(ECO_LIMIT) : 200}]
foreach file [list $start_db $netlist $sdc] {
  if {![file isfile $file]} {
    error "ECO input $file is missing"
  }
}
set_thread_count 4
set started [clock milliseconds]
proc elapsed {} {
  return [format "%.0f s" [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

read_db $start_db
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Netlist, places and Liberty views of the start, for the comparison
write_verilog $results/eco_base.v
set handle [open $results/eco_places.txt w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    puts $handle [join [concat inst [list [$inst getName]] [center [$inst getBBox]]] \t]
  }
}
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    puts $handle [join [concat port [list [$term getName]] [center [$term getBBox]]] \t]
  }
}
close $handle
set handle [open $results/eco_liberty.txt w]
puts $handle [join [concat [cell_libs SS] $macro_libs] \n]
close $handle

# Register-by-register comparison and the patch. The scan outputs differ by construction, since
# the netlist has no chains.
puts "comparison of $netlist with $start_db ([elapsed])"
exec $python $flow_dir/eco_cones.py --netlist $netlist --base $results/eco_base.v --liberty $results/eco_liberty.txt \
  --places $results/eco_places.txt --patch $results/eco_patch.tcl --work $results/eco_proof --ignore {scan_out*} \
  --scan-pattern $plain_flop_pattern --scan-name $scan_flop_name --limit $limit >@ stdout 2>@ stderr
source $results/eco_patch.tcl

# Start state: every cell's place and status, every net's name
set fill_count [llength [$block getInsts]]
remove_fillers
set fill_count [expr {$fill_count - [llength [$block getInsts]]}]
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
set touched {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "patch names net $name, which the database lacks"
  }
  return $net
}
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "patch names cell $name, which the database lacks"
  }
  return $inst
}

# New nets, cells and flops. Each cell starts at the middle of what it connects to.
foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  touch [odb::dbNet_create $block $name]
}
proc add_cell {name master_name x y pins} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for $name"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "cell $name exists already"
  }
  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $::dbu - [$master getWidth] / 2.0)}] [expr {round($y * $::dbu - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master_name has no pin $pin"
    }
    set net [find_net $net_name]
    $iterm connect $net
    touch $net
  }
  return $inst
}
set added_cells {}
foreach item $eco_cells {
  lassign $item name master x y pins source
  add_cell $name $master $x $y $pins
  lappend added_cells $name
}
set added_flops {}
foreach item $eco_flops {
  lassign $item name master x y pins clock leaves
  add_cell $name $master $x $y $pins
  lappend added_flops $name
}

# Endpoints onto their new cones; the old nets are swept below.
set sweep {}
foreach item $eco_connects {
  lassign $item inst_name pin net_name
  set iterm [[find_inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  touch $old
  if {$old ne "NULL"} {
    lappend sweep [$old getName]
  }
  $iterm disconnect
  $iterm connect [find_net $net_name]
  touch [find_net $net_name]
}
foreach item $eco_ports {
  lassign $item port net_name
  set term [$block findBTerm $port]
  set old [$term getNet]
  touch $old
  lappend sweep [$old getName]
  $term disconnect
  $term connect [find_net $net_name]
  touch [find_net $net_name]
}

# Next place on a scan chain after a net: an SI pin, or a scan_out port or its port buffer.
# Placement and hold repair put buffers on some links, so buffers are followed.
proc scan_successor {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach term [$current getBTerms] {
      if {[string match scan_out* [$term getName]]} {
        return [list end $term]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $iterm]
      }
      if {![regexp {^(BUF|HB)} $master]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {[string match port_buffer_* [$inst getName]] && [llength [$output getBTerms]]
          && [string match scan_out* [[lindex [$output getBTerms] 0] getName]]} {
        return [list end $iterm]
      }
      lappend queue $output
    }
  }
  return {}
}

# Removed registers leave their chain: the next SI takes this flop's SI net.
set removed_masters {}
set removed_flops {}
foreach name $eco_removed {
  set inst [find_inst $name]
  set scan_input [[$inst findITerm SI] getNet]
  lassign [scan_successor [[$inst findITerm QN] getNet]] kind next
  if {$next eq ""} {
    error "removed register $name is on no chain"
  }
  touch [$next getNet]
  $next disconnect
  $next connect $scan_input
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      touch [$iterm getNet]
      lappend sweep [[$iterm getNet] getName]
    }
  }
  dict incr removed_masters [[$inst getMaster] getName]
  dict set removed_flops $name [[$inst getMaster] getName]
  odb::dbInst_destroy $inst
}
foreach pair $eco_renamed {
  lassign $pair old new
  [find_inst $old] rename $new
}

# Gates that now drive nothing, back through their inputs. Registers, clock gates and macros stay.
set swept {}
while {[llength $sweep]} {
  set sweep [lassign $sweep name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  if {$driver eq "NULL"} {
    if {[llength [$net getITerms]] == 0} {
      touch $net
      odb::dbNet_destroy $net
    }
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]} {
    continue
  }
  set inputs {}
  set outputs {}
  set live 0
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $pin_net
      foreach other [$pin_net getITerms] {
        if {[$other isInputSignal]} {
          set live 1
        }
      }
      if {[llength [$pin_net getBTerms]]} {
        set live 1
      }
    } else {
      lappend inputs $pin_net
    }
  }
  if {$live} {
    continue
  }
  dict lappend swept [$master getName] [$driver getName]
  odb::dbInst_destroy $driver
  foreach output $outputs {
    touch $output
    odb::dbNet_destroy $output
  }
  foreach input $inputs {
    touch $input
    lappend sweep [$input getName]
  }
}
global_connect

# Every touched net that has loads has exactly one driver.
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers > 1 || ($loads > 0 && $drivers == 0)} {
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    error "net $name has $drivers drivers and $loads loads after the edit: [join $pins {, }]"
  }
}
puts "edit: [llength $added_cells] cells and [llength $added_flops] flops added, [llength $eco_connects] pins and\
  [llength $eco_ports] ports reconnected ([elapsed])"

# Legalization of the new cells alone: every start cell is locked while the placer runs. A padding
# of a few sites around each new cell spreads a large patch over more rows, so that its nets find
# room in the global route.
set padding [expr {[info exists ::env(ECO_PADDING)] ? $::env(ECO_PADDING) : 0}]
if {$padding > 0} {
  foreach name [concat $added_cells $added_flops] {
    dpl::set_padding_inst [$block findInst $name] $padding $padding
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $max_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    lassign [dict get $start_cells $name] location orient status
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient || [$inst getPlacementStatus] ne $status} {
      incr moved
    }
  }
}
if {$moved} {
  error "$moved start cells moved or changed status in legalization"
}
check_placement -verbose
set displacement 0.0
foreach item [concat $eco_cells $eco_flops] {
  lassign $item name master x y
  lassign [center [[$block findInst $name] getBBox]] placed_x placed_y
  set displacement [expr {max($displacement, abs($placed_x - $x) + abs($placed_y - $y))}]
}
puts [format "placement: 0 start cells moved, new cells at most %.1f um from their targets (%s)" $displacement [elapsed]]

# Scan chains as they stand, from scan_in to scan_out
proc chain_flops {chain} {
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  while {1} {
    lassign [scan_successor $net] kind next
    if {$kind eq ""} {
      error "chain $chain breaks after [llength $order] flops"
    }
    if {$kind eq "end"} {
      return $order
    }
    set inst [$next getInst]
    lappend order $inst
    if {[llength $order] > 100000} {
      error "chain $chain loops"
    }
    set net [[$inst findITerm QN] getNet]
  }
}
set chains {}
dict for {domain numbers} $chains_of_domain {
  foreach chain $numbers {
    dict set chains $chain [chain_flops $chain]
  }
}
set leaf_of {}
set place_of {}
dict for {chain order} $chains {
  foreach inst $order {
    dict set leaf_of $inst [[[$inst findITerm CLK] getNet] getName]
    dict set place_of $inst [center [$inst getBBox]]
  }
}

# Each new flop takes the leaf of its gated tree whose nearest flop is closest, and joins the
# chain between two neighbouring flops of that leaf, with their scan enable. A new synchronizer's
# second stage goes right after its own first stage, so the pair stays together as the scan stage
# keeps it.
set flop_notes {}
set firsts {}
set seconds {}
foreach item $eco_flops {
  if {[regexp $second_stage_pattern [lindex $item 0]]} {
    lappend seconds $item
  } else {
    lappend firsts $item
  }
}
foreach item [concat $firsts $seconds] {
  lassign $item name master x y pins clock leaves
  set inst [$block findInst $name]
  lassign [center [$inst getBBox]] x y
  set best_leaf ""
  set best_distance Inf
  foreach leaf_name $leaves {
    foreach iterm [[find_net $leaf_name] getITerms] {
      if {[[$iterm getMTerm] getName] ne "CLK" || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      lassign [center [[$iterm getInst] getBBox]] sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best_leaf $leaf_name
      }
    }
  }
  if {$best_leaf eq ""} {
    error "new flop $name: no flop on the leaves of $clock"
  }
  [$inst findITerm CLK] connect [find_net $best_leaf]
  touch [find_net $best_leaf]

  set best {}
  set best_cost Inf
  if {[regexp $second_stage_pattern $name]} {
    set prefix [regsub {stage2(\$\w+)?$} $name ""]
    dict for {chain order} $chains {
      set index 0
      foreach flop $order {
        if {[string first "${prefix}stage1" [$flop getName]] == 0} {
          set best [list $chain $index $flop [lindex $order [expr {$index + 1}]]]
          set best_cost 0.0
        }
        incr index
      }
    }
    if {$best eq {} || [lindex $best 3] eq ""} {
      error "new synchronizer stage $name has no first stage inside a chain"
    }
  }
  dict for {chain order} [expr {$best eq {} ? $chains : {}}] {
    set count [llength $order]
    for {set index 0} {$index < $count - 1} {incr index} {
      set first [lindex $order $index]
      set second [lindex $order [expr {$index + 1}]]
      set on_leaf [expr {([dict get $leaf_of $first] eq $best_leaf) + ([dict get $leaf_of $second] eq $best_leaf)}]
      if {$on_leaf == 0 || [regexp $second_stage_pattern [$second getName]]} {
        continue
      }
      lassign [dict get $place_of $first] first_x first_y
      lassign [dict get $place_of $second] second_x second_y
      set cost [expr {abs($first_x - $x) + abs($first_y - $y) + abs($second_x - $x) + abs($second_y - $y)
                      - abs($first_x - $second_x) - abs($first_y - $second_y) + (2 - $on_leaf) * 1000.0}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $chain $index $first $second]
      }
    }
  }
  if {$best eq {}} {
    error "new flop $name: no chain runs through leaf $best_leaf"
  }
  lassign $best chain index first second
  set second_input [$second findITerm SI]
  set link [$second_input getNet]
  [$inst findITerm SI] connect $link
  $second_input disconnect
  $second_input connect [[$inst findITerm QN] getNet]
  set enable [[$first findITerm SE] getNet]
  [$inst findITerm SE] connect $enable
  foreach net [list $link $enable [[$inst findITerm QN] getNet]] {
    touch $net
  }
  dict set chains $chain [linsert [dict get $chains $chain] [expr {$index + 1}] $inst]
  dict set leaf_of $inst $best_leaf
  dict set place_of $inst [list $x $y]
  set note [expr {$best_cost >= 1000.0 ? "its leaf has no two neighbours on a chain, so it follows [$first getName] on the leaf" : ""}]
  lappend flop_notes [list $name $master $chain $best_leaf [$enable getName] [$first getName] [$second getName] $clock $note]
}

# Chains traced again after the edit, in the scan stage's report format
set handle [open $reports/scan_chains.txt w]
puts $handle [format "%-6s %-9s %7s  %-s" chain domain flops "first / last"]
set chain_total 0
dict for {domain numbers} $chains_of_domain {
  foreach chain $numbers {
    set order [chain_flops $chain]
    if {[llength $order] != [llength [dict get $chains $chain]]} {
      error "chain $chain traces [llength $order] flops, the edit expects [llength [dict get $chains $chain]]"
    }
    incr chain_total [llength $order]
    puts $handle [format "%-6s %-9s %7d  %s / %s" $chain $domain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
}
close $handle
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$scan_flops != $chain_total} {
  error "$scan_flops scan flops, $chain_total on the chains"
}

# Cells and nets that changed, for the routing step
set handle [open $reports/eco_cells.txt w]
foreach item [concat $eco_cells $eco_flops] {
  puts $handle "added [lindex $item 0] [lindex $item 1]"
}
dict for {name master} $removed_flops {
  puts $handle "removed $name $master"
}
dict for {master names} $swept {
  foreach name $names {
    puts $handle "removed $name $master"
  }
}
close $handle
set net_counts {new 0 removed 0 changed 0}
set handle [open $reports/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set kind [expr {![dict exists $start_nets $name] ? "new" : [$block findNet $name] eq "NULL" ? "removed" : "changed"}]
  if {$kind eq "new" && [$block findNet $name] eq "NULL"} {
    continue
  }
  dict incr net_counts $kind
  puts $handle "$kind $name"
}
close $handle

write_db $results/eco_edit.odb
write_verilog $results/eco_edit.v
puts "written $results/eco_edit.odb ([elapsed])"

# The edited netlist must now match the synthesized one at every endpoint.
exec $python $flow_dir/eco_cones.py --netlist $netlist --base $results/eco_edit.v --liberty $results/eco_liberty.txt \
  --work $results/eco_check --ignore {scan_out*} --check >@ stdout 2>@ stderr

# New paths on placement estimates
read_timing SS
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
foreach {layer resistance} $upper_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set through {}
foreach name [concat $added_cells $added_flops] {
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    lappend through $pin
  }
}
set endpoints {}
foreach item [concat [lmap name $added_flops {list $name D}] $eco_connects] {
  lassign $item inst_name pin
  foreach object [get_pins -of_objects [get_cells $inst_name]] {
    if {[string match */$pin [get_full_name $object]]} {
      lappend endpoints $object
    }
  }
}
set timing_report $reports/eco_edit_timing.txt
report_checks -path_delay max -through $through -fields {slew cap fanout} -digits 1 > $timing_report
report_checks -path_delay max -to $endpoints -fields {slew cap fanout} -digits 1 >> $timing_report
report_checks -path_delay min -through $through -digits 1 >> $timing_report
report_checks -path_delay min -to $endpoints -digits 1 >> $timing_report
set slacks {}
foreach {label side option objects} [list "through new cells" max -through $through "into changed and new flops" max -to $endpoints \
                                         "through new cells" min -through $through "into changed and new flops" min -to $endpoints] {
  set path [find_timing_paths -path_delay $side $option $objects]
  lappend slacks [list [expr {$side eq "max" ? "setup" : "hold"}] $label [get_property $path slack] \
                    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Report
set handle [open $reports/eco_edit.txt w]
puts $handle "Functional ECO of $start_db to $netlist"
puts $handle ""
puts $handle "Endpoints whose function differs: [llength $eco_changed]"
foreach key $eco_changed {
  puts $handle "  [join $key { }]"
}
puts $handle ""
set counts {}
foreach item [concat $eco_cells $eco_flops] {
  dict incr counts [lindex $item 1]
}
puts $handle [format "%-28s %6s" "cells added" count]
foreach master [lsort [dict keys $counts]] {
  puts $handle [format "%-28s %6d" $master [dict get $counts $master]]
}
puts $handle [format "%-28s %6d" total [expr {[llength $eco_cells] + [llength $eco_flops]}]]
puts $handle ""
set removed_total 0
puts $handle [format "%-28s %6s" "cells removed" count]
dict for {master names} $swept {
  dict incr removed_masters $master [llength $names]
}
foreach master [lsort [dict keys $removed_masters]] {
  puts $handle [format "%-28s %6d" $master [dict get $removed_masters $master]]
  incr removed_total [dict get $removed_masters $master]
}
puts $handle [format "%-28s %6d" total $removed_total]
puts $handle "The $fill_count fill cells are removed as well, for the routing step to place again."
puts $handle ""
puts $handle "Nets: [dict get $net_counts new] new, [dict get $net_counts removed] removed,\
  [dict get $net_counts changed] with changed connections (eco_nets.txt; cells in eco_cells.txt)"
puts $handle ""
puts $handle "New flops"
puts $handle [format "%-44s %-20s %5s  %-36s %s" flop master chain "clock leaf" "scan enable, between"]
foreach note $flop_notes {
  lassign $note name master chain leaf enable first second clock reason
  puts $handle [format "%-44s %-20s %5s  %-36s %s, %s / %s" $name $master $chain $leaf $enable $first $second]
  if {$reason ne ""} {
    puts $handle "  $reason"
  }
}
puts $handle "Clock of each: [lsort -unique [lmap note $flop_notes {lindex $note 7}]]"
puts $handle ""
puts $handle [format "Placement: %d start cells locked and none moved, new cells at most %.1f um from their targets, check_placement passes" \
                [llength $locked] $displacement]
puts $handle ""
puts $handle "Worst new paths at SS on placement estimates (ps)"
foreach entry $slacks {
  lassign $entry check label slack startpoint endpoint
  puts $handle [format "%-6s %-28s %8.1f  %s -> %s" $check $label $slack $startpoint $endpoint]
}
puts $handle ""
puts $handle "Run time [elapsed]"
close $handle
puts [exec cat $reports/eco_edit.txt]
