# Share of core_clk flops behind the regional clock gates, on a placed database
# Usage: openroad -exit -no_init scripts/gated_share.tcl   (ODB and MIN_PCT from the environment)
set odb build/reconciler/5_place.odb
if {[info exists ::env(ODB)]} {
  set odb $::env(ODB)
}
set minimum_pct 85.0
if {[info exists ::env(MIN_PCT)]} {
  set minimum_pct $::env(MIN_PCT)
}
read_db $odb
set block [ord::get_db_block]

# Each flop by the driver of its clock pin
set gated 0
set free 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match "ICG*" [$master getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    error "[$inst getName] has no clock net"
  }
  set driver ""
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[string match "*gate*.u_icg/GCLK" $driver]} {
    incr gated
  } elseif {[string match "u_core_clock_mux.u_mux/Y" $driver]} {
    incr free
  }
}

if {$gated + $free == 0} {
  error "no core_clk flops found"
}
set share [expr {100.0 * $gated / ($gated + $free)}]
puts [format "core_clk flops: %d behind regional gates, %d on the root, share %.1f%% (at least %.1f%%)" \
  $gated $free $share $minimum_pct]
if {$share < $minimum_pct} {
  error "gated share below the target"
}
