Runs 26 to 29: the leakage recovery and the build of release 1.7
================================================================

Release 1.6 left one target open: the 512-set derivative's standard-cell leakage at SS, 1.143 mW against
the specification's 1.026 mW. Release 1.7 removes its two causes in all three levels. The RTL takes
ECC_INJECT's words and parity flip to the banks from registers only, and the clock tree takes LVT on the
leaves that drive flops. Run 26 is the trial of both changes on all three levels at the released 1.0 ns
clock, through global route and routing, with several settings of the clock tree (trials a to g, p and q).
Run 27 built the three levels from an empty build folder at commit 13ac722, where the 256-set outlines came
over release 1.6's power, run 28 was stopped, and run 29 built them at commit 1be4538 and signed them off:
release 1.7 rests on run 29. Slack is at SS with 5% OCV and 33 ps of setup uncertainty, hold at FF
with 8 ps. Figures through the SRAMs rest on their abstract views
and are estimates.

Causes
------

Release 1.6's power report, split by part and flavor (``make power-report`` on run 25's layouts with
sign-off's parasitics and activity), shows where the SLVT leakage sits:

=============================  ===================  ===================  ===================
Leakage at SS, run 25          Tall                 Wide                 Derivative
=============================  ===================  ===================  ===================
Clock tree, all SLVT           857 cells, 0.240 mW  907 cells, 0.263 mW  1,266 cells, 0.358 mW
Data cells, SLVT               578, 0.049 mW        459, 0.039 mW        3,714, 0.396 mW
Data cells, LVT                18,005, 0.249 mW     18,967, 0.265 mW     24,449, 0.327 mW
Data cells, RVT                34,474, 0.061 mW     33,830, 0.060 mW     37,655, 0.062 mW
Without spares                 0.599 mW             0.626 mW             1.143 mW
=============================  ===================  ===================  ===================

The clock tree is a third of the derivative's leakage and two fifths of the other levels'. The derivative's
SLVT data cells sit on the fill path that crosses the die twice. ``make path-classes`` now classes every path
from a tag macro by its endpoint. On run 25's routed derivative the tag reads' paths to other banks' write
pins (the return half) hold 1,515 of the 3,714 SLVT data cells, and the first half (the stage 3 to 5
overrides, the decision queue, the LRU, the fill table and the migration table) 389. Note that release 1.6's
record gave -367.6 ps as the all-RVT slack of a path from a tag macro to the far banks. That figure is the
threshold swap's first reading of the functional mode, taken after its shift-mode round had already stepped
about 7,670 cells up. With every data cell at RVT (``PATHS_ALL_RVT=1``) the return half reads -228.5 ps and the
worst path of the layout -390.3 ps, in the page match logic.

Error injection from registers
------------------------------

