# Two spare inverters in series before fill_rsp_desc[12]
#
# Read by flow/eco.tcl. One statement per line:
#   gate NAME FUNCTION PIN=SOURCE ... OUTPUT=net:NEW
#   flop NAME CLOCK PIN=SOURCE ... QN=net:NEW
#   move INSTANCE/PIN net:NAME
# A SOURCE is net:NAME, a net that an earlier gate made, or pin:INSTANCE/PIN,
# the net on a pin of the base layout. Each gate takes the free spare cell of
# its function that is nearest to the pins it joins. A flop takes the nearest
# free spare flop whose clock pin the named clock port reaches; its clock pin
# stays on that tree, and every register that it joins must be on the same
# clock. move takes a load pin off its net and puts it on another.
#
# The pair keeps the function, so any base layout of the block takes it. Its only
# name is a register's, which the RTL gives, so it holds in every layout.

gate first   INV  A=pin:u_gtr.u_noc_side.u_tracker.fill_rsp_desc[12]$_DFF_P_/D  Y=net:eco_desc12_n
gate second  INV  A=net:eco_desc12_n  Y=net:eco_desc12
move u_gtr.u_noc_side.u_tracker.fill_rsp_desc[12]$_DFF_P_/D  net:eco_desc12
