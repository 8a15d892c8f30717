Run 07: rebuild from an empty build folder
==========================================

This run rebuilt the layout from an empty build folder at commit c256066, whose RTL, constraints and flow
scripts are those of run 06: ``make build/flow/results/asap7/coesite_gtr/base/6_final.gds THREADS=8`` from
the kit's set-up and synthesis to GDS, then the whole sign-off run (16 minutes) and the project's own checks
on the final netlist and layout. It decided that the flow repeats itself exactly and that the figures of
run 06 stand for the hand-off.

Result
------

::

  PASS  slack        36 of 36 items passed, 322 s
  PASS  drc          3 of 3 items passed, 794 s
          note: 56931 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS coesite_gtr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check was not applicable in this run because it ran in a separate worktree beside which the locked
limits are not kept. The limits file that the configuration includes is the project's committed copy, and
the landing checks compare that copy on every landing.

Every figure that sign-off records came out equal to run 06 (setup +121.7 ps, hold +4.7 ps, 57,425 placed
cells, 87.7 mW). The project's own checks gave the same results as on run 06:

=======================================  ==========================================
Check on the final netlist and layout    Run 07
=======================================  ==========================================
Four-state reset check                   pass, no control output unknown after either reset
Scan shift, 16 chains                    pass, 703 or 702 flops (core_clk), 576 (noc_clk)
core_clk insertion and skew, SS          189.1 to 229.3 ps, 40.2 ps (limits 350 ps, 80 ps)
core_clk insertion and skew, FF          119.8 to 143.7 ps, 23.9 ps
noc_clk insertion and skew, SS           128.5 to 131.6 ps, 3.1 ps
SLVT share of logic cells                2.84% (limit 25%)
Floorplan and scan targets               open: the 14 core_clk chains are 702 or 703 flops long
=======================================  ==========================================

What went unchecked
-------------------

The DRC deck ran on 63 of the die's 315 windows, as in every run. Hold at the fast corner is +4.7 ps, which
passes but leaves little room for a chip whose clock arrives with more skew than the block's own. Timing
through the SRAMs, their power and the IR drop rest on abstract views and are estimates.
