# Coesite-GTR constraints shared by both modes

# Set the clock margins
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Set the outside driver and load
# The layout's constraints set input_hold_edge to ideal, which leaves the data inputs without a driver on the
# hold side. A chip drives these ports with its own cells, so the port registers' hold repair must not count
# on the slow edge of a BUFx2.
if {[info exists input_hold_edge] && $input_hold_edge eq "ideal"} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {core_clk noc_clk}]
  set_driving_cell -max -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Set on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10% because their views are typical only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x3*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x3*}]

# Bound core_clk to noc_clk. Every signal from the core domain is a Gray pointer into a two-flop synchronizer or FIFO data held until its pointer has been synchronized, so only the wire delay is bounded.
set_max_delay -ignore_clock_latency $core_func_period -from [get_clocks core_clk] -to [get_clocks noc_clk]

# Drop hold from core_clk to noc_clk. The receiving flop is a synchronizer or reads held data.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks noc_clk]

# Bound noc_clk to core_clk. Every signal from the NoC domain is a Gray pointer into a two-flop synchronizer or FIFO data held until its pointer has been synchronized, so only the wire delay is bounded.
set_max_delay -ignore_clock_latency $core_func_period -from [get_clocks noc_clk] -to [get_clocks core_clk]

# Drop hold from noc_clk to core_clk. The receiving flop is a synchronizer or reads held data.
set_false_path -hold -from [get_clocks noc_clk] -to [get_clocks core_clk]

# Bound the reset pins. Both resets are asynchronous and reach the logic only through two-flop synchronizers in each domain, so only the wire to the first stage is bounded.
set_max_delay -ignore_clock_latency $core_func_period -from [get_ports {core_rst_n noc_rst_n}]

# Drop hold on the reset pins. The first synchronizer stage may see any arrival.
set_false_path -hold -from [get_ports {core_rst_n noc_rst_n}]
