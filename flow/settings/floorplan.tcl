# Floorplan settings, lengths in um

# Core outline
set target_utilization 0.52
set aspect_ratio 1.08
set architecture_core {178.0 193.0}

# Placed area beyond the synthesized cells: the scan swap is counted from the flop count, the hold
# buffers as a fixed area, and the tree and repair as a share of the cells. Both are set from flow
# run 9, whose routed database held 847.9 um2 of hold buffers, and 580.7 um2 of clock tree and
# 768.0 um2 of repair buffers on 11,755.8 um2 of synthesized cells.
set hold_buffer_area 850.0
set tree_and_repair_share 0.115

set die_margin 2.16

# The sign-off outline limit on the die. A core derived above it is narrowed to the limit at the
# same aspect, and the planned utilization rises instead.
set die_area_limit 47500.0

# Row keep-out around every macro
set macro_halo 2.0

# Macro arrangement. A macro touches the core edge or a neighbour, or keeps a 10 um channel.
set minimum_channel 10.0
set fifo_top_gap 0.0
set calendar_channel 12.0
set calendar_bottom 22.0
# Stacked calendar banks keep a gap, because the lowest pin of the upper bank lies within M4
# spacing of the lower bank's obstruction when they abut. The halos cover it, so no row is cut.
set calendar_stack_gap 1.152
set pair_channel 12.0
set pair_gap_x 12.0
set pair_gap_y 14.0
set pair_bottom 26.0
set egress_channel 24.0
set release_gap 10.0

# Pin layers and slots
set pin_layer_horizontal M4
set pin_layer_vertical M5
set link_slot_margin 0.04
set clock_pin_offset 1.0

# Taps
set tap_distance 25

# Signal routing layers (M1 carries pins and rails only)
set min_routing_layer M2
set max_routing_layer M7
set min_clock_routing_layer M4