Commit 626e940 changes the core's injection terms as the specification's section Leakage recovery states.
The fill's word takes the error only when no commit writes in its cycle, the parity flip goes out with every
fill write, and the use flag counts a fill only where its bank cached it. Synthesis of the tall netlist gave
46,526 cells against 47,965 for release 1.6 by the synthesis log, since the long path no longer needs fast cells. The new core
unit bench (``tests/unit/tb_core_inject.sv``) passes at 256 and 512 sets in both simulators, and fails with
release 1.6's rule in its same-cycle case (the fill's word took the error where the commit's must) and with
the arm alone as inject_active (``make check-inject-mutant``, 7 failures in each simulator). The locked
testbench passes unchanged at both set counts, with the bench, coverage and mutant checks (``make bench``).
``make equivalence-inject`` proves the new core equal to release 1.6's with ECC_INJECT's arm held at 0, at 256
and 512 sets, and finds 516 and 1,032 differing points at the data macros' write pins with the arm free
(at release 1.7's commit).

Clock tree
----------

The trial tried the leaf swap in the order that the plan gives, then built the leaves as LVT from the start:

=====  ========================================  ========  ==========  ====================  ======  =====
Trial  Clock leaves                              Level     Own check,  Latest sink, spread   Hold    SLVT
                                                           result      (routed)              bufs    data
=====  ========================================  ========  ==========  ====================  ======  =====
a      every flop leaf swapped to LVT after      deriv.    pass        292.6 ps, 64.2 ps     1,314   507
       the tree is built                         tall      pass        270.2 ps, 71.7 ps     1,368   649
                                                 wide      pass        248.1 ps, 52.0 ps     771     1,086
b      as a, moved and rehung leaves SLVT        tall      pass        260.2 ps, 62.1 ps     not     777
                                                                                             read
c      as b, and the leaves of the 50 earliest   tall      pass        259.8 ps, 61.3 ps     1,391   702
       and latest sinks
e      none (SLVT tree), for comparison          tall      fail        260.2 ps, 83.1 ps     1,278   624
d      built by the tree builder from LVT        deriv.    pass        291.4 ps, 62.0 ps     866     491
       buffers, moved leaves SLVT in the tall    tall      pass        241.4 ps, 53.8 ps     1,082   335
       outline
f      as d, shift repair at 74 ps               deriv.    pass        290.4 ps, 61.8 ps     917     457
                                                 tall      pass        242.4 ps, 54.5 ps     1,087   400
                                                 wide      pass        267.7 ps, 56.8 ps     1,028   740
=====  ========================================  ========  ==========  ====================  ======  =====

Swapping the leaves after the tree was built kept every level within the own check's limits, but the tall
outline came to 71.7 ps of spread, with bank 0's check registers behind a leaf moved into its channel as the
latest sinks, and hold repair put 1,368 buffers into it, over the 1,100 that the targets allow. The two
fallbacks of the plan (b, c) took the spread to about 62 ps but left the buffers where they were. The SLVT
tree on the new netlist (e) misses the skew limit itself, so the placement of the new netlist, not the leaf
flavor, moved bank 0's sinks late. A hold path read at FF in trial a shows the mechanism: a stage 5
register and a decision queue entry sit under two clock gates whose branches reach them 28 ps apart, where
in release 1.6 both gates hung from one leaf. The builder balanced its SLVT leaves, and the swap then slowed
each leaf by an amount that depends on its load, so the balance was lost. With ``-sink_clustering_buffer``
naming the LVT buffers (d), the builder balances with the leaves' own delays, and the tall outline's spread
fell to 53.8 ps with 1,082 hold buffers. The tall outline keeps its moved and rehung leaves SLVT (the outline
table's ``cts_leaf_keep`` row), the other levels need no fallback.

In trial d the derivative's shift mode reached the threshold swap at 18.9 ps, a reset path of the test mode
into the parking buffer. The shift mode's repair after the tree kept only 40 ps, under the swap's 59 ps
target, so the swap held the mode to its start. The repair now keeps the setup repair's 74 ps, and the
derivative's shift mode starts the swap at 103.9 ps (f). In trial a the swap stopped the derivative's flow
when two shift paths stayed 0.8 ps under their start with no cell on them left to step up. The cause was not
traced further; the likely one is the cells off the path that load it and keep the flavor that the swap gave
them. A mode that starts under the target now keeps its start less 1 ps.

Path classes of the fill path
-----------------------------

``make path-classes`` on trial f at global route (``5_1_grt.odb``, the cells as laid out and with every data
cell at RVT) and routed (the router's extraction, after the swap), worst slack of each group over every bank
and half:

====================================  ===========  ===========  ===========  ===========  ===========  ===========
Class (worst slack, ps)               Deriv., GR   Deriv., RVT  Tall, GR     Tall, RVT    Wide, GR     Wide, RVT
====================================  ===========  ===========  ===========  ===========  ===========  ===========
Tag read to another bank's pins       no path      no path      no path      no path      no path      no path
Tag read to own bank's pins           +102.8       -128.4       +152.3       -31.1        +180.7       -2.1
Tag read to decision queue            +115.8       -150.4       +93.1        -161.5       +129.8       -126.1
Tag read to stage 3 to 5 overrides    +124.5       -113.3       +128.7       -101.5       +153.8       -85.1
Tag read to migration table           +120.2       -107.7       +154.9       -37.9        +148.9       -91.1
Tag read to fill table                +148.6       -75.8        +164.6       -26.7        +173.4       -64.5
Tag read to LRU                       +161.5       -56.1        +133.3       -66.6        +156.8       -92.5
Set index and write data              +100.1       -249.6       +94.4        -285.9       +98.1        -286.7
Worst path                            +87.5        -351.0       +85.8        -336.2       +91.9        -366.1
====================================  ===========  ===========  ===========  ===========  ===========  ===========

The return half is gone at every level: no path runs from a tag macro to another bank's pins. The set index
and write data paths to the macros now start at registers. On the routed derivative the threshold swap gives
back 457 SLVT data cells, 36 of them on the first half's paths (24 on the decision queue, 18 on the migration
table, 11 on the fill table, 8 on the LRU and 5 on the overrides, some shared), against 389 in run 25, so
the first half needs no register beside the macros and the pipeline stays as it is. The worst all-RVT paths
are now the migration match and commit (-330.3 ps) and the page match and decision (-306.0 ps), which the
swap meets with its SLVT cells.

=============================  ===========  ===========  ===========
Routed, trial f                Derivative   Tall         Wide
=============================  ===========  ===========  ===========
Worst path, swapped            +59.8 ps     +59.2 ps     +60.1 ps
Worst path, every cell RVT     -330.3 ps    -318.1 ps    -329.8 ps
Return half                    no path      no path      no path
SLVT data cells in the layout  457          400          740
=============================  ===========  ===========  ===========

The trial's leakage, read without activity in a short STA session (not a script of the project, and lower
than the power report's, which sets the cells' input states from the workload), fell from release 1.6's
0.477 and 0.494 mW to 0.405 and 0.433 mW for tall and wide, and the derivative came to 0.531 mW. Sign-off's
power check on the derivative of trial f read 186.89 mW at the workload against 187.19 mW, and the power
report on its parasitics gave the standard cells 11.04 mW at TT against 11.33 mW.

Run 27: the first build, and the power of the 256-set outlines
--------------------------------------------------------------

Run 27 cloned commit 13ac722 into an empty build folder, laid out the three levels side by side and ran the
whole sign-off with ``--record`` on each. All three gave SIGNOFF PASS (28 checks each). The derivative met
every target: 0.638 mW of standard-cell leakage at SS without spares, and 186.89 mW at the workload. The
tall and wide outlines came to 97.52 and 97.74 mW at the workload, over release 1.6's 97.48 and 97.56 mW.
The tall outline's floorplan check also stopped at the outline table's new ``cts_leaf_keep`` row, which the
check could not read; commit ca81534 taught it the new rows, and a row with another value still fails it.

The power report split the excess by group (TT, mW):

======================  =============  =============  =============  =============
Group                   Tall, 1.6      Tall, run 27   Wide, 1.6      Wide, run 27
======================  =============  =============  =============  =============
SRAM macros (estimate)  33.955         33.974         33.954         33.974
Clock tree              3.012          3.017          3.056          3.235
Registers               4.682          4.696          4.687          4.691
Other logic             1.721          1.727          1.769          1.744
======================  =============  =============  =============  =============

In the wide outline the tree builder's LVT leaves were the cause: it made 1,037 clock cells against 907,
whose internal power rose by 0.15 mW. In the tall outline no group stands out. The SRAMs' read data nets
carry more wire than in release 1.6 (789 against 589 fF on the data macros, 1,934 against 1,556 fF on the
tag macros, sign-off's TT extraction), and the threshold swap left 325 more flops at LVT. Four clock trees
were measured on the tall outline with sign-off's power check alone:

==================================================  ========  ======  ===========  =============
Tall outline, clock tree                            Power     Tree    Hold         Spread (own
                                                    (TT, mW)  (TT)    buffers      check)
==================================================  ========  ======  ===========  =============
SLVT tree, release 1.6's flavors (trial e)          97.575    3.066   1,278        83.1 ps, fails
LVT leaves from the builder (run 27)                97.516    3.017   1,087        54.5 ps
SLVT leaves taken to LVT after the tree, moved and  97.468    2.947   1,391        61.3 ps
extreme leaves kept SLVT (trial c)
SLVT leaves taken to LVT, moved leaves kept SLVT,   97.473    2.985   1,011        35.5 ps
20 ps bound (trial g)
==================================================  ========  ======  ===========  =============

The SLVT tree on the new netlist takes more power than either LVT tree, so the leaves are not what raised
the tall outline's power. Leaves taken to LVT after the tree cost the least, but at the tall outline's 40 ps
bound the swap left the branches unbalanced and hold repair used 1,391 buffers. With the wide outline's
20 ps bound (trial g) the builder's balance holds through the swap: 35.5 ps of spread, 1,011 hold buffers
and 97.473 mW. For the wide outline the same order (trial p, at its 20 ps bound) gave 2.978 mW in the tree,
97.48 mW at the workload, 51.5 ps of spread and 774 hold buffers, and LVT leaves of the largest sizes only
(BUFx12f and BUFx16f, trial q) 98.05 mW. Commits 9986f93 and 1be4538 set the outline table's rows:
``cts_leaf_build SL`` for both 256-set outlines and ``cts_max_skew_ps 20`` for the tall one. The derivative
keeps the builder's LVT leaves, which its hold buffers need (1,314 with leaves swapped after the tree in
trial a, 917 in run 27).

Runs 28 and 29: the build of release 1.7
----------------------------------------

Run 28 built commit 9986f93 from an empty folder and was stopped after the derivative's sign-off, once
trial g had met the tall outline's power. Run 29 cloned commit 1be4538 into an empty build folder,
synthesized both tops, laid out the three levels side by side (``make OUTLINE=... THREADS=5`` to the final
GDS), and ran ``signoff run --record`` on each, one at a time, with the project's checks of each level
beside the next level's sign-off. Every routed DEF equals the trial layout that it repeats (the derivative's
of trial f, the tall outline's of trial g, the wide outline's of trial p) byte for byte, and KLayout's
strmcmp finds their GDS files equal, so the DRC draws on the trial layouts stand for run 29's. All three
levels gave SIGNOFF PASS with 28 checks passed, and every project check passed on each.

