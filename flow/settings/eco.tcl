# ECO settings on the routed database, times in ps

# The detailed route of each ECO round runs on the whole block and peaks near 22 GB (runs 12 and 15).
# Run 15's single round left 7 hold endpoints at FF up to 5.6 ps short on the rerouted wires, so a
# second round repairs on a fresh extraction.
set eco_enabled 1

# Setup is repaired under 15 ps of slack: with 5 ps, runs 17 and 18 ended at +7.8 ps at SS on a path
# the repair did not take, against +11.3 ps in release 1.0 (run 12).
set eco_setup_margin 15
set eco_hold_margin 8
set eco_slew_margin 10
set eco_cap_margin 10

# Clock-pin slew bound, from the kit's 60 ps limit at TT. These slews come from long wires and
# differ by a few percent between corners (run 8: 97.4 ps at SS, 93.4 ps at TT), so it is applied at SS.
set clock_pin_slew_bound 58.0
set clock_pin_buffer BUFx4_ASAP7_75t_L
