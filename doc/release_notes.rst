Coesite-GTR release notes
=========================

Release 1.8
-----------

Release 1.8 of Coesite-GTR repairs four defects of release 1.7 that show at the ports, at all three levels,
the tall and wide outlines of the 256-set block and the 512-set derivative. The dies, the abstracts' SIZE and
pins, the pin order, the clocks, the modes, the constraints and the port budgets are release 1.7's at each
level. Two of the defects sent host requests to the wrong frame.

Runs 32 and 34 built the layouts (runs/30-repairs.rst). Run 32 laid out the three levels at commit 458f1b4
and ran ``signoff run --record`` and the project's checks on the derivative and the tall outline. Run 34 laid
out the wide outline at 17c1bc1, whose clock tree builder takes a skew bound of 42 ps, and signed it off the
same way. All three gave SIGNOFF PASS in both modes at the slow, typical and fast corners (28 checks passed
each), and the project's checks passed on each. Release 1.8 is commit 6cb08f3, which adds the figures that
runs 32 and 34 recorded to runs/signoff.csv. ``signoff run --release`` on the build of runs 32 and 34 at that commit gave SIGNOFF PASS for the derivative, the tall and the wide outline (29 checks passed each, the lock and record checks among them). Run 35 laid the three levels out again from an empty build folder at commit 1048ad2, and each routed DEF equals that of run 32 or 34 byte for byte. ``make views`` and ``make views-check`` passed on each level: the tall abstract's SIZE and all 568 pins equal release 1.2's table, the wide abstract's release 1.4's, and the derivative's release 1.6's. ``make eco-cases`` passed on each layout. ``make ci`` passed on a clean clone of commit cc86ece with an empty HOME in 21 min 42 s (.ci/run). Figures that rest on the SRAMs' abstract views are
estimates.

====================================  ============================  ============================  ============================
Figure                                Derivative (run 32)           Tall (run 32)                 Wide (run 34)
====================================  ============================  ============================  ============================
Setup slack, func, SS / TT / FF       +66.1 / +151.7 / +197.7 ps    +63.0 / +159.9 / +200.7 ps    +69.6 / +156.1 / +198.4 ps
Setup slack, shift, SS                +96.3 ps                      +73.5 ps                      +105.4 ps
Hold slack, SS / FF                   +28.1 / +9.3 ps               +27.9 / +9.6 ps               +27.7 / +8.3 ps
Input hold at FF, BUFx2 / ideal       +18.8 / +10.9 ps              +16.3 / +14.3 ps              +18.3 / +17.1 ps
core_clk insertion, own check         211.4 to 274.3 ps, 62.9 ps    191.9 to 246.0 ps, 54.1 ps    192.5 to 244.2 ps, 51.6 ps
Cells by flavor, RVT / LVT / SLVT     38,859 / 25,514 / 1,648       32,135 / 20,232 / 1,079       31,985 / 20,315 / 1,055
                                      (2.50%)                       (2.02%)                       (1.98%)
Standard-cell leakage at SS           0.650 mW, under 1.026 mW      0.511 mW                      0.501 mW
Power at the workload, TT (estimate)  186.90 mW                     97.545 mW, over 97.48 mW      97.368 mW
Cell area                             9,915.3 um2                   8,445.4 um2                   8,428.6 um2
Hold buffers                          1,095                         830                           864
Spare cells                           56 groups, 8 with a noc_clk   43 groups, 11 with a noc_clk  40 groups, 4 with a noc_clk
                                      flop, 1.33%; 17.7 and         flop, 1.22%; 18.0 and         flop, 1.11%; 17.4 and
                                      17.6 um                       17.8 um                       16.7 um
Wire length                           620,823 um                    484,226 um                    468,936 um
Static drop, VDD / VSS (estimate)     0.26% / 0.25%                 0.21% / 0.24%                 0.28% / 0.23%
Coverage, mutants                     99.83% / 99.81%; 29 of 30,    99.83% / 99.81%; 29 of 30,    99.83% / 99.81%; 29 of 30,
                                      20 of 20                      19 of 20                      19 of 20
====================================  ============================  ============================  ============================

What changed for software
-------------------------

* Every request leaves with its own page's descriptor. In release 1.7 a migration's commit could write the
  new frame and tier into a way that a later fill had given to another page of the set, and every hit on that
  page then went to the migrated page's frame until its line was replaced. A request that had read the bank
  before its page's commit, and reached the decision after the slot freed, could also leave with the old
  frame and tier when the page was not cached.
* A fill of a page whose set holds a page under migration is not cached while that migration's START reads
  the bank for its descriptor, a few cycles at most. The requests of the fill's page leave with the fill's
  descriptor, and a later request to it sends a new FILL_REQ.
* An acknowledgement that matches no write-back sets STATUS.STALE_ANSWER also in the drain after a core reset,
  before STATUS.READY. Fill data that arrive in that drain are still dropped without the flag.
* A NoC reset alone never sets STATUS.BAD_FLIT. In release 1.7 a reset of the minimum length could set it
  with no bad flit when the toggle's wire was slow.
* Nothing else at the ports changes. The registers, ERROR_LOG, ECC_INJECT, hit latency (8 cycles) and
  throughput (64.0 GB/s) are release 1.7's at each level.

The Coesite-GTR interface, sections NoC traffic and Where requests meet, gives the rules, and the Coesite-GTR
integration notes, section Replacing release 1.7, give the figures that change in the chip.

What changed since release 1.7
------------------------------

* Each fill entry clears its cached flag when a later cached fill of its bank and set takes its way. The
  flag stays on the entry's gated clock, which any tag write to the entry's set now opens.
* The victim choice keeps, for the active START, the way of its page's written fill entry, or both ways of
  the set while its priority read may still hit, from the cycle after the START allocates its slot.
* A commit of an uncached page takes its turn at the bank ports without writing, and its slot frees only
  after that turn; the bank port's arbitration, the read discards and ECC_INJECT follow the commits that
  write.
* The stale-answer event is held off before READY for fill data only, and the core side of the bad-flit
  toggle counts edges only once it has sampled the toggle at zero since the NoC reset. The crossing's reason
  in the sign-off configurations says so.
* Synthesis gives 46,712 cells at 256 sets against 46,514 in release 1.7, and 57,502 against 57,470 in the
  derivative.
* The wide outline's clock tree builder takes a skew bound of 42 ps in place of 20 ps (flow/outlines.txt).
* The testbench takes a comma-separated list in ``+test=``, and its findings run carries the new cases
  stale_frame, uncached_commit and drain_ack, because sign-off allows twelve runs; ``+test=set_churn
  +seed=N`` is a random run confined to three sets, outside the sign-off lists. The unit testbenches
  tests/unit/tb_core_line_guard.sv and tests/unit/tb_noc_side_reset.sv join ``make unit``.
* The specification and the interface state the repaired rules, and also settle seven rules that they had
  left open or stated wrongly: the tag parity rule for a good way that holds the page, the edges that bound
  READY after a core reset and the transfers as a reset begins, which errors count, a START without a FRAME,
  a release held by a full tier, and an overlap of both resets.
* The design review holds RP-1 to RP-4, the defects and their tests.

Open items
----------

signoff/pending holds one row: the tall outline's power at the workload, 97.545 mW against release 1.6's
97.48 mW, which two attempts missed (the record of runs 30 to 35). Every limit of the three levels is met.

Known weaknesses
----------------

* Sign-off's own DRC draw passed on every level, and release 1.3's seeds 1, 4, 7, 8 and 9 (tall and wide)
  and 1, 4, 7 and 8 (derivative) passed on the same GDS files, checking 174 and 166 of the tall and wide
  outlines' 315 windows and 242 of the derivative's 494. The other seeds were not drawn.
* The derivative's hold buffers, 1,095, come within 5 of the 1,100 allowed, and the wide outline's hold at FF,
  +8.3 ps, within 1.3 ps of 7 ps.
* The protocol models run at a size at which neither of the first two defects can occur.
* The new cases' limits are listed in the Coesite-GTR design review, section Test gaps.
* Release 1.7's weaknesses stand for all three levels, but for the DRC draws, which this release made again
  on its own layouts.

Release 1.7
-----------