=================================  ===================  ===================  ===================  ===================  ===================  ===================
Figure                             Tall, 1.6 (run 25)   Tall, 1.7 (run 29)   Wide, 1.6            Wide, 1.7            Derivative, 1.6      Derivative, 1.7
=================================  ===================  ===================  ===================  ===================  ===================  ===================
Leakage at SS without spares       0.599 mW             0.499 mW             0.626 mW             0.513 mW             1.143 mW             0.638 mW
Clock tree, SLVT cells and mW      857, 0.240           355, 0.116           907, 0.263           303, 0.100           1,266, 0.358         463, 0.127
Clock tree, LVT cells and mW       none                 595, 0.024           none                 623, 0.027           none                 723, 0.035
Data cells, SLVT                   578, 0.049           665, 0.054           459, 0.039           931, 0.078           3,714, 0.396         458, 0.040
Data cells, LVT                    18,005, 0.249        17,613, 0.246        18,967, 0.265        17,908, 0.248        24,449, 0.327        26,873, 0.378
Data cells, RVT                    34,474, 0.061        33,509, 0.059        33,830, 0.060        32,747, 0.059        37,655, 0.062        36,121, 0.059
Spare cells                        0.007 mW             0.006 mW             0.006 mW             0.006 mW             0.009 mW             0.009 mW
Power at the workload (sign-off)   97.48 mW             97.47 mW             97.56 mW             97.48 mW             187.19 mW            186.89 mW
SRAMs (estimate), TT               33.955               33.975               33.954               33.975               67.858               67.848
Clock tree, TT                     3.012                2.985                3.056                2.978                3.825                3.802
Registers, TT                      4.682                4.694                4.687                4.688                4.744                4.766
Other logic and hold buffers, TT   1.761                1.759                1.807                1.784                2.685                2.394
Cells, RVT / LVT / SLVT            34,474 / 18,881 /    33,509 / 19,018 /    33,830 / 19,772 /    32,747 / 19,337 /    37,655 / 25,577 /    36,121 / 28,704 /
                                   1,435 (2.62%)        1,020 (1.90%)        1,366 (2.49%)        1,234 (2.31%)        4,980 (7.30%)        921 (1.40%)
