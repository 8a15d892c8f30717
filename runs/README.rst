Runs
====

Each run that decided something has a record beside this table. Slack is at the slow corner (SS, 0.63 V,
100 C) with 5% OCV and 33 ps of setup uncertainty, hold at the fast corner (FF) with 8 ps. WNS and TNS are
those of the functional mode unless the cell names another mode. Area is the standard-cell area without the
SRAMs, with the utilization of the core. Figures through the SRAMs rest on their abstract views and are
estimates.

===  =========  ===============  ===============  =========  =======  ==========  ============  =================
Run  Source     Stage reached    WNS              TNS        Hold     Overflow    DRC           Area, utilization
===  =========  ===============  ===============  =========  =======  ==========  ============  =================
01   6dcf301    placement        +41.6 ps         0          not run  none        not run       53.1% at the
                                 (ideal clocks)                       (placement                floorplan
                                                                      0.097)
02   951d13c    GDS, whole       +81.6 ps         0          +5.5 ps  0           856 (M6.W.2)  8,818 um2, 56.9%
                sign-off
03   morning    GDS, slack,      +114.7 ps        0          +5.0 ps  1 track     not run       not recorded
     netlist    electrical,
                clocks
04   before     GDS, whole       +83.3 ps;        0; shift   +5.7 ps  10 tracks   856 (M6.W.2)  8,705 um2, 56.5%
     37bf4d6    sign-off         shift -40.0 ps   -2.318 ns
05   run 04's   GDS, slack,      +102.3 ps;       0          +6.0 ps  0           0 judged      57%
     placement  electrical, drc  shift +212.8 ps
06   2157a10    GDS, whole       +121.7 ps;       0          +4.7 ps  0           0 judged      8,786 um2, 56.8%
                sign-off,        shift +269.8 ps
                SIGNOFF PASS
07   c256066    GDS, whole       +121.7 ps;       0          +4.7 ps  0           0 judged      8,786 um2, 56.8%
                sign-off,        shift +269.8 ps
                SIGNOFF PASS
08   7a78f71    GDS, whole       +121.7 ps;       0          +7.4 ps  0           0 judged      8,885 um2, 57.1%
                sign-off,        shift +267.7 ps
                SIGNOFF PASS
08   57046b1    run 08's GDS,    +121.7 ps;       0          +7.4 ps  0           0 judged      8,885 um2, 57.1%
                whole sign-off,  shift +267.7 ps
                SIGNOFF OPEN
                (gatesim, tool)
09   a9aab87    GDS, whole       +122.4 ps;       0          +12.7    0           0 judged      8,487 um2, 55.7%
                sign-off,        shift +241.4 ps             ps
                gatesim and
                record open
10   f7e5fe0    GDS from an      +122.4 ps;       0          +12.7    0           0 judged      8,487 um2, 55.7%
                empty build,     shift +241.4 ps             ps
                whole sign-off,
                SIGNOFF PASS
11   trials     GDS; slack,      +74.5 (c),       0          +14.7,   0           0 judged      8,281 to
     a to l     electrical and   +77.5 (i),                  +9.3,                              8,421 um2
                clocks (c);      +79.7 ps (k)                +9.1 ps
                whole sign-off
                (i, k), record
                failed
11   4d3747e    GDS from an      +73.6 ps;        0          +8.8 ps  0           0 judged      8,291 um2, 55.0%
                empty build,     shift +153.9 ps
                whole sign-off,
                SIGNOFF PASS
12   scratch    ECO with the     -228.8 ps;       28 end-    +8.8 ps  0           not run       run 11's
     base       same-cycle       shift -348.6 ps  points                                        layout
                clear; slack,                     failing
                frozen, routing
12   before     GDS, whole       +75.0 ps;        0          +9.3 ps  0           0 judged      8,389 um2, 55.4%
     642968e    sign-off,        shift +152.1 ps                                                (95.5 um2 of
                electrical                                                                      spares)
                failed
12   642968e    GDS, whole       +75.0 ps;        0          +9.3 ps  0           0 judged      8,389 um2, 55.4%
     (base)     sign-off,        shift +152.1 ps                                                (95.5 um2 of
                SIGNOFF PASS                                                                    spares)
12   bf7c285    ECO on the       +75.0 ps;        0          +9.3 ps  0           0 judged      unchanged
     (ECO)      base, whole      shift +151.6 ps
                sign-off, all
                passed but the
                record
13   f02aa44    base and ECO     +75.0 ps;        0          +9.3 ps  0           0 judged      8,389 um2, 55.4%
                from an empty    shift +151.6 ps                                                (95.5 um2 of
                build, whole                                                                    spares)
                sign-off of
                each, SIGNOFF
                PASS
