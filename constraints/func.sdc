# Coesite-GTR functional mode

# Create the clocks
# The core period also bounds the crossings and the reset pins in the shared file, and the flow's
# setup margins are derived from it.
set core_func_period 1000
create_clock -name core_clk -period $core_func_period [get_ports core_clk]
create_clock -name noc_clk -period 1250 [get_ports noc_clk]

# Hold test_mode at 0. It is static and selects the functional mode.
set_case_analysis 0 [get_ports test_mode]

# Hold scan_en at 0. Scan paths are timed in the shift mode only.
set_case_analysis 0 [get_ports scan_en]

source constraints/gtr_common.sdc
source /opt/signoff/sdc.tcl

# core_clk ports
set core_reference [at_mean_arrival core_clk]

# Core reset, west edge. It is asynchronous and bounded in the shared file, so the delay only clocks the port.
set_input_delay {*}$core_reference 0 [get_ports core_rst_n]

# Scan chains 0 to 13, south edge. They carry data only while shifting and take the migration port's budget.
set_input_delay {*}$core_reference -max 500 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set_input_delay {*}$core_reference -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set_output_delay {*}$core_reference -max 500 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_output_delay {*}$core_reference -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]

# M2S request, west edge
set_input_delay {*}$core_reference -max 450 [get_ports {m2s_req_valid m2s_req_data[*]}]
set_input_delay {*}$core_reference -min 0 [get_ports {m2s_req_valid m2s_req_data[*]}]
set_output_delay {*}$core_reference -max 450 [get_ports m2s_req_ready]
set_output_delay {*}$core_reference -min 0 [get_ports m2s_req_ready]

# Near and far tier requests, east edge
set_input_delay {*}$core_reference -max 610 [get_ports {near_req_ready far_req_ready}]
set_input_delay {*}$core_reference -min 0 [get_ports {near_req_ready far_req_ready}]
set_output_delay {*}$core_reference -max 610 [get_ports {near_req_valid near_req_data[*] far_req_valid far_req_data[*]}]
set_output_delay {*}$core_reference -min 0 [get_ports {near_req_valid near_req_data[*] far_req_valid far_req_data[*]}]

# Migration command and done, south edge
set_input_delay {*}$core_reference -max 500 [get_ports {mig_cmd_valid mig_cmd_data[*] mig_done_valid mig_done_slot[*]}]
set_input_delay {*}$core_reference -min 0 [get_ports {mig_cmd_valid mig_cmd_data[*] mig_done_valid mig_done_slot[*]}]
set_output_delay {*}$core_reference -max 500 [get_ports mig_cmd_ready]
set_output_delay {*}$core_reference -min 0 [get_ports mig_cmd_ready]

# noc_clk ports
set noc_reference [at_mean_arrival noc_clk]

# NoC reset, north edge. It is asynchronous and bounded in the shared file, so the delay only clocks the port.
set_input_delay {*}$noc_reference 0 [get_ports noc_rst_n]

# Scan chains 14 and 15, south edge. They carry data only while shifting and take the migration port's budget.
set_input_delay {*}$noc_reference -max 500 [get_ports {scan_in[14] scan_in[15]}]
set_input_delay {*}$noc_reference -min 0 [get_ports {scan_in[14] scan_in[15]}]
set_output_delay {*}$noc_reference -max 500 [get_ports {scan_out[14] scan_out[15]}]
set_output_delay {*}$noc_reference -min 0 [get_ports {scan_out[14] scan_out[15]}]

# NoC request and response, north edge
set_input_delay {*}$noc_reference -max 560 [get_ports {noc_req_ready noc_rsp_valid noc_rsp_data[*]}]
set_input_delay {*}$noc_reference -min 0 [get_ports {noc_req_ready noc_rsp_valid noc_rsp_data[*]}]
set_output_delay {*}$noc_reference -max 560 [get_ports {noc_req_valid noc_req_data[*] noc_rsp_ready}]
set_output_delay {*}$noc_reference -min 0 [get_ports {noc_req_valid noc_req_data[*] noc_rsp_ready}]

