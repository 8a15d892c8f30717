Coesite-GTR integration notes
=============================

Coesite-GTR is delivered as one routed, flat ASAP7 block, the module coesite_gtr (coesite_gtr_512 in the
512-set derivative), with its abstract, timing models, netlist, parasitics, constraints and pin order. It sits
between the transaction layer (west), the near and far memory controllers (east), the NoC (north) and the
migration engine and the tester (south). These notes give what you need to place it, clock it, power it and
time it in the chip. The behaviour at the ports is given in the Coesite-GTR interface, and the design in the
Coesite-GTR specification.

These notes go with release 1.8, which gives the 256-set block in two outlines and a derivative with 512
sets, all three built from one checkout. Release 1.8 repairs four defects of release 1.7 at the ports and
keeps its pins (see `Replacing release 1.7`_). The tall outline is the 1.0 GHz speed grade of release 1.2
(commit cb3bba3). It has release 1.2's outline, pins and pin order, so it drops into release 1.2's place in
the chip, but its cells, wires and timing differ from release 1.2's (see `Replacing release 1.2`_). The wide
outline is the same design in a slot 1.4 times as wide as it is tall, with its pins on other edges (see `The
wide outline`_). Both have the function of release 1.5, whose change to STATUS and ERROR_LOG is given under
`What software sees in release 1.5`_, but for release 1.7's rule of ECC_INJECT, and release 1.6 lays them
out again (see `Replacing release 1.5`_).
The 512-set derivative doubles the sets of the descriptor cache with 24 SRAM macros on a larger die, with the
tall outline's pin plan (see `The 512-set derivative`_). ``OUTLINE=tall`` (the default), ``OUTLINE=wide`` or
``OUTLINE=sets512`` selects the outline in every make target, and each outline's generated files lie in a
build tree of its own, build/tall, build/wide or build/sets512.

Up to the section The wide outline, these notes describe the tall outline. Where a figure of the tall or
wide outline names no run, it is that of release 1.5's layouts, from run 23, which ``make signoff`` built from
an empty build folder at commit e5ff015. Release 1.6's layouts of all three come from run 25, which built
them from an empty build folder at commit a6d3fba, and `Replacing release 1.5`_ gives the tall and wide
figures that changed. Release 1.7's layouts of all three come from run 29, which built them from an empty
build folder at commit 1be4538, and `Replacing release 1.6`_ gives their figures beside run 25's. Release
1.8's layouts come from run 32 (the tall outline and the derivative, at commit 458f1b4) and run 34 (the wide
outline, at 17c1bc1), and `Replacing release 1.7`_ gives their figures beside run 29's. Runs 23, 25, 29, 32
and 34 are recorded in the run table under runs/. No layout carries an ECO, and the hand-off views are
built from them. Figures that depend on the SRAM macros are estimates from their abstract models.

What software sees in release 1.5
---------------------------------

Release 1.5 changes what STATUS and ERROR_LOG show in the cycle of a STATUS clear, and nothing else at the
ports. Your error handler reads STATUS, reads ERROR_LOG for the decoder and page of the first error, and
clears the bits of 1 to 4 that it has handled. The table gives what it then sees where an error meets the
clear.

==============================================  ==================================  ==================================
Case                                            Release 1.4                         Release 1.5
==============================================  ==================================  ==================================
An error in the cycle of a clear that removes   counted and sets its bit, but not   counted, sets its bit and is
every set bit of 1 to 4                         logged: ERROR_LOG keeps the error   logged
                                                that you cleared
An error in the cycle of a clear that leaves    counted, sets its bit, not logged   the same
one of bits 1 to 4 set
A decision error and a START read error in one  the second set its STATUS bit one   both set their bits in that cycle,
cycle, then a clear                             cycle later, so a clear in that     so a clear after it removes them
                                                cycle could leave the bit set with
                                                no error logged
Counters                                        every event counted                 the same
==============================================  ==================================  ==================================

After a clear that removed every bit of 1 to 4, ERROR_LOG therefore always describes the first error that set
one of them again, and a handler that reads STATUS, then ERROR_LOG, then clears the bits it read no longer
finds a set bit that ERROR_LOG does not describe. Inside the block a STATUS write takes effect one core cycle
after the configuration registers take it, before its CFG_RSP leaves, so a read that follows it sees its
effect as before. The Coesite-GTR interface, section Registers, gives the rule.

Outline
-------

=====================  =========================================  =================================
Item                   Value                                      Source
=====================  =========================================  =================================
Die                    146.448 um x 203.04 um (29,735 um2)        release 1.0, PARK_DEPTH 12
Core                   142.128 um x 198.72 um, margin 2.16 um     release 1.0
Instances              55,145 placed, 896 of them spare cells     run 23
                       and 833 hold buffers
Cell flavors           32,892 RVT, 20,899 LVT, 1,354 SLVT         run 23
SRAM macros            12 (8 fakeram_256x64, 4 fakeram7_256x34)
Routing layers         M1 to M7 for signals, M8 and M9 for power
Supply pins            VDD and VSS straps on M9
=====================  =========================================  =================================

The floorplan script sized the core of release 1.0 from its synthesized netlist, with an aspect of 1.4 and
53% starting utilization. Releases 1.1 to 1.6 keep that outline (``CORE_OUTLINE`` in flow/config.mk), and
sign-off holds the die's width and height to it. Do not route chip signals over the block.

Clocks
------

=========  ==========  ==============  ================  ===============================  ==============
Clock      Period      Pin             Insertion delay   Skew                             Modes
=========  ==========  ==============  ================  ===============================  ==============
core_clk   1.000 ns    west, middle    at most 350 ps    at most 80 ps                    func, shift
noc_clk    1.250 ns    north, middle   no limit          no limit                         func, shift
=========  ==========  ==============  ================  ===============================  ==============

The two clocks are asynchronous to each other. In shift mode you drive both pins with the 100 MHz tester
clock. The core_clk insertion delay is bounded because the transaction layer and the memory controllers
balance to the same root. Use the measured insertion delay of each clock to balance the chip's tree to the
block's registers:

=========  ===========================  =======  ===============================
Clock      Earliest to latest sink, SS  Spread   Mean arrival, SS / TT / FF
=========  ===========================  =======  ===============================
core_clk   182.2 to 228.1 ps            45.9 ps  194.5 / 149.5 / 125.6 ps
noc_clk    125.2 to 133.9 ps            8.6 ps   118.5 / 90.6 / 75.5 ps
=========  ===========================  =======  ===============================

These figures are from run 23. The earliest and latest sinks come from the project's own clock check
(``make check-clock-tree``), over every sink of the tree with the SRAM clock pins, whose arrivals rest on the
macros' abstract timing views. The mean arrivals are those that sign-off uses for the port budgets, with the
parasitics that it extracted at each corner. Over the registers alone sign-off reads a core_clk skew of
23.6 ps at SS, and 12.1 ps at the port registers, where it allows 50 ps. The tree uses no useful skew. Up
to release 1.6 the clock tree, its gates and the SRAM clock buffers were SLVT. From release 1.7 the leaf
buffers that drive flops are LVT, except the leaves that the post-tree step moves into the bank channels or
rehangs, and the root and trunk buffers, the clock gates and the SRAM clock buffers stay SLVT (see
`Replacing release 1.6`_).

Resets
------

core_rst_n (west) and noc_rst_n (north) are active low and asynchronous. The block synchronizes each of them
in every domain that uses it, for assertion and for release, so you can drive them from any clock or none.
Hold each asserted for at least four cycles of each clock (5 ns in functional mode). Let the two
overlap only at power-up, or when the descriptor table in memory is set up again, because any overlap
forgets the write-backs that the NoC has not acknowledged. After a core reset the block takes no M2S request or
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

Each budget is the external delay at the interface's inputs and outputs, measured from the mean arrival of the
clock at the block's registers. The budgets are those of release 1.2, because they are flight time to
neighbours across the die, which does not shrink with the clock. The minimum external delay is 0 ps, for hold.
The block is signed off with a BUFx2_ASAP7_75t_L driving each input and a load of 4 fF on each output. Its
layout repairs input hold as if an ideal source drove the data inputs, so hold at the inputs does not rest on
the driver's edge. ``make check-input-hold`` gives the worst input hold at the fast corner with both drivers:

======  ========================  ========================
Mode    BUFx2_ASAP7_75t_L driver  Ideal source
======  ========================  ========================
func    +18.3 ps                  +10.6 ps
shift   +18.3 ps                  +10.6 ps
======  ========================  ========================

These are run 23's figures, with 8 ps of hold uncertainty and 5% OCV. Inside the block, sign-off reads
+10.1 ps of hold at FF. The flat timing of a hierarchy read hold 4 to 6 ps worse than a block's own in this
kit, so time the chip flat across the boundary with the SPEF, as below. The Liberty views carry the hold
requirements without the driver. Every input goes to a flop and every output comes from a flop, except that
near_req_ready, far_req_ready and noc_req_ready reach the clock-gate enables of their output registers in the
same cycle.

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
tier port leaves about 300 ps of the 1.000 ns cycle for its ready to reach the output register, after the
budget, the uncertainty, the port register's early clock and the derate.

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
M6 and M5 straps to the M1 and M2 rails. The grid and its supply pins are those of release 1.2. The M9 straps
are the supply pins, so connect your grid to them along their length. The block's own static drop is held
within 2.5% of each rail, with 4.5 mW on each of the twelve macros, release 1.2's 4 mW scaled to 1.0 GHz and
rounded up. Your chip grid adds its drop above the M9 pins, and the two add up, so your share of the chip's
drop budget must allow for the block's 2.5%. The block's power and measured drop are:

