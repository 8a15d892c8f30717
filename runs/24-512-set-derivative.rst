Runs 24 and 25: the 512-set derivative and the build of release 1.6
===================================================================

Release 1.6 adds the 512-set derivative coesite_gtr_512 beside the tall and wide outlines of the 256-set block.
One RTL serves both set counts through the parameter SETS, and the derivative is built with ``OUTLINE=sets512``.
Run 24 took the derivative from its first synthesis through a trial at placement and global route, its first
routed layouts and a whole sign-off, and laid the two 256-set outlines out again with the new RTL. Run 25 built
all three levels from an empty build folder at commit a6d3fba and signed them off. Slack is at the slow corner
(SS) with 5% OCV and 33 ps of setup uncertainty, hold at the fast corner (FF) with 8 ps, unless a figure names
another corner. Figures through the SRAMs rest on their abstract views and are estimates.

Synthesis
---------

The first synthesis of the derivative gave 57,472 standard cells against the plan's estimate of about 51,000
(the specification's ceiling is 102,000). Most of the growth is the LRU, which grew from 6,920 to 13,532 cells
(about 6.6 cells a bit for its update and read decode), where the plan had counted about 3,000 cells for the
LRU, the half select and the second macros' enables together. Each bank grew from 750 to 905 cells. With
flops at scan size the cells take 9,131.9 um2 against the plan's 8,600 um2, and the specification's section
512-set derivative, Outline, now gives the core that the 53% rule makes of them.

=============================  ================  ===================
Synthesis                      256 sets          512 sets
=============================  ================  ===================
Standard cells                 47,953            57,472
Flops                          11,038            12,052
Clock gates                    128               160
Cell area, flops as scan       7,950 um2         9,131.9 um2
=============================  ================  ===================

At 256 sets the netlist differs from release 1.5's in four lines only, the instance names of the tag macros
(``u_bank.g_tag34.u_tag_ram.u_macro`` for ``u_bank.u_tag_ram.u_macro``), because the tag macro's type is now
chosen by a generate block. ``make equivalence-netlist`` proved it equal to release 1.5's netlist (every
output and register, the 12 macros compared at their pins). The same proof failed on a copy of release
1.5's netlist with one inverter turned into a buffer.

The new name moves the tag macros in the layout database's instance order, and the placer's result depends on
that order, so both outlines of the 256-set block came out as new layouts with the same floorplan, macros,
pins and settings. Run 24 routed both and ran sign-off's slack and electrical checks on them:

=======================  ==================  ==================
256-set outline          Tall                Wide
=======================  ==================  ==================
Setup, release 1.5       +65.8 ps            +61.7 ps
Setup, run 24            +66.5 ps            +66.3 ps
Hold at FF, release 1.5  +10.1 ps            +9.4 ps
Hold at FF, run 24       +8.5 ps             +10.1 ps
=======================  ==================  ==================

Trial at placement and global route
-----------------------------------

The derivative's floorplan follows the plan: each bank stacks a low and a high half of three macros, the high
half at the core edge, banks 0 and 1 in the north corners and 2 and 3 in the south, and the pins on the tall
outline's edges. The floorplan script sized the core from the netlist by the 53% rule to 176.688 x 248.4 um
(die 181.008 x 252.72 um, 45,744 um2, against the die area goal of 46,200 um2), and the outline table holds
it. Four faults were found in the reports of the first placements and global routes, and each was fixed at its
cause:

- At the macros' 1 um halo, the last rail on the band's side of each stack lay 50 nm inside the end of the core
  grid's M5 straps and got no via up across the bank (12 warnings of the grid). Rows now stop 1.2 um from the
  stacks (0 warnings).
- The legalizer kept the half-select muxes out of the bank channel region, so they landed in the band below
  each stack, and every read data wire ran the channel's length and back. This was the overflow at the channel
  mouths. The muxes now join the channel region with the capture flops (128 a bank).
- After that, a leaf buffer that moved into bank 1's channel left two flops 53 um away, and the own clock check
  read 89.0 ps of skew. Sinks farther than 20 um from a moved channel leaf now go to the nearest leaf under
  the same clock gate (7 moved).
- At the tree builder's 40 ps skew bound the own check read 76.0 ps, close to its 80 ps limit. The derivative
  builds its tree with a 20 ps bound (64.6 ps).

