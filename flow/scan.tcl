# Scan: swap the plain flops for scan flops, then stitch eight chains by placement
set flow_dir [file dirname [info script]]
source $flow_dir/platform.tcl
source $flow_dir/settings/scan.tcl
source $flow_dir/settings/floorplan.tcl

set results $::env(RESULTS)
set reports $results/reports
set_thread_count 4

read_db $results/3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Swap. The scan flop takes the name and the D, CLK and QN nets; odb's swapMaster refuses a
# master with more pins, so the instance is made anew.
set scan_enable [[$block findBTerm scan_en] getNet]
set plain {}
foreach inst [$block getInsts] {
  if {[regexp $plain_flop_pattern [[$inst getMaster] getName]]} {
    lappend plain $inst
  }
}
foreach inst $plain {
  regexp $plain_flop_pattern [[$inst getMaster] getName] -> size flavor
  set twin [$db findMaster [format $scan_flop_name $size $flavor]]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {term net} $nets {
    [$inst findITerm $term] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
}
set swapped [llength $plain]
puts "swapped $swapped flops"

# Clock domain of a flop: follow its clock back through gates and buffers to the test clock
# mux, whose functional input comes from the domain's clock pin.
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock of [$inst getName] has no cell driver"
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    switch -glob $master {
      AO22* {
        foreach term [[[$cell findITerm A1] getNet] getBTerms] {
          return [$term getName]
        }
        error "clock mux [$cell getName] has no clock pin on A1"
      }
      ICG* {
        set net [[$cell findITerm CLK] getNet]
      }
      BUF* - INV* {
        set net [[$cell findITerm A] getNet]
      }
      default {
        error "clock of [$inst getName] passes $master [$cell getName]"
      }
    }
  }
  error "clock of [$inst getName] is too deep"
}

# Placement for the stitching order only
global_placement -density $stitch_density -skip_io

# Stitching units: a synchronizer's two stages go together, first stage first.
set flop_names {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flop_names [$inst getName]
  }
}
set units {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[regexp $second_stage_pattern $name]} {
    continue
  }
  set members [list $inst]
  if {[regexp $first_stage_pattern $name -> prefix]} {
    set partner ""
    foreach candidate $flop_names {
      if {[string first "${prefix}stage2" $candidate] == 0} {
        set partner $candidate
      }
    }
    if {$partner eq ""} {
      error "synchronizer stage $name has no second stage"
    }
    lappend members [$block findInst $partner]
  }
  lassign [$inst getLocation] x y
  dict lappend units [clock_domain $inst] [list [um $x] [um $y] $members]
}

# Equal shares of a domain's flops by x, each ordered in bands of y with alternating direction
proc chain_order {units count band} {
  set sorted [lsort -real -index 0 $units]
  set total 0
  foreach unit $sorted {
    incr total [llength [lindex $unit 2]]
  }
  set shares {}
  set share {}
  set taken 0
  foreach unit $sorted {
    lappend share $unit
    incr taken [llength [lindex $unit 2]]
    if {$taken >= ([llength $shares] + 1) * $total / double($count) && [llength $shares] < $count - 1} {
      lappend shares $share
      set share {}
    }
  }
  lappend shares $share
  set chains {}
  foreach share $shares {
    set keyed {}
    foreach unit $share {
      lassign $unit x y
      set row [expr {int($y / $band)}]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
    }
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
      lappend order {*}[lindex $entry 2 2]
    }
    lappend chains $order
  }
  return $chains
}

# Stitch QN to the next SI. scan_out's constant driver goes away.
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

set report [open $reports/scan_chains.txt w]
puts $report [format "%-6s %-9s %7s  %-s" chain domain flops "first / last"]
foreach domain [lsort [dict keys $units]] {
  if {![dict exists $chains_of_domain $domain]} {
    error "flops on $domain, which has no chain"
  }
  set numbers [dict get $chains_of_domain $domain]
  foreach order [chain_order [dict get $units $domain] [llength $numbers] $stitch_band] chain $numbers {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      set loads 0
      foreach iterm [$old getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$old getITerms] {
          set cell [$iterm getInst]
          if {![regexp {^(BUF|TIE)} [[$cell getMaster] getName]]} {
            error "scan_out\[$chain\] was driven by [$cell getName]"
          }
          odb::dbInst_destroy $cell
        }
        odb::dbNet_destroy $old
      }
    }
    puts $report [format "%-6d %-9s %7d  %s / %s" $chain $domain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
}
close $report

# Constant cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [set net [$iterm getNet]] ne "NULL"} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}

global_connect
write_db $results/4_scan.odb
write_verilog $results/4_scan.v
