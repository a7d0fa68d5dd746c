# ECO settings on the routed database, times in ps

# The detailed route of each ECO round runs on the whole block and peaks near 22 GB (runs 12 and 15).
# Run 15's single round left 7 hold endpoints at FF up to 5.6 ps short on the rerouted wires, so a
# second round repairs on a fresh extraction.
set eco_enabled 1

set eco_setup_margin 5
set eco_hold_margin 8
set eco_slew_margin 10
set eco_cap_margin 10

# Clock-pin slew bound, from the kit's 60 ps limit at TT. These slews come from long wires and
# differ by a few percent between corners (run 8: 97.4 ps at SS, 93.4 ps at TT), so it is applied at SS.
set clock_pin_slew_bound 58.0
set clock_pin_buffer BUFx4_ASAP7_75t_L
