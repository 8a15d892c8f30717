Runs 15 to 17: the 1.0 GHz grade closed, and release 1.3
==========================================================

Run 14 (the first trial) showed that release 1.2's flow places and globally routes the 1.0 GHz grade with
no failing class, and that release 1.2's misses at 1.0 ns come from the settings that the period sets. The
threshold swap's target, the setup repair margin and the downsizing target are now derived from the
functional core period: 59, 74 and 84 ps at 1.0 ns. Runs 15 to 17 are the whole flow and sign-off with them.

- Run 15 reused run 14's synthesis, floorplan and placement and redid the clock tree and everything after it
  with the derived settings. Every check of the whole sign-off passed but the record (figures not yet
  recorded): setup +68.9 ps at SS, hold +11.3 ps at FF, power_mw 97.50.
- Run 16, ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder at commit 168938e, gave a
  different floorplan and placement from run 15's. The floorplan's setup repair reads the repair margin, so
  run 15 had reused a floorplan repaired with 80 ps. The floorplan key did not include flow/backend.mk, where
  the margin is set, so make did not redo it. The key now includes that file (commit d403dd8). Run 16 gave
  SIGNOFF PASS, with every project check passing.
- Run 17 is the release build: ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from an empty build folder
  at commit d403dd8, then ``signoff run signoff/coesite_gtr.toml --release`` on that build.

Run 17 took 17 minutes, and its DEF and netlist equal run 16's byte for byte, so the two clean builds agree.
Its sign-off run gave SIGNOFF PASS (27 passed; lock not applicable in the clean clone, which has no lock to
compare with) and recorded its figures, which commit 4b31aed, the release commit, holds beside a change to
the path class report that the layout does not use::

  figures: bench_hit_latency_cycles=8 bench_hit_throughput_gbps=64 synth_cells=46998 die_area_um2=29735
  core_area_um2=28244 cell_area_um2=8527.7 wire_length_um=4.842e+05 power_mw=97.533 period_ns=1
  setup_slack_ns=0.064978 hold_slack_ns=0.010618 timed_endpoints=46039 exceptions=10 max_delays_ns=1
  SIGNOFF PASS coesite_gtr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The release run, ``signoff run signoff/coesite_gtr.toml --release`` in the project's checkout at 4b31aed on
run 17's build, gave ``SIGNOFF PASS coesite_gtr: 29 passed``, the lock and the record (19 of 19 figures within
2%) among them.

The project's checks of ``make signoff`` passed on run 17 up to the input hold check, which failed because
the release run had been started on the same build folder while they ran, and had emptied the sign-off folder
whose DEF and parasitics that check reads. After the release run, ``make checks check-floorplan`` with the
arguments that ``make signoff`` gives ran again on the same build and passed whole: four-state reset, scan
shift, clock insertion and skew, SLVT share, the NoC reset run on both netlists, input hold with both
drivers, the simulator case, the spare report and the floorplan check.

