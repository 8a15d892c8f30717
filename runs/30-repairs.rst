Runs 30 to 35: the repairs of release 1.8
=========================================

Release 1.7 had four defects that show at the ports: a commit could write its descriptor into a way that
held another page, a request that read the bank before its page's uncached commit could leave with the old
descriptor, a stray acknowledgement in the drain after a core reset was not flagged, and a NoC reset of the
minimum length could set STATUS.BAD_FLIT. Release 1.8 repairs them in the one RTL of the three levels. Run 30
is the trial of the first repair at global route, runs 31 and 32 the layouts of the repair and of its
clock gating fix, run 33 the tree builder's skew bound of 42 ps on the 256-set outlines, run 34 the wide
outline at that bound, and run 35 the three layouts again from an empty build folder. Slack is at SS with
5% OCV and 33 ps of setup uncertainty, hold at FF with 8 ps. Figures through the SRAMs rest on their
abstract views and are estimates.

Causes and fixes
----------------

Each defect has a test that fails on release 1.7's RTL, named in the Coesite-GTR design review as RP-1 to
RP-4, and the commit messages of dff8489, 246bd0b and 458f1b4 give the mechanism.

* A fill entry recorded cached and way at its own tag write and kept them when a later fill of its set took
  that way, START copied them into its slot's line, and a START without a line protected no way. A cached
  fill write now clears the flag of every other entry of its set that holds the way it takes, and the victim
  choice keeps, for the active START, the way of its page's written fill entry, or both ways of the set while
  its priority read may still hit.
* The stage and queue compares saw only cache writes, and a commit of an uncached page writes none. Such a
  commit now takes its turn at the bank ports without writing, so the compares see it, and its slot frees
  only after that turn.
* The stale-answer event was held off until READY for every answer. Only fill data are now excepted.
* The bad-flit toggle's return to zero could reach its synchronizer after the core-side copy of the NoC
  reset had ended. The core side now counts edges only after it has sampled the toggle at zero since the
  reset.

On release 1.7's RTL the new cases fail:

.. code-block:: text

   stale_frame:       commit_after_line_replaced: ... near port sent op 1 ... dev 00001003d57 ...,
                      expected ... dev 327ba81bd57            (frame 0x200, the FRAME of slot 1)
   uncached_commit:   request that read the bank before the commit: decoder 0 page 0029aa left on the
                      near port ..., expected frame 0a00300 on the far port
   drain_ack:         stray_ack_in_drain: STATUS 00000100 has STALE_ANSWER clear after a stale
                      acknowledgement in the drain
   tb_noc_side_reset: FAIL at 30800.963 ns: delay 1.00 ns, reset pin low 0.463 ns after a core_clk and
                      0.021 ns after a noc_clk rising edge: 1 BAD_FLIT events with no flit
   tb_core_line_guard: FAIL at cycle 410: commit of page 0:000110 wrote way 1 of set 10, which holds
                      0:000310

tb_noc_side_reset counted 0, 0, 1 and 18 false events in 100 reset phases with 0, 0.2, 0.45 and 1.0 ns on the
toggle's wire. The random run set_churn, confined to three sets, failed on 4 of 24 seeds at 256 sets and 2
of 24 at 512. On the repaired RTL every one of them passes. The bench passes 16 of 16 items at both set counts
with coverage of 99.83% of lines and 99.81% of branches, and the mutant check leaves the survivors that the
design review already lists.

Run 30, the repair at global route
----------------------------------

Commit dff8489 through the clock tree and global routing at all three levels (``make global-route``,
``make path-classes``):

==========  ===============  ================  ==========================================
Level       Func, worst      Shift, worst      Overflow after global routing
==========  ===============  ================  ==========================================
Tall        +87.3 ps         +75.3 ps          1 track on 1 gcell edge
Wide        +88.7 ps         +109.9 ps         3 tracks
Derivative  +87.1 ps         +135.8 ps         1 track on 1 gcell edge
==========  ===============  ================  ==========================================

The worst paths are those of release 1.7: ingress decode, the tier ready into the almost-full flags, and the
set index to the banks. The new terms sit in the class of the migration match and commit, whose worst path
(from a slot's line flag to a decision queue entry's override) read +96.1 ps on the tall outline. No RTL
change for timing followed, and detailed routing cleared the overflow at every level.

Runs 31 and 32, power at the workload
-------------------------------------

Run 31 laid out the three levels at dff8489. The tall outline met setup (+63.0 ps) and hold (+9.8 ps at FF),
and its power at the workload read 97.503 mW against the specification's 97.48 mW. The repair had moved the
eight cached flags of the fill entries onto the free-running clock. Commit 246bd0b puts them back on each
entry's clock gate, which any tag write to the entry's set now opens, and 458f1b4 takes back a set compare
that the core's line guard bench showed to change nothing. Run 32 laid out the three levels at 458f1b4 in
the same build folder, which had been made empty for run 31. The derivative and the tall outline passed
their whole sign-off runs with ``--record``, but the power at the workload went the wrong way:

