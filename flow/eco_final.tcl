# Final database, DEF and netlist of the functional ECO, with slack in both modes on extracted parasitics
set flow_dir [file dirname [info script]]
source $flow_dir/platform.tcl

set results $::env(RESULTS)
set reports $results/reports
set_thread_count 4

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

# Shift slack comes from an openroad run of its own, because the input delays that the func
# constraints set cannot be replaced within one run.
if {[info exists ::env(ECO_SLACK_SHIFT)]} {
  read_db $results/8_final.odb
  read_timing {SS FF}
  foreach corner {SS FF} {
    read_spef -corner $corner $results/8_final.spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC_SHIFT)
  set_propagated_clock [all_clocks]
  slack_table $reports/final_shift.txt "Slack on extracted parasitics, shift constraints (ps)"
  report_checks -path_delay min -corner FF -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/final_shift_hold.txt
  exit
}

read_db $results/eco_route.odb
global_connect

# The database and DEF are written before extraction, which drops the router's patches.
write_db $results/8_final.odb
write_def $results/8_final.def
write_verilog $results/8_final.v

foreach {layer resistance} $upper_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/8_final.spef

read_timing {SS FF}
foreach corner {SS FF} {
  read_spef -corner $corner $results/8_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
slack_table $reports/final.txt "Slack on extracted parasitics, func constraints (ps)"
report_checks -path_delay max -corner SS -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/final_setup.txt
report_checks -path_delay min -corner FF -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/final_hold.txt
report_design_area

exec env ECO_SLACK_SHIFT=1 openroad -exit -no_init -threads 4 [file normalize [info script]] >& $results/logs/eco_final_shift.log

# Before and after, worst and total slack in ps
proc read_table {file} {
  set values {}
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(SS|FF)\s+(setup|hold)\s+(\S+)\s+(\S+)} $line -> corner check worst total]} {
      dict set values "$corner $check" [list $worst $total]
    }
  }
  close $channel
  return $values
}
set columns {}
foreach file {eco_func_before final eco_shift_before final_shift} {
  lappend columns [read_table $reports/$file.txt]
}
set report [open $reports/eco_slack.txt w]
puts $report "Slack before repair and after routing (ps, worst / total); before, the changed nets are placement estimates"
puts $report [format "%-10s %20s %20s %20s %20s" "" "func before" "func after" "shift before" "shift after"]
foreach row {{SS setup} {SS hold} {FF setup} {FF hold}} {
  set cells {}
  foreach column $columns {
    lassign [dict get $column $row] worst total
    lappend cells [format "%8.1f / %8.1f" $worst $total]
  }
  puts $report [format "%-10s %20s %20s %20s %20s" $row {*}$cells]
}
close $report

# The picture takes the macro outlines from the start placement, since the ECO moves no macro.
file copy -force $::env(START_RESULTS)/reports/placement_boxes.txt $reports/placement_boxes.txt
