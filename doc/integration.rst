Coesite-GTR integration notes
=============================

Coesite-GTR is delivered as one routed, flat ASAP7 block, the module coesite_gtr, with its abstract, timing
models, netlist, parasitics, constraints and pin order. It sits between the transaction layer (west), the
near and far memory controllers (east), the NoC (north) and the migration engine and the tester (south).
These notes give what you need to place it, clock it, power it and time it in the chip. The behaviour at the
ports is given in the Coesite-GTR interface, and the design in the Coesite-GTR specification.

Measured figures come from run 08, the routed run that the hand-off views are built from (commit 7a78f71),
which is recorded in the run table under runs/. Figures that depend on the
SRAM macros are estimates from their abstract models.

Outline
-------

=====================  =========================================  =================================
Item                   Value                                      Source
=====================  =========================================  =================================
Die                    146.448 um x 203.04 um                     run 08, PARK_DEPTH 12
Core                   142.128 um x 198.72 um, margin 2.16 um     run 08
Instances              58,481 placed, 84,366 more tap, fill and   run 08
                       decap cells
SRAM macros            12 (8 fakeram_256x64, 4 fakeram7_256x34)
Routing layers         M1 to M7 for signals, M8 and M9 for power
Supply pins            VDD and VSS straps on M9
=====================  =========================================  =================================

The floorplan script sizes the core from the synthesized netlist at every run, so the final outline comes
from the hand-off run, with the same aspect of 1.4 and 53% starting utilization. Do not route chip signals
over the block.

Clocks
------

=========  ==========  ==============  ================  ===============================  ==============
Clock      Period      Pin             Insertion delay   Skew                             Modes
=========  ==========  ==============  ================  ===============================  ==============
core_clk   1.111 ns    west, middle    at most 350 ps    at most 80 ps                    func, shift
noc_clk    1.250 ns    north, middle   no limit          no limit                         func, shift
=========  ==========  ==============  ================  ===============================  ==============

The two clocks are asynchronous to each other. In shift mode you drive both pins with the 100 MHz tester
clock. The core_clk insertion delay is bounded because the transaction layer and the memory controllers
balance to the same root. Use the measured insertion delay of each clock to balance the chip's tree to the
block's registers:

==============================  ===============  ================  =================
Clock                           Insertion (SS)   Insertion (FF)    Skew (SS)
==============================  ===============  ================  =================
core_clk                        188 to 229 ps    119 to 145 ps     40.3 ps
noc_clk                         129 to 132 ps    80 to 85 ps       3.0 ps
==============================  ===============  ================  =================

These figures are from run 08, over every register and macro clock pin, with parasitics extracted from the
routed wires. The SRAM clock pins are among the earliest sinks of core_clk (188 ps at the slow corner), and
their arrivals rest on the macros' abstract timing views. The mean core_clk arrival that sign-off uses for the
port budgets is 190 ps at the slow corner, 146 ps at the typical and 123 ps at the fast.

Resets
------

core_rst_n (west) and noc_rst_n (north) are active low and asynchronous. The block synchronizes each of them
in every domain that uses it, for assertion and for release, so you can drive them from any clock or none.
Hold each asserted for at least four cycles of each clock (5 ns in functional mode). Assert both together
only at power-up, or when the descriptor table in memory is set up again, because that forgets the
write-backs that the NoC has not acknowledged. After a core reset the block takes no M2S request or
migration command for at least 256 core cycles while it clears its descriptor cache. In test mode the reset
pins reach the logic directly.

Port budgets
------------

Each budget is the external delay at the interface's inputs and outputs, measured from the mean arrival of
the clock at the block's registers. The minimum external delay is 0 ps, for hold. The block is timed with a
BUFx2_ASAP7_75t_L driving each input and a load of 4 fF on each output. The driver's delay counts towards hold at
the inputs: with an ideal source in its place, hold at the fast corner reads -3.5 ps from scan_in[3] and
-0.4 ps from noc_rsp_data[28] in run 08. The Liberty views carry these hold requirements. Every input goes to a flop and every
output comes from a flop, except that near_req_ready, far_req_ready and noc_req_ready reach the clock-gate
enables of their output registers in the same cycle.