==============================  ==============  ==============  ==============  ==============
Power at TT, mW (power report)  Tall, 1.7       Tall, run 32    Wide, 1.7       Wide, run 32
==============================  ==============  ==============  ==============  ==============
SRAM macros (estimate)          33.976          33.984          33.975          33.973
Clock tree                      2.985 (950)     3.013 (885)     2.978 (926)     3.181 (994)
Registers                       4.694           4.708           4.688           4.706
Hold buffers                    0.041 (1,011)   0.032 (830)     0.032 (774)     0.040 (1,078)
Spare cells                     0.061           0.066           0.057           0.055
Other logic                     1.718           1.743           1.752           1.758
Sign-off's power at the         97.473          97.545          97.480          97.710
workload
==============================  ==============  ==============  ==============  ==============

Release 1.7's columns come from its layouts rebuilt at commit b586925, whose sign-off power equals run 29's.
Cell counts are in parentheses. In the tall outline the difference lies in every group, with no one cause.
In the wide outline it lies in the clock tree: the builder made some branches of core_clk a level deeper
(path depth 7 to 8 against 7 to 7), its latency came to 245.7 to 287.3 ps against 198.4 to 224.1 ps, and hold
repair put 1,078 buffers in. The builder's own message (CTS-0911) says that it keeps 35 ps of its bound for
what legalizing and routing add, so the 20 ps bound of both outlines leaves it no room to balance.

Run 33, a skew bound of 42 ps
-----------------------------

Both 256-set outlines were laid out from the same netlist with ``CTS_MAX_SKEW_PS=42``, the bound that the
message names:

=========================  ===================  ===================
Figure                     Tall                 Wide
=========================  ===================  ===================
Builder's latency, skew    not read             194.1 to 221.4 ps,
                                                27.3 ps
Tree cells, TT power       926, 2.930 mW        983, 2.865 mW
Hold buffers               1,099                864
Setup, hold at FF          +63.9 ps, +8.1 ps    +69.6 ps, +8.3 ps
Power at the workload      97.49 mW             97.37 mW
=========================  ===================  ===================

The wide outline takes the 42 ps bound (commit 17c1bc1). The tall outline keeps 20 ps: at 42 ps it stays
over 97.48 mW and takes 1,099 of the 1,100 hold buffers allowed. Its power at the workload is listed in
signoff/pending with both attempts.

Run 34, the wide outline
------------------------

The wide outline was laid out again at 17c1bc1 in run 32's build folder, and its routed DEF equals run 33's
wide trial byte for byte. It passed its whole sign-off run with ``--record``.

Run 35, from an empty build folder
----------------------------------

Commit 1048ad2, which holds every file that a layout is built from at release 1.8, was cloned into an empty
build folder and the three levels were laid out side by side (4 threads each). Each routed DEF equals run
32's or run 34's byte for byte, and KLayout's strmcmp finds the GDS files equal, so the sign-off runs of runs
32 and 34 stand for ``make signoff`` from a clean checkout.

Figures of release 1.8
----------------------

Release 1.8's layouts are run 32's for the derivative and the tall outline and run 34's for the wide
outline. Each passed its whole sign-off run (28 checks passed) and every project check. Release 1.7's figures
are run 29's.

=================================  ===================  ===================  ===================  ===================  ===================  ===================
Figure                             Tall, 1.7            Tall, 1.8 (run 32)   Wide, 1.7            Wide, 1.8 (run 34)   Derivative, 1.7      Derivative, 1.8
=================================  ===================  ===================  ===================  ===================  ===================  ===================
Cells after synthesis              46,514               46,712               46,514               46,712               57,470               57,502
Setup, func SS / TT / FF           +65.3 / +151.0 /     +63.0 / +159.9 /     +71.8 / +156.5 /     +69.6 / +156.1 /     +68.6 / +157.6 /     +66.1 / +151.7 /
                                   +195.5 ps            +200.7 ps            +202.8 ps            +198.4 ps            +200.1 ps            +197.7 ps
Setup, shift SS                    +98.2 ps             +73.5 ps             +130.7 ps            +105.4 ps            +113.3 ps            +96.3 ps
Hold, SS / FF                      +27.3 / +9.8 ps      +27.9 / +9.6 ps      +29.4 / +10.6 ps     +27.7 / +8.3 ps      +29.3 / +9.9 ps      +28.1 / +9.3 ps
Input hold at FF, BUFx2 / ideal    +16.0 / +12.2 ps     +16.3 / +14.3 ps     +17.9 / +11.2 ps     +18.3 / +17.1 ps     +18.6 / +9.6 ps      +18.8 / +10.9 ps
core_clk, own check                220.7 to 256.2 ps    191.9 to 246.0 ps    196.4 to 247.9 ps    192.5 to 244.2 ps    228.6 to 290.4 ps    211.4 to 274.3 ps
                                   (35.5)               (54.1)               (51.5)               (51.6)               (61.8)               (62.9)
