# Coesite-GTR sign-off settings of the 512-set derivative

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

# NoC crossing FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["u_gtr.u_noc_side.*.wr_gray*", "u_gtr.u_noc_side.*.rd_gray*"]
reason = "Gray-coded FIFO pointers, one bit changes for each push or pop"

[[crossing]]
scheme = "qualified"
from = ["u_gtr.u_noc_side.*.storage*"]
reason = "FIFO words, written at least two read clocks before the Gray write pointer that covers them passes the read-side synchronizer"

# Status flags from the NoC domain
[[crossing]]
scheme = "synchroniser"
from = ["u_gtr.u_noc_side.*bad_flit_toggle*", "u_gtr.u_noc_side.*cfg_overflow*"]
reason = "single bits: the bad-flit toggle holds each level for at least one NoC clock, longer than a core clock, so every level is sampled, and after a NoC reset the core side counts no edge until it has sampled the toggle at zero; the configuration overflow flag holds until a NoC reset"
