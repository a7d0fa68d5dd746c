# Bad input for the gated-share check: the egress gate's flops moved onto the core_clk root
read_db build/reconciler/5_place.odb
set block [ord::get_db_block]
set gate_output [[$block findInst u_egress_gate.u_icg] findITerm GCLK]
set root_output [[$block findInst u_core_clock_mux.u_mux] findITerm Y]
set root_net [$root_output getNet]
set moved 0
foreach iterm [[$gate_output getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $root_net
    incr moved
  }
}
puts "moved $moved clock pins from the egress gate to the root"
file mkdir build/checks
write_db build/checks/ungated_egress.odb
