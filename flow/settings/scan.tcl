# Scan settings

# Chains by clock domain: scan_in[k] to scan_out[k]
set chains_of_domain {core_clk {0 1 2 3 4 5} link_clk {6} cfg_clk {7}}

# Plain flops and their scan twins, same drive and flavour
set plain_flop_pattern {^DFFHQN(x\d)_ASAP7_75t_(L|R|SL)$}
set scan_flop_name {SDFH%s_ASAP7_75t_%s}

# Synchronizer stages by name. A first stage is always followed by its own second stage.
set first_stage_pattern {^(.*\.)stage1(\$\w+)?$}
set second_stage_pattern {\.stage2(\$\w+)?$}

# Stitching order within a chain: bands of this height, alternating direction
set stitch_band 10.0

# Placement that only serves the stitching order
set stitch_density 0.60