Release 1.7 of Coesite-GTR lowers the standard-cell leakage of all three levels, the tall and wide outlines
of the 256-set block and the 512-set derivative, with no change at the pins. The dies, the abstracts' SIZE
and pins, the pin order, the clocks, the modes and the port budgets are release 1.6's at each level. The RTL
computes ECC_INJECT's words and parity flip to the banks from registers only, which changes one rule that
software can see, and the clock tree takes LVT on its leaf buffers that drive flops. The derivative's
leakage at SS falls from 1.143 to 0.638 mW and meets its limit of 1.026 mW, so signoff/pending no longer
holds a row.

Run 29 built the three layouts side by side from an empty build folder at commit 1be4538, each flow on 5
threads, then ran each level's whole sign-off with ``--record`` and the project's checks on its layout. All
three gave SIGNOFF PASS in both modes at the slow, typical and fast corners (28 checks passed each), and the
project's checks passed on each. Release 1.7 is commit a9d0d94, which adds the figures that run 29
recorded to runs/signoff.csv. ``signoff run --release`` on run 29's build at that commit gave SIGNOFF PASS
for the derivative, the tall and the wide outline (29 checks passed each, the lock and record checks among
them). ``make views`` built the three levels' hand-off views from run 29's layouts at the same commit, and
``make views-check`` passed on each. The tall abstract's SIZE and all 568 pins equal release 1.2's table,
the wide abstract's release 1.4's, and the derivative's release 1.6's. Figures that rest on the SRAMs'
abstract views are estimates.

====================================  ============================  ============================  ============================
Figure                                Derivative (run 29)           Tall (run 29)                 Wide (run 29)
====================================  ============================  ============================  ============================
Die                                   181.008 x 252.72 um           146.448 x 203.04 um           204.12 x 145.8 um
                                      (45,744 um2)
Setup slack, func, SS / TT / FF       +68.6 / +157.6 / +200.1 ps    +65.3 / +151.0 / +195.5 ps    +71.8 / +156.5 / +202.8 ps
Setup slack, shift, SS                +113.3 ps                     +98.2 ps                      +130.7 ps
Hold slack, SS / FF                   +29.3 / +9.9 ps               +27.3 / +9.8 ps               +29.4 / +10.6 ps
Input hold at FF, BUFx2 / ideal       +18.6 / +9.6 ps               +16.0 / +12.2 ps              +17.9 / +11.2 ps
core_clk insertion, own check         228.6 to 290.4 ps, 61.8 ps    220.7 to 256.2 ps, 35.5 ps    196.4 to 247.9 ps, 51.5 ps
Cells by flavor, RVT / LVT / SLVT     36,121 / 28,704 / 921         33,509 / 19,018 / 1,020       32,747 / 19,337 / 1,234
                                      (1.40%)                       (1.90%)                       (2.31%)
Standard-cell leakage at SS           0.638 mW, under 1.026 mW      0.499 mW                      0.513 mW
Clock tree leakage at SS, SLVT        463 cells, 0.1270 mW          355 cells, 0.1164 mW          303 cells, 0.1003 mW
Clock tree leakage at SS, LVT         723 cells, 0.0350 mW          595 cells, 0.0240 mW          623 cells, 0.0274 mW
Data cell leakage at SS, SLVT         458 cells, 0.0396 mW          665 cells, 0.0536 mW          931 cells, 0.0783 mW
Data cell leakage at SS, LVT          26,873 cells, 0.3775 mW       17,613 cells, 0.2460 mW       17,908 cells, 0.2484 mW
Data cell leakage at SS, RVT          36,121 cells, 0.0593 mW       33,509 cells, 0.0593 mW       32,747 cells, 0.0585 mW
Power at the workload, TT (estimate)  186.89 mW                     97.47 mW                      97.48 mW
Cell area                             9,909.8 um2                   8,469.9 um2                   8,459.1 um2
Hold buffers                          917                           1,011                         774
Spare cells                           55 groups, 8 with a noc_clk   40 groups, 10 with a noc_clk  40 groups, 6 with a noc_clk
                                      flop, 1.31%; 18.0 and         flop, 1.13%; 17.5 and         flop, 1.11%; 17.5 and
                                      17.5 um                       17.7 um                       16.6 um
Wire length                           604,815 um                    484,347 um                    475,403 um
Static drop, VDD / VSS (estimate)     0.23% / 0.26%                 0.22% / 0.23%                 0.33% / 0.23%
DRC windows checked                   263 of 494 (9 draws)          192 of 315 (8 draws)          185 of 315 (9 draws)
Coverage, mutants                     99.83% / 99.81%; 29 of 30,    99.83% / 99.81%; 29 of 30,    99.83% / 99.81%; 29 of 30,
                                      20 of 20                      19 of 20                      19 of 20
====================================  ============================  ============================  ============================

The leakage is that of ``make power-report`` at SS on sign-off's parasitics and activity, without the spare
cells.

What changed for software
-------------------------

* When a fill and a commit write the descriptor cache in the same cycle while ECC_INJECT is armed, and the
  arm was not used in the cycle before, the commit's descriptor takes the error. In release 1.6 the fill's
  descriptor took it when the fill was cached.
* One arm still corrupts exactly one descriptor write, or with the tag bit the tag parity of one fill. A fill
  that can't be cached writes no descriptor and leaves arm set, as before.
* Nothing else at the ports changes. The registers, ERROR_LOG, hit latency (8 cycles) and throughput
  (64.0 GB/s) are release 1.6's at each level.

The Coesite-GTR interface, section Registers, gives the rule, and the Coesite-GTR integration notes, section
Replacing release 1.6, give the figures that change in the chip.

What changed since release 1.6
------------------------------

* The core's injection terms are stated on inject_active, arm set and not used in the cycle before. The
  fill's data word takes the error only when no commit writes in its cycle, the commit's word when a commit
  writes, and the tag parity flip goes out with every fill write under the tag bit. The filled bank alone
  decides from its own tag read whether it writes, and the use flag counts a fill only where its bank cached
  it. Every word and flip that leaves the middle of the band for the banks now comes from registers, and no
  path runs from a tag macro to another bank's pins at any level. Synthesis gives 46,514 cells at 256 sets
  against 47,953 in release 1.6, and 57,470 against 57,472 in the derivative.
* The core's unit testbench, tests/unit/tb_core_inject.sv (``make unit``), drives a fill and a commit in one
  cycle, with the commit present or not and the fill cached or not, and both back-to-back orders of LR-1, and
  judges the words at the macros' write pins with its own SEC-DED encoder, at 256 and 512 sets in both
  simulators. It fails with release 1.6's rule in its same-cycle case. ``make check-inject-mutant``, also in
  CI, passes only when that bench fails on a copy of the RTL whose inject_active is the arm alone. The locked
  testbench is unchanged and passes at both set counts.
* ``make equivalence-inject`` synthesizes the core alone from the checkout and from release 1.6 and proves
  them equal with ECC_INJECT's arm held at 0, and not equal with it free. On the build of run 29 it passed at
  256 and 512 sets, with 516 and 1,032 differing points when the arm is free.