=====================================  ==========================  ===============================
Figure                                 Value                       Source
=====================================  ==========================  ===============================
Macro power                            12 x 4.5 mW                 requirement, all active
Total power at the workload activity   97.53 mW, 87.96 mW of it    run 23, typical corner,
                                       in the macros               estimate
Standard-cell leakage, SS              0.622 mW without the spare  run 23, make power-report
                                       cells, which add 7.0 uW
Worst static drop, VDD                 0.21%                       run 23, estimate
Worst static drop, VSS                 0.23%                       run 23, estimate
=====================================  ==========================  ===============================

Spare cells and metal-only changes
----------------------------------

The block carries 44 groups of spare cells for a late logic change that keeps the base layers. They were
placed after detailed placement and before the clock tree, in free gaps of the rows, on a grid of about 24 um
over the standard-cell rows, with more groups in the bank channels and beside the NoC and migration ports.
Each group holds the cells below, all LVT, and 16 of them also hold a spare flop on noc_clk. The 44 groups
take 105.9 um2, 1.25% of the other standard cells (run 23).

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

From release 1.5 the groups nearest the noc_clk registers (the NoC side, the NoC halves of the crossing
FIFOs and the overflow flag) also hold one SDFHx1_ASAP7_75t_L on noc_clk, named spare_gNN_nocflop, with D,
SI and SE on TIELO. The spare script finds the registers of each clock by the clock port that reaches their
clock pins, gives a noc_clk flop to the nearest group of every noc_clk register, and adds groups until every
register lies within 18 um of a group with a flop on its own clock. The specification's limit is 20 um.
Run 23's layouts give the figures below, from ``make spare-report`` and from ``make path-classes`` on the
routed database with the flow's parasitics at the slow corner (run 22, the same layouts).

=====================================  ===========================  ===========================
Item                                   Tall                         Wide
=====================================  ===========================  ===========================
Groups, with a noc_clk flop            44, 16                       40, 4
Spare area                             105.9 um2, 1.25%             92.4 um2, 1.09%
Farthest core_clk register             17.4 um                      17.4 um
Farthest noc_clk register              17.8 um                      16.7 um
noc_clk arrival at the spare flops     125.2 to 130.9 ps            115.7 to 118.1 ps
noc_clk arrival at all its sinks       125.2 to 133.9 ps            114.9 to 118.7 ps
=====================================  ===========================  ===========================

The cells of group NN are named spare_gNN_KIND (spare_g17_nand3, spare_g17_aoi21_1) and the tie nets
spare_gNN_lo and spare_gNN_hi. A spare's output has no net. ``make spare-report`` lists every group with its
place and tells free spares from used ones. It gives, for core_clk and for noc_clk, the register farthest
from its nearest group with a flop on that clock, and fails when a clock has no register or no spare flop.
Each spare flop is placed before the clock tree and is a sink of its clock's tree, so a change that uses it
leaves the tree alone. No spare flop is in a scan chain, and no spare is on the scan view. A spare flop has
no reset, like every ASAP7 scan flop: a change that needs one builds it on D from a spare AND2 and the
synchronized reset of the flop's own domain. A change that adds a flop to the scan test stitches it into the
chain of its neighbours, again by wiring alone, and the scan view is written again.

Release 1.2 made one metal-only change on its routed base, the ERROR_LOG rule of the Coesite-GTR interface,
with four spares of groups 17 and 18. From release 1.3 that rule is part of the RTL and the tests, so the
base layout of release 1.3 carries no ECO and eco/ holds no change. Release 1.2 is rebuilt from its own
commit, cb3bba3, whose eco/ still holds that change.

Making an ECO on release 1.6
----------------------------

The next metal-only change is made on the routed base of release 1.6, in any of its outlines, and keeps its
base layers. You make it in these steps:

#. Check out the commit of the release and build its routed base into build/tall/flow, with ``make
   signoff`` or ``make build/tall/flow/results/asap7/coesite_gtr/base/6_final.gds``. For the wide outline
   or the derivative, give ``OUTLINE=wide`` or ``OUTLINE=sets512`` to this and every later step, and read
   build/wide or build/sets512 for build/tall.
#. Write the RTL and test changes as patches against rtl/, tb/, tests/unit/ and design.json, named
   eco/NAME_*.patch (eco/NAME_rtl.patch, eco/NAME_tests.patch). ``make eco-source ECO_NAME=NAME`` applies
   them in name order to a copy of the sources in build/tall/eco/src and stops at a patch that needs an offset
   or fuzz. rtl/ and tb/ stay as the release has them, so that the base still rebuilds from them.
#. Describe the change in eco/NAME.eco as gates on spare cells and moved load pins, as given below.
#. Run ``make eco ECO_NAME=NAME ECO_BASE_COMMIT=COMMIT`` with the commit of the release. The ECO copies the
   routed base into build/tall/eco/base, takes for each gate the free spare of that function nearest to the pins
   it joins, rewires it, destroys the wires of the touched nets only and routes them again on 4 threads.
   It fails if a cell was added, moved, removed or resized, a touched net is open or has wires outside M1
   to M7, or the router leaves a violation. build/tall/eco/eco_report.txt lists the spares used and the nets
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
ECO_BASE_RESULTS     build/OUTLINE/flow/results/asap7/          the routed base that the ECO copies
                     coesite_gtr/base
ECO_DIR              build/OUTLINE/eco                          the copy of the base, sources, synthesis and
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
flop NAME CLOCK PIN=SOURCE ...          takes the nearest free spare flop whose clock pin the port CLOCK
                                        (core_clk, noc_clk) reaches, and puts each named pin on its
                                        source. QN names the new net. CLK stays on its tree and cannot
                                        be named. The ECO stops if a register that drives an input, or
                                        a load moved onto QN, is on another clock, and never takes a
                                        spare flop of another clock.
move INSTANCE/PIN net:NAME              takes a load pin off its net and puts it on NAME
======================================  =================================================================

A SOURCE is pin:INSTANCE/PIN, the net on that pin in the base layout, or net:NAME, a net that an earlier
gate made or a new one. The gates are made in their order and the pins are moved after them, so a gate can
take the net that a moved pin leaves. Register names come from the RTL and stay the same from one layout to
the next (u_noc_side.u_tracker.fill_rsp_desc[12]$_DFF_P_), while names that synthesis or repair gave
(_029212_, net3222) change with every build. Name a register's pins where you can, and read any other name
from the base that the ECO is made on.

The ECO's sign-off run reads signoff/coesite_gtr_eco.toml, or signoff/coesite_gtr_wide_eco.toml for the
wide outline. It has the same limits and common settings as
the base's, and reads the patched design description, the ECO's synthesis and its layout from the default
folders above. Its [frozen] table compares the ECO's layout with the copy of the base:

=====================================  ================================================================
Entry                                  Value
=====================================  ================================================================
start                                  build/tall/eco/base/6_final.def (build/wide/eco/base in the
                                       wide outline), the copy of the routed base
keep                                   base layers, clock tree, ports, pins, pin order, outline
layers                                 M8, M9, V7 and V8, the supply layers above the signal layers
=====================================  ================================================================

Sign-off's frozen check holds the layers that the table names, and the ECO may change M1 to M7.

``make eco-cases`` checks the ECO stage itself. It makes a case ECO, tests/cases/eco/inverter_pair.eco, on
the routed base in build/OUTLINE/eco_case and the flow variant eco_case, with ECO_BASE_COMMIT at HEAD. The case puts
two spare inverters in series before the D pin of fill_rsp_desc[12], so it keeps the function and names only
a register. Its layout must pass every check of the ECO. Each check then runs once on a bad input and must
fail: no change description, a statement that the ECO does not know, the case's new net with its wire
removed, the last spare that the case used moved by a site, no base commit, and release 1.2's commit as the
base. A second case ECO, tests/cases/eco/noc_flop.eco, made in build/OUTLINE/eco_noc_case, puts a noc_clk
spare flop on the output of the NoC request register noc_req_data[61] with no load on its own output, and
must pass. The same flop asked for on core_clk (tests/cases/eco/flop_wrong_clock.eco) must fail. Give
ECO_BASE_RESULTS to run the cases on another routed base.

Hand-off views
--------------

``make views`` builds every view from the routed layout into the outline's build/OUTLINE/views/, and none is kept in the
repository. It takes one copy of the routed database, netlist, GDS and pin order, so that every view comes
from the same run, and stops while the final stage is still writing them. It then checks the views in
OpenSTA. ``make views-cases`` runs each of those checks once more on a broken copy of its view, where it
must fail.

=====================  =======================================  ======================================================
View                   File in build/OUTLINE/views/             Use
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

Each file is a make target of its own (``make build/tall/views/coesite_gtr.lef``), and ``make views`` builds
them all and checks them. The views of release 1.7 come from run 29's routed layouts, the base layouts,
because release 1.7 carries no ECO. ``make views`` takes an ECO's layout only when an ECO is named (see
`Making an ECO on release 1.6`_).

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

