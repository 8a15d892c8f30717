# Coesite-GTR sign-off settings of the ports, modes and resets, shared by every level

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "noc_rst_n"]
modes = ["func"]
reason = "both reset pins are asynchronous and enter each domain that uses them through a two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "noc_rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers pass the pins through, so the tester drives each reset directly and synchronously"

# Test inputs
[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is set by the tester before a test and held through it"

# Unread input bits
[[allow]]
what = "unread_input"
names = ["m2s_req_data[78]", "m2s_req_data[79]", "m2s_req_data[80]", "m2s_req_data[81]", "m2s_req_data[82]",
         "m2s_req_data[83]", "m2s_req_data[84]", "m2s_req_data[85]", "m2s_req_data[86]", "m2s_req_data[87]",
         "m2s_req_data[88]", "m2s_req_data[89]", "m2s_req_data[90]", "m2s_req_data[91]", "m2s_req_data[92]",
         "m2s_req_data[93]", "m2s_req_data[94]", "m2s_req_data[95]", "noc_rsp_data[56]", "noc_rsp_data[57]",
         "noc_rsp_data[58]", "noc_rsp_data[59]", "noc_rsp_data[60]", "noc_rsp_data[61]", "noc_rsp_data[62]",
         "noc_rsp_data[63]", "noc_rsp_data[64]", "noc_rsp_data[65]", "noc_rsp_data[66]", "noc_rsp_data[67]",
         "noc_rsp_data[68]", "noc_rsp_data[69]", "noc_rsp_data[70]", "noc_rsp_data[71]", "noc_rsp_data[72]",
         "noc_rsp_data[73]", "noc_rsp_data[74]", "noc_rsp_data[75]", "noc_rsp_data[76]", "noc_rsp_data[77]",
         "noc_rsp_data[78]", "noc_rsp_data[79]", "noc_rsp_data[80]", "noc_rsp_data[81]", "noc_rsp_data[82]",
         "noc_rsp_data[83]", "noc_rsp_data[84]", "noc_rsp_data[85]", "noc_rsp_data[86]", "noc_rsp_data[87]",
         "noc_rsp_data[88]", "noc_rsp_data[89]", "noc_rsp_data[90]", "noc_rsp_data[91]"]
reason = "m2s_req_data[95:78] is reserved and ignored, and noc_rsp_data[91:56] is zero in every response kind and ignored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the RTL ties scan_out low"

# Scan ports carry data only while shifting. In the functional mode they take the budget of the
# migration port beside them, so that they stay clocked.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
