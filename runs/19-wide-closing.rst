Runs 19 to 21: the wide outline's closing runs and the build of release 1.4
============================================================================

Run 18 took the wide outline to global route with no failing path class (run 18's record). These runs take
it through detailed routing and the whole sign-off, fix the one target that it missed, and build both
outlines of release 1.4 from an empty build folder. Every run below used 8 threads (``THREADS=8``). Slack is
at the slow corner (SS) with 5% OCV and 33 ps of setup uncertainty, hold at the fast corner (FF) with 8 ps,
unless a figure names another corner. Figures through the SRAMs rest on their abstract views and are
estimates.

Run 19: both outlines from one checkout
---------------------------------------

Run 19 built both outlines from an empty build folder at commit e1fcbd2, with ``make signoff
OUTLINE=wide`` and ``make signoff OUTLINE=tall`` started a minute apart in the same checkout, so that the two
whole sign-off runs overlapped. Each outline wrote only into its own tree, build/tall or build/wide, and both
sign-off runs and both outlines' project checks ran to their end (design review, WO-2).

The tall outline passed the whole sign-off, SIGNOFF PASS with 29 checks, the record check among them: every
recorded figure equals run 17's within sign-off's tolerances. Its layout is release 1.3's. Release 1.3's
commit, 4b31aed, was built separately in a checkout of its own with ``make
build/flow/results/asap7/coesite_gtr/base/6_final.gds THREADS=8``, and its final DEF, netlist, SPEF, SDC, pin
order, scan chain file and scan order equal run 19's tall files byte for byte. The two GDS files differ in
1,752 bytes, the time stamps of the library and of each structure; KLayout's layout comparison finds the two
layouts equal.

The wide outline passed every check of the whole sign-off but the record, which has no row for
coesite_gtr_wide before the outline's first recorded run. Setup at SS was +64.9 ps, hold at FF +10.4 ps, and
every project check passed. It missed one target: ``make hold-report OUTLINE=wide`` counted 1,183 hold
buffers, over the ceiling of 1,100 (the tall outline has 781).

Hold buffers by cause
~~~~~~~~~~~~~~~~~~~~~

=====================================================  ==============  ==============
Hold buffers by class (make hold-report)               Tall, run 19    Wide, run 19
=====================================================  ==============  ==============
Scan chain hop and scan ports, shift mode              178             164
Input port to register                                 386             473
Register to register, data and enable                  212             542
Synchronizer stage to stage and SRAM inputs            5               4
Total                                                  781             1,183
Inserted by the repair after the clock tree            250             327
Inserted by the repair at global route                 531             856
=====================================================  ==============  ==============

The growth is in the register-to-register paths. Their largest groups in the wide layout were the far
port's queue entries to its output register (104 buffers, none in the tall layout), stage 3 to stage 4 of
the pipeline (79, none), read_tag to capture_tag in the bank channels (75, against 31) and the parking
buffer's release registers to the decision's remap registers (about 120, against 16). These are short paths
between neighbouring registers, so their hold rests on the skew between their clocks. Over the distinct
register pairs that received a buffer, the own clock check's late arrivals put the capture clock a median
6.8 ps after the launch clock in the wide layout (upper quartile 14.8 ps, 362 pairs) and 2.7 ps in the tall
one (7.3 ps, 207 pairs): the far port's output registers, for one, were clocked at 218.4 ps on average and
their queue entries at 210.8 ps, where the tall layout had 208.1 and 207.8 ps. The clock tree builder had
stopped at a skew of 35.6 ps by its own estimate, inside its bound of 40 ps, and the project's clock check
read a spread of 51.2 ps over every sink with the SRAM clock pins (tall: 36.7 ps).

The fix aims at that skew. The wide outline gives the tree builder a skew bound of 20 ps, through a new row
of the outline table (``cts_max_skew_ps``); the tall outline keeps 40 ps, and its layout does not change.
A trial on run 19's wide placement, taken to global route, gave a tree skew of 25.8 ps for 35.6 ps, at a
latency of 232 to 258 ps for 194 to 230 ps, and 257 + 536 = 793 hold buffers. At global route its
functional classes stayed within 1.3 ps of run 19's worst (+86.1 against +87.4 ps by ``make
path-classes``), the reset pins in test mode fell from +98.9 to +38.7 ps, and the M2S inputs from +168.8 to
+110.5 ps. The reset pins are bounded by a 1.000 ns maximum delay that ignores the capture clock's latency,
from an input delay that counts from a register clock pin near the mean arrival, so a later tree counts
against them in full. The trial's tree arrived about 35 ps later; the rest of the 60 ps came with a new
worst endpoint, the error log registers, and was not traced further. Both classes stay well over 0 ps, so the fix
went on to detailed routing unchanged (commit c8ba264).

