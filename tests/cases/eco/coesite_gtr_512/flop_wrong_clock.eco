# A core_clk flop asked for on a NoC request register, which noc_clk clocks
flop watch  core_clk  D=pin:u_gtr.u_noc_side.u_noc_port.noc_req_data[61]$_DFF_P_/QN  QN=net:eco_watch_req61