* The clock tree keeps SLVT on its root and trunk and takes LVT on the leaf buffers that drive flops. The
  tree builder makes the derivative's leaves from LVT buffers. For the tall and wide outlines it makes SLVT
  leaves, which the post-tree step takes to LVT (the outline table's cts_leaf_build row), because the
  builder's LVT leaves took the wide outline's tree from 907 to 1,037 cells and both outlines over release
  1.6's power at the workload (run 27). The tall outline keeps the leaves that the post-tree step moves into
  the bank channels or rehangs at SLVT (cts_leaf_keep) and builds its tree with a skew bound of 20 ps in place
  of 40 ps, since the swap after a tree built to 40 ps gave 1,391 hold buffers. The SRAM clock pins' buffers
  and the clock gates stay SLVT, and the SRAM clock buffers' aim is taken after the leaves change. The
  floorplan check reads the two new rows of the outline table and fails on any other value.
* The shift mode's repair after the clock tree keeps the setup repair's margin of 74 ps in place of 40 ps.
  At 40 ps the derivative's shift mode reached the threshold swap at 18.9 ps, and the swap then held the mode
  to that start.
* A mode that reaches the threshold swap under its 59 ps target keeps its start less 1 ps as its target,
  because a path whose cells were all back at their first flavor read up to 0.8 ps under its start.
* ``make path-classes`` classes every path from a tag macro by its endpoint (the own bank's pins, another
  bank's pins, the stage 3 to 5 overrides, the decision queue, the LRU, the fill table and the migration
  table) for each bank and half, counts the SLVT cells of each class, and with ``PATHS_ALL_RVT=1`` times
  every data cell at RVT. On run 29's routed layouts the class of another bank's pins has no path at any
  level, and with every data cell at RVT the worst path reads -312.3 ps in the derivative, -306.7 ps in the
  tall outline and -317.5 ps in the wide outline.
* ``make power-report`` gives the leakage of the clock tree, the data cells and the spare cells by flavor in
  a part table of its report.
* The design review holds LR-1 to LR-5, the faults found in the plan of the leakage recovery.

Open items
----------

signoff/pending holds no row. Every limit of the three levels is met, and the leakage and power targets of
the Coesite-GTR specification, section Leakage recovery, are met at each level.

Known weaknesses
----------------

* Sign-off's own DRC draw on run 29's layouts and release 1.3's seeds 1, 4, 7, 8, 9, 12 and 19 (and 23 on
  the wide outline and the derivative) on the trial layouts that run 29 repeats (the same DEF, and GDS files that KLayout's
  strmcmp finds equal) checked 263 of the derivative's 494 windows in 9 draws, and 192 and 185 of the tall
  and wide outlines' 315 windows in 8 and 9 draws. Every draw passed. The other seeds of release 1.3's 18 were
  not drawn for this release. The files runs/29-drc-windows-sets512.txt, runs/29-drc-windows-tall.txt and
  runs/29-drc-windows-wide.txt list the 231, 123 and 130 windows never checked.
* The tall outline's power at the workload, 97.47 mW, is under release 1.6's 97.48 mW by 0.007 mW, and its
  1,011 hold buffers are within 89 of the 1,100 allowed.
* The core's error injection bench drives the core with ideal neighbours and models the ECC_INJECT register
  in place of the configuration block. A core reset or scan shift with the arm set is left to the
  testbench's directed and random runs.
* Two of release 1.6's weaknesses are gone. Hold at FF is +9.8 to +10.6 ps at every level, and sign-off's
  RTL check proves every compare point of each layout. The derivative still has no ECO sign-off
  configuration, the protocol models were not run again for it, and release 1.5's weaknesses stand for all
  three levels.

Rebuilding release 1.7
----------------------

From a clean checkout of commit a9d0d94, with the tools that the Tools page in tools/ lists, run ``make
signoff`` with ``OUTLINE=sets512``, ``OUTLINE=tall`` and ``OUTLINE=wide``, then ``signoff run`` with
``--release`` on signoff/coesite_gtr_512.toml, signoff/coesite_gtr.toml and signoff/coesite_gtr_wide.toml for
the release bars, and ``make views`` with each outline for the hand-off views. Release 1.6 is rebuilt with
``make signoff`` and ``OUTLINE=sets512``, ``OUTLINE=tall`` or ``OUTLINE=wide`` on a clean checkout of its
commit, 86fbf8a, and releases 1.0 to 1.5 from their own commits as `Rebuilding release 1.6`_ gives.

Release 1.6
-----------

Release 1.6 of Coesite-GTR adds the 512-set derivative, coesite_gtr_512, beside the tall and wide outlines of
the 256-set block. The derivative holds 512 sets of two ways in each of the four banks of the descriptor
cache, in 24 SRAM macros (16 fakeram_256x64 and 8 fakeram7_256x32) on a die of 181.008 x 252.72 um. Its
clocks, modes, constraints by mode, port budgets, pipeline, hit latency and throughput are the 1.0 GHz
grade's, and its pins lie on the tall outline's edges and layers in the tall outline's order. It has limits
of its own for the die area (at most 46,200 um2) and the power at the workload (at most 190.0 mW, of which
the standard cells at most 12.2 mW), and its own pin table, written at this release. ``OUTLINE=sets512``
builds it. The tall and wide outlines keep release 1.5's function, die, pins, pin order, clocks and budgets,
and were placed and routed again.

Run 25 built the three layouts side by side from an empty build folder at commit a6d3fba, each flow on 5
threads, then ran each level's whole sign-off with ``--record`` and the project's checks on its layout. All
three gave SIGNOFF PASS in both modes at the slow, typical and fast corners (28 checks passed each), and the
project's checks passed on each. The derivative's routed DEF equals that of run 24, its first layouts, byte
for byte. Release 1.6 is commit 86fbf8a, which adds the figures that run 25 recorded to runs/signoff.csv.
``signoff run --release`` on run 25's build at that commit gave SIGNOFF PASS for the derivative, the tall
and the wide outline (29 checks passed each, the lock and record checks among them). ``make views`` built the three
levels' hand-off views from run 25's layouts and ``make views-check`` passed on each. The tall abstract's
SIZE and all 568 pins equal release 1.2's table, the wide abstract's release 1.4's, and the derivative's the
table that this release wrote from its views. Figures that rest on the SRAMs' abstract views are estimates.

====================================  ============================  ============================  ============================
Figure                                Derivative (run 25)           Tall (run 25)                 Wide (run 25)
====================================  ============================  ============================  ============================
Die                                   181.008 x 252.72 um           146.448 x 203.04 um           204.12 x 145.8 um
                                      (45,744 um2)
Setup slack, func, SS / TT / FF       +62.8 / +148.6 / +194.4 ps    +66.5 / +164.0 / +203.5 ps    +66.3 / +166.3 / +208.9 ps
Setup slack, shift, SS                +68.1 ps                      +122.2 ps                     +96.8 ps
Hold slack, SS / FF                   +29.0 / +10.0 ps              +27.3 / +8.5 ps               +32.0 / +10.1 ps
Input hold at FF, BUFx2 / ideal       +19.7 / +14.6 ps              +20.5 / +14.5 ps              +17.9 / +17.2 ps
core_clk insertion, own check         222.3 to 282.9 ps, 60.6 ps    178.3 to 226.5 ps, 48.2 ps    191.8 to 245.5 ps, 53.8 ps
Cells by flavor, RVT / LVT / SLVT     37,655 / 25,577 / 4,980       34,474 / 18,881 / 1,435       33,830 / 19,772 / 1,366
                                      (7.30%)                       (2.62%)                       (2.49%)
Standard-cell leakage at SS           1.143 mW, over 1.026 mW       0.599 mW                      0.626 mW
Power at the workload, TT (estimate)  187.19 mW                     97.48 mW                      97.56 mW
Cell area                             10,115.7 um2                  8,525.5 um2                   8,555.4 um2
Hold buffers                          785                           925                           865
Spare cells                           56 groups, 8 with a noc_clk   43 groups, 16 with a noc_clk  40 groups, 5 with a noc_clk
                                      flop, 1.30%; 17.7 and         flop, 1.23%; 17.7 and         flop, 1.10%; 17.7 and
                                      17.4 um                       16.2 um                       17.0 um
Wire length                           644,178 um                    471,070 um                    468,602 um
Static drop, VDD / VSS (estimate)     0.24% / 0.43%                 0.21% / 0.25%                 0.31% / 0.24%
DRC windows checked                   326 of 494 (19 draws)         63 of 315 (1 draw)            63 of 315 (1 draw)
Coverage, mutants                     99.83% / 99.81%; 29 of 30,    99.83% / 99.81%; 29 of 30,    99.83% / 99.81%; 29 of 30,
                                      20 of 20                      19 of 20                      19 of 20
====================================  ============================  ============================  ============================

What changed for software
-------------------------

* In the derivative the set index is page[8:0] and the tag page[22:9], so two pages of one decoder that
  differ only in page[8] fall in two sets where the 256-set block puts them in one. A set still caches two
  pages at most, and each decoder still maps 16 TiB.
* After a core reset the derivative clears both halves of each bank in the same 256 cycles, so STATUS.READY
  comes 256 to 270 core cycles after the release with nothing outstanding on the NoC, as in release 1.5.
* A fill or commit to either half of a bank makes a read of that bank wait in that cycle, as a write to the
  bank does at 256 sets. The ports, registers, ERROR_LOG, ECC_INJECT and every other rule are unchanged.
* The tall and wide outlines are unchanged for software.

The Coesite-GTR interface, section 512 sets, gives the rules, and the Coesite-GTR integration notes, section
The 512-set derivative, give which pages share a set.

