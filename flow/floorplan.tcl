# Floorplan: outline from the synthesized area, macros and pins by query, taps
set flow_dir [file dirname [info script]]
source $flow_dir/platform.tcl
source $flow_dir/settings/floorplan.tcl

set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports
set_thread_count 4

read_physical
read_timing SS
read_verilog $results/1_synth.v
link_design reconciler

# ABC's buffers go; placement repair buffers by the real wires instead.
set_dont_use $dont_use_cells
remove_buffers

set block [ord::get_db_block]
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Areas from the netlist
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [$master getName] -> size flavor]} {
    set twin [$db findMaster SDFH${size}_ASAP7_75t_$flavor]
    set scan_growth [expr {$scan_growth + [um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
  }
}
set placed_area [expr {$cell_area * (1.0 + $tree_and_repair_share) + $scan_growth + $hold_buffer_area}]
set core_area [expr {($placed_area + $macro_area) / $target_utilization}]

# Outline, rounded to whole sites and rows
foreach lib [$db getLibs] {
  if {[set found [$lib findSite $site_name]] ne "NULL"} {
    set site $found
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set pin_pitch [um [[[$db getTech] findLayer M4] getPitch]]
proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}
set core_width [snap [expr {sqrt($core_area / $aspect_ratio)}] $site_width]
set core_height [snap [expr {$core_width * $aspect_ratio}] $row_height]

# Macro sizes
foreach master $macro_masters {
  set found [$db findMaster $master]
  dict set macro_size $master [list [um [$found getWidth]] [um [$found getHeight]]]
}
lassign [dict get $macro_size fakeregfile_64x64] fifo_width fifo_height
lassign [dict get $macro_size fakeram7_256x32] calendar_width calendar_height
lassign [dict get $macro_size fakeram_256x64] bank_width bank_height
lassign [dict get $macro_size fakeregfile_128x64] staging_width staging_height

# The arrangement sets a floor under the outline.
set pair_width [expr {2 * $bank_width + $pair_channel}]
set fit_width [expr {2 * $calendar_width + $calendar_channel + $release_gap + 2 * $pair_width + $pair_gap_x + $egress_channel + $staging_width}]
set fit_height [expr {$pair_bottom + 2 * $bank_height + $pair_gap_y + $minimum_channel + $fifo_height + $fifo_top_gap}]
set derived [list $core_width $core_height]
if {$core_width < $fit_width || $core_height < $fit_height} {
  set scale [expr {max($fit_width / $core_width, $fit_height / $core_height)}]
  set core_width [snap [expr {ceil($core_width * $scale / $site_width) * $site_width}] $site_width]
  set core_height [snap [expr {ceil($core_width * $aspect_ratio / $row_height) * $row_height}] $row_height]
}

while {($core_width + 2 * $die_margin) * ($core_height + 2 * $die_margin) > $die_area_limit
       && $core_width - $site_width >= $fit_width && ($core_width - $site_width) * $aspect_ratio >= $fit_height} {
  set core_width [snap [expr {$core_width - $site_width}] $site_width]
  set core_height [snap [expr {$core_width * $aspect_ratio}] $row_height]
}

set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $tracks_script

# Macros by master, in the dictionary order of their names (lane, bank, port index)
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# x, y are the lower-left corner in core coordinates. Columns snap to sites and rows to the M4
# pitch, so that the macro pins stay on the M4 tracks.
proc put_macro {name x y orientation} {
  global die_margin site_width pin_pitch
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {$die_margin + floor($x / $site_width + 1e-6) * $site_width}]
  set y [expr {floor(($die_margin + $y) / $pin_pitch + 1e-6) * $pin_pitch}]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

set fifos [macros_of fakeregfile_64x64]
set calendars [macros_of fakeram7_256x32]
set banks [macros_of fakeram_256x64]
set stagings [macros_of fakeregfile_128x64]
foreach {kind list count} [list FIFO $fifos 4 calendar $calendars 4 bank $banks 8 staging $stagings 2] {
  if {[llength $list] != $count} {
    error "expected $count $kind macros, found [llength $list]"
  }
}

# Lane FIFOs on the north edge, each under its link's pins and facing west
set link_slot [expr {$core_width / 4.0}]
foreach name $fifos index {0 1 2 3} {
  set centre [expr {($index + 0.5) * $link_slot}]
  put_macro $name [expr {$centre - $fifo_width / 2}] [expr {$core_height - $fifo_height - $fifo_top_gap}] R0
}

# Calendar block in the south-west: two columns facing each other across a channel
set east_column [expr {$calendar_width + $calendar_channel}]
foreach name $calendars index {0 1 2 3} {
  set y [expr {$calendar_bottom + ($index % 2) * ($calendar_height + $calendar_stack_gap)}]
  if {$index < 2} {
    put_macro $name 0.0 $y MY
  } else {
    put_macro $name $east_column $y R0
  }
}

# Value pairs in a two-by-two grid east of the release region; the left bank is mirrored so
# that both pin edges face the pair's channel.
set pair_right [expr {$core_width - $staging_width - $egress_channel}]
set pair_left(1) [expr {$pair_right - $pair_width}]
set pair_left(0) [expr {$pair_left(1) - $pair_gap_x - $pair_width}]
set pair_row(1) $pair_bottom
set pair_row(0) [expr {$pair_bottom + $bank_height + $pair_gap_y}]
foreach name $banks index {0 1 2 3 4 5 6 7} {
  set pair [expr {$index / 2}]
  set column [expr {$pair % 2}]
  set row [expr {$pair / 2}]
  if {$index % 2 == 0} {
    put_macro $name $pair_left($column) $pair_row($row) MY
  } else {
    put_macro $name [expr {$pair_left($column) + $bank_width + $pair_channel}] $pair_row($row) R0
  }
}

# Egress staging flush with the east edge, port 0 beside the upper pair row. The macro carries its
# pins on its west edge, so it stays unmirrored (R0) to keep them facing the egress channel.
foreach name $stagings row {0 1} {
  set y [expr {$pair_row($row) + ($bank_height - $staging_height) / 2}]
  put_macro $name [expr {$core_width - $staging_width}] $y R0
}

# Rows cut around the macros, then taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins by interface, on the sides of the Ports table
proc ports_matching {pattern} {
  set found {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$term getName]]} {
      lappend found [$term getName]
    }
  }
  return [lsort -dictionary $found]
}
proc edge_range {from to} {
  return [format "%.3f-%.3f" $from $to]
}

