# Clock tree settings, lengths in um and times in ps

# Trunk and tree cells, all SLVT
# The root buffer drives a line to every gate. BUFx12f was the fastest from the mux to the lines
# (tree trial 14a against BUFx8 to BUFx24).
set root_buffer BUFx12f_ASAP7_75t_SL
set trunk_buffer BUFx24_ASAP7_75t_SL
set tap_buffer BUFx24_ASAP7_75t_SL
set line_buffer BUFx24_ASAP7_75t_SL
set spine_buffer BUFx24_ASAP7_75t_SL
set branch_buffer BUFx24_ASAP7_75t_SL
set leaf_buffer BUFx12f_ASAP7_75t_SL
set delay_buffer BUFx2_ASAP7_75t_SL

# Longest line wire between two buffers. On M6 and M7 a BUFx24 stage of about 150 um cost 0.4 ps/um
# at global route, against 0.46 ps/um for three stages of 104 um (tree trials 14d and 14f).
set trunk_stage_length 175.0

# Local trees: leaf clusters by count and width, then branches over compact groups of leaves until
# at most top_fanout spines remain, each fed by its own line from the gate
set sink_cluster_size 20
set sink_cluster_diameter 30.0
set branch_fanout 8
set branch_diameter 60.0
set spine_diameter 100.0
set top_fanout 16

# Regional gates in a row beside the root buffer. ICGx8DC drives its lines about 8 ps faster than
# ICGx4 (tree trial 14c), for the same function.
set gate_cell ICGx8DC_ASAP7_75t_SL
set gate_pitch 2.0

# Tree cells keep this far from a macro's edge, outside its halo.
set macro_clearance 2.5

# Every clock net between two tree cells is routed on M6 and M7, whose resistance is about 40%
# under M5's, and estimated on M7. Leaf nets to the flops route with the signals.
set tree_clock_layers M6-M7
set clock_wire_layer M7

# Spine lines are balanced at SS by delay buffers at their starts, until each line's earliest sink
# is within the skew goal of the latest sink. A buffer is added only where the line's latest sink
# stays a step below the latest.
set skew_goal 40.0
set balance_step 20.0
set balance_limit 24

# The link and cfg legs of scan_clk are delayed until their trees end with the core leaves.
# SLVT like the core tree, so that the legs scale with it between corners
set scan_delay_buffer BUFx4_ASAP7_75t_SL
set scan_balance_tolerance 12.0
set scan_balance_limit 40

# Clock-pin slew reported at SS, against the kit's 60 ps at TT
set clock_pin_slew_limit 45.0

# Test clock muxes are moved beside their clock pins.
set mux_offset 1.5

# Smaller first cells for regions and lines well ahead of the latest sink: a regional gate whose
# latest sink is early_gate_margin ahead takes ICGx5 (2.2 fF of clock pin against ICGx8DC's 5.9 fF)
# and a line early_line_margin ahead starts with BUFx12 (1.2 fF against BUFx24's 2.3 fF).
set early_gate_cell ICGx5_ASAP7_75t_SL
set early_gate_margin 10.0
set early_line_buffer BUFx12_ASAP7_75t_SL
set early_line_margin 20.0
set early_guard 4.0