===============  ====================  ===============  =====================  ============
Step             Slack, global route   Overflow         core_clk insertion     Hold buffers
                                       (edges, tracks)  and skew, own check    (repair)
===============  ====================  ===============  =====================  ============
first run        +77.1 ps              90, 92           216.1 to 266.6, 50.5   872
read muxes       +90.3 ps              39, 39           208.6 to 297.7, 89.0   969
far sinks        +76.8 ps              15, 15           208.7 to 284.7, 76.0   1,006
20 ps bound      +86.8 ps              26, 26           230.2 to 294.8, 64.6   1,025
===============  ====================  ===============  =====================  ============

The overflow left lies in the middle east of the band, on edges that have free tracks beside them, and the
router cleared it. The first detailed route then left 28 violations, 16 shorts and 12 spacing faults on M4,
all at the line where the two halves of a bank abutted: the end pins of the two macros' M4 pin columns came
within the spacing rule of each other at the corners of every stack. The halves now stand 2.16 um apart, one
step of both the row grid and the M4 track grid, which makes each stack 86.16 um tall and leaves the band
76.08 um. The next route had no violation.

Path classes
------------

``make path-classes`` on the global route of the layout with the gap, beside the tall outline of release 1.5
at global route (run 22), gives every class with slack, so no class needed a fix:

==================================  =====================  ==========================
Class (worst path)                  Tall, release 1.5      Derivative, run 24
==================================  =====================  ==========================
worst endpoint                      +83.0 ps               +82.5 ps
set index and write data, bank 0    +83.0 ps               +92.5 ps low, +98.9 high
set index and write data, bank 1    +90.9 ps               +87.4 ps low, +82.5 high
set index and write data, bank 2    +98.1 ps               +84.8 ps low, +86.4 high
set index and write data, bank 3    +93.1 ps               +88.4 ps low, +91.8 high
address and enable pins, worst      +83.0 ps (bank 0)      +113.2 ps (bank 0, high)
bank check to decision, bank 0      +149.9 ps              +88.4 ps (north-west)
bank check to decision, bank 1      +181.1 ps              +172.2 ps (north-east)
bank check to decision, bank 2      +149.1 ps              +101.5 ps (south-west)
bank check to decision, bank 3      +192.6 ps              +174.1 ps (south-east)
bank read (SRAM read to capture)    +119.5 ps              +98.6 ps (bank 2, low)
half select                         none                   +159.5 ps (banks 0 and 2)
page match and decision             +93.2 ps               +83.0 ps
core_clk insertion, own check       see run 23             230.2 to 294.8 ps
==================================  =====================  ==========================

The set index classes' worst paths end at the macros' write data pins: they start at a tag macro's read data,
and run through the fill's way choice, ECC_INJECT and the write data mux to 16 macros in four corners. The
address and enable pins themselves keep 113 to 138 ps. As the plan's SD-2 says, the bank check to the
decision register is long from the west banks (bank 0 +88.4 ps, bank 2 +101.5 ps) and short from the east
banks. The half select adds one 2:1 mux level on the registered page[8] to the bank read, which keeps 98.6 ps
in its worst bank and half. The own clock check's latest sink, 294.8 ps at global route with the 24 SRAM clock
pins, stays near the plan's 280 ps and under 350 ps. No bank class came near the cycle, so the ninth cycle that
the latency allows was not needed.

Leakage
-------

The first whole sign-off of the derivative's routed layout passed every check but the record. The project's
power report then read 1.143 mW of standard-cell leakage at SS without spares, over the specification's
1.026 mW. SLVT took 0.754 mW of it, in 4,980 cells: 3,713 data cells that the threshold swap after routing
gives back to paths under its 59 ps target, and 1,130 clock buffers (0.358 mW with the clock gates). The
tall outline of release 1.5 has 1,354 SLVT cells that leak 0.289 mW. With every data cell at RVT, the swap
reads -367.6 ps on the worst path, which runs from a tag macro's read data to the write data pins of the far
banks, so most SLVT cells on those wires come back. Three attempts were made at these cells:

==========================================  ============================  ===============================
Attempt                                     SLVT data cells               Leakage at SS, without spares
==========================================  ============================  ===============================
run 24 layout, swap target 59 ps            3,713                         1.143 mW
swap target 40 ps                           3,392                         1.102 mW
swap target 25 ps                           3,158                         1.067 mW
RVT to LVT before LVT to SLVT in the swap   3,688                         1.142 mW
LVT clock tree                              3,817                         not read: insertion 367.9 ps
                                                                          and skew 89.7 ps (own check)