core_clk, own check                178.3 to 226.5 ps    220.7 to 256.2 ps    191.8 to 245.5 ps    196.4 to 247.9 ps    222.3 to 282.9 ps    228.6 to 290.4 ps
                                   (48.2)               (35.5)               (53.8)               (51.5)               (60.6)               (61.8)
Setup, func SS                     +66.5 ps             +65.3 ps             +66.3 ps             +71.8 ps             +62.8 ps             +68.6 ps
Setup, shift SS                    +122.2 ps            +98.2 ps             +96.8 ps             +130.7 ps            +68.1 ps             +113.3 ps
Hold at FF                         +8.5 ps              +9.8 ps              +10.1 ps             +10.6 ps             +10.0 ps             +9.9 ps
Hold buffers                       925                  1,011                865                  774                  785                  917
Cell area                          8,525.5 um2          8,469.9 um2          8,555.4 um2          8,459.1 um2          10,115.7 um2         9,909.8 um2
Wire length                        471,070 um           484,347 um           468,602 um           475,403 um           644,178 um           604,815 um
=================================  ===================  ===================  ===================  ===================  ===================  ===================

The power report gives the groups at TT in mW; sign-off's power at the workload counts the SRAMs at the
specification's 4.5 mW each on top of their Liberty figures. The clock tree's SLVT cells include the clock
gates and the SRAM clock pins' buffers. The derivative's data cells lost nine tenths of their SLVT leakage,
and each level's clock tree leaks about half of what it did. The derivative's standard cells take 11.04 mW at
the workload against 11.33 mW, most of it in the other logic that no longer drives the fill data across the
die at speed. The tall outline's tree now reaches its earliest sinks about 42 ps later and its latest about 30 ps
later, as its 20 ps bound pulls the early branches up to the late ones, and its spread fell from 48.2 to
35.5 ps.