Run 20: the wide closing run
----------------------------

Run 20 is ``make signoff OUTLINE=wide THREADS=8`` at commit c8ba264, on the build tree of run 19 (the
changed settings made every stage from the floorplan on again). Every check of the whole sign-off passed but
the record, as in run 19. Its figures:

=====================================  =========================================================================
Figure                                 Run 20, wide
=====================================  =========================================================================
Setup, func, SS / TT / FF              +64.8 / +151.7 / +196.7 ps; worst path far_req_ready to
                                       u_far_port.almost_full
Setup at the outputs, SS               +106.3 ps
Setup, shift, SS                       +65.1 ps, core_rst_n in test mode to u_config_regs.error_log[17]
Hold, SS / TT / FF                     +28.2 / +17.4 / +9.8 ps; the worst at FF a scan hop between two LRU bits
Input hold at FF, BUFx2 / ideal        +16.2 / +15.5 ps in both modes (``make check-input-hold``)
core_clk insertion, spread             220.4 to 260.5 ps, 40.1 ps over every sink with the SRAM clock pins (own
                                       check); sign-off: 226.5 ps mean, 24.1 ps skew, 12.2 ps at the port
                                       registers
Hold buffers                           793: 156 in the shift mode's scan paths, 482 input port to register,
                                       151 register to register, 4 synchronizer
Cells by flavor                        30,587 RVT, 22,273 LVT, 1,350 SLVT (2.49%)
Standard-cell leakage, SS              0.643 mW without spares, 6.1 uW in the 800 spare cells
Power at the workload, TT              97.61 mW, 87.96 mW of it in the SRAMs (estimate)
Static drop, 4.5 mW a macro            VDD 0.34%, VSS 0.23% (estimate)
Spare cells                            40 groups, 91.0 um2, 1.08% of the other cells; farthest register
                                       17.4 um from a group
Routing                                464,786 um of wire, 640,990 vias, no router violation
=====================================  =========================================================================

What limits setup: every class ends between +62.8 and +75 ps by the router's extraction, because the
threshold swap after routing moves every data cell to RVT and gives only the paths under its 59 ps target
their faster cells back. The worst path is the same tier ready input to the almost-full flag as in the tall
outline (+65.0 ps there), and sign-off's own extraction reads +64.8 ps on it.

Paths by class, first trial and closing run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Worst slack in ps at SS by ``make path-classes OUTLINE=wide``, with the count of endpoints under 200 ps in
parentheses. Run 18's figures are those of its record, at global route with the router's estimate and
before the threshold swap. Run 20's are those of the routed layout with its own SPEF (``PATHS_DB`` and
``PATHS_SPEF`` on 6_final), after the swap, which brings the paths down to about its target by design; no
endpoint is under 0 ps.

=======================================  ==================  ===================
Class                                    Run 18, global      Run 20, routed
                                         route
=======================================  ==================  ===================
Input M2S                                +195.1 (2)          +98.5 (152)
Tier ready to the almost-full flag       +90.4 (2)           +63.9 (2)
Other tier ready endpoints               +94.0 (20)          +74.2 (20)
Set index to bank 0 / 1 / 2 / 3          +98.6 / +100.5 /    +78.5 / +86.9 /
                                         +91.0 / +106.4      +63.7 / +84.2