==========================================  ============================  ===============================

A lower target gives up the 5% setup reserve that the swap keeps for the chip's flat timing and the SRAM
estimates, and still misses. Taking every path's RVT cells to LVT before any LVT cell goes on to SLVT
changed almost nothing, because the failing paths use up their RVT cells in the first rounds. LVT clock
buffers, about 18% slower, took the latest sink over 350 ps and the skew over 80 ps. None of the three was
kept, and the leakage stands in signoff/pending with the release's figure.

Routed path classes
-------------------

On the routed layout, with sign-off's extraction at SS (run 25; run 24's layout is the same), the threshold
swap has spent the slack down to its 59 ps target, and every class keeps it:

==================================  =====================  ==========================
Class (worst path)                  Tall, release 1.5      Derivative, run 25
==================================  =====================  ==========================
set index and write data            +62.2 ps (bank 3)      +70.6 ps (bank 2, high)
address and enable pins, worst      +84.3 ps (bank 3)      +103.4 ps (bank 3, high)
bank check to decision, bank 0      +69.6 ps               +112.4 ps (north-west)
bank check to decision, bank 1      +95.3 ps               +129.1 ps (north-east)
bank check to decision, bank 2      +141.7 ps              +114.8 ps (south-west)
bank check to decision, bank 3      +93.9 ps               +135.8 ps (south-east)
bank read (SRAM read to capture)    +95.0 ps               +92.5 ps (bank 3, high)
half select                         none                   +124.8 ps (bank 3)
page match and decision             +63.6 ps               +74.2 ps
input tier ready                    +76.5 ps               +63.1 ps (the worst path)
==================================  =====================  ==========================

Run 25: the build of release 1.6
--------------------------------

Run 25 cloned commit a6d3fba into an empty build folder, synthesized both tops, laid out the three levels
side by side (``make OUTLINE=... THREADS=5`` to the final GDS), and ran ``signoff run --record`` on each, one
at a time, with the project's checks of each level beside the next level's sign-off. The derivative's DEF is
run 24's byte for byte. The first start of the wide layout stopped at once, because the tall and wide layouts
both wrote the shared synthesis folder's key at the same moment; it was started again after the tall one had
passed that step, and its result does not depend on the order.

=====================================  =================================  =================================
Figure                                 Tall, release 1.5 (run 23)         Derivative, run 25
=====================================  =================================  =================================
Sign-off                               SIGNOFF PASS                       SIGNOFF PASS
Setup, func, SS / TT / FF              +65.8 / +157.3 / +200.8 ps         +62.8 / +148.6 / +194.4 ps
Setup, shift, SS                       +95.6 ps                           +68.1 ps
Hold, SS / FF                          +28.3 / +10.1 ps                   +29.0 / +10.0 ps
Input hold at FF, BUFx2 / ideal        +18.3 / +10.6 ps                   +19.7 / +14.6 ps
core_clk insertion, own check          182.2 to 228.1 ps (45.9 ps)        222.3 to 282.9 ps (60.6 ps)
core_clk mean arrival, SS (sign-off)   194.5 ps, skew 23.6 ps             223.7 ps, skew 51.6 ps
Cells by flavor, RVT / LVT / SLVT      32,892 / 20,899 / 1,354 (2.46%)    37,655 / 25,577 / 4,980 (7.30%)
Standard-cell leakage at SS            0.622 mW                           1.143 mW (over 1.026 mW)
Power at the workload, TT              97.53 mW                           187.19 mW
SRAMs by sign-off's counting           87.96 mW (estimate)                175.86 mW (estimate)
Standard cells by the power report     clock tree 3.05, registers 4.69,   clock tree 3.83, registers 4.74,
(TT)                                   other 1.73, hold 0.03, spare       other 2.66, hold 0.03, spare
                                       0.07 mW                            0.08 mW (11.33 mW)
Cell area (spares included)            8,557.4 um2                        10,115.7 um2
Hold buffers                           833                                785
Spares                                 44 groups, 1.25%; 17.4 and         56 groups, 8 with a noc_clk flop,
                                       17.8 um                            1.30%; 17.7 and 17.4 um
