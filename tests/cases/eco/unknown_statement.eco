# A statement that the ECO does not know, after a valid gate
gate kept1  AOI21  A1=pin:_060736_/B3  A2=pin:_060736_/B2  B=pin:u_config_regs.sticky[1]$_DFF_P_/QN  Y=net:eco_kept1
swap _054739_/A _054739_/B