=========  ===============  =======  ===========
Corner     Cell libraries   Supply   Junction
=========  ===============  =======  ===========
slow       SS               0.63 V   100 C
typical    TT               0.70 V   25 C
fast       FF               0.77 V   0 C
=========  ===============  =======  ===========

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
exactly one chain. Run 23's layouts have 14 chains of 702 or 703 flops on core_clk and 2 chains of 576 on
noc_clk. The inverters that the repairs leave on a chain, and so the polarity of its data at scan_out, change
with every layout, so take them from the coesite_gtr_scan.txt of the views that you use.

``make views-check`` fails when any of these checks fails:

* The netlist links to the kit's slow libraries and the SRAM views.
* Each abstract pin matches its port (name, direction) and its pin order line (layer, position, edge).
* The supply pins lie on M9 alone.
* The slow SPEF covers every net between two cells. Nets inside one cell and the outputs of free spares have
  no wire.
* The func SDC matches the netlist, with no unconstrained endpoint, and the shift SDC matches the netlist.
* Each Liberty model reads cleanly and has exactly the netlist's ports, and each output's clock-to-output
  falls from slow to typical to fast.
* Each chain traced in the netlist matches the scan view, and every scan flop but the spares is in one chain.
* The abstract's size and pins follow the outline's pin plan, and in the tall outline they equal release
  1.2's (``make views-pins``, see `Replacing release 1.2`_ and `Pins of the wide outline`_).

OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so in the shift mode the
registers behind the clock gates are left unconstrained there. The shift SDC check therefore does not ask
for every endpoint to be constrained, and sign-off times those registers.

The Liberty views include the SRAM macros inside the block, so their timing is an estimate from the
macros' abstract models. Use the Liberty views to plan the chip, and the netlist with the SPEF for its
sign-off.

Replacing release 1.2
---------------------

Release 1.3 takes release 1.2's place in the chip with no change to the floorplan or to the routing that
reaches its pins. Its die is 146.448 x 203.04 um, which sign-off holds as goals for the die's width and
height, and its abstract has release 1.2's size, pins, pin order and pin shapes. ``make views-check`` holds
the abstract to them with ``make views-pins``: the SIZE, and for every pin its direction, layer, edge and
each rectangle, must equal tests/cases/pins/release_1_2_pins.txt, and each difference is named.
scripts/pin_table.py wrote that table from release 1.2's abstract, so regenerate it rather than edit it.
``make views-cases`` moves m2s_req_ready one M4 track (0.048 um) up the west edge in a copy of the abstract,
where the check must fail and name the moved pin. On run 23's views the SIZE and all 568 pins (566 signal
pins, VDD and VSS) equal release 1.2's.

Every other view changes with the layout, so take the netlist, SPEF, Liberty, SDC, GDS and scan view from
release 1.3 together. In the chip, these change from release 1.2:

* core_clk runs at 1.000 ns in the functional mode. noc_clk and the shift mode are unchanged.
* The clock insertion delays are those under `Clocks`_, so balance the chip's tree to them again.
* The port budgets are unchanged, and the block meets them at 1.000 ns. Its port timing in the Liberty models
  changes as in the table below.
* Each macro counts 4.5 mW for the static drop, and the block takes an estimated 97.53 mW at the workload
  (see `Power`_).

Release 1.3 can also serve a chip that runs core_clk at 900 MHz, because a longer period only adds setup
slack and hold does not depend on the period. It was signed off at 1.000 ns only.

``make liberty-ports LIBERTY_AGAINST=DIR`` lists the smallest and largest table entry of each interface, arc
and clock in each corner's Liberty model, beside those of the models in DIR. Build release 1.2's views with
``make views`` in a checkout of commit cb3bba3 and name their folder as DIR. The target builds nothing. The
largest entries of run 17's views, in ps:

==============================  ===============  ======  ===========  ===========
Interface                       Arc              Corner  Release 1.3  Release 1.2
==============================  ===============  ======  ===========  ===========
tier ready (near, far)          setup            slow    134.5        196.9
M2S                             setup            slow    299.4        362.7
scan_in of the core_clk chains  setup            slow    130.4        203.4
scan_in of the noc_clk chains   setup            slow    209.1        276.0
migration                       setup            slow    124.2        119.7
NoC                             setup            slow    498.8        505.2
M2S                             hold             slow    112.5        133.4
NoC                             hold             slow    73.8         62.0
migration                       hold             slow    125.1        116.5
tier ready (near, far)          hold             slow    126.3        123.1
M2S (m2s_req_ready)             clock to output  slow    577.4        645.2
NoC                             clock to output  slow    569.6        602.1
migration                       clock to output  slow    679.4        707.2
tier                            clock to output  slow    647.2        655.5
tier ready (near, far)          setup            fast    68.4         100.2
NoC                             clock to output  fast    331.7        291.7
migration                       clock to output  fast    373.4        351.2
==============================  ===============  ======  ===========  ===========

At 1.000 ns the threshold swap leaves more of the port paths on LVT, so the setup requirements of the tier
ready inputs, the M2S inputs and the scan inputs fall by 62 to 73 ps at the slow corner, and that of the
tier ready inputs by 32 ps at the fast corner. The outputs leave 8 to 68 ps earlier at the slow corner, the
most at m2s_req_ready. The hold requirement of the M2S inputs falls by 21 ps and those of the NoC and
migration inputs rise by 9 to 12 ps at the slow corner, where the hold buffers moved. At the fast corner the
NoC outputs leave up to 40 ps later and mig_cmd_ready up to 22 ps later, so time the chip's hold at those
ports with the new models. The other entries differ by less than 7 ps.

Replacing release 1.4
---------------------

Release 1.5 drops into release 1.4's place in either outline: the die, the abstract's size and every pin
are the same (``make views-pins``). Its RTL changed only in the configuration registers and the error
events, but the synthesis, placement, clock tree and repairs all ran again, so every view changes. Take the
netlist, SPEF, Liberty, SDC, GDS and scan view of release 1.5 together, balance the chip's tree to the
insertion delays under `Clocks`_ and `Clocks of the wide outline`_ again, and time the ports with the new
models. ``make liberty-ports LIBERTY_AGAINST=DIR`` with DIR the views folder of a build of release 1.4
(commit 20b2b19) gives the port timing beside that release's. The largest entries of run 23's views against
run 21's, in ps:

==============================  ===============  ======  =============  =============  =============  =============
Interface                       Arc              Corner  Tall, 1.5      Tall, 1.4      Wide, 1.5      Wide, 1.4
==============================  ===============  ======  =============  =============  =============  =============
tier ready (near, far)          setup            slow    120.7          134.5          117.0          108.7
M2S                             setup            slow    250.2          299.4          231.6          233.8
scan_in of the core_clk chains  setup            slow    149.9          130.4          190.7          110.6
scan_in of the noc_clk chains   setup            slow    259.3          209.1          320.9          380.3
migration                       setup            slow    112.0          124.2          101.8          109.5
NoC                             setup            slow    481.2          498.8          518.5          444.5
M2S                             hold             slow    116.4          112.5          123.1          133.2
NoC                             hold             slow    80.5           73.8           41.8           45.9
migration                       hold             slow    131.3          125.1          137.0          138.9
tier ready (near, far)          hold             slow    117.3          126.3          144.4          151.2
M2S (m2s_req_ready)             clock to output  slow    635.1          577.4          609.3          615.2
NoC                             clock to output  slow    577.2          569.6          507.9          501.8
migration                       clock to output  slow    729.6          679.4          726.8          699.5
tier                            clock to output  slow    661.4          647.2          664.6          664.6
tier ready (near, far)          hold             fast    90.1           88.5           100.5          106.4
NoC                             clock to output  fast    280.2          331.7          240.7          237.9
migration                       clock to output  fast    430.0          373.4          407.7          381.2
==============================  ===============  ======  =============  =============  =============  =============

In the tall outline m2s_req_ready and the migration outputs leave up to 58 ps and 50 ps later at the slow
corner, and the migration outputs 57 ps later at the fast corner, while the NoC outputs leave 52 ps earlier
at the fast corner. The M2S inputs' setup requirement falls by 49 ps. The hold requirements move by at most
9 ps. In the wide outline the NoC inputs' setup requirement rises by 74 ps, that of the core_clk scan inputs
by 80 ps and that of the noc_clk scan inputs falls by 59 ps (both timed in the shift mode against a 5 ns
budget), the migration outputs leave 27 ps later at the slow and the fast corner, and the M2S inputs' hold
requirement falls by 10 ps; the other entries move by less than 9 ps. Both outlines' port paths still meet the port budgets inside the
block (sign-off, run 23).

Replacing release 1.5
---------------------

Release 1.6 drops into release 1.5's place in either outline. The die, the abstract's size and pins, the pin
order, the clocks, the modes and the port budgets are release 1.5's, and ``make views-pins`` holds each
abstract to its reference table. On run 25's views the tall abstract's SIZE and all 568 pins equal release
1.2's table and the wide abstract's equal release 1.4's. The function is release 1.5's. Synthesis gives
release 1.5's netlist but for the instance names of the four tag macros,
u_core.g_bank[N].u_bank.g_tag34.u_tag_ram.u_macro in place of u_core.g_bank[N].u_bank.u_tag_ram.u_macro, and
the netlist was proved equivalent to release 1.5's. The placer's result depends on the order of the instances
in the layout database, which those names changed, so both outlines were placed and routed again with release
1.5's floorplan, macros, pins and settings. Every view but the abstract therefore changes, and so do the names
of the tag macros in the netlist and the SPEF. Take the netlist, SPEF, Liberty, SDC, GDS and scan view of
release 1.6 together, balance the chip's tree to the insertion delays below and time the ports with the new
models.