On the same build, ``make views`` and ``make views-cases`` passed (the abstract's size and all 568 pins equal
release 1.2's), ``make hold-report`` and ``make power-report`` passed, and ``make eco-cases`` made its case
ECO (two spare inverters of group 24, 4 nets rerouted, no router violation, no cell changed) and saw each of
its checks fail on its bad input.

Fixes and what they gained
--------------------------

=========================================  ==================================================================
Fix                                        Gain
=========================================  ==================================================================
Threshold swap target, repair margin and   release 1.2's layout timed at 1.0 ns: -36.4 ps, 190 failing
downsizing target derived from the period  endpoints (run 14's record); run 17: +65.0 ps, none failing, with
(59, 74, 84 ps at 1.0 ns)                  leakage at SS 0.638 mW against the 1.026 mW ceiling
Floorplan key includes flow/backend.mk     the floorplan's own repair uses the derived margin, so that a
                                           build in a used folder equals one from an empty folder (run 15 had
                                           +68.9 ps on a floorplan repaired for 80 ps, runs 16 and 17 +65.0 ps)
Hold report tells SRAM pins by the block   ``make hold-report`` classes every buffer again: 1 buffer on an
master                                     SRAM input in run 17, where the report had failed on 3 in run 15
NoC port unit testbench                    the mutant of the port's head that survives the locked testbench at
                                           1.0 GHz fails in both simulators
=========================================  ==================================================================

What limits setup
-----------------

The worst setup path at SS in the functional mode is the near tier port's ready input::

  setup/func/SS  0.064978 ns (at least 0), near_req_ready to u_near_port.almost_full$_DFF_P_/D

near_req_ready arrives 610 ps after the mean clock arrival, and its path loads the output register and the
almost-full flag of the port's queue, about 300 ps inside the block after the early clock and the derate
(design review SG-5). No path of the design is short of time. The slack is that which the threshold swap
keeps: it moves every data cell to RVT and then gives the paths under 59 ps (by the router's extraction)
their faster cells back, step by step, until each path has 59 ps again. Sign-off's extraction reads the
same paths about 6 ps better. A lower target would move more cells to RVT, for less leakage and power.

Paths by class at SS, from ``make path-classes`` on sign-off's layout and SS parasitics of run 17 (worst
slack and endpoints under 200 ps, none under 0 ps)::

    64.9     703  SRAM read to capture
    65.4      22  input tier ready
    70.0     194  output tier
    73.3      61  clock gate enable
    74.4      51  ingress and decode
    74.6     947  migration match and commit
    75.2      60  input NoC
    75.7     156  input M2S
    77.7     981  page match and decision
    87.3      32  bank check
   135.3       6  bank read to decision
   169.2       7  input migration
   173.4       7  input scan
    77.5 to 200  (21 more classes of register paths, 494 endpoints)
   113.7     609  reset pins in test mode (shift mode)
   286.0          crossings, against the 1.0 ns bound (491 endpoints under 1 ns)
    75.2          worst path captured by noc_clk

The class report times the ports from the reference pin that the constraints choose for the mean clock
arrival, so that the tier outputs read about 22 ps worse there than in sign-off's port check (+70.0 ps
against +92.2 ps).

Release 1.2 against release 1.3
-------------------------------

Release 1.2 is run 13's ECO layout at 900 MHz, release 1.3 is run 17's layout at 1.0 GHz. Slack is at SS
unless a row names another corner.

=====================================  =========================  =========================
Figure                                 Release 1.2 (run 13)       Release 1.3 (run 17)
=====================================  =========================  =========================
core_clk period                        1.111 ns                   1.000 ns
Setup, func, SS / TT / FF              +75.0 / +211.3 / +268.4    +65.0 / +149.5 / +194.6
                                       ps                         ps
Setup, shift, SS                       +151.6 ps                  +109.2 ps
Hold, SS / FF                          +31.1 / +9.3 ps            +27.5 / +10.6 ps
Input hold at FF, BUFx2 / ideal        +17.6 / +16.7 ps           +18.3 / +9.1 ps
Threshold swap target                  65 ps                      59 ps
Logic cells by flavor (RVT, LVT,       36,653, 15,421, 1,281      34,023, 18,536, 1,808
SLVT)                                  (2.40% SLVT)               (3.33% SLVT)
Standard-cell leakage at SS, without   0.549 mW                   0.638 mW
spares
Power at the workload, TT (power_mw)   87.40 mW (macros at 4 mW)  97.53 mW
Cell area, without spares              8,388.6 um2, 8,293.0 um2   8,527.7 um2, 8,432.2 um2
Hold buffers                           834                        781
core_clk insertion, own check (SS)     184.4 to 238.0 ps          193.1 to 229.8 ps
core_clk spread, own check             53.6 ps                    36.7 ps
Sign-off mean arrival, skew            198 ps, 32.8 ps            193.1 ps, 25.0 ps
Port register skew                     11.1 ps                    13.5 ps
Static IR drop, worst rail             0.22% at 4 mW a macro      0.28% at 4.5 mW a macro
Spares                                 42 groups, 95.5 um2,       42 groups, 95.5 um2,
                                       1.15%, 17.7 um             1.13%, 18.0 um
Cells after synthesis                  46,627                     46,998
Wire length                            476,280 um                 484,200 um
Throughput                             57.606 GB/s                64.000 GB/s
=====================================  =========================  =========================

SRAM-dependent figures (timing into and out of the macros, macro power, the IR drop) rest on the fakeram
abstract models and are estimates. The macros' power in sign-off's power_mw comes from their Liberty
models and their clock pins. The specification's 4.5 mW a macro counts in the static drop.

Hold buffers by class (``make hold-report``)::

  mode  class                                        buffers   area um2
  shift scan chain hop (Q to SI)                     141       8.22
  shift scan port (scan_in, scan_out, scan_en)        37       2.52
  func  input port to register                       386      23.55
  func  SRAM input                                     1       0.06
  func  synchronizer stage to stage                    4       0.23
  func  register to register, data and enable        212      12.36
  total                                              781      46.95

Power by group at TT (``make power-report``, without the SRAMs' share by the specification)::

  group            cells    leakage   internal    net sw.      total  (mW)
  SRAM macros         12     1.5468    32.3294     0.0973    33.9736
  clock tree         940     0.0378     1.1953     1.7974     3.0306
  registers        11031     0.0132     4.4503     0.2365     4.7001
  hold buffers       781     0.0000     0.0177     0.0104     0.0281
  spare cells        840     0.0007     0.0526     0.0000     0.0533
  other logic      40775     0.0298     0.5714     1.1476     1.7488
  total            54379     1.6283    38.6167     3.2894    43.5344

The standard cells take 9.56 mW at TT, against the 12.2 mW that the power ceiling leaves them and 9.8 mW
scaled from release 1.2. At SS their leakage is 0.638 mW without the spares: 0.327 mW in SLVT cells
(mostly the clock tree), 0.258 mW in LVT and 0.060 mW in RVT (with the spares).

DRC windows
-----------

Sign-off's drc check runs the flow's KLayout deck on 63 of the die's 315 windows (15 x 21), drawn by a seed.
Beside the release run's draw, the check ran with 18 more seeds on run 17's layout, the seeds that covered the
most of release 1.1's layout, each with its own output folder (``signoff run signoff/coesite_gtr.toml --only
drc --seed N --out build/drc/seedN``), three at a time at 4 threads, about 11 minutes each. Every draw
passed, with 55,696 markers in the rules that stock blocks break and none judged. scripts/drc_windows.py
wrote runs/17-drc-windows.txt from the 19 draws::

  seed default: 63 new   seed 8: 43   seed 12: 27   seed 19: 20   seed 4: 14   seed 7: 12
  seed 57: 8   seed 62: 9   seed 54: 7   seed 37: 3   seed 1: 6   seed 27: 2   seed 71: 2
  seed 23: 4   seed 35: 6   seed 36: 4   seed 49: 4   seed 66: 2   seed 9: 1
  union: 237 of 315 windows checked, 78 never checked

The 78 windows never checked lie over the SRAM rows (rows 0 to 4 and 17 to 20) and along the west and east
edges (columns 0, 1, 13 and 14), where the draws seldom fall. The record lists them by column and row. They
stay unchecked.

Not run or open
---------------

- Sign-off's clock figures (mean arrival 193.1 ps, skew 25.0 ps) count the mean and one level's
  registers. The own clock check gives the latest sink and the spread over every core_clk sink, the twelve
  SRAM clock pins included: 229.8 ps and 36.7 ps, within 350 ps and 80 ps. No useful skew is used.
- The lock check is not applicable in a clean clone that has no lock to compare with. The release run
  ran in the project's own checkout, where it passed.
- Sign-off's mutant check leaves one survivor more than on release 1.2 (28 of 30 caught): the NoC port's
  head taken as a configuration request with room whatever its kind. The locked testbench no longer fills
  the configuration queue at the 1.0 GHz clock ratio, and the new NoC port unit testbench, which does, fails
  on that mutant (the design review, section Test gaps).
- Hold at FF is +10.6 ps, 3.6 ps over the 7 ps that the chip's flat timing needs.
- 78 of the die's 315 DRC windows were never checked on run 17's layout.