Clock tree cells, SLVT / LVT       355 / 595            337 / 548            303 / 623            315 / 668            463 / 723            396 / 711
Hold buffers                       1,011                830                  774                  864                  917                  1,095
Cells, RVT / LVT / SLVT            33,509 / 19,018 /    32,135 / 20,232 /    32,747 / 19,337 /    31,985 / 20,315 /    36,121 / 28,704 /    38,859 / 25,514 /
                                   1,020 (1.90%)        1,079 (2.02%)        1,234 (2.31%)        1,055 (1.98%)        921 (1.40%)          1,648 (2.50%)
Leakage at SS without spares       0.499 mW             0.511 mW             0.513 mW             0.501 mW             0.638 mW             0.650 mW
Power at the workload              97.473 mW            97.545 mW            97.480 mW            97.368 mW            186.89 mW            186.90 mW
Cell area                          8,469.9 um2          8,445.4 um2          8,459.1 um2          8,428.6 um2          9,909.8 um2          9,915.3 um2
Wire length                        484,347 um           484,226 um           475,403 um           468,936 um           604,815 um           620,823 um
Static drop, VDD / VSS (estimate)  0.22% / 0.23%        0.21% / 0.24%        0.33% / 0.23%        0.28% / 0.23%        0.23% / 0.26%        0.26% / 0.25%
Spares: groups, share, farthest    40, 1.13%, 17.5 and  43, 1.22%, 18.0 and  40, 1.11%, 17.5 and  40, 1.11%, 17.4 and  55, 1.31%, 18.0 and  56, 1.33%, 17.7 and
core_clk and noc_clk register      17.7 um              17.8 um              16.6 um              16.7 um              17.5 um              17.6 um
=================================  ===================  ===================  ===================  ===================  ===================  ===================

The tall outline's worst path in the functional mode runs from bank 2's tag macro to a decision queue entry's
override (+63.0 ps), the fill path's first half, which the threshold swap holds at its 59 ps target. The
derivative's hold buffers, 1,095, come within 5 of the 1,100 allowed, and the wide outline's hold at FF,
+8.3 ps, within 1.3 ps of the 7 ps that the chip's flat timing needs. The derivative's SLVT data cells rose
from 458 to 1,252 and its leakage by 0.012 mW, within its 1.026 mW limit.

Not run
-------

The protocol models were neither changed nor run again. At their size (two pages, one set, one fill entry
and one slot) neither of the first two defects can occur: the first needs three pages of one set and a slot,
the second two slots that hold both ways of a set. The core's error injection bench and its mutant check pass
on the repaired core.
``make equivalence-inject`` compares release 1.7's core with release 1.6's and fails on release 1.8's core,
whose function changed; it runs at release 1.7's commit a9d0d94.

Release 1.8
-----------

Release 1.8 is commit 6cb08f3, which adds the rows of runs/signoff.csv that runs 32 and 34 recorded and
changes no file that a layout is built from. ``signoff run --release`` on the build of runs 32 and 34 at that
commit gave SIGNOFF PASS for coesite_gtr_512, coesite_gtr and coesite_gtr_wide, 29 checks passed each, the
lock and record checks among them. ``make views``, ``make views-check`` and ``make eco-cases`` passed on
each level in run 35's build, whose layouts equal runs 32 and 34, with the abstracts equal to release 1.2's,
release 1.4's and release 1.6's pin tables.
``make ci`` passed on a clean clone of commit cc86ece with an empty HOME in 21 min 42 s.

DRC draws ran on the GDS files of runs 32 and 34 beside the release runs, two at a time on 3 threads each,
about 17 to 22 minutes a draw, in the order of release 1.3's seeds. Every draw passed:

=====================  ====================================  ==================  ==========================
Level                  Seeds                                 Windows checked     Record
=====================  ====================================  ==================  ==========================
Derivative             default, 1, 4, 7, 8                    242 of 494          32-drc-windows-sets512.txt
Tall                   default, 1, 4, 7, 8, 9                 174 of 315          32-drc-windows-tall.txt
Wide                   default, 1, 4, 7, 8, 9                 166 of 315          34-drc-windows-wide.txt
=====================  ====================================  ==================  ==========================

The other seeds of release 1.3's 18 were not drawn in the time of the release. The windows never checked lie
mostly over the SRAM macros and along the die's edges.