set west $die_margin
set south $die_margin
set north_centre [expr {$die_margin + $core_width / 2}]
set margin [expr {$link_slot_margin * $core_width}]
for {set link 0} {$link < 4} {incr link} {
  set from [expr {$die_margin + $link * $link_slot + $margin}]
  set to [expr {$die_margin + ($link + 1) * $link_slot - $margin}]
  set_io_pin_constraint -region top:[edge_range $from $to] -pin_names [ports_matching link${link}_*]
}
set_io_pin_constraint -region top:[edge_range [expr {$north_centre - 1.0}] [expr {$north_centre + 1.0}]] -pin_names {link_clk link_rst_n}

set east_centre [expr {$die_margin + $core_height / 2}]
set_io_pin_constraint -region right:[edge_range [expr {$east_centre + 2.0}] [expr {$die_margin + $core_height - 2.0}]] -pin_names [ports_matching fab0_*]
set_io_pin_constraint -region right:[edge_range [expr {$die_margin + 2.0}] [expr {$east_centre - 2.0}]] -pin_names [ports_matching fab1_*]

set south_centre [expr {$die_margin + $core_width / 2}]
set_io_pin_constraint -region bottom:[edge_range [expr {$south_centre + 2.0}] [expr {$die_margin + $core_width - 2.0}]] -pin_names [ports_matching grant_*]
set_io_pin_constraint -region bottom:[edge_range [expr {$die_margin + 0.28 * $core_width}] [expr {$south_centre - 2.0}]] -pin_names [ports_matching cfg_*]
set_io_pin_constraint -region bottom:[edge_range [expr {$die_margin + 0.06 * $core_width}] [expr {$die_margin + 0.26 * $core_width}]] -pin_names [concat scan_en test_mode core_rst_n [ports_matching scan_in*] [ports_matching scan_out*]]
set_io_pin_constraint -region bottom:[edge_range [expr {$west + $clock_pin_offset}] [expr {$west + $clock_pin_offset + 1.0}]] -pin_names {core_clk scan_clk}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 0.096

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# Reports
set report [open $reports/floorplan.txt w]
puts $report [format "synthesized cell area   %10.1f um2" $cell_area]
puts $report [format "scan swap growth        %10.1f um2" $scan_growth]
puts $report [format "placed cell estimate    %10.1f um2" $placed_area]
puts $report [format "macro area              %10.1f um2" $macro_area]
puts $report [format "architecture start      %10.2f x %.2f um" {*}$architecture_core]
puts $report [format "derived core            %10.2f x %.2f um" {*}$derived]
puts $report [format "arrangement floor       %10.2f x %.2f um" $fit_width $fit_height]
puts $report [format "core                    %10.2f x %.2f um" $core_width $core_height]
puts $report [format "die                     %10.2f x %.2f um" $die_width $die_height]
puts $report [format "planned utilization     %10.1f %%" [expr {100.0 * ($placed_area + $macro_area) / ($core_width * $core_height)}]]
foreach inst [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report [format "%-20s %-45s %-3s %8.3f %8.3f %8.3f %8.3f" [[$inst getMaster] getName] [$inst getName] [$inst getOrient] \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
close $report
report_design_area

write_db $results/2_floorplan.odb
write_verilog $results/2_floorplan.v
