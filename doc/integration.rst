Coesite-GTR integration notes
=============================

Coesite-GTR is delivered as one routed, flat ASAP7 block, the module coesite_gtr, with its abstract, timing
models, netlist, parasitics, constraints and pin order. It sits between the transaction layer (west), the
near and far memory controllers (east), the NoC (north) and the migration engine and the tester (south).
These notes give what you need to place it, clock it, power it and time it in the chip. The behaviour at the
ports is given in the Coesite-GTR interface, and the design in the Coesite-GTR specification.

These notes go with release 1.2 (commit cb3bba3). Measured figures come from run 13, which ``make signoff``
built from an empty build folder at commit f02aa44 and which is recorded in the run table under runs/. Its
layout, which the hand-off views are built from, is a metal-only ECO on a base layout with spare cells, and
changes ERROR_LOG (the Coesite-GTR interface, section Configuration registers). Release 1.2 keeps the outline,
pins and pin order of release 1.1 and builds its clock tree the same way, but its cells, wires and figures
differ, so the views of 1.1 (commit 5cfea88) do not serve for it. Figures that depend on the SRAM macros are
estimates from their abstract models.

Outline
-------

=====================  =========================================  =================================
Item                   Value                                      Source
=====================  =========================================  =================================
Die                    146.448 um x 203.04 um (29,735 um2)        release 1.0, PARK_DEPTH 12
Core                   142.128 um x 198.72 um, margin 2.16 um     release 1.0
Instances              53,355 placed, 840 of them spare cells,    run 13
                       and 83,330 tap, fill and decap cells
Cell flavors           36,653 RVT, 15,421 LVT, 1,281 SLVT         run 13
SRAM macros            12 (8 fakeram_256x64, 4 fakeram7_256x34)
Routing layers         M1 to M7 for signals, M8 and M9 for power
Supply pins            VDD and VSS straps on M9
=====================  =========================================  =================================

The floorplan script sized the core of release 1.0 from its synthesized netlist, with an aspect of 1.4 and
53% starting utilization. Releases 1.1 and 1.2 keep that outline (``CORE_OUTLINE`` in flow/config.mk), which
their smaller netlist fills to 52.9% at the floorplan. Do not route chip signals over the block.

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

=========  ================================  ================================  ================================
Clock      Insertion and spread, SS          Insertion and spread, TT          Insertion and spread, FF
=========  ================================  ================================  ================================
core_clk   184.4 to 238.0 ps, 53.6 ps        141.4 to 179.5 ps, 38.1 ps        116.5 to 148.1 ps, 31.6 ps
noc_clk    125.5 to 132.7 ps, 7.2 ps         95.4 to 102.4 ps, 7.0 ps          78.2 to 86.0 ps, 7.8 ps
=========  ================================  ================================  ================================

These figures are from run 13's ECO layout, over every register, spare flop and macro clock pin, with the
parasitics that sign-off extracted (at SS, those that the check extracted from the routed wires). The SRAM
clock pins are the earliest sinks of core_clk (184.4 ps at the slow corner), and their arrivals rest on the
macros' abstract timing views. Over the registers alone sign-off reads a core_clk skew of 32.8 ps at SS. The
mean core_clk arrival that sign-off uses for the port budgets is 198 ps at the slow corner, 151 ps at the
typical and 126 ps at the fast, and the mean noc_clk arrival is 119, 91 and 75 ps. The clock tree, its gates and the SRAM clock
buffers are SLVT.

Resets
------

core_rst_n (west) and noc_rst_n (north) are active low and asynchronous. The block synchronizes each of them
in every domain that uses it, for assertion and for release, so you can drive them from any clock or none.
Hold each asserted for at least four cycles of each clock (5 ns in functional mode). Assert both together
only at power-up, or when the descriptor table in memory is set up again, because that forgets the
write-backs that the NoC has not acknowledged. After a core reset the block takes no M2S request or
migration command for at least 256 core cycles while it clears its descriptor cache. In test mode the reset
pins reach the logic directly.

Test mode and scan
------------------

test_mode is static. Hold it low in functional use, and change it only while both resets are asserted. With
test_mode high the reset pins reach the logic directly, without the synchronizers, so the tester controls
each reset cycle by cycle. With test_mode high and scan_en low (the capture cycles of a scan test) the block
works as in functional mode. Shift with test_mode and scan_en high and both clock pins on the 100 MHz
tester clock.

