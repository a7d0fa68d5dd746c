# Routing settings

# Share of each layer's tracks that global routing leaves free
set layer_adjustment 0.25
set congestion_iterations 50

# Repair at global route, times in ps. Runs 8 and 9 lost about 18 ps of setup from global to
# detailed routing, so the margin covers that.
set grt_setup_margin 25
set grt_hold_margin 10

# Slew and capacitance repair at global route keeps a share of each limit for the routed wires.
set grt_slew_margin 20
set grt_cap_margin 10

# Detailed routing threads, pinned so that runs repeat. Every ECO round routes the whole block again from its
# guides (40 minutes at 8 threads in run 31's probe), so the routes take 12 of the machine's 15 cores.
set route_threads 12

# Every row is filled, decap first, before detailed routing. The filler follows each neighbour's
# threshold implant, so every flavour's decap and filler cells are offered.
set decap_and_fill {}
foreach flavor {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend decap_and_fill ${cell}_ASAP7_75t_$flavor
  }
}