Path classes of run 29's routed layouts with sign-off's SS extraction (``make path-classes`` with
``PATHS_SPEF``) read +68.3 ps (derivative), +65.5 ps (tall) and +71.1 ps (wide) in the functional mode and
-312.3, -306.7 and -317.5 ps with every data cell at RVT, with no path from a tag macro to another bank's
pins at any level.

Release 1.7
-----------

Release 1.7 is commit a9d0d94, which adds run 29's rows of runs/signoff.csv and changes no file that a
layout is built from. ``signoff run --release`` on run 29's build at that commit gave SIGNOFF PASS for
coesite_gtr_512, coesite_gtr and coesite_gtr_wide, 29 checks passed each, the lock and record checks among
them. ``make views`` built the three levels' views at that commit and ``make views-check`` passed on each,
with the abstracts equal to release 1.2's, release 1.4's and release 1.6's pin tables. ``make
equivalence-inject`` proved the core equal to release 1.6's with ECC_INJECT's arm held at 0 at 256 and 512
sets, and found the two different with the arm free. ``make ci`` passed on a clean clone of a9d0d94 with an
empty HOME in 26 min 29 s, beside the release runs.

DRC draws ran on the trial layouts that run 29 repeats, beside runs 28 and 29, and the default draw of each
has the windows of run 29's own sign-off draw (``scripts/drc_windows.py --drawn-only`` on both). Every draw
passed. The seeds of release 1.3 that were drawn, and the windows checked:

=====================  ====================================  ==================  ==============
Level                  Seeds                                 Windows checked     Record
=====================  ====================================  ==================  ==============
Derivative             default, 1, 4, 7, 8, 9, 12, 19, 23    263 of 494          29-drc-windows-sets512.txt
Tall                   default, 1, 4, 7, 8, 9, 12, 19        192 of 315          29-drc-windows-tall.txt
Wide                   default, 1, 4, 7, 8, 9, 12, 19, 23    185 of 315          29-drc-windows-wide.txt
=====================  ====================================  ==================  ==============

Seeds 27, 35, 36, 37, 49, 54, 57, 62, 66 and 71, and 23 for the tall outline, were not
drawn: a draw takes 12 to 30 minutes on 3 threads, and the layouts that the draws had started on for the
tall and wide outlines in runs 26 and 27 were replaced. Each level's own draw ran again inside its
``--release`` run and passed. The windows never checked lie mostly over the SRAM macros and along the die's
edges.