=========  =========  ======  ==========================  ==============================================
Chains     Clock      Count   Flops a chain               Ports
=========  =========  ======  ==========================  ==============================================
0 to 13    core_clk   14      702 or 703                  scan_in[0] to [13], scan_out[0] to [13], south
14, 15     noc_clk    2       576                         scan_in[14], [15], scan_out[14], [15], south
=========  =========  ======  ==========================  ==============================================

Every flop is a scan flop but the two stages of each synchronizer. The chains of one clock are balanced to
within one flop, and no chain crosses a clock domain or ends on a synchronizer's first stage. Each scan flop
shifts from SI to QN inverted, so a chain of odd length inverts the data that it shifts. Each chain's flops
are listed in scan_chains.txt beside the routed results, which the scan shift check (``make check-scan``)
reads, in the order that the stitch after placement gave them. Once the clock tree is built, each chain is
ordered again by clock leaf with the same flops and ends, and scan_order.txt gives that final order. The
chains are stitched clock gate by clock gate, so a chain's ends can lie anywhere in the core, and each
scan_out is driven by a buffer beside the last flop of its chain. For test insertion at the chip level, use
the scan view among the hand-off views below, which is traced in the routed block itself.

Port budgets
------------

Each budget is the external delay at the interface's inputs and outputs, measured from the mean arrival of
the clock at the block's registers. The minimum external delay is 0 ps, for hold. The block is signed off with a
BUFx2_ASAP7_75t_L driving each input and a load of 4 fF on each output. Its layout repairs input hold as if
an ideal source drove the data inputs, so hold at the inputs does not rest on the driver's edge.
``make check-input-hold`` gives the worst input hold at the fast corner with both drivers:

======  ======================================  ======================================
Mode    BUFx2_ASAP7_75t_L driver                Ideal source
======  ======================================  ======================================
func    +17.6 ps, noc_rsp_data[107]             +16.7 ps, noc_rsp_data[52]
shift   +17.6 ps, noc_rsp_data[107]             +16.7 ps, noc_rsp_data[52]
======  ======================================  ======================================

These are run 13's figures, with 8 ps of hold uncertainty and 5% OCV. Inside the block, sign-off reads
+9.3 ps of hold at FF. The flat timing of a hierarchy read hold 4 to 6 ps worse than a block's own in this
kit, so time the chip flat across the boundary with the SPEF, as below. The Liberty views carry the hold
requirements without the driver. Every input goes to a flop and every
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
Total power at the workload activity   87.40 mW        run 13, typical corner, estimate
Standard-cell leakage, SS              0.555 mW        run 13, make power-report, 6.4 uW
                                                       of it in spare cells
Worst static drop, VDD                 1.30 mV, 0.19%  run 13, estimate
Worst static drop, VSS                 1.51 mV, 0.22%  run 13, estimate
=====================================  ==============  =======================

Spare cells and metal-only changes
----------------------------------

The block carries 42 groups of spare cells for a late logic change that keeps the base layers. They were
placed after detailed placement and before the clock tree, in free gaps of the rows, on a grid of about 24 um
over the standard-cell rows, with more groups in the bank channels and beside the NoC and migration ports.
Every register lies within 18 um of a group. Each group holds the cells below, all LVT, 95.5 um2 in all,
1.15% of the other standard cells.

==========  ==============================  =====  ==================================================
Kind        Cell                            Count  Inputs tied to
==========  ==============================  =====  ==================================================
NAND2       NAND2x1_ASAP7_75t_L             2      the group's TIELO net
NOR2        NOR2x1_ASAP7_75t_L              2      the group's TIEHI net
AOI21       AOI21x1_ASAP7_75t_L             2      TIELO
OAI21       OAI21x1_ASAP7_75t_L             1      TIEHI
AOI22       AOI22x1_ASAP7_75t_L             1      TIELO
OAI22       OAI22x1_ASAP7_75t_L             1      TIEHI
AND2, OR2   AND2x2, OR2x2 (_ASAP7_75t_L)    1, 1   TIELO, TIEHI
NAND3       NAND3x1_ASAP7_75t_L             1      TIELO
NOR3        NOR3x1_ASAP7_75t_L              1      TIEHI
XOR2        XOR2x1_ASAP7_75t_L              1      TIELO
INV, BUF    INVx1, BUFx2 (_ASAP7_75t_L)     2, 1   TIELO
Scan flop   SDFHx1_ASAP7_75t_L              1      D, SI and SE on TIELO, CLK on core_clk
Tie cells   TIELOx1, TIEHIx1                1, 1
==========  ==============================  =====  ==================================================

