Run 05: shift reset paths, routing capacity and the grid's via stacks
======================================================================

Run 04 left three back-end faults: the shift mode's reset paths missed setup, global routing ended with
10 tracks of overflow, and the grid broke M6.W.2. This run mended each on the placement of run 04 and checked
it with sign-off's slack, electrical and drc checks, on two copies of the flow outside the main results folder.

Shift reset paths
-----------------

In test mode core_rst_n reaches every synchronous reset through the synchronizer bypass, bounded by
1111 ps from the mean clock arrival. The flow's own constraints never time that path, because they hold
test_mode at 0. After the functional repair, flow/post_cts.tcl now reads the shift mode's constraints for
one setup repair with 40 ps of margin, then reads the flow's constraints again. A first try let the repair
size every cell (4,546 resized, 1,958 of them down, since every functional path has 10 ns in that mode).
With ``-few_cells -skip_size_down`` it changed 77 cells and left the rest alone::

  [INFO RSZ-0094] Found 96 endpoints with setup violations.
  [INFO RSZ-0051] Resized 77 instances: 21 up, 0 up match, 0 down, 56 VT

Routing capacity
----------------

The overflow of run 04 lay on horizontal gcell edges over the page match logic (migration table, fill table,
parking buffer), at about 72% cell density in a 10 um window near (95, 107) um. The horizontal layers are a
third used or less over the die and the detailed router ends clean in seconds, so flow/route.tcl lowers the
global router's adjustment on M2 and M4 to 0.2 and on M6 to 0.15. Overflow fell from 10 to 3 tracks on the
same tree. Padding the cells around the crowded gcells by one site took it to 2, and by a site on each side
within 8 um to 7, so padding was dropped. With the repaired reset paths the tree changed, and global routing
ended with no overflow.

Grid via stacks
---------------

Each M6.W.2 marker is 0.054 um by 0.99 um, at every M5 strap under an M8 strap: the M5 to M8 via stack leaves an
M6 pad as tall as the 1 um M8 strap. flow/pdn.tcl now keeps those stacks to seven rows of cuts, in the core
grid and the SRAM grid. A full flow with that grid passed sign-off's drc (3 of 3 items, 55,486 markers in
the rules that stock blocks break too, none judged).

=======================================  ==================  ===================================
Figure                                   Run 04              Run 05
=======================================  ==================  ===================================
Setup slack, shift SS                    -40.0 ps            +212.8 ps
Setup slack, func SS                     +83.3 ps            +102.3 ps
Hold slack, FF                           +5.7 ps             +6.0 ps
Global route overflow                    10 tracks           0
Router violations                        0                   0
DRC markers judged                       856 (M6.W.2)        0 (grid change, separate full run)
Static drop in the flow's analysis       1.22% / 1.07%       1.54% / 1.57% (grid change)
core_clk insertion, skew (project)       195.7-251.2, 55.5   185.3-240.0 ps, 54.8 ps
Design area, utilization                 15,953 um2, 56%     16,025 um2, 57%
=======================================  ==================  ===================================

What went unchecked
-------------------

The reset and routing changes were judged by sign-off's slack and electrical checks only, and the grid change
by its drc check only, each on its own copy of the flow. Run 06 puts the three together on a fresh synthesis
and runs the whole sign-off. The flow's drop figures use its default activity and are estimates.