What changed since release 1.5
------------------------------

* The RTL takes the set count from one parameter, SETS (256 or 512), from coesite_gtr down to the banks, the
  LRU and the fill and migration tables. The top module coesite_gtr_512 sets it to 512 and holds the block as
  u_gtr. A read enables only the addressed half's three macros, and the read capture takes the half that the
  registered page[8] names. The tag sweep after a core reset writes both tag macros of a bank at one address
  in one cycle. The tag macro fakeram7_256x32 has a wrapper and a model of its own.
* At 256 sets the synthesized netlist equals release 1.5's but for four instance names, those of the tag
  macros (u_bank.g_tag34.u_tag_ram.u_macro for u_bank.u_tag_ram.u_macro), because a generate block now chooses
  the tag macro. ``make equivalence-netlist`` proved it equivalent to release 1.5's netlist, and failed on a
  copy of that netlist with one inverter turned into a buffer. The new names change the instance order of
  the layout database, which the placer's result depends on, so the tall and wide outlines came out as new
  layouts with the same floorplan, macros, pins and settings.
* The testbench takes the set count from GTR_SETS_512, and adds cases for pages that differ only in page[8],
  fills of the high half, ECC and tag parity errors and START reads in the high half, the tag sweep over
  every set after a core reset and the LRU update of every set. The case half_select fails the bench with
  the read capture tied to the low half (``make check-half-select``, also in CI). At 256 sets the earlier
  scenarios are unchanged.
* The floorplan stacks each bank of the derivative as a low and a high half, the high half at the core edge
  and the halves 2.16 um apart. Abutting halves left 16 shorts and 12 spacing faults between the end pins of
  their M4 pin columns. The half-select muxes are placed in the bank channel with the capture flops, which
  took the global route's overflow from 90 to 39 edges, and the rows stop 1.2 um from the stacks so that the
  rails on the band's side get their vias.
* The clock tree of the derivative is built with a skew bound of 20 ps, and flops more than 20 um from a
  leaf buffer that moved into a bank channel go to the nearest leaf under the same clock gate. The own
  check's skew at global route fell from 89.0 ps to 64.6 ps. The clock check counts the SRAM clock pins of
  each level (24 in the derivative, 12 at 256 sets).
* The floorplan check, the path classes, the ECO cases and the views' pin cases take the derivative's two
  halves, its instance u_gtr and its edges. The path classes give the set index, the bank read and the half
  select by bank and half.
* The design review holds SD-1 and SD-2, the faults found in the plan of the derivative.

Open items
----------

signoff/pending holds one row. The derivative's standard-cell leakage at SS is 1.143 mW without the spare
cells, over the specification's 1.026 mW. SLVT cells leak 0.754 mW of it, 3,713 of them data cells that the
threshold swap gives back to the paths from the tag macros' read data to the write data pins of the far
banks, and 1,130 of them clock buffers. A lower swap target (1.067 mW at 25 ps), LVT before SLVT in the swap
(1.142 mW) and an LVT clock tree (insertion 367.9 ps and skew 89.7 ps) all missed. The record of runs 24 and
25, section Leakage, gives the attempts. Every other limit of the three levels is met.

Known weaknesses
----------------

* On the derivative's layout, sign-off's own DRC draw and release 1.3's 18 seeds checked 326 of the 494
  windows, and every draw passed; runs/25-drc-windows-sets512.txt lists the 168 never checked. On the new
  tall and wide layouts only sign-off's own draw ran, on 63 of the 315 windows each, where release 1.5's 19
  draws had checked 251 and 229 windows of its layouts.
* Hold at FF is +8.5 ps in the tall outline, 1.5 ps over the 7 ps that the chip's flat timing needs, and
  +10.0 ps in the derivative and +10.1 ps in the wide outline.
* On the tall layout sign-off's RTL check left 2 of its 34,156 compare points to 20,000 random cycles, the
  wd_in[60] pins of both way macros of bank 3, where the layout's repairs rebuilt the check bit logic. It
  proved every point of the derivative's layout and of the wide one.
* The derivative has no ECO sign-off configuration, so ``make eco-signoff OUTLINE=sets512`` cannot run. Its
  case ECOs were taken through the ECO stage and its checks only.
* The protocol models were not run again for the derivative. They hold one set and one bank port, so the two
  halves are judged by the testbench alone.
* Release 1.5's weaknesses stand for all three levels: the FR-1 case's fixed clock ratio, no START read
  errors in the random runs, a noc_clk case ECO that drives no load, and timing, power and IR drop through
  the SRAMs that rest on their abstract views.

Rebuilding release 1.6
----------------------

From a clean checkout of the release commit, with the tools that the Tools page in tools/ lists, run ``make
signoff`` with ``OUTLINE=sets512``, ``OUTLINE=tall`` and ``OUTLINE=wide``, then ``signoff run`` with
``--release`` on signoff/coesite_gtr_512.toml, signoff/coesite_gtr.toml and signoff/coesite_gtr_wide.toml for
the release bars, and ``make views`` with each outline for the hand-off views. Release 1.5 is rebuilt with
``make signoff OUTLINE=tall`` or ``make signoff OUTLINE=wide`` on a clean checkout of its commit, 51d03d9,
and releases 1.0 to 1.4 from their own commits as `Rebuilding release 1.5`_ gives.

Release 1.5
-----------

Release 1.5 of Coesite-GTR is a functional revision of both outlines. ERROR_LOG now takes the error of the
cycle in which a STATUS clear takes effect, when the clear leaves none of STATUS bits 1 to 4 set that were set
before it, and STATUS bits 1 to 3 are set in the cycle of each error from either source. The groups of spare
cells nearest the noc_clk registers hold a spare flop on noc_clk, and the ECO stage can use it. The testbench
gains the cases that sign-off's mutant check counts. Clocks, modes, constraints, port budgets, targets, the
die and the pins of each outline are release 1.4's: the tall abstract still matches release 1.2's pin table
and the wide abstract release 1.4's. Run 23, ``make signoff OUTLINE=tall SIGNOFF_FLAGS=--record THREADS=8``
and the same with ``OUTLINE=wide`` from an empty build folder at commit e5ff015, built both layouts and
signed them off whole, with SIGNOFF PASS in both modes at the slow, typical and fast corners. Release 1.5 is
commit 51d03d9, which adds the figures that run 23 recorded to runs/signoff.csv; ``signoff run --release`` on run 23's
build at that commit gave SIGNOFF PASS for coesite_gtr and coesite_gtr_wide (29 checks passed each, lock and
record among them). ``make views`` built both outlines' hand-off views from run 23's layouts, and ``make views-check`` passed on each, with the tall abstract's SIZE and all 568 pins equal to release 1.2's and the wide abstract's to release 1.4's. Figures that rest on the SRAMs' abstract views are estimates.

=====================================  ==================================  ==================================
Figure                                 Tall (run 23)                       Wide (run 23)
=====================================  ==================================  ==================================
Die                                    146.448 x 203.04 um                 204.12 x 145.8 um
Setup slack, func, SS / TT / FF        +65.8 / +157.3 / +200.8 ps          +61.7 / +147.5 / +193.5 ps
Setup slack, shift, SS                 +95.6 ps                            +122.6 ps
Hold slack, SS / FF                    +28.3 / +10.1 ps                    +29.2 / +9.4 ps
Input hold at FF, BUFx2 / ideal        +18.3 / +10.6 ps                    +17.9 / +17.6 ps
core_clk insertion, own check          182.2 to 228.1 ps, 45.9 ps          209.8 to 248.8 ps, 39.0 ps
Cells by flavor, RVT / LVT / SLVT      32,892 / 20,899 / 1,354 (2.46%)     31,952 / 20,778 / 2,171 (3.95%)
Standard-cell leakage at SS            0.622 mW                            0.703 mW
Power at the workload, TT (estimate)   97.53 mW                            97.93 mW
Cell area                              8,557.4 um2                         8,543.3 um2
Hold buffers                           833                                 952
Spare cells                            44 groups, 16 with a noc_clk flop,  40 groups, 4 with a noc_clk flop,
                                       1.25%; 17.4 and 17.8 um             1.09%; 17.4 and 16.7 um
