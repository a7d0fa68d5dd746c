# Slew at every CLK pin at TT (register and clock-gate pins alike): the worst nets with their driver, fanout and pin
# bounding box, and a histogram in 5 ps bins
# Usage: ODB=db SPEF=file openroad -exit -no_init runs/probes/clock_pin_slew.tcl
source flow/platform.tcl
set_thread_count 2
read_db $::env(ODB)
read_timing TT
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/reconciler_func.sdc
set_propagated_clock [all_clocks]
set rows {}
foreach pin [get_pins -hierarchical */CLK] {
  set s [get_property $pin slew_max]
  lappend rows [list $s [get_full_name $pin]]
}
set rows [lsort -real -decreasing -index 0 $rows]
puts "clock pins [llength $rows]"
set block [ord::get_db_block]
set seen {}
foreach r [lrange $rows 0 39] {
  lassign $r s name
  set stanet [get_nets -of_objects [get_pins $name]]
  set nn [get_full_name $stanet]
  if {[dict exists $seen $nn]} { dict incr seen $nn; continue }
  dict set seen $nn 1
  set net [$block findNet $nn]
  if {$net eq "NULL"} { error "clock_pin_slew: no database net $nn" }
  set drv ""
  foreach t [$net getITerms] { if {[$t isOutputSignal]} { set drv "[[$t getInst] getName] [[[$t getInst] getMaster] getName] [get_property [get_pins [[$t getInst] getName]/[[$t getMTerm] getName]] slew_max]" } }
  set bb [$net getTermBBox]
  puts [format "%.1f %s net %s fanout %d bbox %.1fx%.1f drv %s" $s $name $nn [llength [$net getITerms]] [expr {[$bb dx]/1000.0}] [expr {[$bb dy]/1000.0}] $drv]
}
puts "nets among top 40: $seen"
set hist {}
foreach r $rows { set b [expr {int([lindex $r 0]/5)*5}]; dict incr hist $b }
foreach b [lsort -integer [dict keys $hist]] { puts "slew $b-[expr {$b+5}] ps: [dict get $hist $b]" }