Wire length                            476,782 um                         644,178 um
Static drop, VDD / VSS (estimate)      0.21% / 0.23%                      0.24% / 0.43%
DRC windows checked, all draws passed  251 of 315 (19 draws)              326 of 494 (19 draws)
Die                                    146.448 x 203.04 um (29,735 um2)   181.008 x 252.72 um (45,744 um2)
=====================================  =================================  =================================

The derivative's clock reaches its latest sink 55 ps later than the tall outline's, near the plan's estimate
of 280 ps, and its spread is 60.6 ps against 80 ps. Hold repair left 785 buffers, most of them on the input
ports (358) and the register pairs of the band (229), and 177 on scan hops (``make hold-report``). The wire grew by a third with the die and the
fill data wires to 16 data macros. The SRAMs dominate power, as the review's SD-1 expects, and the standard
cells stay under the 12.2 mW that the specification allows them.

Every level gave SIGNOFF PASS with 28 checks passed, and the project's checks passed on each: the four-state
reset check, scan shift through every chain, the clock check with the SRAM clock pins, the SLVT share,
input hold with both drivers, the NoC reset run on both netlists, the simulator case, the spare report and
the floorplan check. Release 1.6 is commit 86fbf8a, which adds run 25's rows of runs/signoff.csv and changes
no file that a layout is built from. ``signoff run --release`` on run 25's build at that commit gave
SIGNOFF PASS for coesite_gtr_512, coesite_gtr and coesite_gtr_wide, 29 checks passed each, the lock and
record checks among them. ``make views`` built the hand-off views of the three levels, and ``make views-check`` passed on
each: the tall abstract equals release 1.2's pin table, the wide release 1.4's, and
``make views-pin-table OUTLINE=sets512`` wrote the derivative's table, which ``make views-pins
OUTLINE=sets512`` then matched. ``make views-cases OUTLINE=sets512`` failed each view check on its broken
view, and ``make eco-cases OUTLINE=sets512`` passed on run 24's layout of the derivative, the same DEF.

Excerpts of the derivative's sign-off report (run 25)::

  PASS  slack        36 of 36 items passed
  PASS  mutants      2 of 2 items passed
          note: survivor 23 (all): rtl/gtr_override.sv:26: u_gtr.u_core.u_stage3_override.fill_hit stuck at 0
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
          note: the deck ran on 99 of the die's 494 windows; --seed draws others
  figures: setup_slack_ns=0.062803 hold_slack_ns=0.010041 power_mw=187.19 die_area_um2=45744
           synth_cells=57472 wire_length_um=6.4418e+05
  SIGNOFF PASS coesite_gtr_512: 28 passed

DRC windows
-----------

The derivative's die has 494 windows, and each draw of the deck checks 99 of them. Sign-off's own draw and release 1.3's 18 seeds (8, 12, 19, 4, 7, 57, 62, 54, 37, 1, 27, 71, 23, 35, 36, 49, 66 and 9) ran
on run 25's GDS of the derivative, one seed a run with ``signoff run --only drc --seed N``, and every draw
passed. Together they checked 326 of the 494 windows; the seeds after the first few added fewer than ten
windows each. runs/25-drc-windows-sets512.txt, written by scripts/drc_windows.py, gives each draw's windows
and the 168 never checked, which lie mostly over the SRAM stacks and along the die's edges. The tall and
wide layouts are new in this release, and only sign-off's own draw (63 of 315 windows each) ran on them;
release 1.3's 18 seeds ran on release 1.5's layouts of both outlines.

What was not run
----------------

- The protocol models were not run again; they hold one set and one bank port.
- Sign-off's RTL check on the tall layout left 2 of 34,156 compare points, wd_in[60] of both way macros of
  bank 3, to 64 random runs of 20,000 cycles (no difference), where the layout's repairs rebuilt the XOR
  logic in front of them. It proved every point of the wide layout and of the derivative.
- The ECO sign-off and the equivalence of a case ECO were not run on the derivative; only its ECO cases.
- 168 of the derivative's 494 DRC windows were never drawn, and the 18 further seeds were not run on the
  new tall and wide layouts.
- ``make ci`` on a clean clone of commit 04f85b2 with an empty HOME passed in 28 min 45 s on 8 threads, while
  the release runs and DRC draws shared the machine; on commit 40a1eb1, alone on the machine, it passed in
  16 min 20 s.
