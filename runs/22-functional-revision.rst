Runs 22 and 23: the functional revision and the build of release 1.5
====================================================================

Release 1.5 changes the RTL of the configuration registers (ERROR_LOG takes the error of the cycle in which a
STATUS clear takes effect, and STATUS bits 1 to 3 no longer take the event merger's held pulse), adds spare
flops on noc_clk, and adds the top-level cases that sign-off's mutant check counts. The flow, constraints and
floorplans are release 1.4's. Run 22 took both outlines through detailed routing from a checkout with the new
RTL and spare script and read their path classes at global route and routed; run 23 built both from an empty
build folder at commit e5ff015 and signed them off whole. Slack is at the slow corner (SS) with 5% OCV and 33 ps
of setup uncertainty, hold at the fast corner (FF) with 8 ps, unless a figure names another corner. Figures
through the SRAMs rest on their abstract views and are estimates.

Tests first
-----------

The cases of the revision went into the top-level testbench, its reference model and the configuration
registers' unit testbench before the RTL changed (commit 236a482), and ran on release 1.4's RTL. The random
runs, error_log and tb_config_regs failed there, as the plan's FR-3 requires. reset_core passed, because
release 1.4's NoC port already takes the fifth request and the unknown flit at once, and failed on a copy of
that RTL with the NoC port's head-ready mutant applied (the condition of ``head_ready = config_ready`` stuck at
1). The unit test ran on release 1.4's configuration registers from a copy with the three new STATUS inputs
left unconnected, since that module has none.

======================================  ==========================================  ====================
Test                                    Case                                        Release 1.4's RTL
======================================  ==========================================  ====================
random, seeds 1 and 2                   ERROR_LOG and STATUS over the whole run,    fail
                                        STATUS clears, ECC_INJECT errors (b)
error_log, log_clear_same_cycle         a clear in a run of rejections (c)          fail, 6 lines
error_log, log_errors_before_clear      a corrected hit and START's corrected       fail, 10 of 55 trials
                                        read swept around a clear (FR-1)
tb_config_regs                          every case cycle by cycle                   fail, 71 errors
reset_core                              fifth request, unknown flit and fill        pass; fail with the
                                        data in consecutive NoC cycles with the     head-ready mutant
                                        queue full (a, FR-2)
======================================  ==========================================  ====================

Lines from the failing runs::

  random seed 1   MISMATCH [30701 core, 30700942] random_mix: end of the random run: ERROR_LOG read 000005f,
                  requested at core cycle 17578 and answered at 17595, can be only 0004027 0006137
  error_log       MISMATCH [5107 core, 5107192] log_clear_same_cycle: ERROR_LOG 00050151 after a clear of every
                  set bit inside a run of back-to-back rejections, expected the rejection of the clear's own cycle
  error_log       MISMATCH [8727 core, 8727192] log_errors_before_clear: START 0 cycles after a hit presented -4
                  cycles after the clear was posted: STATUS 00000102 and ERROR_LOG 0005e169, expected bit 1 set
                  with 0050151 or 0082281 logged, or bits 1 to 4 clear with 005e169 kept
  tb_config_regs  FAIL at 706990: STATUS bit 1 after two errors in the cycle before its clear: STATUS 00000103,
                  expected bits 1 to 4 0000
  tb_config_regs  FAIL at 705900: next error after a clear that removed every bit: ERROR_LOG 000ccc56,
                  expected 00cccbe
  reset_core      MISMATCH [10533 core, 10533442] fifth_configuration_in_core_reset: in core reset, four
  (mutant)        configuration requests waiting: 2 of three flits offered back to back were taken within 12
                  NoC cycles

The FR-1 sweep was also run on a copy of the new RTL with only the merger's held pulse fed back into STATUS
bits 1 to 3. Exactly one trial failed, the one with START's read in the hit's cycle and the clear in the next
cycle, so the sweep reaches the cycle that FR-1 describes.

On the new RTL (commit e5ff015) every run passes in sign-off's simulator: 16 of 16 bench runs in 5.2 s of
simulation together, coverage 99.83% of lines and 99.81% of branches, and the unit testbenches 20 of 20 in
both simulators. Sign-off's mutant check caught 29 of its 30 mutants and 19 of 20 control mutants, the
head-ready mutant among them (by reset_core). The survivor is bit 16 of the migration table's active key at
reset, which the design review's Test gaps finds equivalent. Random seeds 1 to 12 passed outside sign-off.