The cells of group NN are named spare_gNN_KIND (spare_g17_nand3, spare_g17_aoi21_1) and the tie nets
spare_gNN_lo and spare_gNN_hi. A spare's output has no net. ``make spare-report`` lists every group with its
place and tells free spares from used ones. The spare flop is a sink of the core_clk tree, so a change that
uses it leaves the tree alone. It is in no scan chain, and no spare is on the scan view. It has no reset,
like every ASAP7 scan flop: a change that needs one builds it on D from a spare AND2 and the core domain's
synchronized reset. A change that adds a flop to the scan test stitches it into the chain of its
neighbours, again by wiring alone, and the scan view is written again. No spare flop is clocked by noc_clk.

Release 1.2 made one metal-only change on its routed base, the ERROR_LOG rule of the Coesite-GTR interface,
with four spares of groups 17 and 18. From release 1.3 that rule is part of the RTL and the tests, so the
base layout of release 1.3 carries no ECO and eco/ holds no change. Release 1.2 is rebuilt from its own
commit, cb3bba3, whose eco/ still holds that change.

Making an ECO on release 1.3
----------------------------

The next metal-only change is made on the routed base of release 1.3 and keeps its base layers. You make it
in these steps:

#. Check out the commit of release 1.3 and build its routed base into build/flow, with ``make signoff`` or
   ``make build/flow/results/asap7/coesite_gtr/base/6_final.gds``.
#. Write the RTL and test changes as patches against rtl/, tb/, tests/unit/ and design.json, named
   eco/NAME_*.patch (eco/NAME_rtl.patch, eco/NAME_tests.patch). ``make eco-source ECO_NAME=NAME`` applies
   them in name order to a copy of the sources in build/eco/src and stops at a patch that needs an offset
   or fuzz. rtl/ and tb/ stay as release 1.3 has them, so that the base still rebuilds from them.
#. Describe the change in eco/NAME.eco as gates on spare cells and moved load pins, as given below.
#. Run ``make eco ECO_NAME=NAME ECO_BASE_COMMIT=COMMIT`` with the commit of release 1.3. The ECO copies the
   routed base into build/eco/base, takes for each gate the free spare of that function nearest to the pins
   it joins, rewires it, destroys the wires of the touched nets only and routes them again on 4 threads.
   It fails if a cell was added, moved, removed or resized, a touched net is open or has wires outside M1
   to M7, or the router leaves a violation. build/eco/eco_report.txt lists the spares used and the nets
   routed again.
#. Run ``make eco-bench`` and ``make eco-unit`` on the patched sources, and ``make eco-signoff``, which signs
   the ECO's layout off and runs the project's checks on it. Among those checks are the equivalence of its
   netlist with the patched RTL's synthesis (``make eco-equivalence``) and the worst setup and hold paths
   through the ECO's gates (``make eco-paths``). Give each of these the same ECO_NAME, and the targets that
   make the layout the same ECO_BASE_COMMIT.
#. When the change lands, set ECO_NAME and ECO_BASE_COMMIT as the defaults in flow/eco.mk. ``make signoff``
   then signs off the base and the ECO on it, ``make ci`` adds eco-bench and eco-unit when the change has
   patches, and ``make views`` builds the hand-off views from the ECO's layout. Without a named change
   these targets take the base alone.

===================  =========================================  =============================================
Variable             Default                                    Use
===================  =========================================  =============================================
ECO_NAME             none                                       names the change in eco/
ECO_CHANGES          eco/NAME.eco                               the description that the ECO makes
ECO_PATCHES          eco/NAME_*.patch                           the RTL and test patches, applied in order
ECO_BASE_COMMIT      none                                       the commit that the base was built from
ECO_BASE_RESULTS     build/flow/results/asap7/coesite_gtr/base  the routed base that the ECO copies
ECO_DIR              build/eco                                  the copy of the base, sources, synthesis and
                                                                reports
ECO_VARIANT          eco                                        the flow variant that holds the ECO's layout
===================  =========================================  =============================================

