# Coesite-GTR scan shift mode

# Create the clocks. Both pins carry the tester clock under their own names.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name noc_clk -period 10000 [get_ports noc_clk]

# Bound the crossings and reset pins by the functional core period, as in the functional mode
set core_func_period 1000

# Hold test_mode at 1. It is static and selects the test mode.
set_case_analysis 1 [get_ports test_mode]

# Hold scan_en at 1. Every scan flop shifts in this mode.
set_case_analysis 1 [get_ports scan_en]

source constraints/gtr_common.sdc
source /opt/signoff/sdc.tcl

# core_clk ports
set core_reference [at_mean_arrival core_clk]
set core_inputs [get_ports {m2s_req_valid m2s_req_data[*] near_req_ready far_req_ready mig_cmd_valid mig_cmd_data[*] mig_done_valid mig_done_slot[*]}]
set core_outputs [get_ports {m2s_req_ready near_req_valid near_req_data[*] far_req_valid far_req_data[*] mig_cmd_ready}]

# Core reset, west edge. It is asynchronous and bounded in the shared file, so the delay only clocks the port.
set_input_delay {*}$core_reference 0 [get_ports core_rst_n]

# Functional ports on core_clk
set_input_delay {*}$core_reference -max 5000 $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set_output_delay {*}$core_reference -max 5000 $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs

# Scan chains 0 to 13, south edge
set_input_delay {*}$core_reference -max 5000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set_input_delay {*}$core_reference -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set_output_delay {*}$core_reference -max 5000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_output_delay {*}$core_reference -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]

# noc_clk ports
set noc_reference [at_mean_arrival noc_clk]
set noc_inputs [get_ports {noc_req_ready noc_rsp_valid noc_rsp_data[*]}]
set noc_outputs [get_ports {noc_req_valid noc_req_data[*] noc_rsp_ready}]

# NoC reset, north edge. It is asynchronous and bounded in the shared file, so the delay only clocks the port.
set_input_delay {*}$noc_reference 0 [get_ports noc_rst_n]

# Functional ports on noc_clk
set_input_delay {*}$noc_reference -max 5000 $noc_inputs
set_input_delay {*}$noc_reference -min 0 $noc_inputs
set_output_delay {*}$noc_reference -max 5000 $noc_outputs
set_output_delay {*}$noc_reference -min 0 $noc_outputs

# Scan chains 14 and 15, south edge
set_input_delay {*}$noc_reference -max 5000 [get_ports {scan_in[14] scan_in[15]}]
set_input_delay {*}$noc_reference -min 0 [get_ports {scan_in[14] scan_in[15]}]
set_output_delay {*}$noc_reference -max 5000 [get_ports {scan_out[14] scan_out[15]}]
set_output_delay {*}$noc_reference -min 0 [get_ports {scan_out[14] scan_out[15]}]
