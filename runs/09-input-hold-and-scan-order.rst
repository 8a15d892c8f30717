Run 09: input hold from an ideal edge, and scan chains stitched by clock gate
=============================================================================

Run 08 passed hold at the fast corner by 7.4 ps with the BUFx2 that the sign-off modes put in front of
every input, but an input driven by an ideal source read down to -1.9 ps there. A chip drives these ports
with its own cells, so the port registers' hold must not rest on the slow edge of that driver. Run 08 also
carried 6,693 hold buffers, a ninth of its placed logic cells. This run changed both, in two trial layouts
from run 08's synthesized netlist, and took the second through the whole sign-off.

Input hold
----------

The flow repaired hold against the same constraints that sign-off reads, so the BUFx2's edge on the hold
side hid the need. The layout's constraints now set ``input_hold_edge`` to ideal before they read the
functional mode, and the shared constraints then give the data inputs their BUFx2 on the setup side only
(``set_driving_cell -max``). The clock pins keep the driver on both sides, because their edge shapes the
whole tree. Sign-off still reads the modes with the BUFx2 on both sides.

``make check-input-hold`` reads sign-off's database and fast-corner parasitics, and reports the worst hold
from each data input in each mode, once with the BUFx2 and once with the driver removed. On run 08 it gives
the same worst figure as sign-off (+7.4 ps from noc_rsp_data[17]) and fails with the ideal source::

  input_hold: PASS, func mode, bufx2 driver: worst input hold +7.4 ps from noc_rsp_data[17], 228 inputs timed
  input_hold: FAIL, func mode, ideal driver: worst input hold -1.9 ps from scan_in[3], 228 inputs timed

The first trial (input constraints alone) met hold with both drivers, but lost 59 ps of setup. Its worst
path came in on near_req_ready, where three hold buffers sat ahead of the port buffer and so delayed the
ready's long path to the tier port's almost-full flag as well as its short one::

  0.6100    0.8223 v input external delay
  0.0029    0.8252 v near_req_ready (in)
  0.0213    0.8465 v hold5716/Y (BUFx2_ASAP7_75t_L)
  0.0209    0.8674 v hold5717/Y (BUFx2_ASAP7_75t_L)
  0.0291    0.8965 v hold5718/Y (BUFx4_ASAP7_75t_L)
  ...
            1.1880 v u_near_port.almost_full$_DFF_P_/D
  0.0623   slack (MET)

In the second trial, with the scan order below, the repair put the ready's hold buffers after the port
buffer, on the short branches to u_near_port.out_valid and u_near_port.sent, and setup came back to run
08's figure. Nothing in the flow forces that choice, so the closing run's slack was read again.

Hold buffers
------------

``make hold-report`` classes each hold buffer by the tightest hold path through it. On run 08, 6,112 sat
on scan hops (Q to SI), and 5,739 of those on hops between flops under different clock gates. Such a hop
shares only the top of the tree, so the early and late derates of its hold check act on most of both clock
paths. A typical one, at FF with the routed parasitics::

  u_core.u_decision.rm_opcode[1] -> u_core.u_park_buffer.release_opcode[0]/SI
   109.13  launch clock (through u_decision.u_load_gate)
   137.47  capture clock (through u_park_buffer.u_leave_gate)
     8.00  clock uncertainty
    -4.96  clock reconvergence pessimism
     6.91  library hold time

The hops are short either way (a median of 1.4 um, buffered or not), and the SI pin's hold is that of D,
so neither the wires nor the pin caused it. The stitch now orders each clock's flops clock gate by clock
gate, nearest flop first, and cuts the order into chains balanced to one flop. Hops between gates fell
from 5,994 to 128.

================================================  ===================  ===================
Hold buffers at FF, by mode and path class        Run 08               Run 09
================================================  ===================  ===================
shift: scan hop, Q to SI                          6,112 (492.2 um2)    671 (50.4 um2)
shift: scan ports                                 41 (3.8 um2)         24 (2.1 um2)
func: input port to register                      285 (24.6 um2)       466 (40.4 um2)
func: register to output port                     0                    26 (1.9 um2)
func: SRAM inputs, clock-gate enables, resets     0                    0
func: synchronizer stage to stage                 14 (1.1 um2)         15 (1.1 um2)
func: register to register, data and enable       241 (18.3 um2)       435 (34.2 um2)
Total                                             6,693 (539.9 um2)    1,637 (130.2 um2)
================================================  ===================  ===================

The input class grew because the repair now sees the ideal edge. Of the 671 buffers left on scan hops,
542 sit on hops between two leaf buffers under one gate, where the same derates act on the leaf stage
alone. Ordering each gate's flops by leaf buffer after the tree is built would take most of them, and is
the next step for area and power recovery, with the delay cells (HB1xp67 to HB4xp67) that the flow's
don't-use list bars today.

Result
------

The second trial is run 09. Sign-off's whole run on it, with the testbench of that time, passed every check
of the layout, timing and power. It failed only the two gate-level runs of reset_noc, which the testbench
change of the closing run then cleared, and the record check, because the figures moved.

========================================  ==========================  ==========================
Figure                                    Run 08                      Run 09
========================================  ==========================  ==========================
Setup slack, func SS / TT / FF            +121.7 / +224.2 / +278.1    +122.4 / +222.4 / +273.1
                                          ps                          ps
Setup slack, shift SS                     +267.7 ps                   +241.4 ps
Hold slack, SS / TT / FF                  +27.3 / +13.5 / +7.4 ps     +32.0 / +20.5 / +12.7 ps
Input hold at FF, BUFx2 / ideal source    +7.4 / -1.9 ps              +16.1 / +11.7 ps
core_clk insertion (sign-off), skew       190 ps, 27.9 ps             198 ps, 33.8 ps
Port register skew                        8.8 ps                      12.4 ps
Own clock check, SS: insertion, skew      188 to 229 ps, 40.3 ps      182 to 238 ps, 56.8 ps
Hold buffers                              6,693                       1,637
Placed logic cells, cell area             58,481, 8,885 um2           53,492, 8,487 um2
Wire length                               454,689 um                  464,369 um
Power on the workload (estimate)          87.8 mW                     87.8 mW
Static IR drop, VSS (estimate)            0.26%                       0.28%
DRC markers judged, LVS                   0, pass                     0, pass
========================================  ==========================  ==========================

The longer scan wires added 2% to the wire length. The own clock check reads more skew than sign-off because
it includes the SRAM clock pins, which stay the earliest sinks (182 ps). The first trial gave setup +62.3 ps,
hold +11.1 ps at FF and input hold +15.3 ps with the BUFx2 and +9.8 ps ideal, with 6,693 hold buffers.

What went unchecked
-------------------

Neither trial was rebuilt from an empty build folder; the closing run does that. The own checks of scan
shift, clock tree and SLVT share passed on the second trial's final netlist and layout, the four-state and
netlist checks were not run on it. Timing through the SRAMs, power and IR drop rest on the SRAMs' abstract
views and are estimates.
