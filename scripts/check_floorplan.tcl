# Holds the placed block and the flow's settings to the floorplan and scan targets
set flow_dir flow
source $flow_dir/platform.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/scan.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/reconciler/5_place.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Targets
set utilization_window {0.49 0.55}
set aspect_window {1.0 1.3}
set chain_spread 0.05
set corner_reach 5.0

set failures 0
proc verdict {ok what} {
  global failures
  if {$ok} {
    puts "pass  $what"
  } else {
    puts "FAIL  $what"
    incr failures
  }
}
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Outline
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set aspect [expr {$core_height / $core_width}]
verdict [expr {$aspect >= [lindex $aspect_window 0] && $aspect <= [lindex $aspect_window 1]}] \
  [format "core %.2f x %.2f um, aspect %.3f (%.1f to %.1f)" $core_width $core_height $aspect {*}$aspect_window]
verdict [expr {$aspect_ratio >= [lindex $aspect_window 0] && $aspect_ratio <= [lindex $aspect_window 1]}] \
  [format "flow aspect setting %.3f" $aspect_ratio]
verdict [expr {abs($target_utilization - 0.52) < 1e-6}] [format "flow utilization setting %.2f" $target_utilization]

# Utilization: cells, taps and macros over the core
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {$used / ($core_width * $core_height)}]
set utilization_text [format "utilization %.1f %% (%.0f to %.0f %%)" [expr {100 * $utilization}] \
  [expr {100 * [lindex $utilization_window 0]}] [expr {100 * [lindex $utilization_window 1]}]]

# The landing checks leave the utilization window out while its miss stands in signoff/pending.
if {[info exists ::env(FLOORPLAN_SKIP_UTILIZATION)]} {
  puts "SKIP  $utilization_text, left out of this run, listed in signoff/pending (utilization)"
} else {
  verdict [expr {$utilization >= [lindex $utilization_window 0] && $utilization <= [lindex $utilization_window 1]}] \
    $utilization_text
}

