Run 11: leakage, hold buffers and area for release 1.1
======================================================

Run 11 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` at commit 4d3747e, with build/ pointing at an
empty folder. It took 16 min 29 s and gave SIGNOFF PASS, and every project check passed. Release 1.1 rests
on it. Release 1.0 (run 10, commit c63fc45) had every data cell on LVT, the clock tree on SLVT, 1,637 hold
buffers and +122.4 ps of setup slack at the slow corner. Run 11 spends that slack on leakage and area with
the RTL, outline, pins and every 1.0 target unchanged.

What changed
------------

- The flow reads the RVT libraries. A stage on the routed design (flow/vt_swap.tcl, in the final step)
  moves every LVT and SLVT data cell to RVT, then reads the paths that end under 65 ps at the slow corner in
  the functional and shift modes and moves their slowest cells one flavor faster, RVT to LVT and LVT back
  to SLVT, until none is left. RVT cells keep their twins' footprint, so no wire changes. The clock tree,
  the clock gates and the synchronizer flops keep their cells. Before this stage RVT is barred, so every
  earlier step sizes and repairs as in release 1.0.
- The scan chains are ordered by clock leaf once the tree is built (flow/scan_reorder.tcl). Each chain
  keeps its flops and ends. Hops between two leaves fell from 1,533 to 658.
- The HB delay cells, which the platform's dont-use list had barred with every cell of fractional drive,
  are free, and hold repair uses them. Hold repair pads to 10 ps, where it padded to 14 ps.
- Setup repair keeps 80 ps in hand, so that the swap has slack to spend, and a downsizing stage after the
  tree (flow/downsize.tcl) takes every data cell to the smallest drive of its function and sizes up the
  slowest cells of each path under 90 ps, as the swap does with flavors.
- Synthesis runs at high effort, and keeps the six SEC-DED encoders as written (the Tools page in tools/,
  section Synthesis).
- The floorplan step holds release 1.0's outline (core 142.128 x 198.720 um), and reads the flow's dont-use
  list before its own setup repair.

Trials
------

Each trial ran the flow from the changed step, at 6 or 8 threads. Slack is the layout tool's at the slow
corner unless sign-off is named.

=====  ==========================================  =====================================================
Trial  Change                                      Result and decision
=====  ==========================================  =====================================================
a      RVT free in every step                      placement and repair took RVT wherever they had
                                                   slack, before the swap could judge it; RVT barred
                                                   until the swap
b      RVT barred, scan order by leaf, HB cells    tree step's hold buffers 1,154 to 532, leaf hops 1,652
       free in the tree step's repair              to 721; but setup repair stopped at +43.7 ps (run 10:
                                                   +97.1 ps by chance), +59 ps after routing, so the swap
                                                   had little to spend; setup margin 80 ps
c      setup margin 80 ps                          sign-off slack: setup +74.5 ps, hold +14.7 ps at FF;
                                                   1,014 hold buffers (478 of them at global routing);
                                                   8,421 um2
d      HB cells free at global routing too         902 hold buffers, 8,360 um2
e      hold margin 14 to 10 ps                     765 hold buffers, 8,357 um2
f, g   downsizing after the tree, setup margins    8,320 and 8,329 um2; the repair at global routing sizes
       80 and 70 ps                                part of it up again
h      synthesis at high effort                    8,228 um2, but the floorplan step's own setup repair,
                                                   which runs before any step reads the dont-use list,
                                                   had sized 40,559 cells to RVT and 4,947 to the barred
                                                   INVxp33; the floorplan hook now sets the list first,
                                                   and the rerun gave 8,228 um2 and 680 hold buffers
i      high effort with the SEC-DED encoders kept  whole sign-off: every check passed but the record,
                                                   setup +77.5 ps, hold +9.3 ps, 8,281 um2, 87.34 mW, the
                                                   RTL check proved every point; but the die shrank to
                                                   29,647 um2 with the smaller netlist, so the outline
                                                   is held at release 1.0's
j      clock tree on LVT buffers                   own check at SS: insertion 220.4 to 275.1 ps, skew
                                                   54.7 ps, 85.4 ps from the early to the late arrival,
                                                   against 196.3 to 241.1 ps and 44.7 ps on SLVT; cell
                                                   area 8,299.7 um2; the tree stays on SLVT
k      outline held, downsizing by pin function,   whole sign-off: every check passed but the record;
       so that the smallest buffer is HB1xp67      setup +79.7 ps, hold +9.1 ps, 8,288.6 um2, 87.35 mW;
                                                   the RTL check left 4 points to random
                                                   cycles (wd_in[59] and [60] of both way macros of bank
                                                   3), where the repairs had rebuilt the check bit XORs
l      the check bit cones kept from layout        8,420.5 um2 and 1,186 hold buffers, since no repair
       repairs (do-not-touch)                      could size those 1,182 cells; dropped
=====  ==========================================  =====================================================

Run 11 is trial k with the downsizing stage's slew pass repeated until no driver is left to restore. The
flow's results came out the same at 6 and 8 threads. The two stages reported in run 11::

  downsize: 5265 data cells down to the smallest size of their family
  downsize: 344 cells back to their size for slew or load, 3132 cells stay smaller
  vt_swap: shift mode starts at 224.0 ps, target 65.0 ps
  vt_swap: func mode starts at 101.9 ps, target 65.0 ps
  vt_swap: 51317 data cells may move to RVT; kept 913 clock cells, 50 synchronizer flops and 0 cells without an RVT twin
  vt_swap: slew violations 482, load violations 0, 18 drivers one step faster
  vt_swap: data cells by Vt after 26 rounds: R 37972, L 13065, SL 280

The swap's 26 rounds (13 in each mode) ran within the final step's 52 s. The slew violations are those that the RVT
drivers caused, at pins of the nets that 18 drivers feed; stepping those drivers back cleared them, and
sign-off's electrical check passed.

Sign-off
--------

The whole run, as the command printed it::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 24 s
  PASS  size         2 of 2 items passed, 28 s
  PASS  structure    7 of 7 items passed, 37 s
  PASS  grid         7 of 7 items passed, 40 s
  PASS  design       14 of 14 items passed, 67 s
  PASS  bench        15 of 15 items passed, 68 s
  PASS  macros       11 of 11 items passed, 75 s
  PASS  crossings    8 of 8 items passed, 96 s
  PASS  coverage     3 of 3 items passed, 111 s
  PASS  equiv        6 of 6 items passed, 128 s
  PASS  electrical   13 of 13 items passed, 166 s
  PASS  parasitics   3 of 3 items passed, 168 s
  PASS  rtl          6 of 6 items passed, 171 s
  PASS  slack        36 of 36 items passed, 173 s
  PASS  corners      11 of 11 items passed, 174 s
  PASS  lvs          7 of 7 items passed, 209 s
  PASS  clocks       16 of 16 items passed, 577 s
  PASS  drc          3 of 3 items passed, 578 s
  PASS  power        4 of 4 items passed, 579 s
  PASS  gatesim      22 of 22 items passed, 591 s
  PASS  mutants      2 of 2 items passed, 638 s
  PASS  ir           2 of 2 items passed, 664 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS coesite_gtr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The RTL check has no "not a full proof" note in run 11: every one of the 34,135 compare points is proved,
the 20 bank syndrome registers that rested on random cycles in release 1.0 among them. Trial k shows that
this depends on how the layout's repairs leave the check bit logic (see Open).

The project checks that ``make signoff`` runs after the command::

  xprop: PASS, no control output is unknown after either reset
  scan_shift: PASS, every chain shifts its length on its own clock
  clock_latency: core_clk 9869 sinks (12 macro clock pins), insertion delay 194.5 to 247.1 ps, skew 52.6 ps
  clock_latency: PASS, core_clk within 350 ps of insertion delay and 80 ps of skew
  check_slvt: PASS, SLVT 1194 of 52448 logic cells = 2.28% (limit 25%; 0.87% with tap and fill cells)
  netlist_bench: PASS, run reset_noc on coesite_gtr.v
  netlist_bench: PASS, run reset_noc on 6_final.v
  input_hold: PASS, func mode, bufx2 driver: worst input hold +17.7 ps from noc_rsp_data[96], 228 inputs timed
  input_hold: PASS, func mode, ideal driver: worst input hold +12.3 ps from noc_rsp_data[3], 228 inputs timed
  input_hold: PASS, shift mode, bufx2 driver: worst input hold +17.7 ps from noc_rsp_data[96], 228 inputs timed
  input_hold: PASS, shift mode, ideal driver: worst input hold +12.3 ps from noc_rsp_data[3], 228 inputs timed
  simulator_case: PASS, the fault shows on 6 variants and the simulator is right on 5
  check_floorplan: PASS

Power
-----

``make power-report`` reads the routed database, sign-off's parasitics and its workload activity (100% of
pins), one corner in each session. Leakage and switching in mW; switching is internal plus net power. The
SRAM rows are estimates from the macros' one-corner abstract models, which serve both corners, and leave out
the specification's 4 mW a macro that sign-off adds to its power figure.

=============  ===============  ===============  ===============  ===============
Group          Run 10, TT       Run 11, TT       Run 10, SS       Run 11, SS
               leak / switch    leak / switch    leak / switch    leak / switch
=============  ===============  ===============  ===============  ===============
SRAM macros    1.5468 / 29.193  1.5468 / 29.182  1.5468 / 29.191  1.5468 / 29.180
clock tree     0.0380 / 2.7284  0.0353 / 2.6791  0.2555 / 2.3088  0.2377 / 2.2695
registers      0.0310 / 4.4523  0.0102 / 4.3200  0.2724 / 3.6584  0.0963 / 3.4570
hold buffers   0.0019 / 0.1023  0.0000 / 0.0353  0.0189 / 0.0835  0.0006 / 0.0274
other logic    0.0511 / 1.6349  0.0183 / 1.5259  0.4793 / 1.3740  0.1793 / 1.2423
cells, total   0.1220 / 8.918   0.0638 / 8.560   1.0261 / 7.425   0.5139 / 6.996
=============  ===============  ===============  ===============  ===============

Standard-cell leakage at SS fell from 1.026 mW to 0.514 mW, 49.9% less. The clock tree, still on SLVT, is
now 46% of it. Sign-off's total power at the workload (typical corner, with 4 mW on each macro) went from
87.78 mW to 87.35 mW.

=========  ============================  ============================
Flavor     Run 10: cells, um2, SS leak    Run 11: cells, um2, SS leak
=========  ============================  ============================
SLVT       1,545, 248.5, 0.309 mW         1,194, 200.3, 0.260 mW
LVT        51,947, 8,238.6, 0.717 mW      13,282, 2,233.9, 0.185 mW
RVT        0                              37,972, 5,856.6, 0.069 mW
=========  ============================  ============================

Hold buffers
------------

``make hold-report`` on run 11 counts 954 hold buffers (57.1 um2), against 1,637 (130.2 um2) in run 10:

==========================================  ======  ======
Class                                       Run 10  Run 11
==========================================  ======  ======
scan chain hop                              671     152
scan port                                   24      22
input port to register                      466     314
register to output port                     26      0
synchronizer stage to stage                 15      5
register to register                        435     461
==========================================  ======  ======

Of the 152 on scan hops, 52 sit on 39 hops between two leaves of one gate, where run 10 had 542, and 100 on
78 hops between gates. All but one of the 954 are HB delay cells (876 HB1xp67). The tree step placed 225
of them. With the global routes' parasitics, 371 ends were under the margin again, the worst a scan input at
-33.9 ps, and the repair at global routing placed the other 729. With a 10 ps margin sign-off reads +8.8 ps of hold at FF, where run 10's 14 ps gave +12.7 ps.
The flat timing of the chip needs 4 to 6 ps of that, which leaves at least 2.8 ps.

near_req_ready's hold cells now sit on the branches to the registers that need them (sent, out_valid and
write_pointer[1], five HB cells), not at the port. Its path to u_near_port.almost_full, run 10's worst,
carries none and has +111.5 ps (layout tool, sign-off's parasitics).

Figures
-------

=========================================  ============================  ============================
Figure                                     Run 10 (release 1.0)          Run 11 (release 1.1)
=========================================  ============================  ============================
Setup, func, SS / TT / FF                  +122.4 / +222.4 / +273.1 ps   +73.6 / +216.0 / +270.9 ps
Setup, shift, SS                           +241.4 ps                     +153.9 ps
Hold, SS / TT / FF                         +32.0 / +20.5 / +12.7 ps      +29.7 / +17.6 / +8.8 ps
Input hold at FF, BUFx2 / ideal (func)     +16.1 / +11.7 ps              +17.7 / +12.3 ps
core_clk, own check SS                     181.6 to 238.4 ps, 56.8 ps    194.5 to 247.1 ps, 52.6 ps
core_clk, own check TT                     139.6 to 181.1 ps, 41.5 ps    148.1 to 185.5 ps, 37.4 ps
core_clk, own check FF                     116.8 to 150.3 ps, 33.5 ps    122.8 to 156.0 ps, 33.3 ps
noc_clk, own check SS                      127.7 to 134.3 ps             127.3 to 131.7 ps
Sign-off clock latency, skew, port skew    198 ps, 33.8 ps, 12.4 ps      205 ps, 39.3 ps, 18.4 ps
Cell area (sign-off)                       8,487.1 um2                   8,290.8 um2
Placed logic cells                         53,492                        52,448
Cells after synthesis                      47,515                        46,761
Die                                        29,735 um2                    29,735 um2
Wire length                                464,369 um                    473,607 um
Power at the workload, TT                  87.78 mW                      87.35 mW
IR drop, worst rail                        0.28%                         0.21%
SLVT share of logic cells                  2.89%                         2.28%
DRC                                        0 judged, 56,101 stock        0 judged, 55,237 stock
=========================================  ============================  ============================

SRAM-dependent figures (timing into and out of the macros, their power and the IR drop) are estimates from
the abstract models.

DRC coverage
------------

Sign-off's drc check runs the flow's KLayout deck on 63 of the die's 315 windows (15 x 21, about 9.8 x
9.7 um each), drawn by a seed. After the release run (the default draw) the check ran with 18 more seeds on
the release layout, each with its own output folder, three at a time at 4 threads, about 10 minutes each.
The seeds were chosen from earlier probes of run 10's GDS, which showed which windows a seed draws: the same
windows for the same seed and GDS, a few windows apart on another GDS with the same die. Every draw passed,
with 54,005 to 56,518 markers, all in the rules that stock blocks break. scripts/drc_windows.py reads each
draw's window GDS files and lists the windows it checked; runs/11-drc-windows.txt is its record of the 19
draws::

  seed default: 63 new   seed 8: 40   seed 12: 30   seed 19: 17   seed 4: 12   seed 7: 15
  seed 57: 11   seed 62: 9   seed 54: 5   seed 37: 8   seed 1: 4   seed 27: 6   seed 71: 3
  seed 23: 3   seed 35: 5   seed 36: 3   seed 49: 3   seed 66: 2   seed 9: 1
  union: 240 of 315 windows checked, 75 never checked

The draws favour windows dense with cells. The 75 windows never checked lie over the SRAM rows (rows 0 to 4
and 17 to 20) and along the west and east edges. In 75 probes of run 10's GDS, 39 windows were never drawn at
all, so the seeds cannot cover the die at a cost that fits a release, and those windows stay unchecked.

Open
----

- The RTL check's full proof of the check bit inputs depends on the repairs: trial k left 4 of them to
  random cycles, and keeping that logic from the repairs (trial l) cost 130 um2 and 230 hold buffers.
- The clock tree stays on SLVT (trial j).
- 75 of the die's 315 windows were never checked by sign-off's DRC deck on the release layout.