14   bb4a82e    global route     +96.6 ps         0          not run  5 edges     not run       56% of the core
                (1.0 ns, 1.2's   (router's                            one track                 at global route
                settings)        estimate);                           over, free
                                 shift +75.1 ps                       tracks
15   bbeac50    GDS, whole       +68.9 ps;        0          +11.3    0           0 judged      8,577 um2, 56.0%
     (reused    sign-off, all    shift +114.1 ps             ps
     floor-     passed but the
     plan)      record
16   168938e    GDS from an      +65.0 ps;        0          +10.6    0           0 judged      8,528 um2, 55.9%
                empty build      shift +109.2 ps             ps                                 (95.5 um2 of
                folder, whole                                                                   spares)
                sign-off,
                SIGNOFF PASS
17   d403dd8    GDS from an      +65.0 ps;        0          +10.6    0           0 judged      8,528 um2, 55.9%
                empty build      shift +109.2 ps             ps                                 (95.5 um2 of
                folder, whole                                                                   spares)
                sign-off,
                SIGNOFF PASS
                (release 1.3)
18   a7aae7b    global route,    +86.4 ps         0          not run  1 edge,     not run       55.6% of the
                wide outline     (router's                            one track                 core after the
                (first trial)    estimate)                            over                      tree
19   e1fcbd2    GDS from an      +65.0 ps;        0          +10.6    0           0 judged      8,528 um2, 55.9%
                empty build      shift +109.2 ps             ps                                 (run 17's
                folder, tall,                                                                   layout)
                whole sign-off,
                SIGNOFF PASS
19   e1fcbd2    GDS, wide,       +64.9 ps;        0          +10.4    0           0 judged      8,505 um2, 55.7%
                whole sign-off,  shift +92.3 ps              ps
                all passed but
                the record;
                1,183 hold
                buffers
20   c8ba264    GDS, wide,       +64.8 ps;        0          +9.8 ps  0           0 judged      8,514 um2, 55.7%
                whole sign-off,  shift +65.1 ps                                                 (91.0 um2 of
                all passed but                                                                  spares)
                the record;
                793 hold
                buffers
21   de456b6    GDS from an      +65.0 ps;        0          +10.6    0           0 judged      8,528 um2, 55.9%
                empty build      shift +109.2 ps             ps                                 (run 17's
                folder, tall,                                                                   layout)
                whole sign-off,
                SIGNOFF PASS
                (release 1.4)
21   de456b6    GDS from an      +64.8 ps;        0          +9.8 ps  0           0 judged      8,514 um2, 55.7%
                empty build      shift +65.1 ps                                                 (run 20's
                folder, wide,                                                                   layout)
                whole sign-off,
                SIGNOFF PASS
                (release 1.4)
22   e5ff015's  GDS, tall and    +59.0 ps;        0          +10.1    0           not run       8,557 um2, 55.9%
     layout     wide; path       +59.1 ps                    ps;                                (tall); 8,543
     files      classes, slack,  (routed, flow's             +9.4 ps                            um2, 55.8%
                clocks,          parasitics)                                                    (wide)
                electrical
23   e5ff015    GDS from an      +65.8 ps;        0          +10.1    0           0 judged      8,557 um2, 55.9%
                empty build      shift +95.6 ps              ps                                 (run 22's
                folder, tall,                                                                   layout)
                whole sign-off,
                SIGNOFF PASS
                (release 1.5)
23   e5ff015    GDS from an      +61.7 ps;        0          +9.4 ps  0           0 judged      8,543 um2, 55.8%
                empty build      shift +122.6 ps                                                (run 22's
                folder, wide,                                                                   layout)
                whole sign-off,
                SIGNOFF PASS
                (release 1.5)