================================  =====================  =====================  =====================  =====================
Figure                            Tall, run 25           Tall, run 23           Wide, run 25           Wide, run 23
================================  =====================  =====================  =====================  =====================
core_clk, own check, SS (ps)      178.3 to 226.5         182.2 to 228.1         191.8 to 245.5         209.8 to 248.8
core_clk mean, SS / TT / FF (ps)  187.7 / 144.2 / 121.2  194.5 / 149.5 / 125.6  196.3 / 150.9 / 126.9  214.7 / 165.3 / 138.7
noc_clk, own check, SS (ps)       125.2 to 131.5         125.2 to 133.9         111.7 to 114.8         114.9 to 118.7
noc_clk mean, SS / TT / FF (ps)   117.0 / 90.5 / 76.3    118.5 / 90.6 / 75.5    103.1 / 77.9 / 64.0    107.6 / 80.7 / 65.9
core_clk skew, sign-off, SS (ps)  29.7, ports 12.4       23.6, ports 12.1       37.5, ports 13.3       25.8, ports 11.1
Setup slack, func, SS (ps)        +66.5                  +65.8                  +66.3                  +61.7
Hold slack at FF (ps)             +8.5                   +10.1                  +10.1                  +9.4
Input hold, BUFx2 / ideal (ps)    +20.5 / +14.5          +18.3 / +10.6          +17.9 / +17.2          +17.9 / +17.6
Hold buffers                      925                    833                    865                    952
Power at the workload (mW)        97.48                  97.53                  97.56                  97.93
Static drop, VDD / VSS            0.21% / 0.25%          0.21% / 0.23%          0.31% / 0.24%          0.31% / 0.23%
================================  =====================  =====================  =====================  =====================

The own check runs over every sink with the SRAM clock pins at SS, and the mean arrivals are those that
sign-off uses for the port budgets. Power, at the typical corner, and static drop are estimates. The wide
outline's core_clk tree now arrives about 18 ps earlier than in release 1.5, and the tall outline's about
7 ps earlier. Hold at FF in the tall outline is +8.5 ps, 1.5 ps over the 7 ps that the chip's flat timing
needs, so time the chip's hold across the boundary with the SPEF of this release.

``make liberty-ports LIBERTY_AGAINST=DIR``, with DIR the views folder of a build of release 1.5 (commit
51d03d9), gives the port timing beside that release's, with ``OUTLINE=wide`` for the wide outline. The
largest entries of run 25's views against run 23's, in ps:

==============================  ===============  ======  =============  =============  =============  =============
Interface                       Arc              Corner  Tall, 1.6      Tall, 1.5      Wide, 1.6      Wide, 1.5
==============================  ===============  ======  =============  =============  =============  =============
tier ready (near, far)          setup            slow    117.6          120.7          110.8          117.0
M2S                             setup            slow    272.9          250.2          311.3          231.6
scan_in of the core_clk chains  setup            slow    188.1          149.9          132.4          190.7
scan_in of the noc_clk chains   setup            slow    281.2          259.3          441.5          320.9
migration                       setup            slow    129.3          112.0          135.1          101.8
NoC                             setup            slow    458.6          481.2          550.4          518.5
M2S                             hold             slow    118.7          116.4          89.2           123.1
NoC                             hold             slow    70.7           80.5           39.1           41.8
migration                       hold             slow    120.7          131.3          105.1          137.0
tier ready (near, far)          hold             slow    119.6          117.3          120.9          144.4
M2S (m2s_req_ready)             clock to output  slow    564.2          635.1          581.8          609.3
NoC                             clock to output  slow    580.4          577.2          500.5          507.9
migration                       clock to output  slow    705.8          729.6          710.4          726.8
tier                            clock to output  slow    629.6          661.4          629.6          664.6
tier ready (near, far)          hold             fast    84.9           90.1           89.3           100.5
NoC                             clock to output  fast    278.1          280.2          237.7          240.7
migration                       clock to output  fast    401.8          430.0          383.6          407.7
==============================  ===============  ======  =============  =============  =============  =============

In the tall outline the core_clk outputs leave 24 to 71 ps earlier at the slow corner, m2s_req_ready the
most, and the setup requirements of the M2S, migration and scan inputs rise by 17 to 38 ps, while that of
the NoC inputs falls by 23 ps. Its hold requirements move by at most 11 ps. In the wide outline the hold
requirements of the tier ready, M2S and migration inputs fall by 24 to 34 ps at the slow corner and by 9 to
19 ps at the fast corner. The setup requirements of its M2S, migration and NoC inputs rise by 80, 33 and
32 ps, and that of the noc_clk scan inputs by 121 ps in the shift mode, against a 5 ns budget. Its outputs
leave 7 to 35 ps earlier. Both outlines' port paths meet the port budgets inside the block (sign-off, run
25).

Replacing release 1.7
---------------------

Release 1.8 drops into release 1.7's place at each of the three levels. The die, the abstract's size and
pins, the pin order, the clocks, the modes and the port budgets are release 1.7's, and ``make views-pins``
holds each abstract to its reference table: the tall abstract to release 1.2's, the wide abstract to release
1.4's and the derivative's to release 1.6's. On the views of runs 32 and 34 the SIZE and all 568 pins of each
abstract equal its table.

Four defects of release 1.7 are repaired, and software can see each of them. Every request now leaves with
its own page's descriptor: in release 1.7 a commit could write its new frame and tier into a way that a later
fill had given to another page, and a request that had read the bank before its page's uncached commit could
leave with the old frame and tier. A fill in the set of a page under migration is not cached while that
migration's START reads the bank, a few cycles at most. A stray acknowledgement sets STATUS.STALE_ANSWER in
the drain after a core reset too, and a NoC reset alone never sets STATUS.BAD_FLIT. The Coesite-GTR
interface, sections NoC traffic and Where requests meet, gives the rules.

Synthesis, placement, the clock tree and the repairs all ran again, so every view but the abstract changes.
The wide outline's tree builder takes a skew bound of 42 ps in place of 20 ps. Take the netlist, SPEF,
Liberty, SDC, GDS and scan view of release 1.8 together, balance the chip's tree to the insertion delays
below and time the ports with the new models.

==========================================  =========================  =========================
Tall outline                                Release 1.8, run 32        Release 1.7, run 29
==========================================  =========================  =========================
core_clk, own check, SS (ps)                191.9 to 246.0, 54.1       220.7 to 256.2, 35.5
core_clk mean, SS / TT / FF (ps)            199.9 / 153.2 / 128.4      221.1 / 167.4 / 138.0
noc_clk, own check, SS (ps)                 138.7 to 143.3, 4.6        133.2 to 138.5, 5.4
noc_clk mean, SS / TT / FF (ps)             131.3 / 97.9 / 79.2        125.3 / 95.6 / 79.3
core_clk skew, sign-off, SS (ps)            41.3, ports 23.4           24.8, ports 9.0
Setup slack, func, SS (ps)                  +63.0                      +65.3
Hold slack at FF (ps)                       +9.6                       +9.8
Input hold, BUFx2 / ideal (ps)              +16.3 / +14.3              +16.0 / +12.2
Hold buffers                                830                        1,011
Power at the workload (mW)                  97.545                     97.47
Standard cells at the workload (mW)         9.56                       9.50
Standard-cell leakage, SS, no spares (mW)   0.511                      0.499
Clock tree cells, SLVT / LVT                337 / 548                  355 / 595
Clock tree leakage, SS, SLVT / LVT (mW)     0.106 / 0.025              0.116 / 0.024
Static drop, VDD / VSS                      0.21% / 0.24%              0.22% / 0.23%
==========================================  =========================  =========================

==========================================  =========================  =========================
Wide outline                                Release 1.8, run 34        Release 1.7, run 29
==========================================  =========================  =========================
core_clk, own check, SS (ps)                192.5 to 244.2, 51.6       196.4 to 247.9, 51.5
core_clk mean, SS / TT / FF (ps)            202.3 / 154.7 / 129.0      201.3 / 154.9 / 130.2
noc_clk, own check, SS (ps)                 109.0 to 113.2, 4.3        116.6 to 120.6, 3.9
noc_clk mean, SS / TT / FF (ps)             100.3 / 74.1 / 59.7        108.1 / 80.9 / 65.7
core_clk skew, sign-off, SS (ps)            33.9, ports 18.8           32.7, ports 6.8
Setup slack, func, SS (ps)                  +69.6                      +71.8
Hold slack at FF (ps)                       +8.3                       +10.6
Input hold, BUFx2 / ideal (ps)              +18.3 / +17.1              +17.9 / +11.2
Hold buffers                                864                        774
Power at the workload (mW)                  97.368                     97.48
Standard cells at the workload (mW)         9.40                       9.51
Standard-cell leakage, SS, no spares (mW)   0.501                      0.513
Clock tree cells, SLVT / LVT                315 / 668                  303 / 623
Clock tree leakage, SS, SLVT / LVT (mW)     0.096 / 0.025              0.100 / 0.027
Static drop, VDD / VSS                      0.28% / 0.23%              0.33% / 0.23%
==========================================  =========================  =========================

