# Functional mode of the reconciler (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# Mode
# The test clock muxes select the functional clocks and the scan flops load D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Clocks
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name link_clk -period 1280 [get_ports link_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -setup 38.4 [get_clocks link_clk]
set_clock_uncertainty -setup 300 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk link_clk cfg_clk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have a typical view only, so their own delays take twice the margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Links, north
set link_inputs [get_ports {link*_flit[*] link*_valid}]
set link_outputs [get_ports {link*_credit}]
set outside [at_mean_arrival link_clk]
set_input_delay {*}$outside -max 560 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 560 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# Fabric, east
set fabric_inputs [get_ports {fab*_ready}]
set fabric_outputs [get_ports {fab*_data[*] fab*_domain[*] fab*_group[*] fab*_last fab*_empty fab*_valid}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 650 $fabric_inputs
set_input_delay {*}$outside -min 0 $fabric_inputs
set_output_delay {*}$outside -max 590 $fabric_outputs
set_output_delay {*}$outside -min 0 $fabric_outputs

# Time grant, south
set grant_inputs [get_ports {grant_time[*] grant_valid}]
set_input_delay {*}$outside -max 470 $grant_inputs
set_input_delay {*}$outside -min 0 $grant_inputs

# Register port, south
set register_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set outside [at_mean_arrival cfg_clk]
set_input_delay {*}$outside -max 4000 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max 4000 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# Resets
# Each reset pin is asynchronous and meets only its own two-flop synchronizer, so it gets a bound
# of one period of that clock in place of a port budget.
set_max_delay 1176 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 1280 -ignore_clock_latency -from [get_ports link_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports {core_rst_n link_rst_n cfg_rst_n}]

# Scan pins
# scan_en is held low here, so no flop loads SI and the chain ends carry no functional data. Each
# chain's pins take the clock of its own domain, so that cutting them leaves no crossing open.
foreach {clock chains} {core_clk {0 1 2 3 4 5} link_clk 6 cfg_clk 7} {
  set outside [at_mean_arrival $clock]
  foreach chain $chains {
    set_input_delay {*}$outside -max 590 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max 590 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
  }
}
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# Clock domain crossings
# Every path between two of these asynchronous clocks ends in a synchronizer or in a word that a
# synchronized handshake or Gray pointer qualifies. One core_clk period bounds each of them so
# that no bit of a pointer or held word arrives a receiving cycle late; hold does not apply.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
