# Synthesis settings

set design_name reconciler

# Mapping target for ABC, in ps (the core_clk period)
set abc_delay_target 1176

# Output load and input driver that ABC assumes, in fF
set abc_load 3.9
set abc_driver BUFx2_ASAP7_75t_L

# Flops come from the first flavour, and never DFFHQx4, which has no scan twin.
set flop_flavor L

# Flavours that ABC may map logic to
set logic_flavors {L R SL}

# Parallel-prefix carry for every adder and comparator, since the kit's full-adder map is slow at SS.
set adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Kit cells that the wrappers instantiate
set kept_kit_cells {ICGx4_ASAP7_75t_R AO22x2_ASAP7_75t_R}