Run 22: both outlines to routing
--------------------------------

Run 22 built both outlines through detailed routing (``make build/OUTLINE/flow/results/asap7/coesite_gtr/base/
6_final.gds``, 6 threads each, side by side) from a checkout whose RTL, flow, constraints and floorplan
files equal those of commit e5ff015, and ran ``make path-classes`` on each outline's global route and on its routed database with the
flow's parasitics. The same report was run on release 1.4's databases of both outlines (the build of run 21,
whose layouts equal runs 17 and 20), so the classes stand side by side. No class fails at either stage. The
path class report now has two classes for the error log: from the STATUS bits (``u_config_regs.sticky``) and
from the STATUS write's registered clear mask (``u_config_regs.sticky_clear``) to the 28 ERROR_LOG registers.
Both are a few gates long and keep about half a cycle.

================================  ===================  ===================  ===================  ===================
Class, worst slack in ps          Tall GR, 1.4 / 1.5   Tall routed,         Wide GR, 1.4 / 1.5   Wide routed,
                                                       1.4 / 1.5                                 1.4 / 1.5
================================  ===================  ===================  ===================  ===================
ingress and decode                +85.6 / +86.3        +68.0 / +59.0        +86.1 / +87.4        +62.8 / +61.5
page match and decision           +88.9 / +93.2        +64.3 / +63.6        +90.5 / +85.5        +64.3 / +63.6
migration match and commit        +82.8 / +95.0        +62.4 / +63.8        +96.8 / +115.4       +74.7 / +59.1
tier ready to almost full         +94.6 / +92.9        +64.7 / +74.4        +88.6 / +86.8        +63.9 / +60.1
clock gate enable                 +91.2 / +92.8        +59.7 / +63.7        +91.7 / +100.5       +69.1 / +60.8
set index, worst bank             +93.6 / +83.0        +64.3 / +62.2        +98.9 / +98.9        +63.7 / +63.6
bank check to decision, worst     +136.7 / +149.1      +73.3 / +69.6        +116.1 / +152.0      +85.2 / +90.9
input M2S                         +164.6 / +113.8      +71.6 / +108.7       +110.5 / +102.0      +98.5 / +93.1
input NoC                         +196.2 / +178.3      +64.4 / +98.8        +226.7 / +245.4      +161.1 / +96.4
output tier                       +113.2 / +114.8      +67.3 / +70.6        +113.7 / +124.4      +73.8 / +64.2
crossing                          +355.3 / +336.3      +274.7 / +275.5      +305.3 / +335.2      +278.4 / +229.1
STATUS to error log               +579.1 / +546.6      +518.5 / +473.3      +536.0 / +551.3      +528.8 / +478.8
STATUS write to error log         none / +556.6        none / +488.6        none / +557.5        none / +488.0
Worst of the layout               +82.8 / +83.0        +59.7 / +59.0        +86.1 / +83.2        +62.8 / +59.1
================================  ===================  ===================  ===================  ===================

The routed figures sit at the threshold swap's target of 59 ps, which gives faster cells back only to paths
under it, so they show where the swap stopped and not a limit of the layout. The report also lists the spare
flops of each clock with the clock arrival at their CLK pins. On the routed tall layout the 44 core_clk spare
flops see 204.1 to 220.3 ps and the 16 noc_clk spare flops 125.2 to 130.9 ps, inside the noc_clk tree's
125.2 to 133.9 ps over all its sinks; on the wide layout the 4 noc_clk spare flops see 115.7 to 118.1 ps
against 114.9 to 118.7 ps. The noc_clk tree reaches them as it reaches the NoC registers, and they start or end
no path.

Sign-off's slack, clocks and electrical checks passed on both routed layouts (tall +65.8 ps setup and
+10.1 ps hold, wide +61.7 ps and +9.4 ps), and ``make hold-report`` counted 833 (tall) and 952 (wide) hold
buffers, against 781 and 793 in release 1.4 and the ceiling of 1,100. The wide outline's extra buffers are
at its input ports (551 against 482, mostly m2s_req_data and noc_rsp_data), on register-to-register paths (221
against 151) and on scan hops (151 against 133); synthesis mapped the whole netlist differently after the RTL
change (47,953 cells against 46,998, with most cell kinds changed in count), and the placement and tree moved
with it. No target was missed, so no fix followed, and the run went on to the release build unchanged.

