# Coesite-GTR layout constraints

# Time input hold from an ideal edge
set input_hold_edge ideal
source constraints/func.sdc

# Free scan_en in layout so that the scan paths get their hold repaired. Shift paths then count against the functional periods, which is stricter than the shift mode.
unset_case_analysis [get_ports scan_en]

# Time scan_en against both functional clocks
set_input_delay {*}$core_reference -max 200 [get_ports scan_en]
set_input_delay {*}$core_reference -min 0 [get_ports scan_en]
set_input_delay {*}$noc_reference -max 200 -add_delay [get_ports scan_en]
set_input_delay {*}$noc_reference -min 0 -add_delay [get_ports scan_en]