==========================================  =========================  =========================
512-set derivative                          Release 1.8, run 32        Release 1.7, run 29
==========================================  =========================  =========================
core_clk, own check, SS (ps)                211.4 to 274.3, 62.9       228.6 to 290.4, 61.8
core_clk mean, SS / TT / FF (ps)            234.1 / 180.3 / 151.6      245.9 / 187.3 / 155.4
noc_clk, own check, SS (ps)                 124.6 to 128.7, 4.0        122.8 to 128.8, 6.0
noc_clk mean, SS / TT / FF (ps)             117.9 / 87.6 / 70.7        118.2 / 87.7 / 70.7
core_clk skew, sign-off, SS (ps)            32.5, ports 15.5           33.4, ports 17.8
Setup slack, func, SS (ps)                  +66.1                      +68.6
Hold slack at FF (ps)                       +9.3                       +9.9
Input hold, BUFx2 / ideal (ps)              +18.8 / +10.9              +18.6 / +9.6
Hold buffers                                1,095                      917
Power at the workload (mW)                  186.90                     186.89
Standard cells at the workload (mW)         11.06                      11.04
Standard-cell leakage, SS, no spares (mW)   0.650                      0.638
Clock tree cells, SLVT / LVT                396 / 711                  463 / 723
Clock tree leakage, SS, SLVT / LVT (mW)     0.122 / 0.035              0.127 / 0.035
Static drop, VDD / VSS                      0.26% / 0.25%              0.23% / 0.26%
==========================================  =========================  =========================

The own check runs over every sink with the SRAM clock pins at SS, and the mean arrivals are those that
sign-off uses for the port budgets. The power at the workload is sign-off's figure at the typical corner,
and the standard cells' share is that power less sign-off's macro power. The leakage and the clock tree's
cells come from ``make power-report`` on sign-off's parasitics at SS. Power and static drop rest on the
SRAMs' abstract models and are estimates. The tall outline's power at the workload is over release 1.6's
97.48 mW, the specification's target, and stands open (the README, section Status).

Replacing release 1.6
---------------------

Release 1.7 drops into release 1.6's place at each of the three levels. The die, the abstract's size and
pins, the pin order, the clocks, the modes and the port budgets are release 1.6's, and ``make views-pins``
holds each abstract to its reference table: the tall abstract to release 1.2's, the wide abstract to release
1.4's and the derivative's to release 1.6's. On run 29's views the SIZE and all 568 pins of each abstract
equal its table.

One case of the function changes, and software can see it. When a fill and a commit write the descriptor
cache in the same cycle while ECC_INJECT is armed, and the arm was not used in the cycle before, the
commit's descriptor takes the error. In release 1.6 the fill's descriptor took it when the fill was cached.
One arm still corrupts exactly one descriptor write, or with the tag bit the tag parity of one fill, and a
fill that can't be cached leaves arm set. Nothing else at the ports changes. The Coesite-GTR interface,
section Registers, gives the rule.

Release 1.7 lowers the standard-cell leakage of every level. The RTL computes ECC_INJECT's words and parity
flip to the banks from registers only, so no path runs from one bank's tag read to another bank's macro pins,
and the clock tree takes LVT on its leaf buffers that drive flops. The clock gates, the SRAM clock pins'
buffers and the root and trunk buffers, where the insertion delay is made, stay SLVT. The tree builder makes
the derivative's leaves from LVT buffers. In the tall and wide outlines it makes SLVT leaves, which the
post-tree step then takes to LVT, and the tall outline keeps the leaves that the post-tree step moves into
the bank channels or rehangs at SLVT. The tall outline's tree is now built with a skew bound of 20 ps, as in
the other two levels, in place of release 1.6's 40 ps. Synthesis, placement, the clock tree and the repairs
all ran again, so every view but the abstract changes. Take the netlist, SPEF, Liberty, SDC, GDS and scan
view of release 1.7 together, balance the chip's tree to the insertion delays below and time the ports with
the new models.

==========================================  =========================  =========================
Tall outline                                Release 1.7, run 29        Release 1.6, run 25
==========================================  =========================  =========================
core_clk, own check, SS (ps)                220.7 to 256.2, 35.5       178.3 to 226.5, 48.2
core_clk mean, SS / TT / FF (ps)            221.1 / 167.4 / 138.0      187.7 / 144.2 / 121.2
noc_clk, own check, SS (ps)                 133.2 to 138.5, 5.4        125.2 to 131.5, 6.2
noc_clk mean, SS / TT / FF (ps)             125.3 / 95.6 / 79.3        117.0 / 90.5 / 76.3
core_clk skew, sign-off, SS (ps)            24.8, ports 9.0            29.7, ports 12.4
Setup slack, func, SS (ps)                  +65.3                      +66.5
Hold slack at FF (ps)                       +9.8                       +8.5
Input hold, BUFx2 / ideal (ps)              +16.0 / +12.2              +20.5 / +14.5
Hold buffers                                1,011                      925
Power at the workload (mW)                  97.47                      97.48
Standard cells at the workload (mW)         9.50                       9.53
Standard-cell leakage, SS, no spares (mW)   0.499                      0.599
Clock tree cells, SLVT / LVT                355 / 595                  857 / 0
Clock tree leakage, SS, SLVT / LVT (mW)     0.116 / 0.024              0.240 / 0
Static drop, VDD / VSS                      0.22% / 0.23%              0.21% / 0.25%
==========================================  =========================  =========================

==========================================  =========================  =========================
Wide outline                                Release 1.7, run 29        Release 1.6, run 25
==========================================  =========================  =========================
core_clk, own check, SS (ps)                196.4 to 247.9, 51.5       191.8 to 245.5, 53.8
core_clk mean, SS / TT / FF (ps)            201.3 / 154.9 / 130.2      196.3 / 150.9 / 126.9
noc_clk, own check, SS (ps)                 116.6 to 120.6, 3.9        111.7 to 114.8, 3.0
noc_clk mean, SS / TT / FF (ps)             108.1 / 80.9 / 65.7        103.1 / 77.9 / 64.0
core_clk skew, sign-off, SS (ps)            32.7, ports 6.8            37.5, ports 13.3
Setup slack, func, SS (ps)                  +71.8                      +66.3
Hold slack at FF (ps)                       +10.6                      +10.1
Input hold, BUFx2 / ideal (ps)              +17.9 / +11.2              +17.9 / +17.2
Hold buffers                                774                        865
Power at the workload (mW)                  97.48                      97.56
Standard cells at the workload (mW)         9.51                       9.61
Standard-cell leakage, SS, no spares (mW)   0.513                      0.626
Clock tree cells, SLVT / LVT                303 / 623                  907 / 0
Clock tree leakage, SS, SLVT / LVT (mW)     0.100 / 0.027              0.263 / 0
Static drop, VDD / VSS                      0.33% / 0.23%              0.31% / 0.24%
==========================================  =========================  =========================

==========================================  =========================  =========================
512-set derivative                          Release 1.7, run 29        Release 1.6, run 25
==========================================  =========================  =========================
core_clk, own check, SS (ps)                228.6 to 290.4, 61.8       222.3 to 282.9, 60.6
core_clk mean, SS / TT / FF (ps)            245.9 / 187.3 / 155.4      223.7 / 172.0 / 144.3
noc_clk, own check, SS (ps)                 122.8 to 128.8, 6.0        111.4 to 116.4, 5.0
noc_clk mean, SS / TT / FF (ps)             118.2 / 87.7 / 70.7        104.9 / 78.8 / 64.6
core_clk skew, sign-off, SS (ps)            33.4, ports 17.8           51.6, ports 13.0
Setup slack, func, SS (ps)                  +68.6                      +62.8
Hold slack at FF (ps)                       +9.9                       +10.0
Input hold, BUFx2 / ideal (ps)              +18.6 / +9.6               +19.7 / +14.6
Hold buffers                                917                        785
Power at the workload (mW)                  186.89                     187.19
Standard cells at the workload (mW)         11.04                      11.33
Standard-cell leakage, SS, no spares (mW)   0.638                      1.143
Clock tree cells, SLVT / LVT                463 / 723                  1,266 / 0
Clock tree leakage, SS, SLVT / LVT (mW)     0.127 / 0.035              0.358 / 0
Static drop, VDD / VSS                      0.23% / 0.26%              0.24% / 0.43%
==========================================  =========================  =========================

The own check runs over every sink with the SRAM clock pins at SS, and the mean arrivals are those that
sign-off uses for the port budgets. The power at the workload is sign-off's figure at the typical corner,
and the standard cells' share is that power less sign-off's macro power. The leakage and the clock tree's
cells come from ``make power-report`` on sign-off's parasitics at SS. Power and static drop rest on the
SRAMs' abstract models and are estimates.

The core_clk tree arrives later than in release 1.6 at every level, by about 33 ps in the tall outline,
22 ps in the derivative and 5 ps in the wide outline (mean at SS), and the noc_clk tree 5 to 13 ps later.
Balance the chip's tree to the new figures. The latest core_clk sink, 290.4 ps in the derivative, stays
within 350 ps and every spread within 80 ps. The standard-cell leakage at SS falls by 0.100 mW in the tall
outline, 0.113 mW in the wide outline and 0.505 mW in the derivative, which is now within its limit of
1.026 mW. The power at the workload is not above release 1.6's at any level. With the ideal source, input
hold at FF is now +9.6 to +12.2 ps, and sign-off reads +9.8 to +10.6 ps of hold at FF inside the block, over
the 7 ps that the chip's flat timing needs.