Bank check to decision, bank 0 / 1 /     +180.9 / +222.2 /   +140.1 / +115.9 /
2 / 3                                    +139.3 / +169.0     +85.2 / +102.6
Bank check (inside a bank)               +94.2 (31)          +64.5 (32)
Migration match and commit               +86.4 (857)         +74.7 (749)
Page match and decision                  +90.5 (251)         +64.3 (1,086)
Ingress and decode                       +87.4 (41)          +62.8 (59)
Crossings                                +318.5              +278.4
Clock gate enable                        +89.0 (53)          +69.1 (57)
Output tier                              +149.3 (168)        +73.8 (194)
Scan, shift mode                         +4,493.4            +4,471.1
Reset pins in test mode, shift mode      +96.5 (350)         +58.8 (1,558)
=======================================  ==================  ===================

The worst set index path of bank 2 is a write-data path, from the configuration block's ECC injection
register to way 0's write data; at the address and enable pins bank 2 has +72.6 ps. Among the bank check to
decision paths, bank 2's (south-west) have the least slack, as in run 18.

Fixes and what they gained
~~~~~~~~~~~~~~~~~~~~~~~~~~

========================================  =================================================================
Fix                                       Gain
========================================  =================================================================
Pin spacing of the north edge's last      placed m2s_req_data[47] on the planned pitch, with the pin plan
pins (commit 9e5e330, before run 19)      check passing; the tall pin order unchanged
Tree skew bound of 20 ps for the wide     hold buffers 1,183 to 793; sign-off's core_clk skew 36.3 to
outline (commit c8ba264)                  24.1 ps; own check spread 51.2 to
                                          40.1 ps; at a cost of 29.6 ps of mean insertion delay (196.9 to
                                          226.5 ps), 0.19 mW of clock power and 27 ps of shift-mode setup
                                          (+92.3 to +65.1 ps)
Path class report keeps its worst slack   the report completes on the routed layout (it had stopped on a
as a number (commit 7b4d52e)              stale path object); no layout change
========================================  =================================================================

No RTL change was made, and none had a reason: no path class failed in either trial.

Tall and wide
-------------

The tall column is release 1.3's layout (run 17, rebuilt unchanged by runs 19 and 21); the wide column is
run 20 (and run 21, which rebuilt it). Leakage and hold buffers are by the project's reports, insertion and
spread by its clock check, the rest by sign-off.

=====================================  ==========================  ==========================
Figure                                 Tall                        Wide
=====================================  ==========================  ==========================
Die                                    146.448 x 203.04 um         204.12 x 145.8 um
Setup, func, SS                        +65.0 ps                    +64.8 ps
Setup, shift, SS                       +109.2 ps                   +65.1 ps
Hold, FF / SS                          +10.6 / +27.5 ps            +9.8 / +28.2 ps
Input hold at FF, BUFx2 / ideal        +18.3 / +9.1 ps             +16.2 / +15.5 ps
core_clk insertion, latest sink        229.8 ps                    260.5 ps
core_clk spread, every sink            36.7 ps                     40.1 ps
Cells by flavor, RVT / LVT / SLVT      34,023 / 18,536 / 1,808     30,587 / 22,273 / 1,350
SLVT share                             3.33%                       2.49%
Standard-cell leakage, SS              0.638 mW                    0.643 mW
Power at the workload, TT              97.53 mW                    97.61 mW
Cell area, utilization                 8,527.7 um2, 55.9%          8,514.3 um2, 55.7%
Hold buffers                           781                         793
Wire length                            484,200 um                  464,786 um
Static drop, VDD / VSS                 0.21% / 0.28%               0.34% / 0.23%
DRC windows checked                    237 of 315 (19 draws)       212 of 315 (13 draws)
=====================================  ==========================  ==========================

