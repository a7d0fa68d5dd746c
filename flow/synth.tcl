# Synthesis of the reconciler with Yosys
yosys -import

set flow_dir [file dirname [info script]]
source $flow_dir/platform.tcl
source $flow_dir/settings/synth.tcl

set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports

# Liberty views at SS
set logic_libs {}
foreach lib [cell_libs SS] {
  if {[regexp {_(L|R|SL)VT_} [file tail $lib] -> flavor] && $flavor in $logic_flavors} {
    lappend logic_libs $lib
  }
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_[dict get $vt_names $flop_flavor]_SS_nldm_220123.lib
read_liberty -overwrite -setattr liberty_cell -lib {*}[cell_libs SS] {*}$macro_libs

set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

# Elaboration
read_slang --keep-hierarchy --top $design_name -D SYNTHESIS --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $design_name

# Units keep their own module until the cell report, every other module is flattened into them.
set wrappers {sram_1rw_256x32 sram_1rw_256x64 sram_2clk_64x64 sram_2p_128x64 clock_gate clock_mux sync_cell}
set instances {}
foreach module [tee -q -s result.string select -list-mod A:top %n] {
  if {[regexp "^(\[A-Za-z0-9_\]+)\\\$${design_name}\\.(.+)\$" $module -> type path] && $type ni $wrappers} {
    dict set instances $path $module
  }
}
set units {}
dict for {path module} $instances {
  set inside 0
  foreach other [dict keys $instances] {
    if {[string first "$other." $path] == 0} {
      set inside 1
    }
  }
  if {!$inside} {
    lappend units $module
  }
}
foreach module $units {
  setattr -mod -set keep_hierarchy 1 $module
}

# Synchronizer stages keep their names and are never merged.
setattr -set keep 1 sync_cell*/w:stage1 sync_cell*/w:stage2

# Kit cells of the wrappers
foreach cell $kept_kit_cells {
  setattr -set keep 1 */t:$cell
}

# Generic synthesis
synth -top $design_name -flatten -noabc -extra-map $adder_map
opt -purge

# Flops named after their outputs
splitnets
yosys rename -wire t:\$_*DFF*

# Flop mapping
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# Logic mapping for delay
set constraints $results/objects/abc.constr
file mkdir [file dirname $constraints]
set handle [open $constraints w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load"
close $handle
set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}
abc -D $abc_delay_target -constr $constraints {*}$liberty_args {*}$dont_use_args

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Cells per unit
set stat_args [concat {*}[lmap lib [concat [cell_libs SS] $macro_libs] {list -liberty $lib}]]
tee -o $reports/synth_units.txt stat {*}$stat_args
set summary [open $reports/synth_summary.txt w]
puts $summary [format "%-50s %9s %11s" unit cells "area (um2)"]
set module ""
foreach line [split [tee -q -s result.string stat {*}$stat_args] "\n"] {
  if {[regexp {^=== (\S+) ===} $line -> module]} {
    continue
  }
  if {$module ne "" && [regexp {^\s+(\d+)\s+(\S+)\s+cells$} $line -> count area]} {
    puts $summary [format "%-50s %9d %11.1f" $module $count $area]
    set module ""
  }
}

# Flat netlist for placement
setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge
tee -o $reports/synth_check.txt check
check -assert -mapped
tee -o $reports/synth_stat.txt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v

# Threshold flavours over the standard cells
set counts {L 0 R 0 SL 0}
set handle [open $results/1_synth.v]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s+\w+_ASAP7_75t_(L|R|SL)\s} $line -> flavor]} {
    dict incr counts $flavor
  }
}
close $handle
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts $summary ""
puts $summary "standard cells $cells"
dict for {flavor count} $counts {
  puts $summary [format "%-3s %8d %6.1f %%" $flavor $count [expr {100.0 * $count / $cells}]]
}
close $summary
