# A statement that the ECO does not know, after a valid gate
gate kept  INV  A=pin:u_gtr.u_noc_side.u_tracker.fill_rsp_desc[12]$_DFF_P_/D  Y=net:eco_kept
swap u_gtr.u_noc_side.u_tracker.fill_rsp_desc[12]$_DFF_P_/D u_gtr.u_noc_side.u_tracker.fill_rsp_desc[13]$_DFF_P_/D
