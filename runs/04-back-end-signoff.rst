Run 04: whole sign-off on the back end of run 03
=================================================

This run took the placement of 11:29 (the netlist before RTL commit 37bf4d6, PARK_DEPTH 12) through the clock
tree of run 03, routing, fill and GDS in the main results folder, and ran the whole sign-off on it in both
modes at the three corners. It decided the next two back-end changes and showed what else stands between
the layout and a pass.

Result
------

Twenty-three checks passed and six failed::

  FAIL  slack    setup/shift/SS: -0.040043 ns (at least 0), core_rst_n to u_config_regs.error_log[5]$_DFFE_PP_/D;
                 115 of 22740 endpoints miss, by 2.318 ns in all
  FAIL  drc      rule/M6.W.2: 856 of 'Max. vertical width of M6 : 640nm' at (51.44, 69.66), (54.13, 69.66),
                 (56.84, 69.66) and 853 more; stock blocks have none
  FAIL  rtl      registers: 4 of 11031 registers' next states differ from the RTL: u_core.u_decision.log_class[1],
                 u_core.u_decision.log_class[2], u_core.u_migration_table.log_class[0], ...
  FAIL  gatesim  synth/test=ecc and final/test=ecc: BENCH FAIL after scenario ecc_single_fill
  FAIL  bench    pending/run/test=ecc: nothing fails under the pending row: remove the row
  ERROR record   runs/signoff.csv has no row for coesite_gtr: run once with --record, and commit it

=======================================  =====================  =====================
Figure                                   Run 02 (stock tree)    Run 04
=======================================  =====================  =====================
Setup slack, func SS                     +81.6 ps               +83.3 ps
Setup slack, shift SS                    +166.0 ps              -40.0 ps
Hold slack, FF (both modes)              +5.5 ps                +5.7 ps
core_clk insertion (sign-off), skew      229 ps, 41 ps          213 ps, 38.5 ps
Port register skew                       not recorded           17.2 ps
Clock pin slew at typical                36.2 ps                30.0 ps
Power on the workload (estimate)         87.8 mW                87.7 mW
Static IR drop (estimate)                0.37%                  0.21%
Global route overflow                    0                      10 tracks
Router violations, DRC markers judged    0, 856                 0, 856
Cell area, utilization                   8,818 um2, 56.9%       8,705 um2, 56.5%
=======================================  =====================  =====================

The project's clock tree check on the routed layout gave 195.7 to 251.2 ps of insertion and 55.5 ps of skew
with the SRAMs, and SLVT cells were 1.96% of the logic cells.

Diagnosis
---------

The shift setup miss is the reset bypass. In test mode the reset synchronizers pass core_rst_n straight to
every synchronous reset, under the same 1111 ps bound as the functional crossing, and the port's delay counts
from the mean clock arrival (231 ps). The flow's constraints hold test_mode at 0, so no step timed those
paths, and placement had buffered the reset net as a chain of seven buffers of 33 to 66 loads each. Run 05
repairs them.

The M6.W.2 markers are the power grid's M5 to M8 via stacks. Each leaves an M6 pad as tall as the 1 um M8
strap above it, over M6's 640 nm limit on a vertical extent.

The rtl and gatesim failures come from the netlist, which predates RTL commit 37bf4d6 (the tag parity log
class and START's read). The bench row and the record are not layout faults.

What went unchecked
-------------------

The DRC deck ran on 63 of the die's 315 windows. SRAM-dependent figures (timing through the SRAMs, their power
and the IR drop) rest on abstract views and are estimates.