``make liberty-ports LIBERTY_AGAINST=DIR``, with DIR the views folder of a build of release 1.6 (commit
86fbf8a), gives the port timing beside that release's, with ``OUTLINE=wide`` or ``OUTLINE=sets512`` for the
other levels. The largest entries of run 29's views against run 25's, in ps:

==============================  ===============  ======  =======  =======  =======  =======  =======  =======
Interface                       Arc              Corner  Tall,    Tall,    Wide,    Wide,    Deriv.,  Deriv.,
                                                         1.7      1.6      1.7      1.6      1.7      1.6
==============================  ===============  ======  =======  =======  =======  =======  =======  =======
tier ready (near, far)          setup            slow    109.5    117.6    121.5    110.8    79.5     99.2
M2S                             setup            slow    241.5    272.9    233.5    311.3    213.4    241.6
scan_in of the core_clk chains  setup            slow    95.8     188.1    162.2    132.4    114.8    133.0
scan_in of the noc_clk chains   setup            slow    325.7    281.2    385.3    441.5    133.0    143.0
migration                       setup            slow    126.4    129.3    123.3    135.1    90.3     75.1
NoC                             setup            slow    472.4    458.6    520.5    550.4    451.4    518.1
M2S                             hold             slow    139.7    118.7    99.2     89.2     153.2    141.7
NoC                             hold             slow    80.9     70.7     46.6     39.1     69.2     54.6
migration                       hold             slow    135.5    120.7    125.2    105.1    151.5    151.2
tier ready (near, far)          hold             slow    142.3    119.6    130.2    120.9    166.7    145.5
M2S (m2s_req_ready)             clock to output  slow    614.4    564.2    614.7    581.8    665.1    635.3
NoC                             clock to output  slow    581.9    580.4    517.8    500.5    556.1    595.0
migration                       clock to output  slow    718.9    705.8    718.8    710.4    707.9    742.0
tier                            clock to output  slow    672.7    629.6    639.0    629.6    676.1    639.7
tier ready (near, far)          hold             fast    98.4     84.9     94.8     89.3     113.7    105.2
NoC                             clock to output  fast    307.0    278.1    246.5    237.7    305.0    321.2
migration                       clock to output  fast    395.9    401.8    375.7    383.6    412.9    438.2
==============================  ===============  ======  =======  =======  =======  =======  =======  =======

Because the core_clk tree arrives later, m2s_req_ready leaves 30 to 50 ps later at the slow corner and the
tier outputs 9 to 43 ps later, and the hold requirements of the core_clk inputs rise by up to 23 ps at the
slow corner and those of the tier ready inputs by 6 to 14 ps at the fast corner. The NoC inputs' hold
requirement rises by 8 to 15 ps. The setup requirement of the M2S inputs falls by 28 to 78 ps, while in the
derivative the NoC and migration outputs leave 34 to 39 ps earlier at the slow corner. Time the chip's hold
at the block's inputs with the models of this release. Every level's port paths meet the port budgets inside
the block (sign-off, run 29).

The wide outline
----------------

The wide outline serves a chip whose slot for the block is 1.4 times as wide as it is tall, below the
transaction layer and above the memory controllers. It is the tall outline's design: the same RTL,
constraints by mode, clocks, port budgets and targets, signed off against the same bars with its own die
goals. Only the floorplan, the pin plan and the clock tree builder's skew bound differ. Its figures come from
run 23, the build of release 1.5; figures that depend on the SRAM macros are estimates from their abstract
models.

Slot, die and core
~~~~~~~~~~~~~~~~~~

=====================  =========================================  =================================
Item                   Value                                      Source
=====================  =========================================  =================================
Die                    204.12 um x 145.8 um (29,761 um2),         the plan's wide outline;
                       3,780 sites by 540 rows                    sign-off goals 203.5 to 204.7 um
                                                                  by 145.5 to 146.1 um
Core                   199.8 um x 141.48 um (524 rows),           flow/outlines.txt
                       margin 2.16 um
Macros                 banks 0 and 1 along the north core edge,   floorplan
                       banks 2 and 3 along the south edge; the
                       north row 24 nm below the core edge
Instances              54,901 placed logic cells, 804 of them     run 23
                       spare cells, and 952 hold buffers
Cell flavors           31,952 RVT, 20,778 LVT, 2,171 SLVT         run 23
Routing layers         M1 to M7 for signals, M8 and M9 for power
Supply pins            VDD and VSS straps on M9
=====================  =========================================  =================================

The pipeline runs from north to south: the M2S ingress and the decoders sit in the gap between banks 0 and
1, the page tables, queue, parking buffer and decision in the band between the macro rows, and the tier
output queues in the gap between banks 2 and 3. The NoC side and its crossing FIFOs sit at the west end of
the band and the migration port at its east end. The north row of macros cannot be flush with the core's
north edge, because the rows snap to the 0.048 um M4 pitch: it sits at 101.616 um, 24 nm below the edge,
and the floorplan check allows that offset for this outline only. Do not route chip signals over the block.

Pin edges and pin order
~~~~~~~~~~~~~~~~~~~~~~~

=====  ====  ===========================================================================================
Edge   Pins  Order from the south or west end
=====  ====  ===========================================================================================
north  100   core_rst_n, m2s_req_valid, m2s_req_ready, m2s_req_data[0] to [95], in the gap between banks 0
             and 1, with core_clk on M7 at the middle of the edge's pins
south  196   far_req_valid, far_req_ready, far_req_data[0] to [95], then the same for near_req, in the gap
             between banks 2 and 3
west   198   noc_rst_n, noc_rsp_valid, noc_rsp_ready, noc_rsp_data[0] to [127], noc_req_valid,
             noc_req_ready, noc_req_data[0] to [63], beside the band, with noc_clk on M4 at the middle
east   72    scan_in and scan_out of chains 0 to 6 in pairs, test_mode, mig_cmd_valid, mig_cmd_ready,
             mig_cmd_data[0] to [31], mig_done_valid, mig_done_slot[0] to [2], scan_en, then the pairs of
             chains 7 to 15, beside the band
=====  ====  ===========================================================================================

The order along each edge is the tall outline's order of the same group, from the same table of pin
groups. Pins lie on M5 and M7 alternately on the north and south edges and on M4 and M6 on the west and
east edges. The west edge is the tightest, 0.27 um from pin to pin. pin_order.txt among the views lists
every pin with its layer and coordinates. Place the transaction layer's M2S registers to the north, the far
and near controllers' ports to the south, in that order from the west, the NoC router to the west and the
migration engine and tester to the east.

Clocks of the wide outline
~~~~~~~~~~~~~~~~~~~~~~~~~~

core_clk enters at the middle of the north edge and noc_clk at the middle of the west edge. The limits
are the tall outline's: at most 350 ps of insertion delay at the latest core_clk sink and 80 ps of skew.

=========  ===========================  =======  ===============================
Clock      Earliest to latest sink, SS  Spread   Mean arrival, SS / TT / FF
=========  ===========================  =======  ===============================
core_clk   209.8 to 248.8 ps            39.0 ps  214.7 / 165.3 / 138.7 ps
noc_clk    114.9 to 118.7 ps            3.9 ps   107.6 / 80.7 / 65.9 ps
=========  ===========================  =======  ===============================

The earliest and latest sinks come from the project's own clock check over every sink with the SRAM clock
pins, and the mean arrivals from sign-off. The tree builder is given a skew bound of 20 ps in this outline,
40 ps in the tall one. At 40 ps the wide tree stopped at 35.6 ps of skew, and hold repair then buffered
register pairs whose capture clock came a median 6.8 ps after their launch clock, with 1,183 hold buffers
(run 19). At 20 ps it had 793 in release 1.4 and has 952 in release 1.5 (run 23), and its clock arrives
about 20 ps later than the tall outline's, so balance the chip's tree to these figures and not to the tall
outline's. Over the registers alone sign-off reads a core_clk skew of 25.8 ps at SS, and 11.1 ps at the port
registers.

Port timing against the tall outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make liberty-ports OUTLINE=wide LIBERTY_AGAINST=build/tall/views`` lists the smallest and largest table
entry of each interface, arc and clock in each corner's Liberty model of the wide outline, beside the tall
outline's. The largest entries of run 23's views of both outlines, in ps:

==============================  ===============  ======  ===========  ===========
Interface                       Arc              Corner  Wide         Tall
==============================  ===============  ======  ===========  ===========
tier ready (near, far)          setup            slow    117.0        120.7
M2S                             setup            slow    231.6        250.2
scan_in of the core_clk chains  setup            slow    190.7        149.9
scan_in of the noc_clk chains   setup            slow    320.9        259.3
migration                       setup            slow    101.8        112.0
NoC                             setup            slow    518.5        481.2
M2S                             hold             slow    123.1        116.4
NoC                             hold             slow    41.8         80.5
migration                       hold             slow    137.0        131.3
tier ready (near, far)          hold             slow    144.4        117.3
M2S (m2s_req_ready)             clock to output  slow    609.3        635.1
NoC                             clock to output  slow    507.9        577.2
migration                       clock to output  slow    726.8        729.6
tier                            clock to output  slow    664.6        661.4
tier ready (near, far)          hold             fast    100.5        90.1
NoC                             clock to output  fast    240.7        280.2
==============================  ===============  ======  ===========  ===========