Run 23: the build of release 1.5
--------------------------------

Run 23 ran ``make signoff OUTLINE=tall SIGNOFF_FLAGS=--record THREADS=8`` and then the same with
``OUTLINE=wide`` in an empty build folder at commit e5ff015, with the wide flow run to its GDS beside the tall
sign-off. The final DEF, netlist and SPEF of both outlines equal run 22's byte for byte. Both whole sign-off
runs gave SIGNOFF PASS with 28 checks (the record check writes the figures and is not compared in a
recording run), and every project check of ``make signoff`` passed on both: four-state reset check, scan
shift through every chain, the own clock check, SLVT share, input hold with both drivers, the NoC reset run
on both netlists, the simulator case, the spare report and the floorplan check. Release 1.5 is commit
51d03d9, which adds the recorded figures to runs/signoff.csv; ``signoff run --release`` on run 23's build at
that commit gave SIGNOFF PASS for coesite_gtr and for coesite_gtr_wide, 29 checks passed each, the lock and
record checks among them.

=====================================  ============================  ============================  ============================  ============================
Figure                                 Tall, release 1.4 (run 17)    Tall, release 1.5 (run 23)    Wide, release 1.4 (run 21)    Wide, release 1.5 (run 23)
=====================================  ============================  ============================  ============================  ============================
Setup, func, SS                        +65.0 ps                      +65.8 ps                      +64.8 ps                      +61.7 ps
Worst setup path                       near_req_ready to the near    u_ingress.decode_offset[10]   far_req_ready to the far      far_req_ready to
                                       port's almost-full flag       to u_ingress.req_error[0]     port's almost-full flag       u_far_port.count[1]
Setup, func, TT / FF                   +149.5 / +194.6 ps            +157.3 / +200.8 ps            +151.7 / +196.7 ps            +147.5 / +193.5 ps
Setup, shift, SS                       +109.2 ps                     +95.6 ps                      +65.1 ps                      +122.6 ps
Hold, SS / FF                          +27.5 / +10.6 ps              +28.3 / +10.1 ps              +28.2 / +9.8 ps               +29.2 / +9.4 ps
Input hold at FF, BUFx2 / ideal        +18.3 / +9.1 ps               +18.3 / +10.6 ps              +16.2 / +15.5 ps              +17.9 / +17.6 ps
core_clk, own check                    193.1 to 229.8 ps, 36.7 ps    182.2 to 228.1 ps, 45.9 ps    220.4 to 260.5 ps, 40.1 ps    209.8 to 248.8 ps, 39.0 ps
core_clk, sign-off mean, skew          193.1 ps, 25.0 ps             194.5 ps, 23.6 ps             226.5 ps, 24.1 ps             214.7 ps, 25.8 ps
noc_clk, own check                     122.4 to 128.3 ps             125.2 to 133.9 ps             not recorded                  114.9 to 118.7 ps
Cells RVT / LVT / SLVT                 34,023 / 18,536 / 1,808       32,892 / 20,899 / 1,354       30,587 / 22,273 / 1,350       31,952 / 20,778 / 2,171
SLVT share                             3.33%                         2.46%                         2.49%                         3.95%
Standard-cell leakage, SS              0.638 mW                      0.622 mW                      0.643 mW                      0.703 mW
Power at the workload, TT (estimate)   97.53 mW                      97.53 mW                      97.61 mW                      97.93 mW
Cell area                              8,527.7 um2                   8,557.4 um2                   8,514.3 um2                   8,543.3 um2
Cells after synthesis                  46,998                        47,953                        46,998                        47,953
Hold buffers                           781                           833                           793                           952
Spare cells                            42 groups, 1.13%, 18.0 um     44 groups, 16 with a noc_clk  40 groups, 1.08%, 17.4 um     40 groups, 4 with a noc_clk
                                                                     flop, 1.25%; 17.4 um                                        flop, 1.09%; 17.4 um
                                                                     (core_clk), 17.8 um                                         (core_clk), 16.7 um
                                                                     (noc_clk)                                                   (noc_clk)
