Run 10: closing run from an empty build folder
==============================================

Run 10 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` at commit f7e5fe0, with build/ pointing at an
empty folder. It took 18 min 33 s: the kit's set-up, synthesis, layout to GDS, the whole sign-off run, which
wrote runs/signoff.csv anew, and the project's own checks. Release 1.0 rests on it.

Since run 09 the testbench's top drives the block's inputs from module-level processes, and the bench gained
the directed case and the response limits that the design review's Test gaps section describes. No flow
input changed, and the routed DEF is the same, byte for byte, as run 09's.

Sign-off
--------

Every check of the whole run, as the command printed it::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 31 s
  PASS  size         2 of 2 items passed, 38 s
  PASS  structure    7 of 7 items passed, 44 s
  PASS  grid         7 of 7 items passed, 50 s
  PASS  bench        15 of 15 items passed, 84 s
  PASS  macros       11 of 11 items passed, 102 s
  PASS  design       14 of 14 items passed, 108 s
  PASS  crossings    8 of 8 items passed, 118 s
  PASS  coverage     3 of 3 items passed, 125 s
  PASS  equiv        6 of 6 items passed, 133 s
  PASS  parasitics   3 of 3 items passed, 227 s
  PASS  electrical   13 of 13 items passed, 228 s
  PASS  slack        36 of 36 items passed, 236 s
  PASS  corners      11 of 11 items passed, 237 s
  PASS  lvs          7 of 7 items passed, 299 s
  PASS  rtl          7 of 7 items passed, 456 s
  PASS  routing      6 of 6 items passed, 612 s
  PASS  power        4 of 4 items passed, 665 s
  PASS  gatesim      22 of 22 items passed, 691 s
  PASS  exceptions   3 of 3 items passed, 734 s
  PASS  constrained  19 of 19 items passed, 735 s
  PASS  clocks       16 of 16 items passed, 735 s
  PASS  sdc          23 of 23 items passed, 736 s
  PASS  drc          3 of 3 items passed, 756 s
  PASS  mutants      2 of 2 items passed, 805 s
  PASS  ir           2 of 2 items passed, 815 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS coesite_gtr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The gate-level runs, which failed on reset_noc in run 09 and in the later whole run of run 08, pass 22 of
22. The mutant check's survivors are the two of the standard draw that the design review argues equivalent
(2 and 109). The goals check now includes the die area, 29,735 um2 against at most 30,330.

Project checks
--------------

The checks that ``make signoff`` runs after the command all passed::

  xprop: PASS, no control output is unknown after either reset
  scan_shift: PASS, every chain shifts its length on its own clock
  clock_latency: core_clk 9869 sinks (12 macro clock pins), insertion delay 181.6 to 238.4 ps, skew 56.8 ps
  clock_latency: PASS, core_clk within 350 ps of insertion delay and 80 ps of skew
  check_slvt: PASS, SLVT 1545 of 53492 logic cells = 2.89% (limit 25%; 1.13% with tap and fill cells)
  netlist_bench: PASS, run reset_noc on coesite_gtr.v
  netlist_bench: PASS, run reset_noc on 6_final.v
  input_hold: PASS, func mode, bufx2 driver: worst input hold +16.1 ps from m2s_req_data[3], 228 inputs timed
  input_hold: PASS, func mode, ideal driver: worst input hold +11.7 ps from noc_rsp_data[113], 228 inputs timed
  input_hold: PASS, shift mode, bufx2 driver: worst input hold +15.8 ps from m2s_req_data[3], 216 inputs timed
  input_hold: PASS, shift mode, ideal driver: worst input hold +11.5 ps from noc_rsp_data[113], 216 inputs timed
  simulator_case: PASS, the fault shows on 6 variants and the simulator is right on 5
  check_floorplan: PASS

Figures
-------

=========================================  ============================  ============================
Figure                                     Run 08                        Run 10
=========================================  ============================  ============================
Setup slack, func SS / TT / FF             +121.7 / +224.2 / +278.1 ps   +122.4 / +222.4 / +273.1 ps
Setup slack, shift SS                      +267.7 ps                     +241.4 ps
NoC clock setup, crossings, func SS        +323.1 ps, +442.2 ps          +345.8 ps, +447.0 ps
Hold slack, SS / TT / FF                   +27.3 / +13.5 / +7.4 ps       +32.0 / +20.5 / +12.7 ps
Input hold at FF, BUFx2 / ideal            +7.4 / -1.9 ps                +16.1 / +11.7 ps
core_clk insertion (sign-off), skew        190 ps, 27.9 ps               198 ps, 33.8 ps
Port register skew                         8.8 ps                        12.4 ps
Placed logic cells, hold buffers           58,481, 6,693                 53,492, 1,637
Cell area, routed utilization              8,885 um2, 57.1%              8,487 um2, 55.7%
Power on the workload (estimate)           87.8 mW                       87.8 mW
Static IR drop, VDD / VSS (estimate)       0.19% / 0.26%                 0.20% / 0.28%
Coverage, lines / branches                 99.8% / 99.8%                 99.8% / 99.8%
Mutants, all / control                     96.7% / 95%                   96.7% / 95%
=========================================  ============================  ============================

Release run
-----------

On the release commit c63fc45, which adds only runs/signoff.csv to f7e5fe0,
``signoff run signoff/coesite_gtr.toml --release --out build/signoff_release`` ran on run 10's build::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 34 s
  PASS  size         2 of 2 items passed, 40 s
  PASS  structure    7 of 7 items passed, 47 s
  PASS  grid         7 of 7 items passed, 55 s
  PASS  design       14 of 14 items passed, 98 s
  PASS  equiv        6 of 6 items passed, 204 s
  PASS  lvs          7 of 7 items passed, 209 s
  PASS  electrical   13 of 13 items passed, 217 s
  PASS  parasitics   3 of 3 items passed, 218 s
  PASS  slack        36 of 36 items passed, 220 s
  PASS  corners      11 of 11 items passed, 220 s
  PASS  crossings    8 of 8 items passed, 255 s
  PASS  coverage     3 of 3 items passed, 682 s
  PASS  rtl          7 of 7 items passed, 831 s
  PASS  exceptions   3 of 3 items passed, 882 s
  PASS  constrained  19 of 19 items passed, 882 s
  PASS  clocks       16 of 16 items passed, 883 s
  PASS  sdc          23 of 23 items passed, 883 s
  PASS  bench        15 of 15 items passed, 894 s
  PASS  macros       11 of 11 items passed, 897 s
  PASS  routing      6 of 6 items passed, 988 s
  PASS  power        4 of 4 items passed, 1125 s
  PASS  ir           2 of 2 items passed, 1281 s
  PASS  gatesim      22 of 22 items passed, 1299 s
  PASS  drc          3 of 3 items passed, 1314 s
  PASS  mutants      2 of 2 items passed, 1408 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS coesite_gtr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Hand-off and other checks
-------------------------

On the same build and commit:

======================  ========================================================================
Command                 Result
======================  ========================================================================
``make views``          PASS in 2 min 2 s: 53,504 instances, 566 of 566 pins, func SDC slack at
                        SS +116.9 / +32.2 ps, shift +434.5 / +32.2 ps, 3 of 3 timing models
``make views-cases``    every view check failed on its broken view
``make check-cases``    every project check failed on its bad input
``make model``          PASS: gtr_messages 2,097,912 states in 47 s, gtr_pipeline 5,575,135
                        states in 150 s
``make ci``             PASS in 7 min 2 s on the built layout: withdrawn-SRAM test, bench with
                        coverage and mutants, unit tests, equivalence of the placed netlist,
                        early sign-off, four-state, scan, SLVT and floorplan checks, floorplan
                        fault cases
DRC, seed 1             PASS in 13 min 7 s: 63 other windows, 54,017 markers in 12 rules that
                        stock blocks break too, none judged
======================  ========================================================================

What went unchecked
-------------------

The DRC deck runs on a sample of the die's 315 windows: 63 in the whole run and 63 more in the draw of seed
1, which may overlap. Timing through the SRAMs, power and IR drop rest on the SRAMs' abstract views and are
estimates.
