# Coesite-GTR

Coesite-GTR is the interleaved granule table and tier remap block of a CXL memory-expansion controller. It takes
one 96-bit M2S request per core cycle, finds the HDM decoder whose window holds the host address, removes the
interleave (1 to 16 ways, 256 B to 16 KiB, with an exact divide by three), looks up the ownership descriptor of
the 2 MiB device page in a four-bank descriptor cache, and issues the request on the near (DDR5) or far tier
port. Misses and pages under migration wait in a parking buffer; descriptors are filled and written back over a
NoC port. The block is one flat level in ASAP7 with twelve SRAM macros (eight fakeram_256x64, four
fakeram7_256x34), closed at 900 MHz on core_clk and 800 MHz on noc_clk.

![Floorplan of the routed layout](runs/layout.png)

The picture shows run 08's routed layout without its signal wires. The twelve SRAM macros are green, the
standard cells grey, and the bank channel between the two way macros of each bank is shaded violet. The VDD
straps run on M8 (orange, horizontal) and M9 (blue, vertical), and the VSS straps between them are left out.
Each signal pin has a yellow mark on its edge. runs/layout-routed.png shows the same layout with its signal
routing.

## Targets and results

Measured figures are from run 08 (its record and the run table are under runs/), built from commit 7a78f71
and checked by the whole sign-off run, which gave SIGNOFF PASS. Coverage and mutant figures are from the
later whole run at commit 57046b1 on the same layout, whose status is given below. Slack is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV unless a row names another corner.

| Target | Specification | Measured, run 08 |
|---|---|---|
| Core clock, setup with 33 ps uncertainty | 900 MHz (1.111 ns) at SS | +121.7 ps worst slack, no failing endpoint |
| NoC clock, asynchronous | 800 MHz (1.25 ns) at SS | +323.1 ps worst slack; crossings +442.2 ps against their 1.111 ns bound |
| Scan shift | 100 MHz | +267.7 ps at SS |
| Hold with 8 ps uncertainty | at SS and FF | +27.3 ps at SS, +7.4 ps at FF |
| Port budgets from the mean clock arrival | M2S 450 ps, tier 610 ps, NoC 560 ps, migration 500 ps | met; port register skew 8.8 ps |
| Core clock insertion delay | at most 350 ps | 190 ps mean (sign-off); 188 to 229 ps over every register and SRAM clock pin (own check) |
| Core clock skew | at most 80 ps | 27.9 ps (sign-off); 40.3 ps with the SRAM clock pins (own check) |
| Outline | 1.4 times as tall as wide, 53% starting utilization | core 142.128 x 198.72 um (1.398), 53.1% at the floorplan, 57.1% routed |
| Signal and power layers | signals M1 to M7, power on M8 and M9 | met (sign-off routing check) |
| SLVT share of instances | at most 25% | 2.79% of logic cells |
| Static IR drop per rail, 4 mW per macro | at most 2.5% | VDD 0.19%, VSS 0.26% (estimate) |
| Hit latency without contention | at most 9 core cycles | 8 cycles (testbench workload run) |
| Hit throughput | 57.6 GB/s of 64-byte lines | 57.606 GB/s (testbench workload run) |
| Size | about 50,000 instances, 12 SRAMs | 47,515 cells after synthesis with 12 SRAMs (PARK_DEPTH 12), 58,481 placed logic cells |
| Power at the workload activity | no limit | 87.8 mW at the typical corner, 78.7 mW of it in the SRAMs (estimate) |
| DRC and LVS | no class of error beyond a stock block's | pass; 0 router violations |
| Coverage, lines and branches | at least 90% | 99.8%, 99.8% |
| Mutants caught | at least 85% of all, 70% of control logic (sign-off's bars) | 96.7% of all, 95% of control logic |
| Scan chains | 16 chains, about 650 flops at most | 14 x 702 or 703 (core_clk), 2 x 576 (noc_clk); open, see below |

SRAM-dependent figures (timing into and out of the macros, macro power, IR drop) rest on the fakeram abstract
models and are estimates.

## Status

The routed layout of run 08 passed the whole sign-off run (SIGNOFF PASS) at commit 7a78f71, in the
functional and shift modes at the slow, typical and fast corners, and the project's own checks passed (scan
shift through every chain, four-state reset check, core clock insertion and skew, SLVT share).