Wire length                            484,200 um                    476,782 um                    464,786 um                    469,385 um
Static drop, VDD / VSS (estimate)      0.21% / 0.28%                 0.21% / 0.23%                 0.34% / 0.23%                 0.31% / 0.23%
DRC windows checked                    237 of 315 (19 draws)         251 of 315 (19 draws)         212 of 315 (13 draws)         229 of 315 (19 draws)
=====================================  ============================  ============================  ============================  ============================

Every figure stays inside its target. The tall layout's worst setup path is now in the ingress decode, at the
threshold swap's 59 ps target plus the sign-off extraction's few picoseconds, so it is limited by the swap as
before; the wide layout's is the far port's ready into its queue count, the same class as in release 1.4.
Hold at FF keeps 3.1 ps (tall) and 2.4 ps (wide) over the 7 ps that the chip's flat timing needs. The wide
outline's shift-mode setup rose from +65.1 to +122.6 ps and the tall outline's fell from +109.2 to +95.6 ps;
both are reset pins in test mode, whose paths follow where the tree lands the reset's far registers.

The wide layout's standard-cell leakage at SS rose from 0.643 to 0.703 mW and its SLVT cells from 1,350 to
2,171, while the tall layout's fell (0.638 to 0.622 mW, 1,808 to 1,354 SLVT). The threshold swap steps the
slowest cells of every path under its 59 ps target back one flavor at a time, so the mix follows the paths
that the new netlist and placement leave under the target; they were not broken down by cell here. Both
stay far inside the 1.026 mW and 25% limits.

Hand-off views and ECO cases
----------------------------

``make views`` and ``make views-check`` built and checked both outlines' views from run 23's layouts at
commit 51d03d9. The tall abstract's SIZE and all 568 pins equal release 1.2's table and the wide abstract's
release 1.4's table (``make views-pins``)::

  tall  views: PASS, SIZE and all 568 pins equal release 1.2's
  wide  views: PASS, SIZE and all 568 pins equal release 1.4's

``make liberty-ports`` against release 1.4's views (run 21) gives the port timing beside that release's,
in the integration notes' section Replacing release 1.4. ``make eco-cases`` on run 23's tall layout made the
inverter pair case and the new noc_clk case, which took spare_g40_nocflop 10.8 um from its anchor and routed
clean, and failed every bad input, among them the same flop asked for on core_clk::

  eco: gate watch (flop:noc_clk) on spare_g40_nocflop at 118.287 161.595, 10.843 um from its anchor
  Error: eco.tcl, 408 eco: flop watch on core_clk joins register u_noc_side.u_noc_port.noc_req_data\[61\]$_DFF_P_ on noc_clk
  eco cases: every check failed on its bad input

On run 23's wide layout (``make eco-cases OUTLINE=wide``) the noc_clk case took spare_g18_nocflop, 8.1 um
from its anchor, and every bad input failed in the same way.

DRC draws
---------

Sign-off's own draw of each outline and the 18 seeds that release 1.3's tall layout was drawn with (8, 12,
19, 4, 7, 57, 62, 54, 37, 1, 27, 71, 23, 35, 36, 49, 66 and 9, the six seeds planned for release 1.4's wide
layout among them) ran on run 23's GDS of both outlines, ``signoff run ... --only drc --seed N`` with 3
jobs each. All 38 draws passed, with no marker outside the rules that stock blocks break too.
scripts/drc_windows.py recorded the windows of each draw and their union in runs/23-drc-windows-tall.txt and
runs/23-drc-windows-wide.txt::

  tall  union: 251 of 315 windows checked, 64 never checked
  wide  union: 229 of 315 windows checked, 86 never checked

The windows never checked lie mostly along the die's edges and over the SRAM rows, where the draws, which
favour windows dense with cells, rarely fall; the records list them.

What was not run
----------------

The noc_clk case ECO's flop drives no load, and the equivalence check and the ECO's own sign-off were not
run on it. No case
covers an ECO that asks for a flop of a clock with no free spare flop left. Release 1.4's RTL was run only
on the two random seeds of sign-off's bench for case (b); other seeds ran on the new RTL only. The FR-1 sweep
was run at the 1.0 ns core clock alone. Gate-level simulation ran only as sign-off's gatesim check of run 23,
which passed its 24 items in each outline.