Every ECO target stops with a message when no change description is named. ``make eco`` also stops unless
the files that the base layout is built from (Makefile, design.json, rtl/, constraints/, the synthesis
script and the flow's settings and scripts from the floorplan to the final stage) are those of
ECO_BASE_COMMIT. That commit has no default, because HEAD would accept any checkout as its own base. Note
that the check reads the checkout and not the build folder, so build the base from the same checkout.

The description holds one statement a line, and # starts a comment:

======================================  =================================================================
Statement                               Effect
======================================  =================================================================
gate NAME FUNCTION PIN=SOURCE ...       takes the nearest free spare whose cell name starts with FUNCTION
                                        and x (INV, NAND2, AOI21), and puts each named pin on its source.
                                        Exactly one pin names a new net, which the gate drives.
move INSTANCE/PIN net:NAME              takes a load pin off its net and puts it on NAME
======================================  =================================================================

A SOURCE is pin:INSTANCE/PIN, the net on that pin in the base layout, or net:NAME, a net that an earlier
gate made or a new one. The gates are made in their order and the pins are moved after them, so a gate can
take the net that a moved pin leaves. Register names come from the RTL and stay the same from one layout to
the next (u_noc_side.u_tracker.fill_rsp_desc[12]$_DFF_P_), while names that synthesis or repair gave
(_029212_, net3222) change with every build. Name a register's pins where you can, and read any other name
from the base that the ECO is made on.

The ECO's sign-off run reads signoff/coesite_gtr_eco.toml. It has the same limits and common settings as
the base's, and reads the patched design description, the ECO's synthesis and its layout from the default
folders above. Its [frozen] table compares the ECO's layout with the copy of the base:

=====================================  ================================================================
Entry                                  Value
=====================================  ================================================================
start                                  build/eco/base/6_final.def, the copy of the routed base
keep                                   base layers, clock tree, ports, pins, pin order, outline
layers                                 M8, M9, V7 and V8, the supply layers above the signal layers
=====================================  ================================================================

Sign-off's frozen check holds the layers that the table names, and the ECO may change M1 to M7.

``make eco-cases`` checks the ECO stage itself. It makes a case ECO, tests/cases/eco/inverter_pair.eco, on
the routed base in build/eco_case and the flow variant eco_case, with ECO_BASE_COMMIT at HEAD. The case puts
two spare inverters in series before the D pin of fill_rsp_desc[12], so it keeps the function and names only
a register. Its layout must pass every check of the ECO. Each check then runs once on a bad input and must
fail: no change description, a statement that the ECO does not know, the case's new net with its wire
removed, the last spare that the case used moved by a site, no base commit, and release 1.2's commit as the
base. Give ECO_BASE_RESULTS to run the cases on another routed base.

Hand-off views
--------------

``make views`` builds every view from the routed layout into build/views/, and none is kept in the
repository. It takes one copy of the routed database, netlist, GDS and pin order, so that every view comes
from the same run, and stops while the final stage is still writing them. It then checks the views in
OpenSTA. ``make views-cases`` runs each of those checks once more on a broken copy of its view, where it
must fail.

=====================  =======================================  ======================================================
View                   File in build/views/ (make target)       Use
=====================  =======================================  ======================================================
GDS                    coesite_gtr.gds                          merge into the chip layout, with the ASAP7 SRAM views
                                                                from the kit
LEF (abstract)         coesite_gtr.lef                          place the block and route to its pins
Liberty, per corner    coesite_gtr_slow.lib,                    time the chip with the block as a cell
                       coesite_gtr_typical.lib,
                       coesite_gtr_fast.lib
Netlist (Verilog)      coesite_gtr.v                            gate-level simulation and equivalence at the chip
                                                                level, with the scan chains stitched
SPEF, per corner       coesite_gtr_slow.spef, and so on         flat timing across the boundary, with read_spef -path
                                                                for the block's instance
SDC, func and shift    coesite_gtr_func.sdc,                    the block's own constraints for each mode, with the
                       coesite_gtr_shift.sdc                    port budgets above
Pin order              pin_order.txt                            the order of the pins on each edge
Scan chains            coesite_gtr_scan.def,                    test insertion at the chip level: each chain's ports,
                       coesite_gtr_scan.txt                     clock, length, polarity and flops in shift order
=====================  =======================================  ======================================================

Each file is a make target of its own (``make build/views/coesite_gtr.lef``), and ``make views`` builds them
all and checks them. Every view of release 1.2 was built by ``make views`` from run 13's ECO layout (commit
f02aa44, release commit cb3bba3).

The corners are slow, typical and fast, in the file names too (coesite_gtr_typical.lib,
coesite_gtr_fast.spef).

The abstract has one pin shape for each port, on M4 to M7 as the pin order gives, and the VDD and VSS
straps on M9 as supply pins. core_clk and noc_clk are marked as clock pins. Every layer from M1 to M9 is
obstructed over the whole block, so you can reach the pins only from outside its edge.

A later release must fit release 1.2's place without change to the chip. ``make views-check`` therefore
also compares the abstract with release 1.2's (``make views-pins``): the SIZE, and for every pin its
direction, layer, edge and each rectangle, must equal tests/cases/pins/release_1_2_pins.txt, and each
difference is named. scripts/pin_table.py wrote that table from release 1.2's abstract, so regenerate it
rather than edit it.