The wide layout has 4% less wire. Its tree arrives about 30 ps later because of the tighter skew bound (the
trial above changed only the bound and moved the tree's latency by as much), and the threshold swap left it
fewer SLVT and more LVT cells, at nearly the same leakage. Its worst VDD drop, 0.34%, is at the clock buffer
of bank 3's way 0; the tall layout's is also at an SRAM clock buffer, bank 3's tag macro's.

DRC windows
-----------

Sign-off's drc check runs the flow's KLayout deck on 63 of the wide die's 315 windows (21 x 15, 9.72 um
square), drawn by a seed. Beside run 20's own draw, the check ran with 12 more seeds on run 20's layout,
taken in order from the list that release 1.3 used, each with its own output folder (``signoff run
signoff/coesite_gtr_wide.toml --only drc --seed N -j 3 --out build/wide/drc/seedN``), two at a time, while
runs 21 went on beside them, about 15 minutes a pair. Every draw passed, with 53,078 to 57,145 markers in
the rules that stock blocks break and none judged. scripts/drc_windows.py wrote runs/20-drc-windows.txt from
the 13 draws::

  seed default: 63 new   seed 8: 42   seed 12: 28   seed 19: 21   seed 4: 16   seed 7: 4
  seed 57: 8   seed 62: 10   seed 54: 4   seed 37: 6   seed 1: 5   seed 27: 1   seed 71: 4
  union: 212 of 315 windows checked, 103 never checked

The 103 windows never checked lie mostly over the four SRAM corners (columns 0 to 6 and 14 to 20 of rows 0
to 4 and 10 to 14) and along the east edge (columns 19 and 20), where the draws seldom fall. The record lists
them by column and row. Six more seeds of release 1.3's list (23, 36, 66, 35, 49 and 9) were planned and not
run, for lack of time; the windows stay unchecked. The wide layout's GDS holds the same layout as run 21's,
by the byte-for-byte equality of their DEF files.

Run 21: the build of release 1.4
--------------------------------

Run 21 built release 1.4 in a fresh clone of commit de456b6, with an empty build folder:
``make signoff OUTLINE=tall SIGNOFF_FLAGS=--record THREADS=8``, then the same with ``OUTLINE=wide``. Both
sign-off runs passed (SIGNOFF PASS for coesite_gtr and coesite_gtr_wide, 27 checks each, with the lock and
record checks not applicable to a recording run), and both outlines' project checks passed. Their layouts
are those of the runs before them: the tall outline's final DEF, netlist, SPEF, SDC, pin order, scan chain
file and scan order equal those of release 1.3's commit built in a checkout of its own, byte for byte, and
the wide outline's equal run 20's. The tall outline's coesite_gtr rows of runs/signoff.csv came out unchanged,
and the coesite_gtr_wide rows are new; commit 20b2b19 holds them.

After both sign-off runs, in the same build, ``make views`` and ``make views-check`` passed for each
outline, the tall outline's input hold check, which reads its sign-off folder, passed again with run 17's
figures (+18.3 and +9.1 ps), and the power and hold reports of both outlines gave the figures above (design
review, WO-2). ``make views-pins`` passed for both: the tall abstract's SIZE and all 568 pins equal release
1.2's table, and the wide abstract follows the wide pin plan. ``make views-pin-table OUTLINE=wide
VIEWS_PIN_COMMIT=de456b6`` then wrote tests/cases/pins/release_1_4_wide_pins.txt from the wide abstract, and
``make views-pins OUTLINE=wide`` found all 568 pins equal to it. ``make liberty-ports OUTLINE=wide
LIBERTY_AGAINST=build/tall/views`` compared the two outlines' timing models (the Coesite-GTR integration
notes, section The wide outline). ``make picture`` drew both layouts: the tall pictures equal run 17's
(runs/layout.png, runs/layout-routed.png) byte for byte, and the wide one equals run 20's
(runs/20-wide-layout.png).

Release 1.4 is commit 20b2b19, which adds the coesite_gtr_wide rows of runs/signoff.csv to de456b6 (and a
line of the Tools page). In a checkout of that commit on run 21's build, ``signoff run
signoff/coesite_gtr.toml --release`` and ``signoff run signoff/coesite_gtr_wide.toml --release``, each with
an output folder of its own, gave SIGNOFF PASS for both, 29 checks passed each, the lock and record checks
among them. A first release run of the tall outline, made in a checkout where the originals of the locked files were not
at hand, passed with the lock check not applicable; the release runs were then made again as above.
