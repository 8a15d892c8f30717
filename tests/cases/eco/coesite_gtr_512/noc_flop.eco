# A noc_clk spare flop that samples a NoC request register
#
# The flop drives no load, so the block's function is kept and any base layout
# takes it. Its only name is a register's, which the RTL gives.

flop watch  noc_clk  D=pin:u_gtr.u_noc_side.u_noc_port.noc_req_data[61]$_DFF_P_/QN  QN=net:eco_watch_req61