A testbench scenario added after that run (test_mode_resets: test mode with scan_en low, each reset pin
acting at the first edge, traffic after each reset) passes on the RTL, and on the synthesized and final
netlists in the project's four-state simulator. Sign-off's gate-level runs of it fail: their simulator,
Verilator, never re-evaluates the netlist's test-mode reset selection after test_mode rises. The whole run
at commit 57046b1, on the same layout, therefore gives SIGNOFF OPEN, with every check passed but those two
gate-level runs, which stand in signoff/pending under a row marked 'tool:'. `make check-netlist-bench`
stands in for them, and the block is not signed off until that row is closed.

One item of the plan stays open and is listed in signoff/pending: the 14 core_clk scan chains hold 702 or
703 flops each, against about 650 in the plan. The design has 9,829 core_clk scan flops on the 16 scan port
pairs that the plan fixes, so shorter chains need more scan ports or fewer flops. The floorplan check reports
it as an open miss.

Known weaknesses:

- Hold at the fast corner passes by 7.4 ps. Inputs driven by an ideal source instead of the BUFx2 that the
  block is timed with read down to -3.5 ps of hold there (see the integration notes, section Port budgets).
- The DRC deck runs on 63 of the die's 315 windows in each sign-off run. Four more draws of windows passed on
  run 08's layout; together the five may still leave windows unchecked.
- Timing through the SRAMs, their power and the IR drop rest on the fakeram abstract views, and are estimates.
- The tests have known gaps, among them six surviving mutants of two draws found equivalent by reading the
  RTL, listed in the Coesite-GTR design review, section Test gaps.

The RTL is frozen at commit 37bf4d6, the last commit that changed rtl/ before runs 06 to 08. Since then an RTL
change needs a reason from a report, a review or a failing test, written in its commit message.

## Building and checking

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts under
`$FLOW_HOME` with its ASAP7 platform, Verilator, Python 3 and the team's synthesis, layout, simulation and
equivalence tools. tools/README.rst lists the tools, their versions and the step each one runs.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: withdrawn-SRAM test, testbench with coverage and mutants, unit testbenches, synthesis and layout through placement with the flow checks, equivalence of the placed netlist with the RTL, early sign-off, four-state reset check, scan shift, SLVT share and floorplan check (about 15 minutes on 8 threads) |
| `make place` | synthesis, floorplan, power grid, scan insertion and placement into build/flow |
| `make signoff` | the whole flow to GDS and the whole sign-off run, then the project's own checks |
| `make model` | the Murphi models of the parking, fill and migration protocol (needs rumur; outside CI) |
| `make bench`, `make unit` | the testbench runs and the unit testbenches alone |
| `make views` | the hand-off views from the routed block (GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, pin order), checked in the static timer |
| `make checks` | the project's own checks (four-state reset, scan shift, clock insertion and skew, SLVT share, the NoC reset run on both netlists); `make check-cases` shows each failing on its bad input |
| `make hold-report` | the routed layout's hold buffers by mode and path class, with the length and clock leaves of each buffered scan hop |
| `make picture` | the pictures of the routed layout, with and without its signal routing, in build/picture |

The test command is `make ci`; `.ci/run` calls it. `build/` holds every generated file and is not committed.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/models/ holds the behavioural SRAM and clock-gate models |
| tb/ | self-checking top-level testbench and its reference model |
| tests/ | unit testbenches, the four-state and scan-shift harnesses, and the cases that each own check must fail on |
| model/ | Murphi models of the protocol |
| constraints/ | SDC by mode (func, shift) |
| flow/ | flow settings and the floorplan, pin, power-grid, scan, clock-tree and routing scripts |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, the specification's limits and the open items (signoff/pending) |
| doc/ | specification, interface, integration notes and design review |
| runs/ | the table of runs, their records, sign-off report excerpts and the layout pictures |
| tools/ | everything specific to the team's tools |