=======================================  ========  ========  ======  =================================
Interface                                Clock     Edge      Budget  Far end
=======================================  ========  ========  ======  =================================
m2s_req (valid, ready, data[95:0])       core_clk  west      450 ps  CXL transaction layer
near_req (valid, ready, data[95:0])      core_clk  east      610 ps  near (DDR5) memory controller
far_req (valid, ready, data[95:0])       core_clk  east      610 ps  far memory controller
noc_req (valid, ready, data[63:0])       noc_clk   north     560 ps  NoC
noc_rsp (valid, ready, data[127:0])      noc_clk   north     560 ps  NoC
mig_cmd (valid, ready, data[31:0])       core_clk  south     500 ps  migration engine
mig_done (valid, slot[2:0])              core_clk  south     500 ps  migration engine
scan_in, scan_out, scan_en               shift     south     5 ns    tester, shift mode only
test_mode                                static    south             tester
=======================================  ========  ========  ======  =================================

The memory controllers sit across the die, so the tier ports have the largest budget. Inside the block a
tier port leaves about 410 ps after the budget for its ready to reach the output register.

Pin order
---------

Every pin is placed by the floorplan step, which writes the order to pin_order.txt beside the routed
results. The file lists each edge from its low end (south or west) upward, one pin a line with its layer and
coordinates. Pins are spread evenly along each edge on two alternating layers, M4 and M6 on the west and
east edges and M5 and M7 on the north and south edges. West and east pins stay beside the band between the
macro rows, 2 um clear of them, and north and south pins keep 2 um from the corners.

=====  ====  ===========================================================================================
Edge   Pins  Order from the south or west end
=====  ====  ===========================================================================================
west   100   core_rst_n, m2s_req_valid, m2s_req_ready, m2s_req_data[0] to [95], core_clk at the middle
             on M4
east   196   far_req_valid, far_req_ready, far_req_data[0] to [95], then the same for near_req
north  198   noc_rst_n, noc_rsp_valid, noc_rsp_ready, noc_rsp_data[0] to [127], noc_req_valid,
             noc_req_ready, noc_req_data[0] to [63], noc_clk at the middle on M7
south  72    scan_in and scan_out of chains 0 to 6 in pairs, test_mode, mig_cmd_valid, mig_cmd_ready,
             mig_cmd_data[0] to [31], mig_done_valid, mig_done_slot[0] to [2], scan_en, then the pairs of
             chains 7 to 15
=====  ====  ===========================================================================================

Chains 0 to 13 are clocked by core_clk and chains 14 and 15 by noc_clk. Place the transaction layer's M2S
registers to the west, the far and near controllers' ports to the east, in that order from the south, and
the NoC router to the north, so that no bus has to cross the block.

NoC requirements
----------------

The NoC must answer every FILL_REQ and every write-back exactly once, in any order, and must not return an
answer to a request made before the last time both resets were asserted together. It must deliver the
block's requests to memory in the order sent, also across a NoC reset, so a request sent before a NoC reset
is delivered or dropped before any request sent after it. At most four configuration requests may be
outstanding. The Coesite-GTR interface, section NoC traffic, gives the rules in full.

Power
-----

The block's grid runs from its M9 supply straps, 1.0 um wide with VDD and VSS each every 5.4 um, through M8,
M6 and M5 straps to the M1 and M2 rails. The M9 straps are the supply pins, so connect your grid to them along
their length. The block's own static drop is held within 2.5% of each rail, with 4 mW on each of the twelve
macros. Your chip grid adds its drop above the M9 pins, and the two add up, so your share of the chip's drop
budget must allow for the block's 2.5%. The block's power and measured drop are:

=====================================  ==============  =======================
Figure                                 Value           Source
=====================================  ==============  =======================
Macro power                            12 x 4 mW       requirement, all active
Total power at the workload activity   87.8 mW         run 08, typical corner, estimate
Worst static drop, VDD                 1.32 mV, 0.19%  run 08, estimate
Worst static drop, VSS                 1.80 mV, 0.26%  run 08, estimate
=====================================  ==============  =======================

Hand-off views
--------------