Wire length                            476,782 um                          469,385 um
Static drop, VDD / VSS (estimate)      0.21% / 0.23%                       0.31% / 0.23%
DRC windows checked                    251 of 315 (19 draws)               229 of 315 (19 draws)
=====================================  ==================================  ==================================

What changed for software
-------------------------

* A STATUS clear that removes every set bit of 1 to 4 now opens ERROR_LOG in its own cycle: an error in that
  cycle is logged. In release 1.4 it was counted and set its bit but was not logged, and ERROR_LOG kept the
  error that the clear had just acknowledged.
* When the decision and a START's descriptor read report an ECC or tag parity error in one cycle, both set
  their STATUS bit in that cycle. In release 1.4 the second set it one cycle later, so a clear in that cycle
  could leave the bit set with no error logged. The counters count both, as before.
* A clear that leaves one of bits 1 to 4 set keeps ERROR_LOG, as before. The order of configuration requests
  and responses, and the value that a read following a write returns, are unchanged.

The Coesite-GTR integration notes, section What software sees in release 1.5, give the cases side by side.

What changed since release 1.4
------------------------------

* The configuration registers register the STATUS write's clear mask and apply it to STATUS and ERROR_LOG in
  the same cycle, one cycle after they take the write, so the configuration queue's read path stays off the
  log's 28 enables. The path class report names that path (STATUS write to error log, +488.6 ps tall and
  +488.0 ps wide on the routed layouts).
* The spare cell script sorts the registers by clock and puts a spare flop on noc_clk into the group nearest
  each noc_clk register, within 20 um of every one. The spare report gives the farthest register of each
  clock, and the ECO stage's flop statement takes a free spare flop of the named clock and refuses one of
  another clock. ``make eco-cases`` adds a case ECO on a noc_clk spare flop and a flop asked for on the wrong
  clock.
* The testbench fills the configuration queue during a core reset and offers a fifth request, an unknown
  flit and fill data in consecutive NoC cycles (reset_core), judges ERROR_LOG and STATUS over the whole random
  runs with corrected and tag parity errors from ECC_INJECT, and sweeps errors around a STATUS clear
  (error_log). Sign-off's mutant check now catches the NoC port's head-ready mutant.
* The design review holds FR-1 to FR-3, the faults found in the plan of the revision.

Rebuilding release 1.5
----------------------

From a clean checkout of the release commit, with the tools that the Tools page in tools/ lists, run
``make signoff OUTLINE=tall`` and ``make signoff OUTLINE=wide`` (about 20 minutes each on 8 threads), then
``signoff run signoff/coesite_gtr.toml --release`` and ``signoff run signoff/coesite_gtr_wide.toml
--release`` for the release bars, and ``make views`` with each outline for the hand-off views. Releases 1.0
to 1.4 are rebuilt from their own commits (c63fc45, 5cfea88, cb3bba3, 4b31aed and 20b2b19) with ``make
signoff``, and release 1.4's wide outline with ``make signoff OUTLINE=wide`` at 20b2b19.

Release 1.4
-----------

Release 1.4 of Coesite-GTR gives the 1.0 GHz block of release 1.3 in two outlines. The tall outline is
release 1.3's layout, rebuilt unchanged, and stays the default. The wide outline places the same design in a
slot 1.4 times as wide as it is tall: die 204.12 x 145.8 um, core 199.8 x 141.48 um, with M2S and core_clk
on the north edge, the tier ports on the south, the NoC and noc_clk on the west and the migration port, scan
and test_mode on the east. The RTL, the locked testbench, the clocks, modes, constraints, port budgets and
targets are release 1.3's. ``OUTLINE=tall`` or ``OUTLINE=wide`` selects the outline in every make target,
and each outline's files lie in a build tree of its own. Run 21, ``make signoff OUTLINE=tall SIGNOFF_FLAGS=--record THREADS=8`` and
the same with ``OUTLINE=wide`` from an empty build folder at commit de456b6, built both layouts and signed
them off whole, with SIGNOFF PASS in both modes at the slow, typical and fast corners. The tall layout's DEF,
netlist and parasitics equal those of release 1.3 byte for byte. Release 1.4 is commit 20b2b19, which adds
the wide rows of runs/signoff.csv that run 21 recorded; ``signoff run --release`` on run 21's build at that
commit gave SIGNOFF PASS for coesite_gtr and coesite_gtr_wide (29 checks passed each, lock and record among
them). ``make views`` built both outlines' hand-off views and ``make views-check`` passed on each. Figures that rest on the SRAMs' abstract
views are estimates.

=====================================  ==================================  ==================================
Figure                                 Tall (run 17, rebuilt in run 21)    Wide (run 21)
=====================================  ==================================  ==================================
Die                                    146.448 x 203.04 um                 204.12 x 145.8 um
Setup slack, func, SS / TT / FF        +65.0 / +149.5 / +194.6 ps          +64.8 / +151.7 / +196.7 ps
Setup slack, shift, SS                 +109.2 ps                           +65.1 ps
Hold slack, SS / FF                    +27.5 / +10.6 ps                    +28.2 / +9.8 ps
Input hold at FF, BUFx2 / ideal        +18.3 / +9.1 ps                     +16.2 / +15.5 ps
core_clk insertion, own check          193.1 to 229.8 ps, 36.7 ps          220.4 to 260.5 ps, 40.1 ps
Cells by flavor, RVT / LVT / SLVT      34,023 / 18,536 / 1,808 (3.33%)     30,587 / 22,273 / 1,350 (2.49%)
Standard-cell leakage at SS            0.638 mW                            0.643 mW
Power at the workload, TT (estimate)   97.53 mW                            97.61 mW
Cell area                              8,527.7 um2                         8,514.3 um2
Hold buffers                           781                                 793
Spare cells                            42 groups, 1.13%, 18.0 um           40 groups, 1.08%, 17.4 um
Wire length                            484,200 um                          464,786 um
Static drop, VDD / VSS (estimate)      0.21% / 0.28%                       0.34% / 0.23%
DRC windows checked                    237 of 315                          212 of 315 (13 draws)
=====================================  ==================================  ==================================

What changed since release 1.3
------------------------------

* The outline is a setting. flow/outlines.txt gives each outline's core, margin, pin edges by interface,
  clock edges, north row offset, sign-off configuration and clock tree skew bound, and the floorplan, pin
  placement, floorplan check and abstract check read it. signoff/coesite_gtr_wide.toml signs the wide
  outline off against the specification's coesite_gtr_wide limits, the tall outline's bars with the wide
  die's goals.
* Every generated file of an outline lies in build/tall or build/wide, so both outlines build and sign off
  in one checkout.
* The pin groups and their order stand in one table, flow/pin_groups.txt, that the pin placement, the
  floorplan check and the abstract's pin plan check share.
* The abstract of either outline is held to its pin plan (``make views-pins``). The tall abstract stays held
  to release 1.2's pin table, and the wide abstract's pin table of this release,
  tests/cases/pins/release_1_4_wide_pins.txt, is the reference for later wide releases.
* The wide outline gives the clock tree builder a skew bound of 20 ps, for 793 hold buffers where 40 ps gave
  1,183 (run 19). The tall outline keeps 40 ps.
* The path class report gives the classes by bank and completes on a routed layout.
* The design review holds WO-1 to WO-5, the faults found in the plan of the wide outline.

Rebuilding release 1.4
----------------------

From a clean checkout of the release commit, with the tools that the Tools page in tools/ lists, run
``make signoff OUTLINE=tall`` and ``make signoff OUTLINE=wide`` (about 20 minutes each on 8 threads), then
``signoff run signoff/coesite_gtr.toml --release`` and ``signoff run signoff/coesite_gtr_wide.toml
--release`` for the release bars, and ``make views`` with each outline for the hand-off views. Releases 1.0
to 1.3 are rebuilt from their own commits (c63fc45, 5cfea88, cb3bba3 and 4b31aed) with ``make signoff``;
main's tall outline gives release 1.3's layout byte for byte in its DEF, netlist and parasitics.

Release 1.3
-----------