The wide outline's core_clk tree arrives about 20 ps later than the tall outline's, so at the slow corner
the hold requirement of its tier ready inputs is 27 ps higher and those of its M2S and migration inputs 6
to 7 ps higher. Its noc_clk tree arrives about 11 ps earlier: the NoC outputs leave 69 ps earlier at the slow
corner and 40 ps earlier at the fast corner, and the NoC inputs' hold requirement is 39 ps lower. The setup
requirements of the scan inputs are 41 to 62 ps higher; those pins enter on the east edge and are timed in
the shift mode only, against a 5 ns budget. Time the chip's hold at the core_clk inputs with the wide
models, not the tall ones.

Input hold at FF, from ``make check-input-hold OUTLINE=wide``, is +17.9 ps with the BUFx2_ASAP7_75t_L driver
and +17.6 ps with the ideal source in both modes, and sign-off reads +9.4 ps of hold at FF inside the
block, over the 7 ps that the chip's flat timing needs.

Power and static drop of the wide outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid has the tall outline's straps and pitches over the wide die, with the supply pins on M9.

=====================================  ==========================  ===============================
Figure                                 Value                       Source
=====================================  ==========================  ===============================
Total power at the workload activity   97.93 mW, 87.96 mW of it    run 23, typical corner,
                                       in the macros               estimate
Standard-cell leakage, SS              0.703 mW without the spare  run 23, make power-report
                                       cells, which add 6.2 uW
Worst static drop, VDD                 0.31%                       run 23, estimate
Worst static drop, VSS                 0.23%                       run 23, estimate
=====================================  ==========================  ===============================

Spare cells and ECOs on the wide outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The wide layout carries 40 groups of the same spare cells, 4 of them with a noc_clk spare flop, 92.4 um2 or
1.09% of the other standard cells. Every core_clk register lies within 17.4 um of a group with a core_clk
flop, and every noc_clk register within 16.7 um of one with a noc_clk flop (``make spare-report
OUTLINE=wide``). An ECO on the wide
outline follows `Making an ECO on release 1.6`_ with ``OUTLINE=wide`` on every step: it copies the routed
base from build/wide/flow, works in build/wide/eco and is signed off with
signoff/coesite_gtr_wide_eco.toml. ``make eco-cases OUTLINE=wide`` ran the stage's case ECOs and its fault
cases on run 23's wide layout: the noc_clk case took spare_g18_nocflop, and every check failed on its bad
input.

Pins of the wide outline
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 places the same ports on other edges: M2S and core_clk on the north edge, the tier ports on the
south, the NoC ports and noc_clk on the west, and the migration port, scan and test_mode on the east. No
earlier release's pin table applies to it. ``make views-pins OUTLINE=wide`` holds the wide abstract to the
pin plan instead, by ``scripts/pin_table.py plan``. It reads the outline's rows of flow/outlines.txt and the
group order of flow/pin_groups.txt, the same files that the layout's pin placement reads, and fails unless
all of these hold:

* The SIZE equals the die, the core plus twice the margin (204.12 x 145.8 um).
* Every port of the groups and clocks is planned once and has a pin, and every signal pin is planned.
* Each pin has one shape, on its group's edge, on M4 and M6 alternately in group order on the west and east
  edges and on M5 and M7 on the north and south edges.
* The pins of each edge lie in group order from the south or west end, each beyond the one before it.
* Each clock is on M4 (west or east) or M7 (north or south), within one pin step of the middle of its edge's
  pins.

The same check runs on the tall outline, ahead of the comparison with release 1.2's table.

Release 1.4's own pin table, tests/cases/pins/release_1_4_wide_pins.txt, was written from run 21's wide
abstract by ``make views-pin-table OUTLINE=wide VIEWS_PIN_COMMIT=de456b6``, which names the commit that the
views were built from, runs the plan check first, writes a header that names the command, and never
overwrites a table. ``make views-pins OUTLINE=wide`` now also compares the abstract with it, pin by pin and
shape by shape, as the tall outline is compared with release 1.2's; on run 21's views and on run 23's the
SIZE and all 568 pins equal it. Regenerate a table with the command rather than edit it.

``make views-pins-case OUTLINE=wide`` fails the checks on four copies of the abstract: m2s_req_ready mirrored
from the north edge onto the south edge, m2s_req_data[10] moved 1 um along the north edge past
m2s_req_data[11], a SIZE one M4 track taller than the die, and m2s_req_ready moved one M5 track (0.048 um)
along the north edge. The plan check passes the last one, since the pin is still on its edge and in order;
the comparison with release 1.4's table fails it and names the pin.

The 512-set derivative
----------------------

The 512-set derivative, coesite_gtr_512, holds 512 sets of two ways in each of the four banks of the
descriptor cache, where the tall and wide outlines hold 256. It is a level of its own with the top module
coesite_gtr_512, which wraps the block as the instance u_gtr. You build it from the same checkout with
``OUTLINE=sets512`` on every make target, into build/sets512. Its clocks, modes, constraints by mode, port
budgets, pipeline, hit latency and throughput are those of the tall outline, and so are its pin edges, pin
layers and pin order. The die, the macros, the clock tree and the power differ, and its limits are given in
the Coesite-GTR specification, section 512-set derivative. ``make views OUTLINE=sets512`` builds its
hand-off views into build/sets512/views under the level's name (coesite_gtr_512.lef,
coesite_gtr_512_slow.lib and so on), with the same checks as the other outlines.

The figures below come from run 25, the build of release 1.6, which signed the derivative off whole with
SIGNOFF PASS in both modes at the slow, typical and fast corners. Its routed DEF equals that of run 24, the
derivative's first layouts, byte for byte, and the project's checks and reports gave the same figures on
both. Figures that depend on the SRAM macros are estimates from their abstract models.

Die, core and macros
~~~~~~~~~~~~~~~~~~~~

=====================  =========================================  =================================
Item                   Value                                      Source
=====================  =========================================  =================================
Die                    181.008 um x 252.72 um (45,744 um2)        the specification's 53% rule, with
                                                                  a goal of at most 46,200 um2
Core                   176.688 um x 248.4 um (920 rows),          flow/outlines.txt
                       margin 2.16 um
Macros                 16 fakeram_256x64 and 8 fakeram7_256x32,   floorplan
                       six a bank
Instances              68,212 placed logic cells, 1,128 of them   run 25
                       spare cells, and 785 hold buffers
Cell flavors           37,655 RVT, 25,577 LVT, 4,980 SLVT         run 25
Routing layers         M1 to M7 for signals, M8 and M9 for power
Supply pins            VDD and VSS straps on M9 (32 VDD and 33
                       VSS pin shapes)
=====================  =========================================  =================================

Each bank is a stack of two halves, each of them a row of release 1.5's bank layout with the 256x32 tag
macro: pin channel, tag macro, way 0, bank channel and way 1, 60.8 um wide. The low half (page[8] = 0)
faces the band and the high half sits at the core edge. The two halves stand 2.16 um apart, one step of both
the row grid and the M4 track grid, so each stack is 86.16 um tall. Halves that abutted put the end pins of
their M4 pin columns within the spacing rule of each other. Banks 0 and 1 sit in the north corners and banks
2 and 3 in the south corners, flush with the core edges. The bank channel runs the full height of the stack
and holds the read capture, the half select, the tag compare, the way select and the syndrome logic between
the read data pins of the two halves. The band between the stacks is 76.08 um tall and the gap between the
two banks of a row is 55.09 um wide. The request pipeline keeps the tall outline's places in the band, from
the M2S pins on the west to the tier pins on the east. Do not route chip signals over the block.

Pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~

The pins are the tall outline's on a larger die. Each group lies on the same edge, on the same two layers
and in the same order from the south or west end as in `Pin order`_, and only the positions differ. The
table gives the spans of run 25's pin_order.txt.

=====  ====  =====================  ===========  ===================================
Edge   Pins  Span (um)              Mean pitch   Clock
=====  ====  =====================  ===========  ===================================
west   100   88.52 to 164.17        0.76 um      core_clk on M4 at 126.348 um
east   196   88.33 to 164.37        0.39 um
north  198   4.62 to 176.41         0.87 um      noc_clk on M7 at 90.512 um
south  72    5.34 to 175.63         2.40 um
=====  ====  =====================  ===========  ===================================

The west and east pins stay beside the band, and the north and south pins spread along the whole edge. The
east edge is the densest, with 0.34 um between its closest pins. Place the chip's units as for the tall
outline: the M2S registers to the west, the far and near controllers' ports to the east, the NoC router to
the north and the migration engine and tester to the south.

``make views-pins OUTLINE=sets512`` holds the abstract to the pin plan with ``scripts/pin_table.py plan``,
whose checks are listed under `Pins of the wide outline`_, and to a SIZE of 181.008 x 252.72 um. No earlier
release's pin table applies. The derivative's own table, tests/cases/pins/release_1_6_sets512_pins.txt, was
written from run 25's abstract by ``make views-pin-table OUTLINE=sets512 VIEWS_PIN_COMMIT=86fbf8a``, and is
the reference for later releases. ``make views-pins OUTLINE=sets512`` now also compares the abstract with it
pin by pin, and on run 25's views the SIZE and all 568 pins equal it. ``make views-pins-case
OUTLINE=sets512`` fails the checks on three copies of the abstract: m2s_req_ready mirrored from the west
edge onto the east edge, a SIZE one M4 track taller than the die, and m2s_req_ready moved one M4 track
(0.048 um) up the west edge, which only the comparison with the table finds. Each failed on run 25's views.