``make views`` builds every view from the routed layout into build/views/, and none is kept in the
repository. It takes one copy of the routed database, netlist, GDS and pin order, so that every view comes
from the same run, and stops while the final stage is still writing them. It then checks the views in
OpenSTA. ``make views-cases`` runs each of those checks once more on a broken copy of its view, where it
must fail.

=========================  ============================================  ===================================================
View                       File in build/views/                          Use
=========================  ============================================  ===================================================
GDS                        coesite_gtr.gds                               merge into the chip layout, with the ASAP7 SRAM
                                                                         views from the kit
LEF (abstract)             coesite_gtr.lef                               place the block and route to its pins
Liberty, one per corner    coesite_gtr_slow.lib, and so on               time the chip with the block as a cell
Netlist (Verilog)          coesite_gtr.v                                 gate-level simulation and equivalence at the chip
                                                                         level, with the scan chains stitched
SPEF, one per corner       coesite_gtr_slow.spef, and so on              flat timing across the boundary, with read_spef
                                                                         -path for the block's instance
SDC, func and shift        coesite_gtr_func.sdc, coesite_gtr_shift.sdc   the block's own constraints for each mode, with the
                                                                         port budgets above
Pin order                  pin_order.txt                                 the order of the pins on each edge
=========================  ============================================  ===================================================

The corners are slow, typical and fast, in the file names too (coesite_gtr_typical.lib,
coesite_gtr_fast.spef).

The abstract has one pin shape for each port, on M4 to M7 as the pin order gives, and the VDD and VSS
straps on M9 as supply pins. core_clk and noc_clk are marked as clock pins. Every layer from M1 to M9 is
obstructed over the whole block, so you can reach the pins only from outside its edge.

Each Liberty model is written in a session of its own from the functional mode's constraints, without the
driving cell on the inputs, so that no model takes another corner's delays or the driver's. The setup and hold
arcs include the block's on-chip variation and SRAM derates, the clock-to-output arcs do not, and no arc
includes the clock uncertainty, so apply your own derates and uncertainty as for any cell. test_mode and
scan_en are held constant in both modes and have no arcs, and neither have the 54 input bits that the block
ignores.

=========  ===============  =======  ===========  =====================================
Corner     Cell libraries   Supply   Junction     Clock-to-output, latest, run 08
=========  ===============  =======  ===========  =====================================
slow       SS               0.63 V   100 C        222 ps to 403 ps
typical    TT               0.70 V   25 C         162 ps to 290 ps
fast       FF               0.77 V   0 C          130 ps to 227 ps
=========  ===============  =======  ===========  =====================================

The kit has one set of extraction rules, so the three SPEF files hold the same parasitics, each extracted
in its corner's session. The SDC files are the mode constraints as they apply to the routed block, with
nothing sourced. Each port delay names as its reference the register clock pin nearest the mean clock
arrival at the slow corner.

The checks and what they found on run 08 (make views, 1 min 49 s at 4 threads):

=======================================================================  ====================================
Check                                                                    Run 08
=======================================================================  ====================================
The netlist links to the kit's slow libraries and the SRAM views         58,493 instances
Each abstract pin matches its port (name, direction) and its pin order   566 of 566 ports
line (layer, position, edge)
The supply pins lie on M9 alone                                          VDD and VSS, 26 straps each
The slow SPEF covers every net between two cells                         all, 338 nets inside one cell have
                                                                         no wire
The func SDC matches the netlist, with no unconstrained endpoint         slack at SS +118.9 ps setup,
                                                                         +27.0 ps hold
The shift SDC matches the netlist                                        slack at SS +426.8 ps setup,
                                                                         +30.7 ps hold
Each Liberty model reads cleanly and has exactly the netlist's ports     3 of 3 models
Each output's clock-to-output falls from slow to typical to fast         278 of 278 outputs
=======================================================================  ====================================

OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so in the shift mode the
registers behind the clock gates are left unconstrained there. The shift SDC check therefore does not ask
for every endpoint to be constrained, and sign-off times those registers.

The Liberty views include the SRAM macros inside the block, so their timing is an estimate from the
macros' abstract models. Use the Liberty views to plan the chip, and the netlist with the SPEF for its
sign-off.
