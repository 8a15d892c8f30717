Run 12: spare cells and the ERROR_LOG change as a metal-only ECO
==================================================================

Release 1.2 adds groups of spare cells to the base layout and a scripted stage that makes a logic change on
the routed base by rewiring free spares, and proves both on one change of the specification: ERROR_LOG keeps
the first error until software clears STATUS bits 1 to 4. Run 12 is the work on a build folder emptied at the
start of this release: the first base with spares, the base at commit 642968e that the ECO starts from, and
the ECO on it. Run 13 is the release build of the same commits from an empty build folder.

What changed
------------

- After detailed placement and before the clock tree, flow/spares.tcl places 42 groups of spare cells in the
  free gaps of the rows, 32 on a grid over the standard-cell rows (23.7 x 24.8 um pitch) and 10 more where a
  register was still over 18 um from every group (bank channels, the NoC and migration ports). Each group
  has 18 LVT gates and a scan flop with a TIELO and a TIEHI cell of its own. No placed cell moves. The gates
  and tie cells are dont_touch. The spare flop is clocked by core_clk, so the tree that is built next
  reaches it, and has D, SI and SE tied low. It stays off the scan chains, because it holds nothing to test,
  and a change that uses it builds its reset from a spare gate and the core domain's synchronized reset.
- Downsizing, the threshold swap and the sweep of dead buffers after scan reordering leave spare_* cells
  alone. The hold buffer report leaves them out, and the power report gives them a group of their own.
- The threshold swap gives the drivers of nets longer than 60 um (from the spread of their pins) a flavor
  faster than RVT: 534 drivers.
- flow/eco.tcl reads a change written as gates and moved pins (eco/error_log_first.eco), takes for each gate
  the free spare of its function nearest to the pins that it joins, rewires it, destroys the wires of the
  touched nets and routes them again incrementally. It fails if any cell was added, moved, removed or
  resized, if a touched net is open, or if the router leaves a violation. The RTL and test changes are
  patches in eco/, which make applies to a copy of the sources.
- The ECO has its own sign-off configuration (signoff/coesite_gtr_eco.toml) with the same limits and a
  [frozen] table that starts from a copy of the base's routed DEF.

The change
----------

The ERROR_LOG flops take a three-way select per bit (decision stage's log, START read's log, hold). The
selects are built from the two sources' log_valid registers, whose inverted outputs feed three gates. The
ECO puts a closed flag, set while any of STATUS bits 1 to 4 is set, into both inverted log_valid signals, so
that the selects hold ERROR_LOG while the flag is set::

  clear12     AND2   sticky[1]/QN, sticky[2]/QN
  closed      NAND3  clear12, sticky[3]/QN, sticky[4]/QN
  decision_n  OR2    decision log_valid/QN, closed   -> _054739_/B, _054740_/B
  fetch_n     OR2    START read log_valid/QN, closed -> _054742_/B

