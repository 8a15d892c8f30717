Run 06: whole sign-off passes on a fresh build
===============================================

This run rebuilt the layout from a fresh synthesis of the RTL at commit 2157a10 (PARK_DEPTH 12) with the
back-end changes of runs 03 and 05: ``make build/flow/results/asap7/coesite_gtr/base/6_final.gds`` took
3 minutes 13 seconds from synthesis to GDS on 8 threads. The whole sign-off run then passed in both modes at
the three corners, and its figures were recorded in runs/signoff.csv::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed
          note: 56931 markers lie in 14 rules that stock blocks break too, and are not judged
  SIGNOFF PASS coesite_gtr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=======================================  ===================  ===================
Figure                                   Run 04               Run 06
=======================================  ===================  ===================
Setup slack, func SS / TT / FF           +83.3 / +202.8 /     +121.7 / +224.0 /
                                         +261.1 ps            +278.4 ps
Setup slack, shift SS                    -40.0 ps             +269.8 ps
Hold slack, SS / TT / FF                 +22.4 / +11.6 /      +10.1 / +5.4 /
                                         +5.7 ps              +4.7 ps
core_clk insertion (sign-off), skew      213 ps, 38.5 ps      190 ps, 28.8 ps
Port register skew                       17.2 ps              10.1 ps
Clock pin slew at typical                30.0 ps              31.0 ps
Global route overflow                    10 tracks            0
Router violations, DRC markers judged    0, 856               0, 0
Power on the workload (estimate)         87.7 mW              87.7 mW
Static IR drop (estimate)                0.21%                0.26%
Placed cells, cell area, utilization     56,702, 8,705 um2,   57,425, 8,786 um2,
                                         56.5%                56.8%
=======================================  ===================  ===================

The project's own checks pass on the final netlist and layout: the clock tree check gives 189.1 to 229.3 ps of
core_clk insertion and 40.2 ps of skew with the twelve SRAMs (SRAM clock pins at 189 to 213 ps, flops at 196
to 229 ps), SLVT cells are 2.84% of the logic cells, every scan chain shifts its length on its own clock, and
the four-state reset check passes. The clock tree stage added 4,305 hold buffers and global routing 1,332
more, most of them on scan paths.

What failed or went unchecked
-----------------------------

Worst hold is +4.7 ps at the fast corner, which passes with little room. The floorplan check still misses the
core scan chain length (signoff/pending). The DRC deck ran on 63 of the die's 315 windows. Timing through the
SRAMs, their power and the IR drop rest on abstract views and are estimates. No ECO stage was needed.
