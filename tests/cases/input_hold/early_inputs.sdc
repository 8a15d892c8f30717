# Inputs that arrive 40 ps early

set_input_delay -clock core_clk -min -40 [get_ports {m2s_req_valid m2s_req_data[*] near_req_ready far_req_ready mig_cmd_valid mig_cmd_data[*] mig_done_valid mig_done_slot[*]}]
set_input_delay -clock noc_clk -min -40 [get_ports {noc_req_ready noc_rsp_valid noc_rsp_data[*]}]
