Run 08: hold margin for the chip
================================

Runs 06 and 07 passed hold at the fast corner by 4.7 ps. The flow repairs hold to a margin of 10 ps on its
own estimate, and sign-off read about 5 ps less on the extracted layout. A chip that times the block flat,
with its own clock tree in front of the block's, has little room on top of that. This run raised the
flow's hold margin and took the layout through the whole sign-off again.

Cause
-----

The worst hold paths of run 07 were scan input ports and short register-to-register paths, 5 to 9 ps above
zero at FF::

  hold/func/FF  0.004738 ns, scan_in[0] to u_ingress.u_m2s_skid.entry[1][1]$_DFFE_PP_/SI
                0.0081 ns,   u_near_port.g_entry[3].word[76]$_DFF_P_ to ...
                0.0091 ns,   u_core.u_queue.g_entry[2].payload_q[87]$_DFF_P_ to ...

Trials
------

Both trials restarted from run 07's placement at the clock tree stage, and were judged by sign-off's slack,
electrical and clocks checks. A margin of 20 ps was tried first, to leave the full 10 ps after the 5 ps that
extraction takes, and cost 11,247 hold buffers at the tree stage against 4,305. A margin of 14 ps, which
leaves about 7 ps at sign-off, cost 6,031.

=========================================  ============  ============  ============
Figure                                     Margin 10     Margin 14     Margin 20
                                           (run 07)      (run 08)      (trial)
=========================================  ============  ============  ============
Hold, FF                                   +4.7 ps       +7.4 ps       +9.8 ps
Hold, SS                                   +10.1 ps      +27.3 ps      +32.1 ps
Setup, func SS                             +121.7 ps     +121.7 ps     +117.4 ps
Setup, shift SS                            +269.8 ps     +267.7 ps     +212.3 ps
Hold buffers, tree and global route        4,305 + 1,332 6,031 + 662   11,247 + 993
Placed logic cells                         57,425        58,481        64,073
=========================================  ============  ============  ============

A margin of 14 ps buys most of the hold at a sixth of the cells that 20 ps needs, so flow/backend.mk now
sets it. With it the worst hold at FF moved to the NoC response inputs::

  hold/func/FF  0.007393 ns, noc_rsp_data[17] to u_noc_side.u_noc_port.u_rsp_skid.entry[0][17]$_DFFE_PP_/D

Result
------

Run 08 is commit 7a78f71, rebuilt from the clock tree stage on in the main build folder, then signed off
whole with ``--record``, which wrote runs/signoff.csv anew::

  PASS  slack        36 of 36 items passed, 252 s
  PASS  drc          3 of 3 items passed, 742 s
          note: 56539 markers lie in 14 rules that stock blocks break too, and are not judged
  SIGNOFF PASS coesite_gtr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=======================================  ====================  ====================
Figure                                   Run 07                Run 08
=======================================  ====================  ====================
Setup slack, func SS / TT / FF           +121.7 / +224.0 /     +121.7 / +224.2 /
                                         +278.4 ps             +278.1 ps
Setup slack, shift SS                    +269.8 ps             +267.7 ps
Hold slack, SS / TT / FF                 +10.1 / +5.4 / +4.7   +27.3 / +13.5 / +7.4
                                         ps                    ps
core_clk insertion (sign-off), skew      190 ps, 28.8 ps       190 ps, 27.9 ps
Port register skew                       10.1 ps               8.8 ps
Global route overflow                    0                     0
Router violations, DRC markers judged    0, 0                  0, 0
Power on the workload (estimate)         87.7 mW               87.8 mW
Static IR drop, VSS (estimate)           0.26%                 0.26%
Placed logic cells, cell area,           57,425, 8,786 um2,    58,481, 8,885 um2,
utilization                              56.8%                 57.1%
Mutants caught, all / control            93% / 85%             96.7% / 95%
=======================================  ====================  ====================

The mutant figures moved because the testbench gained directed tests between the two runs. The project's own
checks pass on the final netlist and layout: core_clk insertion 188.3 to 228.6 ps and skew 40.3 ps at SS
(119.1 to 144.5 ps and 25.4 ps at FF), SLVT cells 2.79% of the logic cells, every scan chain shifts its
length, and the four-state reset check passes. The floorplan check still reports the core scan chain length
as an open item.

Sign-off summary
----------------

Every check of the whole run, as the command printed it::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 38 s
  PASS  size         2 of 2 items passed, 41 s
  PASS  structure    7 of 7 items passed, 50 s
  PASS  grid         7 of 7 items passed, 61 s
  PASS  design       14 of 14 items passed, 78 s
  PASS  bench        15 of 15 items passed, 92 s
  PASS  macros       11 of 11 items passed, 107 s
  PASS  crossings    8 of 8 items passed, 124 s
  PASS  coverage     3 of 3 items passed, 132 s
  PASS  equiv        6 of 6 items passed, 138 s
  PASS  parasitics   3 of 3 items passed, 244 s
  PASS  electrical   13 of 13 items passed, 244 s
  PASS  slack        36 of 36 items passed, 252 s
  PASS  corners      11 of 11 items passed, 255 s
  PASS  lvs          7 of 7 items passed, 294 s
  PASS  rtl          7 of 7 items passed, 487 s
  PASS  gatesim      22 of 22 items passed, 601 s
  PASS  power        4 of 4 items passed, 719 s
  PASS  routing      6 of 6 items passed, 726 s
  PASS  drc          3 of 3 items passed, 742 s
  PASS  mutants      2 of 2 items passed, 795 s
  PASS  exceptions   3 of 3 items passed, 802 s
  PASS  clocks       16 of 16 items passed, 802 s
  PASS  constrained  19 of 19 items passed, 802 s
  PASS  sdc          23 of 23 items passed, 803 s
  PASS  ir           2 of 2 items passed, 827 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS coesite_gtr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Later whole run
---------------

``make signoff`` at commit 57046b1 ran the whole sign-off again on this layout with the testbench of that
commit, which adds test-mode scenarios. Every check passed but the gate-level runs of reset_noc on both
netlists, which fail in sign-off's simulator::

  OPEN  gatesim      20 of 22 items passed, 622 s
          fail synth/test=reset_noc: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: MISMATCH
          [2483 core, 2758442] test_mode_resets: noc_rsp_ready is low outside a NoC reset
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF OPEN coesite_gtr (not signed off): 28 passed; open: gatesim; not applicable: frozen, antenna,
  rebuilt, levels, faults

A display added to the run's own flattened netlist showed the net ~noc_rst_n | ~test_mode at 1 while both
inputs were 1, cycle after cycle, so the simulator never re-evaluated it once test_mode rose. Built without
optimization, the same netlist failed already at power-up. The project's four-state simulator runs the same
flattened netlist, and the synthesized and final netlists with the kit's cell models, through the whole
run without a mismatch. The two runs stand in signoff/pending under a 'tool:' row, and
``make check-netlist-bench`` runs reset_noc on both netlists in their place.

What went unchecked
-------------------

The DRC deck runs on 63 of the die's 315 windows, drawn by a seed. Four more draws on run 08's GDS
(``signoff run ... --only drc --seed 1`` to ``4``) passed as well, with 54,112 to 55,795 markers in the
rules that stock blocks break too and none judged. The draws may overlap, so the five together cover at
most 315 windows and were not counted. The margin of 20 ps was not taken to a whole sign-off run.
Timing through the SRAMs, their power and the IR drop rest on abstract views and are estimates.
