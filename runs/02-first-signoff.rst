Run 02: first whole sign-off on a routed layout
===============================================

The first routed layout came from the flow's stock clock tree, routing and finish stages on the placement of
run 01 (RTL as of commit 951d13c with the core's commit-time fill-entry update, PARK_DEPTH 12), and went
through the whole sign-off run in both modes at the three corners. It decided what the back end had to fix.

Result
------

Twenty-six checks passed and three failed::

  FAIL  structure  unread_input: 54 unread inputs not listed under [[allow]] what = "unread_input":
                   m2s_req_data[78], m2s_req_data[79], ... and 49 more
  FAIL  drc        rule/M6.W.2: 856 of 'Max. vertical width of M6 : 640nm' at (79.78, 77.76),
                   (82.48, 77.76), (85.19, 77.76) and 853 more; stock blocks have none
  ERROR record     runs/signoff.csv has no row for coesite_gtr: run once with --record, and commit it

=======================================  ============================
Figure                                   Value
=======================================  ============================
Setup slack, func SS (worst clock)       +81.6 ps
Hold slack, func FF                      +5.5 ps
Setup slack, shift SS                    +166.0 ps
core_clk insertion (sign-off), skew      229 ps, 41 ps
Clock pin slew at typical                36.2 ps
Placed instances, utilization            57,802, 56.9%
Power on the workload (estimate)         87.8 mW, 78.7 mW of it in the SRAMs at 4 mW each plus switching
Static IR drop (estimate)                0.37%
Router violations                        0
DRC markers judged                       856 (rule M6.W.2)
Coverage, lines and branches             99.5%, 98.4%
Mutants caught                           93% of 30, 85% of 20 in control logic
=======================================  ============================

Diagnosis and fixes
-------------------

The 54 unread inputs are the reserved M2S bits [95:78], the zero field of the NoC response flit [91:56] and
the scan inputs before stitching. They are listed under [[allow]] with their reasons.

The M6.W.2 markers repeat every 2.7 um along the M5 straps of the power grid. The grid's via stacks from M5 to
M8 leave M6 landing pads taller than 640 nm where they cross the M6 straps. The back-end runs after this one
change the stacks.

The record check needs a recorded run (``--record``) of the layout that is kept.

What went unchecked
-------------------

This run used the stock clock tree, which put the SRAM clock pins on the tree builder's macro tree, and the
figures above come from that tree. The DRC deck ran on 63 of the die's 315 windows, as it does by default.
