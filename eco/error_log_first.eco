# ERROR_LOG keeps the first error until STATUS bits 1 to 4 are clear
#
# Read by flow/eco.tcl. One statement per line:
#   gate NAME FUNCTION PIN=SOURCE ... OUTPUT=net:NEW
#   move INSTANCE/PIN net:NAME
# A SOURCE is net:NAME, a net that an earlier gate made, or pin:INSTANCE/PIN,
# the net on a pin of the base layout. Each gate takes the free spare cell of
# its function that is nearest to the pins it joins. move takes a load pin off
# its net and puts it on another.
#
# Names are those of the base layout. The sticky registers hold STATUS bits 1
# to 4 inverted on QN. The log's selects take each source's log_valid inverted.

# Closed while any of bits 1 to 4 is set
gate clear12  AND2   A=pin:u_config_regs.sticky[1]$_DFF_P_/QN  B=pin:u_config_regs.sticky[2]$_DFF_P_/QN  Y=net:eco_clear12
gate closed   NAND3  A=net:eco_clear12  B=pin:u_config_regs.sticky[3]$_DFF_P_/QN  C=pin:u_config_regs.sticky[4]$_DFF_P_/QN  Y=net:eco_log_closed

# Hold ERROR_LOG while closed, as if neither source logged
gate decision_n  OR2  A=pin:u_core.u_decision.log_valid$_DFF_P_/QN  B=net:eco_log_closed  Y=net:eco_decision_log_n
gate fetch_n     OR2  A=pin:u_core.u_migration_table.log_valid$_DFF_P_/QN  B=net:eco_log_closed  Y=net:eco_fetch_log_n
move _054739_/B  net:eco_decision_log_n
move _054740_/B  net:eco_decision_log_n
move _054742_/B  net:eco_fetch_log_n