Release 1.3 of Coesite-GTR is the 1.0 GHz speed grade of release 1.2. core_clk runs at 1.000 ns at the slow
corner, with 5% OCV and the same 33 ps and 8 ps of uncertainty. Every other target of release 1.2 stands, but
the macro power for the static drop and the throughput, which scale with the clock to 4.5 mW and 64.0 GB/s.
The function is release 1.2's, and its ERROR_LOG change now stands in the RTL itself. The die, core, pins, pin
order and pin shapes are those of release 1.2, so the abstract drops into its place (the Coesite-GTR
integration notes, section Replacing release 1.2). Run 17, ``make signoff SIGNOFF_FLAGS=--record THREADS=8``
from an empty build folder at commit d403dd8, built the layout and signed it off whole, with SIGNOFF PASS in
both modes at the slow, typical and fast corners. Its DEF and netlist equal those of run 16 byte for byte.
Release 1.3 is commit 4b31aed, which differs from d403dd8 in the figures that run 17 recorded
(runs/signoff.csv) and in the path class report, which the layout does not use. On run 17's
build at that commit, ``signoff run signoff/coesite_gtr.toml --release`` gave SIGNOFF PASS (29 checks
passed, the lock and record checks among them), and the project's checks of ``make signoff`` passed on the
same build. ``make views`` built the hand-off views from run 17's layout and passed its checks (54,379
instances, 566 of 566 pins, 3 of 3 timing models, 16 of 16 scan chains, size and pins equal to release
1.2's), and ``make views-cases`` failed each check on its broken view. ``make ci``, by .ci/run with an
empty HOME, passed on a clean clone of commit f2d8c5d in 7 min 58 s. The layout carries no ECO, and the
hand-off views come from it. Figures come from run 17, and figures that rest on the SRAMs' abstract views
are estimates.

=====================================  =====================================================================
Figure                                 Run 17 (release 1.2, run 13)
=====================================  =====================================================================
core_clk period                        1.000 ns (1.111 ns)
Setup slack, func, SS / TT / FF        +65.0 / +149.5 / +194.6 ps (+75.0 / +211.3 / +268.4 ps), worst from
                                       near_req_ready to u_near_port.almost_full
Setup slack at the outputs, SS         +92.2 ps
Setup slack, shift, SS                 +109.2 ps, from core_rst_n in test mode (+151.6 ps)
noc_clk setup, crossings               +75.2 ps; crossings +286.0 ps against their 1.000 ns bound, by
                                       ``make path-classes``
Hold slack, SS / TT / FF               +27.5 / +17.7 / +10.6 ps (+31.1 / +17.2 / +9.3 ps)
Input hold at FF, BUFx2 / ideal        +18.3 / +9.1 ps in both modes (+17.6 / +16.7 ps)
core_clk insertion, skew               193.1 ps mean, 25.0 ps skew, 13.5 ps at the port registers
                                       (sign-off); 193.1 to 229.8 ps, 36.7 ps over every sink with the SRAM
                                       clock pins (own check, SS); no useful skew (198 ps, 32.8 ps; 184 to
                                       238 ps, 53.6 ps)
noc_clk insertion                      114.6 ps mean (sign-off); 122.4 to 128.3 ps, 5.9 ps (own check, SS)
Standard-cell leakage at SS            0.638 mW without spares, 6.4 uW of spares, by ``make power-report``;
                                       ceiling 1.026 mW (0.549 mW)
Cells by flavor                        34,023 RVT, 18,536 LVT, 1,808 SLVT, so 3.33% SLVT against 25%
                                       (36,653, 15,421, 1,281)
Hold buffers                           781, by ``make hold-report``; ceiling 1,100 (834)
Cell area                              8,527.7 um2, 8,432.2 um2 without spares, 55.9% utilization (8,388.6,
                                       8,293.0 um2)
Spare cells                            42 groups, 840 cells, 95.5 um2, 1.13% of the other cells; farthest
                                       register 18.0 um from a group; none used
Cells                                  46,998 after synthesis, 11,031 registers, 54,367 placed logic cells
                                       (46,627; 53,355)
Power at the workload (estimate)       97.53 mW at TT, 87.97 mW of it in the SRAMs; ceiling 100.0 mW
                                       (87.40 mW, 78.7 mW in the SRAMs)
Static IR drop (estimate)              VSS 0.28%, VDD 0.21%, at 4.5 mW a macro (0.22% at 4 mW)
Routing, DRC                           484,200 um of wire, no router violation, open or short; no DRC
                                       marker judged, 55,696 markers of the classes that stock blocks break
Die, core, pins                        146.448 x 203.04 um, core 142.128 x 198.72 um, as in 1.0; SIZE and
                                       all 568 pins equal release 1.2's, by ``make views-pins``
Hit latency, throughput                8 core cycles, 64.000 GB/s (8 core cycles, 57.606 GB/s)
Bench, coverage, mutants               12 runs pass; lines 99.83%, branches 99.81%; 93.3% of all mutants
                                       (28 of 30), 95% of control logic (19 of 20) (99.8%, 99.8%; 96.7%,
                                       95%)
Equivalence                            the RTL check proves every compare point (262 outputs, 11,031
                                       registers, 780 macro inputs); the equivalence check passes
Scan                                   14 chains of 702 or 703 flops on core_clk, 2 of 576 on noc_clk; the
                                       scan shift check passes
=====================================  =====================================================================

What changed since release 1.2
------------------------------

* core_clk runs at 1.000 ns in the functional mode. The crossings and the reset pins are bounded by the
  functional core period in both modes.
* The flow derives the threshold swap's setup target (5% of the period and 9 ps), the setup repair margin
  (15 ps more) and the downsizing target (10 ps more) from the functional core period in the constraints.
  They are 59, 74 and 84 ps at 1.000 ns, where release 1.2 had 65, 80 and 90 ps at 1.111 ns.
* The floorplan is made again when the flow's settings change, because its own setup repair reads the repair
  margin. Run 15 had reused a floorplan repaired with release 1.2's margin.
* ERROR_LOG keeps the first error in the RTL itself, and the testbench and unit tests hold that rule. The
  ECO stage takes a change only when one is named, and ``make signoff``, ``make ci`` and ``make views`` take
  the base layout alone until then. The integration notes, section Making an ECO on release 1.4, give the
  steps for the next change.
* ``make views-check`` holds the abstract's size and pins to release 1.2's (``make views-pins``), and
  ``make views-cases`` moves one pin by a track, where that check must fail.
* ``make global-route`` stops the flow after global routing, ``make path-classes`` gives the setup paths at
  the slow corner by class on a global route or a routed layout, and ``make liberty-ports`` gives the port
  timing of the Liberty models beside an earlier release's.
* ``make hold-report`` tells a hold buffer whose path ends on an SRAM pin by the instance's master.
* The limits are the grade's: a core period and a crossing bound of 1.000 ns, 4.5 mW a macro for the static
  drop, 64.0 GB/s, and the die's width and height as goals.

Run 14 placed and globally routed the grade with release 1.2's flow settings and found no failing class of
path. Runs 15 to 17 closed it with the derived settings. Their records in runs/ give the paths, the
diagnoses and the figures before and after.

Open and known weaknesses
-------------------------

* DRC runs on sampled windows, 63 of the die's 315 in each sign-off draw, so a layout is checked only where
  its draws fall. On run 17's layout 19 draws, the release run's and 18 more seeds, checked 237 windows and
  passed. The 78 windows never checked lie over the SRAM rows and along the west and east edges, and
  runs/17-drc-windows.txt lists them.
* Hold at FF is +10.6 ps, 3.6 ps over the 7 ps that the chip's flat timing needs.
* The RTL check's full proof of the SRAMs' check bit inputs depends on how the layout's repairs leave that
  logic, as since release 1.1. Run 17's proof covers every compare point.
* Sign-off's mutant check catches 28 of 30 mutants, one fewer than on release 1.2: at the 1.0 GHz clock
  ratio the locked testbench no longer fills the NoC port's configuration queue, which a mutant of the
  port's head needs to show. The NoC port's unit testbench (tb_noc_port) holds that queue full and fails on
  the mutant.
* No spare flop is on noc_clk.
* Timing through the SRAMs, their power and the IR drop rest on the fakeram abstract views. The SRAMs take
  87.97 mW of the 97.53 mW at the workload, so the margin to the power ceiling rests on them too.
* The test gaps of the Coesite-GTR design review, section Test gaps.

Rebuilding
----------