Each Liberty model is written in a session of its own from the functional mode's constraints, without the
driving cell on the inputs, so that no model takes another corner's delays or the driver's. The setup and hold
arcs include the block's on-chip variation and SRAM derates, the clock-to-output arcs do not, and no arc
includes the clock uncertainty, so apply your own derates and uncertainty as for any cell. test_mode and
scan_en are held constant in both modes and have no arcs, and neither have the 54 input bits that the block
ignores.

=========  ===============  =======  ===========  =====================================
Corner     Cell libraries   Supply   Junction     Clock-to-output, latest, run 13
=========  ===============  =======  ===========  =====================================
slow       SS               0.63 V   100 C        272 ps to 492 ps
typical    TT               0.70 V   25 C         197 ps to 341 ps
fast       FF               0.77 V   0 C          150 ps to 257 ps
=========  ===============  =======  ===========  =====================================

The kit has one set of extraction rules, so the three SPEF files hold the same parasitics, each extracted
in its corner's session. The SDC files are the mode constraints as they apply to the routed block, with
nothing sourced. Each port delay names as its reference the register clock pin nearest the mean clock
arrival at the slow corner.

The scan view, coesite_gtr_scan.def, is a DEF 5.8 file that holds only a SCANCHAINS section, the form that
test insertion tools read. Each chain is traced in the routed database from its scan_in port through the
SI pins and QN outputs of the scan flops to its scan_out port, through the buffers and inverters that the
layout's repairs left on the path. A chain starts at PIN scan_in[k], lists its flops in shift order as
ORDERED with ( IN SI ) ( OUT QN ), and stops at PIN scan_out[k]. Its PARTITION is the clock port that its
flops' clock pins reach through the clock tree and the clock gates, and MAXBITS is its length, so a
reordering tool keeps the core_clk and noc_clk chains apart and lengthens none. The header comments give
the shift mode from the shift constraints: scan_en is the scan enable, active high, and the chains shift
with test_mode and scan_en at 1 on the rising edge of the 100 MHz tester clock at core_clk and noc_clk.
Each scan flop shifts SI to QN inverted, so a bit leaves scan_out inverted when its chain has an odd
number of flops and inverters. A comment above each chain, and the table coesite_gtr_scan.txt, give its
clock, length, inverters and polarity. Flops named spare_* belong to no chain and are not listed.

``make views-check`` traces the chains again in the hand-off netlist and fails unless each one matches the
scan view in its ports, clock, length, flop order and polarity, and every scan flop but the spares is in
exactly one chain. The chains of run 13's layout:

===================  ========  ======  =========  ================
Chains               Clock     Flops   Inverters  Data at scan_out
===================  ========  ======  =========  ================
0                    core_clk  703     38         inverted
1                    core_clk  702     18         true
3, 6, 7, 10, 12, 13  core_clk  702     0          true
2, 4, 5              core_clk  702     2          true
9, 11                core_clk  702     4          true
8                    core_clk  702     6          true
14                   noc_clk   576     0          true
15                   noc_clk   576     4          true
===================  ========  ======  =========  ================

The checks and what they found on run 13 (make views on the release build, about 11 min at 4 threads):

=======================================================================  ====================================
Check                                                                    Run 13
=======================================================================  ====================================
The netlist links to the kit's slow libraries and the SRAM views         53,367 instances
Each abstract pin matches its port (name, direction) and its pin order   566 of 566 ports
line (layer, position, edge)
The supply pins lie on M9 alone                                          VDD and VSS, 26 straps each
The slow SPEF covers every net between two cells                         all; 324 nets inside one cell and
                                                                         752 free spare outputs have no wire
The func SDC matches the netlist, with no unconstrained endpoint         slack at SS +68.3 ps setup,
                                                                         +31.9 ps hold
The shift SDC matches the netlist                                        slack at SS +156.0 ps setup,
                                                                         +34.0 ps hold
Each Liberty model reads cleanly and has exactly the netlist's ports     3 of 3 models
Each output's clock-to-output falls from slow to typical to fast         278 of 278 outputs
Each chain traced in the netlist matches the scan view, and every scan   16 of 16 chains, 10,981 flops,
flop but the spares is in one chain                                      42 spare flops in none
=======================================================================  ====================================

OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so in the shift mode the
registers behind the clock gates are left unconstrained there. The shift SDC check therefore does not ask
for every endpoint to be constrained, and sign-off times those registers.

The Liberty views include the SRAM macros inside the block, so their timing is an estimate from the
macros' abstract models. Use the Liberty views to plan the chip, and the netlist with the SPEF for its
sign-off.