24   working    placement and    +86.8 ps         0          not run  26 edges,   not run       54% at global
     tree       global route,    (router's                            free                      route
     (sets512)  derivative's     estimate)                            tracks
                trial
24   608b0bb    GDS,             +62.8 ps;        0          +10.0    0           0 judged      10,116 um2, 55.5%
     (sets512)  derivative,      shift +68.1 ps              ps
                whole sign-off,
                all but the
                record passed
24   working    GDS, tall and    +66.5 ps;        0          +8.5 ps  0           not run       tall and wide
     tree       wide with the    +66.3 ps                    ;                                  layouts of run 25
     (tall,     renamed tag                                  +10.1
     wide)      macros; slack,                               ps
                electrical
25   a6d3fba    GDS from an      +62.8 ps;        0          +10.0    0           0 judged      10,116 um2, 55.5%
                empty build      shift +68.1 ps              ps
                folder,
                derivative,
                whole sign-off,
                SIGNOFF PASS
                (release 1.6)
25   a6d3fba    GDS from an      +66.5 ps;        0          +8.5 ps  0           0 judged      8,526 um2, 55.8%
                empty build      shift +122.2 ps
                folder, tall,
                SIGNOFF PASS
25   a6d3fba    GDS from an      +66.3 ps;        0          +10.1    0           0 judged      8,555 um2, 55.9%
                empty build      shift +96.8 ps              ps
                folder, wide,
                SIGNOFF PASS
26   trials a   GDS; own clock   +59.8 (deriv.),  0          not run  0           not run       457, 400 and 740
     to g, p,   check, hold      +59.2 (tall),                                                    SLVT data cells
     q          report, path     +60.1 ps (wide)                                                  (trial f)
                classes; power   by the router's
                alone (c to g,   extraction
                p, q)
27   13ac722    GDS from an      +68.6, +67.0,    0          +9.9,    0           0 judged      9,910, 8,479 and
                empty build      +68.0 ps                    +9.8,                              8,483 um2
                folder, the                                  +9.3 ps
                three levels,
                SIGNOFF PASS;
                tall and wide
                over release
                1.6's power
28   9986f93    GDS from an      +68.6 ps         0          +9.9 ps  0           not run       9,910 um2
                empty build
                folder, stopped
                after the
                derivative
29   1be4538    GDS from an      +68.6 ps;        0          +9.9 ps  0           0 judged      9,910 um2, 55.1%
                empty build      shift +113.3 ps
                folder,
                derivative,
                whole sign-off,
                SIGNOFF PASS
                (release 1.7)
29   1be4538    GDS from an      +65.3 ps;        0          +9.8 ps  0           0 judged      8,470 um2, 55.6%
                empty build      shift +98.2 ps
                folder, tall,
                SIGNOFF PASS
29   1be4538    GDS from an      +71.8 ps;        0          +10.6    0           0 judged      8,459 um2, 55.5%
                empty build      shift +130.7 ps             ps
                folder, wide,
                SIGNOFF PASS
30   dff8489    global route,    +87.3 (tall),    0          not run  1 to 3      not run       not recorded
                path classes,    +88.7 (wide),                        tracks
                three levels     +87.1 (deriv.)   
31   dff8489    GDS, three       +63.0 ps (tall)  0          +9.8 ps  0           not run       not recorded
                levels; tall:                                (tall)
                slack, power
                (97.503 mW),
                clocks
32   458f1b4    GDS, derivative  +66.1 ps;        0          +9.3 ps  0           0 judged      9,915 um2, 55.1%
                and tall, whole  shift +96.3 ps
                sign-off,
                SIGNOFF PASS
                (release 1.8)
32   458f1b4    GDS, tall,       +63.0 ps;        0          +9.6 ps  0           0 judged      8,445 um2, 55.6%
                SIGNOFF PASS,    shift +73.5 ps
                97.545 mW
                (release 1.8)
32   458f1b4    GDS, wide,       +69.9 ps         0          not run  0           not run       not recorded
                power 97.71 mW
33   458f1b4    GDS, tall and    +63.9 (tall),    0          +8.1,    0           not run       not recorded
     with a     wide; slack and  +69.6 ps (wide)             +8.3 ps
     42 ps      power
     bound
34   17c1bc1    GDS, wide,       +69.6 ps;        0          +8.3 ps  0           0 judged      8,429 um2, 55.4%
                SIGNOFF PASS     shift +105.4 ps
                (release 1.8)
35   1048ad2    GDS from an      as runs 32 and   0          as runs  0           not run       as runs 32 and
                empty build      34                          32, 34                             34
                folder, three
                levels; DEF
                equal to runs
                32 and 34
===  =========  ===============  ===============  =========  =======  ==========  ============  =================

"0 judged" means that the DRC markers all lie in the rules that stock ASAP7 blocks break too, which sign-off
does not judge (56,931 markers in 14 rules on runs 06 and 07, 56,539 on run 08, 56,101 on runs 09 and 10,
55,237 on run 11, 55,208 on the base of runs 12 and 13 and 55,211 on their ECO, 55,696 on runs 16, 17 and
the tall layouts of runs 19 and 21, 55,524 on run 19's wide layout, 55,470 on the wide layouts of runs 20
and 21, 55,890 (tall) and 54,796 (wide) on run 23, 55,767 (tall), 55,089 (wide) and 83,931 in the
derivative's 99 windows on run 25, and 55,493 (tall), 56,776 (wide) and 84,321 (derivative) on runs 32 and 34). The router left no violation on any routed run.

Records
-------

==================================  ====================================================================
Record                              What it decided
==================================  ====================================================================
01-trial-placement.rst              PARK_DEPTH 12, and placement meets core_clk with margin
02-first-signoff.rst                the back-end faults of the stock flow: unread inputs, grid via stacks
03-clock-tree.rst                   the twelve SRAM clock pins on leaf buffers of their own, in the bank
                                    channels
04-back-end-signoff.rst             shift-mode reset paths, routing capacity and the grid's via stacks
05-shift-reset-and-grid.rst         the repairs of those three faults
06-first-pass.rst                   the first whole sign-off that passes, and its recorded figures
07-rebuild.rst                      a rebuild from an empty build folder repeats run 06 exactly
08-hold-margin.rst                  a hold margin of 14 ps in the flow, for 7.4 ps at the fast corner
09-input-hold-and-scan-order.rst    input hold repaired from an ideal edge, and scan chains stitched by clock
                                    gate (6,693 hold buffers to 1,637)
10-closing-run.rst                  the whole sign-off from an empty build folder that release 1.0 rests on
11-leakage-and-area.rst             the threshold swap after routing, scan order by clock leaf, delay cells
                                    for hold, downsizing and high-effort synthesis, and the whole sign-off
                                    from an empty build folder that release 1.1 rests on
12-spares-and-eco.rst               spare cell groups, the ERROR_LOG change as a metal-only ECO, and the
                                    builds that release 1.2 rests on (runs 12 and 13)
14-first-trial.rst                  release 1.2's flow at 1.0 ns to global route: no path class fails, and
                                    the period-dependent settings are derived from the period
15-closing.rst                      the whole sign-off of the 1.0 GHz grade, the floorplan key, and the
                                    build from an empty folder that release 1.3 rests on (runs 15 to 17)
18-wide-first-trial.rst             the wide outline's first floorplan to global route: no path class
                                    fails, and the outline goes on to routing unchanged
19-wide-closing.rst                 the wide outline's closing runs, the clock tree skew bound that brings
                                    its hold buffers under the ceiling, the tall outline against the wide,
                                    and the build from an empty folder that release 1.4 rests on (runs 19
                                    to 21)
22-functional-revision.rst          release 1.5's tests failing on release 1.4's RTL, both outlines with
                                    the new RTL and noc_clk spare flops through routing with no failing
                                    class, and the build from an empty folder that release 1.5 rests on
                                    (runs 22 and 23)
24-512-set-derivative.rst           the 512-set derivative: its cell count against the plan, the trial's
                                    four floorplan fixes and the gap between the halves of a bank, path
                                    classes by bank and half beside release 1.5's tall outline, the three
                                    attempts at its leakage, and the build from an empty folder that
                                    release 1.6 rests on (runs 24 and 25)
26-leakage-recovery.rst             the leakage recovery: the SLVT clock tree and the fill path's return
                                    half removed at all three levels, the path classes of both halves,
                                    the clock tree trials and the power of the 256-set outlines, and the
                                    build from an empty folder that release 1.7 rests on (runs 26 to 29)
30-repairs.rst                      release 1.8's four repairs and their failing tests, the repair at
                                    global route, the power of the 256-set outlines, the wide outline's
                                    tree builder bound of 42 ps, and the layouts that release 1.8 rests on
                                    with their rebuild from an empty folder (runs 30 to 35)
==================================  ====================================================================

signoff.csv holds the figures recorded by sign-off, the rows of the derivative and the tall outline from run
32 and of the wide outline from run 34, against which every later whole run of each level is compared.
layout.png and layout-routed.png are pictures of run 32's routed tall layout, drawn by ``make picture``,
32-sets512-layout.png and 34-wide-layout.png those of the derivative and the wide outline,
29-wide-layout.png and 29-sets512-layout.png those of run 29, 25-wide-layout.png and 25-sets512-layout.png those of run 25, and
14-first-trial.png is run 14's placement. layout.png leaves
out the signal wires and VSS, so that the macros, the bank channels, the VDD straps on M8 and M9 and the pins
stand out. layout-routed.png shows the signal routing. 18-wide-first-trial.png is run 18's wide layout at
global route, 20-wide-layout.png the wide layout of runs 20 and 21 and 23-wide-layout.png run 23's, drawn as
layout.png is. 11-drc-windows.txt, 13-drc-windows.txt, 17-drc-windows.txt, 20-drc-windows.txt,
23-drc-windows-tall.txt, 23-drc-windows-wide.txt, 25-drc-windows-sets512.txt, 29-drc-windows-tall.txt,
29-drc-windows-wide.txt, 29-drc-windows-sets512.txt, 32-drc-windows-tall.txt, 32-drc-windows-sets512.txt and
34-drc-windows-wide.txt are the records that scripts/drc_windows.py wrote of the DRC draws on the layouts
of runs 11, 13, 17, 20, 23, 25 (the derivative), 29, 32 and 34, with the windows of each draw and their union.