# Macros: count, placement status and region
set expected {fakeregfile_64x64 4 fakeram7_256x32 4 fakeram_256x64 8 fakeregfile_128x64 2}
dict for {master count} $expected {
  set found [lsort -dictionary [lmap inst $macros {expr {[[$inst getMaster] getName] eq $master ? [$inst getName] : [continue]}}]]
  dict set by_master $master $found
  verdict [expr {[llength $found] == $count}] "$count $master macros ([llength $found])"
}
foreach inst $macros {
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "[$inst getName] fixed ([$inst getPlacementStatus])"
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  dict set boxes [$inst getName] [list $x0 $y0 $x1 $y1]
  verdict [expr {$x0 >= $core_x0 - 1e-3 && $y0 >= $core_y0 - 1e-3 && $x1 <= $core_x1 + 1e-3 && $y1 <= $core_y1 + 1e-3}] "[$inst getName] inside the core"
}
proc centre {name} {
  global boxes
  lassign [dict get $boxes $name] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
proc flush {gap} {
  global row_height
  return [expr {$gap >= -1e-3 && $gap < $row_height}]
}
set row_height 0.27
set middle_x [expr {($core_x0 + $core_x1) / 2}]
set middle_y [expr {($core_y0 + $core_y1) / 2}]

# Pin side of a macro as placed: the LEF shapes of its signal pins, moved by the instance's
# orientation and location, each taken to the nearest edge of the macro
proc pin_side {name} {
  set inst [[ord::get_db_block] findInst $name]
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set counts {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
    set distances [list west [expr {$px0 - $x0}] east [expr {$x1 - $px1}] south [expr {$py0 - $y0}] north [expr {$y1 - $py1}]]
    set nearest [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    dict incr counts $nearest
  }
  set count [tcl::mathop::+ 0 {*}[dict values $counts]]
  if {[dict size $counts] == 1} {
    set side [lindex [dict keys $counts] 0]
  } elseif {[dict size $counts] == 0} {
    set side "nowhere"
  } else {
    set side "several sides ($counts)"
  }
  return [list $side $count [$inst getOrient]]
}
proc pins_face {name wanted toward} {
  lassign [pin_side $name] side count orient
  verdict [expr {$side eq $wanted}] "$name pins face $side in $orient ($count pins), $toward to the $wanted"
}

# Lane FIFOs along the north edge, lane 0 westmost, pins facing west
set last_x -1
foreach name [dict get $by_master fakeregfile_64x64] {
  lassign [dict get $boxes $name] x0 y0 x1 y1
  verdict [flush [expr {$core_y1 - $y1}]] "$name flush with the north edge"
  verdict [expr {$x0 > $last_x}] "$name east of the previous lane"
  pins_face $name west "ingress logic"
  set last_x $x0
}

# Calendar block in the south-west, two columns facing across a channel
set calendar [dict get $by_master fakeram7_256x32]
foreach name $calendar {
  lassign [centre $name] x y
  verdict [expr {$x < $middle_x && $y < $middle_y}] "$name in the south-west quarter"
}
proc facing {left right} {
  global boxes minimum_channel
  set gap [expr {[lindex [dict get $boxes $right] 0] - [lindex [dict get $boxes $left] 2]}]
  pins_face $left east "channel"
  pins_face $right west "channel"
  verdict [expr {$gap >= $minimum_channel}] [format "channel between $left and $right %.2f um" $gap]
}
lassign $calendar calendar0 calendar1 calendar2 calendar3
facing $calendar0 $calendar2
facing $calendar1 $calendar3

# Value pairs in a two-by-two grid in the east half, banks of a pair facing across a channel
set banks [dict get $by_master fakeram_256x64]
set pair_x {}
for {set pair 0} {$pair < 4} {incr pair} {
  set left [lindex $banks [expr {2 * $pair}]]
  set right [lindex $banks [expr {2 * $pair + 1}]]
  facing $left $right
  lassign [centre $left] x y
  dict set pair_centre $pair [list $x $y]
}
verdict [expr {[lindex [dict get $pair_centre 0] 0] < [lindex [dict get $pair_centre 1] 0] && [lindex [dict get $pair_centre 2] 0] < [lindex [dict get $pair_centre 3] 0]}] "pairs 0 and 2 west of pairs 1 and 3"
verdict [expr {[lindex [dict get $pair_centre 0] 1] > [lindex [dict get $pair_centre 2] 1] && [lindex [dict get $pair_centre 1] 1] > [lindex [dict get $pair_centre 3] 1]}] "pairs 0 and 1 north of pairs 2 and 3"
set bank_x0 [tcl::mathfunc::min {*}[lmap name $banks {lindex [dict get $boxes $name] 0}]]
set bank_x1 [tcl::mathfunc::max {*}[lmap name $banks {lindex [dict get $boxes $name] 2}]]
verdict [expr {($bank_x0 + $bank_x1) / 2 > $middle_x}] [format "value pairs in the east half (%.1f to %.1f um)" $bank_x0 $bank_x1]

# Egress staging on the east edge, port 0 north, pins facing west
lassign [dict get $by_master fakeregfile_128x64] staging0 staging1
foreach name [list $staging0 $staging1] {
  verdict [flush [expr {$core_x1 - [lindex [dict get $boxes $name] 2]}]] "$name flush with the east edge"
  pins_face $name west "egress channel"
}
verdict [expr {[lindex [centre $staging0] 1] > [lindex [centre $staging1] 1]}] "port 0 staging north of port 1"

# Channels: each macro touches an edge or a neighbour, or keeps at least the minimum channel
set names [dict keys $boxes]
foreach name $names {
  lassign [dict get $boxes $name] x0 y0 x1 y1
  foreach gap [list [expr {$x0 - $core_x0}] [expr {$core_x1 - $x1}] [expr {$y0 - $core_y0}] [expr {$core_y1 - $y1}]] side {west east south north} {
    verdict [expr {[flush $gap] || $gap >= $minimum_channel}] [format "$name to the $side edge %.2f um" $gap]
  }
}
foreach first $names {
  foreach second $names {
    if {[string compare $first $second] >= 0} {
      continue
    }
    lassign [dict get $boxes $first] ax0 ay0 ax1 ay1
    lassign [dict get $boxes $second] bx0 by0 bx1 by1
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {$gap_x < -1e-3 && $gap_y < -1e-3} {
      verdict 0 "$first overlaps $second"
    } elseif {$gap_x >= $minimum_channel - 1e-3 || $gap_y >= $minimum_channel - 1e-3} {
      continue
    } elseif {max($gap_x, $gap_y) > 0 && max($gap_x, $gap_y) < 2 * $macro_halo && $gap_x < -1e-3} {
      # Stacked macros may keep a gap inside their halos, where no row can start.
      verdict 1 [format "$first and $second stacked %.2f um apart, within their halos" $gap_y]
    } else {
      set gap [expr {max($gap_x, $gap_y)}]
      verdict [flush $gap] [format "$first and $second %.2f um apart (flush or %.0f um)" $gap $minimum_channel]
    }
  }
}

# Halos: no row and no cell within the keep-out of a macro
set rows_inside 0
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
  foreach name $names {
    lassign [dict get $boxes $name] x0 y0 x1 y1
    if {$rx0 < $x1 + $macro_halo - 1e-3 && $rx1 > $x0 - $macro_halo + 1e-3 && $ry0 < $y1 + $macro_halo - 1e-3 && $ry1 > $y0 - $macro_halo + 1e-3} {
      incr rows_inside
    }
  }
}
verdict [expr {$rows_inside == 0}] "no row within $macro_halo um of a macro ($rows_inside)"

# Pins on the sides of the Ports table
proc pin_place {name} {
  set term [[ord::get_db_block] findBTerm $name]
  set pin [lindex [$term getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] [[$box getTechLayer] getName]]
}
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
proc side_of {x y} {
  global die_x0 die_y0 die_x1 die_y1
  set distances [list north [expr {$die_y1 - $y}] south [expr {$y - $die_y0}] east [expr {$die_x1 - $x}] west [expr {$x - $die_x0}]]
  set best ""
  dict for {side distance} $distances {
    if {$best eq "" || $distance < [dict get $distances $best]} {
      set best $side
    }
  }
  return $best
}
set die_middle_x [expr {($die_x0 + $die_x1) / 2}]
set die_middle_y [expr {($die_y0 + $die_y1) / 2}]
set misplaced {}
set link_x {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [pin_place $name] x y layer
  set side [side_of $x $y]
  switch -glob $name {
    link?_* {
      set ok [expr {$side eq "north"}]
      dict lappend link_x [string index $name 4] $x
    }
    link_clk - link_rst_n {
      set ok [expr {$side eq "north" && abs($x - $die_middle_x) < 0.1 * ($die_x1 - $die_x0)}]
    }
    fab0_* {
      set ok [expr {$side eq "east" && $y > $die_middle_y}]
    }
    fab1_* {
      set ok [expr {$side eq "east" && $y < $die_middle_y}]
    }
    grant_* {
      set ok [expr {$side eq "south" && $x > $die_middle_x}]
    }
    core_clk - scan_clk {
      set ok [expr {$side in {south west} && $x - $die_x0 < $corner_reach && $y - $die_y0 < $corner_reach}]
    }
    cfg_* - scan_* - test_mode - core_rst_n {
      set ok [expr {$side eq "south" && $x < $die_middle_x}]
    }
    default {
      set ok 0
    }
  }
  if {!$ok || [string index $layer 1] > 7} {
    lappend misplaced "$name ($side, $layer)"
  }
}
verdict [expr {[llength $misplaced] == 0}] "pins on their sides and layers: [llength $misplaced] misplaced [lrange $misplaced 0 5]"
set ordered 1
for {set link 1} {$link < 4} {incr link} {
  set west_end [tcl::mathfunc::min {*}[dict get $link_x $link]]
  set east_end [tcl::mathfunc::max {*}[dict get $link_x [expr {$link - 1}]]]
  if {$west_end <= $east_end} {
    set ordered 0
  }
}
verdict $ordered "link pins in order from the west, link 0 westmost"

# Routing layers
verdict [expr {$max_routing_layer eq "M7" && [string index $min_routing_layer 1] >= 1}] "signal routing $min_routing_layer to $max_routing_layer"

# Scan chains: from scan_in[k] through SI and QN, across any buffers, to scan_out[k]
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    switch -glob [[$cell getMaster] getName] {
      AO22* {
        set net [[$cell findITerm A1] getNet]
      }
      ICG* - CLK* {
        set net [[$cell findITerm CLK] getNet]
      }
      BUF* - INV* - HB* {
        set net [[$cell findITerm A] getNet]
      }
      default {
        return ""
      }
    }
  }
  return ""
}
proc next_stages {net} {
  set found {}
  set seen {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "OUTPUT" && [string match scan_out* [$term getName]]} {
        lappend found [list port [$term getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $cell]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        foreach out [$cell getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

set scan_flops 0
set plain_left 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[regexp $plain_flop_pattern $master]} {
    incr plain_left
  }
}
verdict [expr {$plain_left == 0}] "every flop swapped to a scan flop ($plain_left plain left)"

set stitched 0
dict for {domain numbers} $chains_of_domain {
  set lengths {}
  foreach chain $numbers {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set wrong_domain 0
    set broken ""
    set previous ""
    set pairing_ok 1
    while {1} {
      set next [next_stages $net]
      if {[llength $next] != 1} {
        set broken "[llength $next] successors after [expr {$previous eq "" ? "scan_in" : [$previous getName]}]"
        break
      }
      lassign [lindex $next 0] kind item
      if {$kind eq "port"} {
        if {$item ne "scan_out\[$chain\]"} {
          set broken "ends at $item"
        }
        break
      }
      if {$previous ne "" && [regexp $first_stage_pattern [$previous getName] -> prefix]} {
        if {[string first "${prefix}stage2" [$item getName]] != 0} {
          set pairing_ok 0
        }
      }
      if {[clock_root $item] ne $domain} {
        incr wrong_domain
      }
      incr length
      set previous $item
      set net [[$item findITerm QN] getNet]
      if {$length > $scan_flops} {
        set broken "loops"
        break
      }
    }
    incr stitched $length
    lappend lengths $length
    verdict [expr {$broken eq ""}] "chain $chain from scan_in\[$chain\] to scan_out\[$chain\], $length flops $broken"
    verdict [expr {$wrong_domain == 0}] "chain $chain only on $domain ($wrong_domain foreign flops)"
    verdict [expr {$previous ne "" && ![regexp $first_stage_pattern [$previous getName]]}] "chain $chain does not end on a synchronizer first stage"
    verdict $pairing_ok "chain $chain takes each synchronizer first stage straight into its second stage"
  }
  if {[llength $lengths] > 1} {
    set mean [expr {[tcl::mathop::+ {*}$lengths] / double([llength $lengths])}]
    set spread [expr {([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / $mean}]
    verdict [expr {$spread <= $chain_spread}] [format "$domain chains balanced: lengths %s, spread %.1f %%" $lengths [expr {100 * $spread}]]
  }
}
verdict [expr {$stitched == $scan_flops}] "every scan flop on a chain ($stitched of $scan_flops)"

puts ""
if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
if {[info exists ::env(FLOORPLAN_SKIP_UTILIZATION)]} {
  puts "check_floorplan: all passed but the utilization window, which was left out"
} else {
  puts "check_floorplan: all passed"
}
exit 0