A first form of the change also let a STATUS write clear the flag in its own cycle. On a scratch base (five
spare groups put into the fill of run 11's layout, not kept) that form needed AOI21 and OAI21 gates on the
STATUS write strobe and the write data, which come from the configuration queue's read path. Sign-off's slack
check then failed by 228.8 ps in the functional mode at SS (u_noc_side.u_config_fifo.rd_binary[0] to
u_config_regs.error_log[12], 28 endpoints, all but two on ERROR_LOG) and by 348.6 ps in the shift mode
(core_rst_n to error_log[1], through the reset's path into the strobe). The strobe arrived at about 0.6 ns
and the selects' fanout to the 28 flops takes about 0.39 ns, so no placement of the spares could close it.
The rule that the specification now states reads the register's own bits, and a clear reaches the log from
the next cycle.

Base
----

The first base with spares (the commit before 642968e) passed every check of the whole sign-off run but
electrical::

  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 8 pins over; worst _051340_/A2 0.3301 ns (at most 0.32), _051339_/B 0.3301 ns

All eight pins are loads of net662, an INVx1 that the swap had made RVT, about 100 um long. Run 11 had the
same cell and loads, but the spares had moved the net's route. The layout tool reads under 100 ps of slew on
that net, so the swap's own slew pass, which uses the layout tool's figures, could not see it. The swap now
keeps a faster driver on every net longer than 60 um, and the rebuilt base passed the whole sign-off run.

=========================================  ============================  ============================
Figure                                     Run 11 (release 1.1)          Run 12 base, commit 642968e
=========================================  ============================  ============================
Verdict                                    SIGNOFF PASS                  SIGNOFF PASS (29 checks)
Setup, func, SS / TT / FF                  +73.6 / +216.0 / +270.9 ps    +75.0 / +212.3 / +268.5 ps
Setup, shift, SS                           +153.9 ps                     +152.1 ps
Hold, SS / TT / FF                         +29.7 / +17.6 / +8.8 ps       +31.1 / +17.2 / +9.3 ps
Cell area (sign-off)                       8,290.8 um2                   8,388.6 um2, 8,293.0 without
                                                                         the 95.5 um2 of spares
Standard-cell leakage at SS                0.514 mW                      0.555 mW, 0.549 without spares
                                                                         (46.5% below run 10's 1.026)
Hold buffers (make hold-report)            954                           834, 840 spare cells left out
Power at the workload (power_mw)           87.35 mW                      87.40 mW
Placed logic cells                         52,448                        53,355 (840 spares)
Flavors                                    37,972 R, 13,282 L, 1,194 SL  36,653 R, 15,421 L, 1,281 SL
core_clk insertion at SS (own check)       194.5 to 247.1 ps, 52.6 ps    184.4 to 238.0 ps, 53.6 ps
Sign-off clock skew, port skew             39.3, 18.4 ps                 32.9, 11.1 ps
IR drop, worst rail                        0.21%                         0.22%
Input hold at FF, BUFx2 and ideal          +17.7 and +12.3 ps            +17.6 and +16.7 ps
DRC                                        0 judged, 55,237 stock        0 judged, 55,208 stock
=========================================  ============================  ============================

The spare report gives 42 groups and 840 cells (756 gates and flops, 84 tie cells), 95.5 um2, 1.15% of the
other standard cells, and the farthest register 17.7 um from its group
(u_noc_side.u_request_fifo.storage[1][2]). The flow changed no spare's master or flavor and removed none.

=======  =======================  =====
Kind     Cell                     Cells
=======  =======================  =====
NAND2    NAND2x1_ASAP7_75t_L      84
NOR2     NOR2x1_ASAP7_75t_L       84
AOI21    AOI21x1_ASAP7_75t_L      84
INV      INVx1_ASAP7_75t_L        84
OAI21    OAI21x1_ASAP7_75t_L      42
AOI22    AOI22x1_ASAP7_75t_L      42
OAI22    OAI22x1_ASAP7_75t_L      42
AND2     AND2x2_ASAP7_75t_L       42
OR2      OR2x2_ASAP7_75t_L        42
NAND3    NAND3x1_ASAP7_75t_L      42
NOR3     NOR3x1_ASAP7_75t_L       42
XOR2     XOR2x1_ASAP7_75t_L       42
BUF      BUFx2_ASAP7_75t_L        42
Flop     SDFHx1_ASAP7_75t_L       42
TIELO    TIELOx1_ASAP7_75t_L      42
TIEHI    TIEHIx1_ASAP7_75t_L      42
Total                             840
=======  =======================  =====

The spares are 95.5 um2 and leak 6.4 uW at SS (``make power-report``).

ECO
---

``make eco`` took 15 s on the base. The ECO chose four spares of groups 17 and 18, 8.8 to 17.9 um from the
pins that they join, and routed 13 nets again with no router violation; the router also moved the wires of
four nets next to them. Wire on the touched nets grew from 38.4 um to 178.7 um.

==========  ========  ================  ===============  ==================
Gate        Function  Spare             Place (um)       From its pins (um)
==========  ========  ================  ===============  ==================
clear12     AND2      spare_g17_and2    38.394, 112.995  12.2
closed      NAND3     spare_g17_nand3   37.719, 113.265  8.8
decision_n  OR2       spare_g17_or2     36.504, 113.805  15.9
fetch_n     OR2       spare_g18_or2     62.316, 112.995  17.9
==========  ========  ================  ===============  ==================

The ECO's sign-off run (build folder of run 12) passed 29 checks and failed only the record, which had no
row for the ECO yet::

  PASS  frozen       10 of 10 items passed
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for coesite_gtr-eco: run once with --record, and commit it

The frozen check found no change in the base layers, the clock tree, ports, pins, pin order, outline or the
M8, M9, V7 and V8 layers, with 0 cells added, removed, resized or moved and 18 nets rerouted. The equivalence
step proved the ECO's netlist equal to the synthesis of the patched RTL, and sign-off's rtl check proved
every compare point. The paths through the ECO's gates, from the ECO's sign-off layout and parasitics
(``make eco-paths``):

==========  =================================  ================================  =================================
Gate        Setup at SS, func (shift)          Hold at FF, func and shift        Worst path
==========  =================================  ================================  =================================
clear12     +421.4 ps (+9,310.4 ps)            +134.2 ps                         sticky[2] to error_log[25]
closed      +421.4 ps (+9,310.4 ps)            +125.7 ps                         sticky[2] to error_log[25]
decision_n  +421.4 ps (+9,310.4 ps)            +99.5 ps                          sticky[2] to error_log[25]
fetch_n     +450.6 ps (+9,339.6 ps)            +103.0 ps                         sticky[2] to error_log[25]
==========  =================================  ================================  =================================

Slack before and after the ECO, by mode and corner (sign-off):

================  ===============  ===============
Check             Base             ECO
================  ===============  ===============
Setup func SS     +75.0 ps         +75.0 ps
Setup func TT     +212.3 ps        +211.3 ps
Setup func FF     +268.5 ps        +268.4 ps
Setup shift SS    +152.1 ps        +151.6 ps
Setup shift TT    +422.1 ps        +421.0 ps
Setup shift FF    +564.3 ps        +564.2 ps
Hold SS, TT, FF   +31.1, +17.2,    +31.1, +17.2,
(both modes)      +9.3 ps          +9.3 ps
Power             87.404 mW        87.404 mW
================  ===============  ===============

DRC of the ECO's wires
----------------------

Sign-off's drc check runs the flow's KLayout deck on 63 of the die's 315 windows, drawn by a seed. The ECO's
report lists every rerouted wire (build/eco/eco_shapes.txt: the 13 nets that the ECO touched and the 4 that
the router moved beside them), and scripts/drc_windows.py with --shapes lists the windows that they pass
through: 20 windows in columns 3 to 8 and rows 10 to 15. The ECO's sign-off run (the default draw) checked 11
of them. Short probes of the same GDS, stopped once a draw's windows were cut and never counted as checks,
showed which seeds reach the other 9, and the check then ran whole with seeds 1 to 4, each with its own
output folder. Every draw passed, and together they checked all 20 windows (runs/13-drc-windows.txt)::

  seed default: 11 of the 20   seed 1: 4 new   seed 2: 3 new   seed 3: 1 new   seed 4: 1 new
  union: 161 of 315 windows checked; every window under the ECO's wires checked

The draws ran on the GDS of run 12's ECO (sha256 7914820b17423084). Run 13 rebuilt the same layout: its DEF
and netlists equal run 12's but for their date lines, and KLayout's layout comparison finds its GDS equal in
every cell and shape, the files differing only in their time stamps.

Tests of the change
-------------------

The tests are a patch in eco/ on release 1.1's testbench, applied with the RTL patch to a copy of the sources.
A new run, error_log, holds the scenarios of the Coesite-GTR interface's rule: the first error of each class
kept against later errors of every class, a full clear taking the next error, partial clears and clears of
bits 0 and 5 to 7 not, a clear in the cycle of an error (back to back with rejections, and swept over 8
delays between rejections and hits), a decision error and a START read error in one cycle, the first error
after each reset, and the overwritten page of the design review's EC-1. On release 1.1's RTL the run fails
at that case (ERROR_LOG 00000004, class 4 decoder 0 page 000000, where class 1 decoder 2 page 00280a is
expected), and a copy of the RTL that read the clear in the same cycle fails the same-cycle scenarios. The
reference model judges every ERROR_LOG read of the random runs until the first clear, and the configuration
registers' unit testbench checks the write's cycle and the next one. On the patched sources: 12 of 12 bench
runs pass, lines 99.83% and branches 99.81%, mutants 29 of 30 (control logic 19 of 20), both survivors in the
migration table and listed before, and the mutants in the changed logic (the log's enable, the page select)
caught by the error_log run; the unit testbenches pass in both simulators (18 runs).

Release 1.1's checks that the change alters:

.. list-table::
   :header-rows: 1
   :widths: 14 36 25 25

   * - File
     - Run and scenario: check
     - Release 1.1 expectation
     - Release 1.2 expectation
   * - design.json
     - bench runs
     - 11 runs
     - 12, adding +test=error_log
   * - gtr_bench_pkg.sv
     - interleave, range_errors: range error
     - RANGE, decoder 0, page 0x12345 >> 15
     - WINDOW, 0, 0, the run's first error
   * - gtr_bench_pkg.sv
     - interleave, error_log: position mismatch, owner mismatch, opcode 4'hF, unmapped page
     - POSITION or ACCESS of the request
     - WINDOW, 0, 0
   * - gtr_bench_pkg.sv
     - ecc, ecc_single_fill: corrected, then the access check
     - ACCESS or CORRECTED of the page
     - CORRECTED of the run's first page
   * - gtr_bench_pkg.sv
     - ecc, ecc_double_fill: uncorrectable
     - UNCORRECTABLE of the page
     - CORRECTED of the first page
   * - gtr_bench_pkg.sv
     - ecc, ecc_start_read: START read uncorrectable or corrected
     - that error of the page
     - CORRECTED of the first page
   * - gtr_bench_pkg.sv
     - ecc, ecc_tag_parity and ecc_tag_arm_across_commit: tag parity
     - TAG_PARITY of the page
     - CORRECTED of the first page
   * - gtr_ref_pkg.sv
     - random seeds 1 and 2: every ERROR_LOG read
     - not judged
     - one of the errors that can have come first, kept while bits 1 to 4 are set
   * - tb_config_regs.sv
     - log and injection: ERROR_LOG after an error with ECC_CORRECTED set
     - {5A5A5A, 2, 6}
     - 0, since ECC_CORRECTED is still set

The four window-miss checks of interleave and the check of ERROR_LOG after a core reset are unchanged. The
changed interleave and ecc checks now all expect the first error of their run, so they no longer check the
fields of ranges, positions, access, uncorrectable and tag parity errors; the run error_log checks those
fields, each as a first error.

Run 13
------

Run 13 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` at commit f02aa44 on a clean clone with build/
pointing at an empty folder. In 36 min it built the base, signed it off whole (SIGNOFF PASS) and ran the
project's checks on it, then made the ECO, signed it off whole (SIGNOFF PASS) and ran the checks on it, the
equivalence step and the ECO paths among them; every one passed. Its DEF and netlists equal run 12's but for
their date lines, and its GDS equals run 12's in every cell and shape, so every figure above is run 13's too.
The lock check is not applicable in a clone outside the project's folder, and passed in the release run.

The views check then failed on the ECO's layout: the 752 free spares' outputs have no net, and the check took
each for a net between instances without parasitics. It now counts unconnected outputs apart, and
``make views`` passed (53,367 instances, 566 of 566 pins, 3 of 3 timing models, 16 of 16 scan chains).
``signoff run signoff/coesite_gtr_eco.toml --release`` on run 13's build at commit cb3bba3 gave SIGNOFF PASS (30 checks passed, the record check among them).