``make signoff`` on a clean checkout of the release commit rebuilds release 1.3's layout and its sign-off
run, without an ECO, and ``make views`` builds its hand-off views. To set its port timing beside release
1.2's, build release 1.2's views as well and run ``make liberty-ports LIBERTY_AGAINST=DIR`` with DIR their
folder. ``make signoff`` on a checkout of commit cb3bba3 rebuilds release 1.2 (its base, its ECO and both
sign-off runs), on commit 5cfea88 release 1.1, and on commit c63fc45 release 1.0.

Release 1.2
-----------

Release 1.2 of Coesite-GTR is commit cb3bba3. Its layout is a metal-only ECO on a base layout that carries
spare cells. Run 13, ``make signoff`` from an empty build folder at commit f02aa44, built the base from the
files of commit 642968e, the ECO's base, made the ECO on it, and signed both off whole (SIGNOFF PASS each),
with every project check passing on both. The release commit differs from f02aa44 in runs/signoff.csv (the
figures that run 13 recorded), in run records, and in the views check, which now takes a free spare's
unconnected output as needing no parasitics. On run 13's build at the release commit, ``signoff run
signoff/coesite_gtr_eco.toml --release`` gave SIGNOFF PASS (30 checks passed, the record check among them).
``make views`` built the hand-off views from the ECO's layout and passed its checks (53,367 instances, 566 of
566 pins, 3 of 3 timing models, 16 of 16 scan chains), and ``make ci`` (by .ci/run, with an empty HOME) passed
on a clean clone of commit c4275aa in 10 min 29 s. The outline, the pins and their order, the clock tree's
design and every target of releases 1.0 and 1.1 are unchanged. Figures come from run 13 unless they name
another run, and figures that rest on the SRAMs' abstract views are estimates.

The function changes in one register. ERROR_LOG now keeps the first error logged while STATUS bits 1 to 4
were clear, where it kept the last, so that a later rejection no longer overwrites the page of a corrected
error (the Coesite-GTR interface, section Configuration registers, and the design review, EC-1). A STATUS
write reaches ERROR_LOG from the next cycle. Release 1.1's testbench checks stay, but for their expected
ERROR_LOG values, which now name the first error of their run; the record of runs 12 and 13 lists every
changed check.

=====================================  =====================================================================
Figure                                 Run 13, ECO layout (base; run 11, release 1.1)
=====================================  =====================================================================
Spare cells                            42 groups, 840 cells, 95.5 um2, 1.15% of the other cells; farthest
                                       register 17.7 um from a group; 4 used by the ECO, 752 free
ECO                                    4 spares rewired, 13 nets routed again and 4 moved beside them
                                       (sign-off: 18 nets rerouted), 140.3 um of wire added; frozen: 0 cells
                                       added, removed, resized or moved; equivalence with the release RTL's
                                       synthesis proved
Paths through the ECO's gates          setup +421.4 ps at SS, hold +99.5 ps at FF
Setup slack, func, SS / TT / FF        +75.0 / +211.3 / +268.4 ps (+75.0 / +212.3 / +268.5; +73.6 /
                                       +216.0 / +270.9 ps)
Setup slack, shift, SS                 +151.6 ps (+152.1; +153.9 ps)
Hold slack, SS / TT / FF               +31.1 / +17.2 / +9.3 ps (the same; +29.7 / +17.6 / +8.8 ps)
Input hold at FF, BUFx2 / ideal        +17.6 / +16.7 ps in both modes (+17.7 / +12.3 ps)
Standard-cell leakage at SS            0.549 mW without spares, 6.4 uW of spares (0.514 mW), by
                                       ``make power-report`` on the base
Cells by flavor                        36,653 RVT, 15,421 LVT, 1,281 SLVT (37,972, 13,282, 1,194)
Hold buffers                           834, 840 spare cells left out (954), by ``make hold-report``
Cell area                              8,388.6 um2, 8,293.0 um2 without spares (8,290.8 um2)
core_clk insertion, skew               198 ps mean and 32.8 ps skew (sign-off); 184 to 238 ps, 53.6 ps over
                                       every register and SRAM clock pin (own check, SS)
Die, core                              146.448 x 203.04 um (29,735 um2), core 142.128 x 198.72 um, as in 1.0
Cells                                  46,627 after synthesis of the release RTL, 53,355 placed logic cells
Power at the workload (estimate)       87.40 mW at TT (87.35 mW), 78.7 mW of it in the SRAMs
Static IR drop (estimate)              0.22% on the worst rail (0.21%)
Hit latency, throughput                8 core cycles, 57.606 GB/s
Coverage, mutants                      lines 99.8%, branches 99.8%; 96.7% of all, 95% of control logic
=====================================  =====================================================================

What changed since release 1.1
------------------------------

* The flow places 42 groups of spare cells after detailed placement and before the clock tree, and
  ``make spare-report`` checks their share of the area and their reach. The later steps leave them alone.
* The threshold swap keeps a faster flavor on the drivers of nets longer than 60 um, whose slew the layout
  tool reads far below sign-off's.
* ``make eco`` makes a change written as gates and moved pins on the routed base with free spares, and
  routes only the touched nets again. The RTL and test changes are patches in eco/, and the ECO has a sign-off
  configuration of its own with a [frozen] table.
* The hand-off views come from the ECO's layout and add the scan chain description (coesite_gtr_scan.def),
  which ``make views-check`` compares with the netlist.
* The testbench gains the run error_log, and its reference model judges ERROR_LOG in the random runs.

Open and known weaknesses
-------------------------

* A STATUS write reaches ERROR_LOG from the next cycle, so an error in the cycle of the write is not logged
  if any of bits 1 to 4 was set before it. The form that read the write in the same cycle missed setup by
  229 ps in a trial of the ECO.
* DRC runs on sampled windows. Every one of the 20 windows that the ECO's rerouted wires pass through was
  checked, by the ECO sign-off run's draw and seeds 1 to 4, and all passed. Together these draws checked 161
  of the die's 315 windows; on release 1.1's layout 19 draws had checked 240, and the windows over the SRAM
  rows and along the west and east edges were never reached.
* No spare flop is on noc_clk.
* Hold at FF is +9.3 ps, within 2.3 ps of the 7 ps that the chip's flat timing needs, and the cell area
  without spares is 7 um2 under its target.
* The test gaps of the design review, section Test gaps, EC-1's among them.

Rebuilding
----------

``make signoff`` on a clean checkout of the release commit rebuilds the base, the ECO and both sign-off
runs. ``make eco`` alone stops unless the files that the base is built from are those of commit 642968e.
``make signoff`` on a checkout of commit 5cfea88 rebuilds release 1.1, and on commit c63fc45 release 1.0.

Release 1.1
-----------

Release 1.1 of Coesite-GTR is commit 5cfea88. It is the routed ASAP7 block of run 11, which ``make signoff``
built from an empty build folder at commit 4d3747e and signed off whole (SIGNOFF PASS), with every project
check passing on the final netlist and layout. The release commit differs from 4d3747e only in
runs/signoff.csv, the figures that run 11 recorded, so its build is run 11's. On that build,
``signoff run signoff/coesite_gtr.toml --release`` gave SIGNOFF PASS, with 29 checks passed, the record
check among them. ``make views`` on that build passed (52,460 instances, 566 of 566 pins, 3 of 3 timing
models), and ``make ci`` passed on a clean clone of the release commit in 8 min 23 s. The function, the RTL (frozen at
37bf4d6), the outline, the pins and every target of release 1.0 are unchanged. Every figure below comes
from run 11 unless it names another run, and figures that rest on the SRAMs' abstract views are estimates.

=====================================  =====================================================================
Figure                                 Run 11 (run 10, release 1.0)
=====================================  =====================================================================
Standard-cell leakage at SS            0.514 mW (1.026 mW), by ``make power-report``
Cells by flavor                        37,972 RVT, 13,282 LVT, 1,194 SLVT (0, 51,947, 1,545)
Hold buffers                           954, 57.1 um2, 953 of them HB delay cells (1,637, 130.2 um2),
                                       by ``make hold-report``
Cell area                              8,290.8 um2 (8,487.1 um2)
Setup slack, func, SS / TT / FF        +73.6 / +216.0 / +270.9 ps (+122.4 / +222.4 / +273.1 ps)
Setup slack, shift, SS                 +153.9 ps (+241.4 ps)
Hold slack, SS / TT / FF               +29.7 / +17.6 / +8.8 ps (+32.0 / +20.5 / +12.7 ps)
Input hold at FF, BUFx2 / ideal        +17.7 / +12.3 ps in both modes (+16.1 / +11.7 ps)
core_clk insertion, skew               205 ps mean and 39.3 ps skew (sign-off); 195 to 247 ps, 52.6 ps over
                                       every register and SRAM clock pin (own check, SS)