Clocks of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

core_clk enters at the middle of the west edge and noc_clk at the middle of the north edge, as in the tall
outline. The limits are the tall outline's, at most 350 ps of insertion delay at the latest core_clk sink and
80 ps of skew, now over 24 SRAM clock pins, each on a leaf buffer of its own.

=========  ===========================  =======  ===============================
Clock      Earliest to latest sink, SS  Spread   Mean arrival, SS / TT / FF
=========  ===========================  =======  ===============================
core_clk   222.3 to 282.9 ps            60.6 ps  223.7 / 172.0 / 144.3 ps
noc_clk    111.4 to 116.4 ps            5.0 ps   104.9 / 78.8 / 64.6 ps
=========  ===========================  =======  ===============================

The earliest and latest sinks come from the project's own clock check, and the mean arrivals from sign-off,
both in run 25. The farthest corner of the core lies 300.9 um from the core_clk pin, against 241.5 um in the
tall outline, and the core_clk tree arrives about 36 ps later than the tall outline's of run 25. noc_clk
arrives about 12 ps earlier. Balance the chip's tree to these figures and not to the tall outline's. Over the
registers alone sign-off reads a core_clk skew of 51.6 ps at SS, and 13.0 ps at the port registers, where it
allows 50 ps.

The tree builder is given a skew bound of 20 ps in the derivative, as in the wide outline. At the tall
outline's 40 ps the own check read 76.0 ps of skew at global route, within 4 ps of its limit, and at 20 ps it
read 64.6 ps (run 24). Flops more than 20 um from a leaf buffer that moved into a bank channel also go to
the nearest leaf under the same clock gate. Without that move one leaf in bank 1's channel left two flops
53 um from its buffer, and the own check read 89.0 ps.

Port timing of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make liberty-ports OUTLINE=sets512 LIBERTY_AGAINST=build/tall/views LIBERTY_AGAINST_DESIGN=coesite_gtr``
lists the smallest and largest table entry of each interface, arc and clock in each corner's Liberty model
of the derivative, beside the tall outline's. The largest entries of run 25's views of both, in ps:

==============================  ===============  ======  ===========  ===========
Interface                       Arc              Corner  Derivative   Tall
==============================  ===============  ======  ===========  ===========
tier ready (near, far)          setup            slow    99.2         117.6
M2S                             setup            slow    241.6        272.9
scan_in of the core_clk chains  setup            slow    133.0        188.1
scan_in of the noc_clk chains   setup            slow    143.0        281.2
migration                       setup            slow    75.1         129.3
NoC                             setup            slow    518.1        458.6
M2S                             hold             slow    141.7        118.7
NoC                             hold             slow    54.6         70.7
migration                       hold             slow    151.2        120.7
tier ready (near, far)          hold             slow    145.5        119.6
M2S (m2s_req_ready)             clock to output  slow    635.3        564.2
NoC                             clock to output  slow    595.0        580.4
migration                       clock to output  slow    742.0        705.8
tier                            clock to output  slow    639.7        629.6
tier ready (near, far)          hold             fast    105.2        84.9
NoC                             clock to output  fast    321.2        278.1
migration                       clock to output  fast    438.2        401.8
==============================  ===============  ======  ===========  ===========

The derivative's core_clk tree arrives about 36 ps later than the tall outline's. At the slow corner its
core_clk outputs therefore leave later, m2s_req_ready by 71 ps, the migration outputs by 36 ps and the tier
outputs by 10 ps, and the hold requirements of its tier ready, M2S and migration inputs are 23 to 31 ps
higher (18 to 27 ps at the fast corner). The setup requirements of those inputs are 18 to 54 ps lower. Its
noc_clk tree arrives about 12 ps earlier, and the NoC inputs' hold requirement is 16 ps lower, while their
setup requirement is 60 ps higher and the NoC outputs leave 15 ps later at the slow corner and 43 ps later
at the fast corner. The scan inputs are timed in the shift mode only, against a 5 ns budget. Time the chip
with the derivative's own models, not the tall outline's.

Input hold at FF, from ``make check-input-hold OUTLINE=sets512``, is +19.7 ps with the BUFx2_ASAP7_75t_L
driver and +14.6 ps with the ideal source in both modes (run 25). Sign-off reads +10.0 ps of hold at FF
inside the block, over the 7 ps that the chip's flat timing needs, and +62.8 ps of setup at SS.

Power and static drop of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid has the tall outline's straps and pitches over the larger die, with the supply pins on M9. The 24
macros exceed the grade's 100.0 mW at the workload by themselves, so the derivative's limit is 190.0 mW by
sign-off's counting, of which the standard cells may take 12.2 mW (Coesite-GTR specification, section
512-set derivative, Power and targets). Sign-off counts each macro as active at 4.5 mW and adds the energy of
its clock pin, which the abstract model charges in every cycle, and its leakage.

=====================================  ==================================  ===============================
Figure                                 Value                               Source
=====================================  ==================================  ===============================
Total power at the workload activity   187.19 mW, 175.86 mW of it in the   run 25, sign-off, typical
                                       macros                              corner, estimate
Standard cells at the workload         11.33 mW: registers 4.74, clock     run 25, make power-report,
                                       tree 3.83, other logic 2.66, spare  typical corner
                                       cells 0.08, hold buffers 0.03
Standard-cell leakage, SS              0.638 mW without the spare cells,   run 29 (release 1.7), make
                                       which add 8.5 uW                    power-report
Worst static drop, VDD                 0.24%                               run 25, estimate
Worst static drop, VSS                 0.43%                               run 25, estimate
=====================================  ==================================  ===============================

The project's power report takes the macros from their Liberty models (67.86 mW at TT), not from sign-off's
counting, so only its standard-cell groups are comparable with sign-off's. In release 1.6 the leakage at
SS was 1.143 mW, over the limit of 1.026 mW. SLVT cells leaked 0.754 mW of it, most of them data cells that
the threshold swap gave back to the paths from the tag macros' read data to the write data pins of the far
banks, and the record of runs 24 and 25, section Leakage, gives the three attempts that missed. Release 1.7
meets the limit with 0.638 mW (run 29), because the banks' write data no longer depends on another bank's
tag read and the clock tree's flop leaves are LVT. SLVT cells now leak 0.167 mW, and signoff/pending no
longer holds the row. `Replacing release 1.6`_ gives the derivative's other figures of release 1.7. The
static drop is within 2.5% on each rail with 4.5 mW on each of the 24 macros.

Spare cells and ECOs on the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative carries 56 groups of the same spare cells, 8 of them with a noc_clk spare flop, 130.3 um2 or
1.30% of the other standard cells. Every core_clk register lies within 17.7 um of a group with a core_clk
flop, and every noc_clk register within 17.4 um of one with a noc_clk flop (``make spare-report
OUTLINE=sets512``, run 25). The scan chains are 14 of 775 flops on core_clk and 2 of 576 on noc_clk, with the
ports of `Test mode and scan`_, and the 64 spare flops are in none of them.

An ECO on the derivative follows `Making an ECO on release 1.6`_ with ``OUTLINE=sets512`` on every step, in
build/sets512. Its registers lie below the top's instance u_gtr, so a description names them with that
prefix (u_gtr.u_noc_side.u_tracker.fill_rsp_desc[12]$_DFF_P_), as the case ECOs in
tests/cases/eco/coesite_gtr_512/ do. ``make eco-cases OUTLINE=sets512`` ran the stage's case ECOs and fault
cases on run 24's layout. The inverter pair took spare_g36_inv_0 and spare_g36_inv_1 and the noc_clk case
took spare_g51_nocflop, each routed with no violation, and every check failed on its bad input. The
derivative has no ECO sign-off configuration yet, so ``make eco-signoff OUTLINE=sets512`` cannot run until
one is written beside signoff/coesite_gtr_eco.toml and signoff/coesite_gtr_wide_eco.toml.

What software sees in the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's set index is page[8:0] and its tag page[22:9], where the 256-set block uses page[7:0] and
page[22:8], and each decoder still maps 16 TiB. Pages of one decoder share a set when they agree in
page[8:0], and a set still caches two pages at most:

===========================  ===================================  ===================================
Pages of one decoder         256 sets                             512 sets
===========================  ===================================  ===================================
0x030 and 0x130              both in set 0x30                     sets 0x030 and 0x130
0x030, 0x130 and 0x230       all three in set 0x30, which         0x030 and 0x230 in set 0x030,
                             caches two of them                   0x130 in set 0x130
===========================  ===================================  ===================================

The ports, the registers and their reset values, the rejection classes, ERROR_LOG, ECC_INJECT, migration,
configuration requests, hit latency and throughput are unchanged. After a core reset both halves of each bank
are cleared in the same 256 cycles, so m2s_req_ready rises after a core reset as in the 256-set block (the
Coesite-GTR interface, section Core reset alone). A fill or commit to either half of a bank makes a
read of that bank wait in that cycle, as a write to the bank does at 256 sets. The Coesite-GTR interface,
section 512 sets, gives the rules.
