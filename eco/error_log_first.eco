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
# Names are those of the base layout. On STATUS bits 1 and 4 the sticky
# registers' next-state gates take the write strobe, the data bit and the
# inverted output; on bits 2 and 3 they take the strobe and the data bit
# inverted, and the true output.

# Bits 1 to 4 that stay set after this cycle's clear
gate kept1    AOI21  A1=pin:_060736_/B3  A2=pin:_060736_/B2  B=pin:u_config_regs.sticky[1]$_DFF_P_/QN  Y=net:eco_kept1
gate kept4    AOI21  A1=pin:_060744_/B3  A2=pin:_060744_/B2  B=pin:u_config_regs.sticky[4]$_DFF_P_/QN  Y=net:eco_kept4
gate kept2_n  OAI21  A1=pin:_060739_/B2  A2=pin:_060739_/B3  B=pin:_060739_/A2  Y=net:eco_kept2_n
gate kept3_n  OAI21  A1=pin:_060743_/B2  A2=pin:_060743_/B3  B=pin:_060743_/A2  Y=net:eco_kept3_n

# Closed while any of them stays set
gate clear14  NOR2   A=net:eco_kept1  B=net:eco_kept4  Y=net:eco_clear14
gate closed   NAND3  A=net:eco_clear14  B=net:eco_kept2_n  C=net:eco_kept3_n  Y=net:eco_log_closed

# Hold ERROR_LOG while closed, as if neither source logged
gate decision_n  OR2  A=pin:u_core.u_decision.log_valid$_DFF_P_/QN  B=net:eco_log_closed  Y=net:eco_decision_log_n
gate fetch_n     OR2  A=pin:u_core.u_migration_table.log_valid$_DFF_P_/QN  B=net:eco_log_closed  Y=net:eco_fetch_log_n
move _054739_/B  net:eco_decision_log_n
move _054740_/B  net:eco_decision_log_n
move _054742_/B  net:eco_fetch_log_n