Die, core                              146.448 x 203.04 um (29,735 um2), core 142.128 x 198.72 um, as in 1.0
Cells                                  46,761 after synthesis, 52,448 placed logic cells
Power at the workload (estimate)       87.35 mW at TT (87.78 mW), 78.7 mW of it in the SRAMs
Static IR drop (estimate)              0.21% on the worst rail (0.28%)
Hit latency, throughput                8 core cycles, 57.606 GB/s
Coverage, mutants                      lines 99.8%, branches 99.8%; 96.7% of all, 95% of control logic
=====================================  =====================================================================

What changed since release 1.0
------------------------------

* A stage on the routed design moves every data cell to RVT and gives back the faster flavor to the
  slowest cells of each path that ends under 65 ps at the slow corner, in the functional and shift modes.
  The clock tree, the clock gates and the synchronizer flops keep their cells.
* The scan chains are ordered by clock leaf once the clock tree is built, the HB delay cells are free for
  hold repair, and hold repair pads to 10 ps in place of 14 ps.
* Setup repair keeps 80 ps in hand, and a downsizing stage after the clock tree takes back the sizes that
  no path needs.
* Synthesis runs at high effort, and keeps the SEC-DED encoders as written, so that sign-off's RTL check
  proves every compare point, the 20 syndrome registers that release 1.0 left to random cycles among them.
* The floorplan keeps release 1.0's outline, and sets the flow's dont-use list before the floorplan step's
  own setup repair.
* ``make power-report`` gives the power at TT and SS by group and flavor. The input hold check runs in the
  team's layout tool. scripts/drc_windows.py records the DRC windows of sign-off's draws.

The record of run 11 in runs/ has the trials behind these choices and the before-and-after tables.

Open items
----------

signoff/pending holds no row, and no limit of the specification is missed.

Known weaknesses
----------------

* Sign-off's DRC deck runs on 63 of the die's 315 windows in each draw, and the draws favour windows dense
  with cells. On the release layout 19 draws (the default and seeds 1, 4, 7, 8, 9, 12, 19, 23, 27, 35, 36,
  37, 49, 54, 57, 62, 66 and 71) checked 240 windows and all passed, with no marker outside the rules that
  stock blocks break. The other 75 windows, over the SRAM rows and along the west and east edges, were
  never drawn and stay unchecked. scripts/drc_windows.py lists the windows of each draw and their union;
  its record of these draws is runs/11-drc-windows.txt.
* The RTL check's full proof of the SRAMs' check bit inputs depends on how the layout's repairs leave that
  logic: a trial of the same flow left 4 of them to random cycles.
* Hold at FF is +8.8 ps, within 2 ps of the 7 ps that the chip's flat timing needs.
* The clock tree stays on SLVT, and is now 46% of the standard-cell leakage at SS. An LVT tree raised the
  skew at SS from 44.7 to 54.7 ps in a trial, and took the cell area to the limit.
* Timing through the SRAMs, their power and the IR drop rest on the fakeram abstract views.
* The testbench drives the block's inputs through module-level copies because of a fault of sign-off's
  simulator, kept on record by ``make check-simulator-case``.
* The tests' known gaps are those of release 1.0, listed in the Coesite-GTR design review, section Test
  gaps, which now also gives the RTL check's proof of the check bit inputs.

Rebuilding either release
-------------------------

From a clean checkout of the release commit (5cfea88 for 1.1, c63fc45 for 1.0), with the tools that
the Tools page in tools/ lists:

=====================================================  ======================================================
Command                                                Result
=====================================================  ======================================================
``make signoff``                                       synthesis, layout to GDS, the whole sign-off run and
                                                       the project's checks, in build/ (about 17 minutes on
                                                       8 threads)
``signoff run signoff/coesite_gtr.toml --release``     the release bars on that build
``make views``                                         the hand-off views in build/views/, checked in the
                                                       static timer
``make power-report``, ``make hold-report``            the power and hold cell reports of the routed block
                                                       (release 1.1 only)
``make model``                                         the Murphi models of the protocol
``make ci``                                            the landing checks
=====================================================  ======================================================

The flow is repeatable: run 11 gave the same layout figures as its trial at 6 threads.

Release 1.0
-----------

Release 1.0 of Coesite-GTR is commit c63fc45. It is the routed ASAP7 block of run 10, which
``make signoff`` built from an empty build folder at commit f7e5fe0 and signed off whole (SIGNOFF PASS), with
every project check passing on the final netlist and layout. The release commit differs from f7e5fe0 only
in runs/signoff.csv, the figures that run 10 recorded, so its build is run 10's. On that build,
``signoff run signoff/coesite_gtr.toml --release`` gave SIGNOFF PASS, with 29 checks passed, the record check among them. Every figure below comes from run 10
unless it names another run, and figures that rest on the SRAMs' abstract views are estimates.

=====================================  =====================================================================
Figure                                 Run 10
=====================================  =====================================================================
Setup slack, func, SS / TT / FF        +122.4 / +222.4 / +273.1 ps
Setup slack, shift, SS                 +241.4 ps
Hold slack, SS / TT / FF               +32.0 / +20.5 / +12.7 ps
Input hold at FF, BUFx2 / ideal        +16.1 / +11.7 ps (functional mode), +15.8 / +11.5 ps (shift mode)
core_clk insertion, skew               198 ps mean and 33.8 ps skew (sign-off); 182 to 238 ps, 56.8 ps over
                                       every register and SRAM clock pin (own check, SS)
Die, core                              146.448 x 203.04 um (29,735 um2), core 142.128 x 198.72 um
Cells                                  47,515 after synthesis, 53,492 placed logic cells, 8,487 um2
Power at the workload (estimate)       87.8 mW at TT, 78.7 mW of it in the SRAMs
Static IR drop (estimate)              VDD 0.20%, VSS 0.28%
Hit latency, throughput                8 core cycles, 57.606 GB/s
Coverage, mutants                      lines 99.8%, branches 99.8%; 96.7% of all, 95% of control logic
=====================================  =====================================================================

What changed since run 08
-------------------------

* The layout repairs input hold against an ideal source, so the port registers' hold no longer rests on
  the BUFx2 that the sign-off modes assume. ``make check-input-hold`` reports it with both drivers.
* The scan chains are stitched clock gate by clock gate and balanced to one flop in each clock. The hold
  buffers fell from 6,693 to 1,637, and ``make hold-report`` gives them by mode and path class.
* The testbench's top drives the block's inputs from module-level processes. Sign-off's gate-level runs of
  reset_noc, which its simulator failed before, pass.
* The testbench gained a directed case for the way that a bank offers during a fill, and response limits
  that name a request that never completed.
* The floorplan check holds each scan chain to its clock's share of the scan flops, in place of the plan's
  first estimate of 650 flops.
* The withdrawn-SRAM test also runs the flow's first steps with fakeram_256x128 in its macro settings.
* The README's picture shows the floorplan, and the routed picture is kept under runs/.

Open items
----------

signoff/pending holds no row, and no limit of the specification is missed.

Known weaknesses
----------------

* The DRC deck runs on 63 of the die's 315 windows in each sign-off run, drawn by a seed. One more draw
  (seed 1) passed on run 10's layout, and the two may overlap.
* Timing through the SRAMs, their power and the IR drop rest on the fakeram abstract views.
* 542 hold buffers remain on scan hops between two leaf buffers under one clock gate, and the delay cells
  (HB1xp67 to HB4xp67) are barred by the flow's don't-use list. Both are the starting point for area and
  power recovery.
* The testbench drives the block's inputs through module-level copies because of a fault of sign-off's
  simulator, kept on record by ``make check-simulator-case``.

Test gaps
---------

The Coesite-GTR design review, section Test gaps, lists them in full: six surviving mutants of two draws
found equivalent by reading the RTL, the event merger's saturation branch, which no input reaches, faults
that keep the NoC model or a migration busy and are found only by the drain limits, and the reset race of
SR-6, which RTL simulation cannot show.

The flow is repeatable: run 10 gave the same routed DEF as run 09's trial of the same flow inputs.
