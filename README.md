# Coesite-GTR

Coesite-GTR is the interleaved granule table and tier remap block of a CXL memory-expansion controller. It takes
one 96-bit M2S request per core cycle, finds the HDM decoder whose window holds the host address, removes the
interleave (1 to 16 ways, 256 B to 16 KiB, with an exact divide by three), looks up the ownership descriptor of
the 2 MiB device page in a four-bank descriptor cache, and issues the request on the near (DDR5) or far tier
port. Misses and pages under migration wait in a parking buffer; descriptors are filled and written back over a
NoC port. The block is one flat level in ASAP7 with twelve SRAM macros (eight fakeram_256x64, four
fakeram7_256x34). Main builds the 1.0 GHz speed grade (release 1.3): 1.0 GHz on core_clk and 800 MHz on
noc_clk, in the same die, core, pin order and pin shapes as the 900 MHz release 1.2, so that its abstract drops
into release 1.2's place.

![Floorplan of the routed layout](runs/layout.png)

The picture shows run 17's routed layout, release 1.3's, without its signal wires. The twelve SRAM macros are
green, the standard cells grey, and the bank channel between the two way macros of each bank is shaded violet.
The VDD straps run on M8 (orange, horizontal) and M9 (blue, vertical), and the VSS straps between them are
left out. Each signal pin has a yellow mark on its edge. runs/layout-routed.png shows the same layout with its
signal routing.

## Targets and results

Release 1.3 is commit 4b31aed. Its build is run 17: `make signoff SIGNOFF_FLAGS=--record THREADS=8` from an
empty build folder at commit d403dd8, which signed the layout off whole (SIGNOFF PASS). The release commit differs
from d403dd8 in the figures that run 17 recorded (runs/signoff.csv) and in the path class report
(scripts/path_classes.tcl), which the layout does not use. `signoff run signoff/coesite_gtr.toml --release` on
run 17's build at the release commit gave SIGNOFF PASS (29 checks passed, lock and record among
them). The commits after it add records, documents, pictures and the NoC port's unit testbench, and
change no file that the layout is built from. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV
unless a row names another corner. runs/ holds the run table and each run's record; run 14's record gives the
first trial at 1.0 ns and run 15's the closing runs.

Release 1.2 (900 MHz) is commit cb3bba3, release 1.1 is commit 5cfea88 and release 1.0 is commit c63fc45.
`make signoff` on a clean checkout of one of them rebuilds that release (for 1.2, the base and the ECO on it).

| Target | Specification | Measured, run 17 |
|---|---|---|
| Core clock, setup with 33 ps uncertainty | 1.0 GHz (1.000 ns) at SS | +65.0 ps worst slack (near_req_ready to the near port's almost-full flag), no failing endpoint; +149.5 ps at TT, +194.6 ps at FF |
| NoC clock, asynchronous | 800 MHz (1.25 ns) at SS | +75.2 ps; crossings +286.0 ps against their 1.000 ns bound (`make path-classes`) |
| Scan shift | 100 MHz | +109.2 ps at SS |
| Hold with 8 ps uncertainty | at SS and FF; at least +7 ps at FF for the chip's flat timing | +27.5 ps at SS, +10.6 ps at FF |
| Input hold at FF, BUFx2 driver and ideal source | must pass with both | +18.3 ps and +9.1 ps (`make check-input-hold`) |
| Port budgets from the mean clock arrival | M2S 450 ps, tier 610 ps, NoC 560 ps, migration 500 ps | met; port register skew 13.5 ps |
| Core clock insertion delay | at most 350 ps at the latest sink | 229.8 ps latest, 193.1 ps earliest, over every register and SRAM clock pin (`make check-clock-tree`); 193.1 ps mean (sign-off) |
| Core clock skew | at most 80 ps | 36.7 ps with the SRAM clock pins (own check); 25.0 ps (sign-off); no useful skew |
| Die, core, pins | release 1.2's: die 146.448 x 203.04 um, core 142.128 x 198.72 um, same pin order and shapes | the same (sign-off goals); SIZE and all 568 pins equal release 1.2's (`make views-pins`, which fails on a pin moved by one track) |
| Signal and power layers | signals M1 to M7, power on M8 and M9 | met (sign-off routing check) |
| SLVT share of instances | at most 25% | 3.33% of logic cells (`make check-slvt`) |
| Standard-cell leakage at SS | at most 1.026 mW, spares apart | 0.638 mW, with 6.4 uW of spares (`make power-report`) |
| Power at the workload, TT | at most 100.0 mW | 97.53 mW, 87.97 mW of it in the SRAMs (estimate) |
| Hold buffers | at most 1,100 | 781 (`make hold-report`) |
| Static IR drop per rail, 4.5 mW per macro | at most 2.5% | 0.28% on VSS, 0.21% on VDD (estimate) |
| Spare cells | about 1% and at most 2% of the cell area, every register within 20 um of a group | 95.5 um2 in 42 groups, 1.13%; farthest register 18.0 um (`make spare-report`) |
| Routing and DRC | no overflow, no router violation; no class of error beyond a stock block's | 0 router violations; DRC passes on every window drawn (19 draws checked 237 of the 315 windows, runs/17-drc-windows.txt) |
| Hit latency without contention | at most 9 core cycles | 8 cycles (locked testbench, FIGURE hit_latency_cycles) |
| Hit throughput | at least 64.0 GB/s of 64-byte lines | 64.000 GB/s (locked testbench, FIGURE hit_throughput_gbps) |
| Coverage, lines and branches | at least 90% | 99.83%, 99.81% |
| Mutants caught | at least 85% of all, 70% of control logic (sign-off's bars) | 93.3% of all, 95% of control logic |
| Equivalence | rtl proves every compare point; equiv passes | every point proved (262 outputs, 11,031 registers, 780 macro inputs); equiv passes |
| Scan chains | 16 chains, those of one clock within one flop | 14 x 702 or 703 (core_clk), 2 x 576 (noc_clk); scan shift passes through every chain |
| Size | about 50,000 instances, 12 SRAMs | 46,998 cells after synthesis (PARK_DEPTH 12), 54,367 placed logic cells with 840 spare cells and 781 hold cells |

SRAM-dependent figures (timing into and out of the macros, macro power, IR drop) rest on the fakeram abstract
models and are estimates. The testbench derives hit latency and throughput from the pipeline and the clock
as the specification does: a hit takes 8 of the 9 core cycles that the plan allows, and one hit leaves in
every core cycle, 64 bytes at 1.0 GHz.

## Status

Release 1.3 is signed off. In run 17 the layout passed the whole sign-off run in the functional and shift
modes at the slow, typical and fast corners, and every project check passed: four-state reset check, scan
shift through every chain, core clock insertion and skew, SLVT share, input hold with both drivers, the NoC
reset run on both netlists in the four-state simulator, the simulator case, the spare report and the
floorplan check. The input hold check was run again after the release run, because that run had emptied the
sign-off folder that the check reads while run 17's checks were still going (run 15's record).
signoff/pending holds no row.

The grade needed no RTL change and no fix of a path class. The first trial at 1.0 ns (run 14) placed and globally routed
with every path class above +96 ps at SS. Release 1.2's misses at 1.0 ns came from the threshold swap after
routing, whose setup target was set for 1.111 ns. The flow now derives that target (5% of the period and
9 ps, 59 ps), the setup repair margin (74 ps) and the downsizing target (84 ps) from the functional core
period. The swap moves every data cell to RVT and gives the paths under 59 ps their faster cells back, so
that 62.6% of the logic cells are RVT and the worst paths sit near the target (+65.0 ps by sign-off's
extraction). The clock tree stays on SLVT.

The RTL is release 1.2's, with ERROR_LOG keeping the first error, and was frozen at commit 721c25a; no later
commit changes rtl/. The ECO stage of release 1.2 now takes a change only when one is named, and the
Coesite-GTR integration notes, section Making an ECO on release 1.3, say how the next one is made. The
Coesite-GTR release notes in doc/ give what each release holds and how to rebuild it.

Known weaknesses:

- Sign-off's mutant check leaves one more survivor at 1.0 GHz than at 900 MHz: with the configuration
  queue's ready held, a dropped configuration request or a flit of another kind at the NoC port's head must
  not wait, and the locked testbench no longer fills that queue at the new clock ratio. The NoC port's unit
  testbench (`make unit`) holds that queue full and fails on the mutant. Sign-off runs only the top-level
  testbench, so it still counts the mutant as a survivor (28 of 30 caught).
- The DRC deck runs on 63 of the die's 315 windows in each sign-off run, drawn by a seed, and the draws
  favour windows dense with cells. On release 1.3's layout the release run's draw and 18 more seeds, 19
  draws in all, checked 237 of the 315 windows and passed. The 78 windows never checked lie over the SRAM rows
  and along the west and east edges, and runs/17-drc-windows.txt lists them.
- A STATUS write reaches ERROR_LOG from the next cycle. An error in the cycle of the write is counted and sets
  its bit but is not logged if any of bits 1 to 4 was set before the write.
- The RTL check's full proof of the SRAMs' check bit inputs depends on how the layout's repairs leave that
  logic: a trial of release 1.1's flow (run 11's record, trial k) left 4 of them to random cycles.
- Hold at FF is +10.6 ps, 3.6 ps over the 7 ps that the chip's flat timing needs.
- The spare flops are all on core_clk: a change in the NoC domain has no spare flop.
- The testbench's ERROR_LOG model in the random runs stops judging after the first STATUS clear, and only the
  unit testbench checks the cycle in which a clear reaches the log.
- Timing through the SRAMs, their power and the IR drop rest on the fakeram abstract views, and are estimates.
- The tests have known gaps, listed in the Coesite-GTR design review, section Test gaps: surviving mutants
  found equivalent by reading the RTL, the event merger's saturation branch, which no input reaches, a few
  faults found only by the drain limits, and the reset race of SR-6, which RTL simulation cannot show.

## Building and checking

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts under
`$FLOW_HOME` with its ASAP7 platform, Verilator, Python 3 and the team's synthesis, layout, simulation and
equivalence tools. The Tools page in tools/ lists them, their versions and the step each one runs.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: withdrawn-SRAM test, testbench with coverage and mutants, the unit testbenches, synthesis and layout through placement with the flow checks, equivalence of the placed netlist with the RTL, early sign-off, four-state reset check, scan shift, SLVT share, floorplan check and its fault cases (7 min 58 s on 8 threads for commit f2d8c5d, by .ci/run with an empty HOME) |
| `make place` | synthesis, floorplan, power grid, scan insertion and placement into build/flow |
| `make global-route`, `make path-classes` | the flow through the clock tree and global routing, and the setup paths at the slow corner by class (ports by interface, tier ready into the almost-full flags, set index and bank check to decision by bank, SRAM read, bank check, page match, migration match, clock gating, crossings, scan and reset pins in test mode) on that global route, or on a routed layout with `PATHS_DB` and `PATHS_SPEF`; each of these classes is given with its worst slack even when none of its endpoints is under `PATHS_SLACK_MAX` |
| `make signoff` | the layout from a clean checkout: the flow to GDS, its whole sign-off run and the project's checks; with an ECO named (`ECO_NAME`), the ECO on that layout with its own sign-off run and checks as well; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make eco ECO_NAME=NAME ECO_BASE_COMMIT=COMMIT` | a metal-only ECO on the routed layout: the change described in eco/NAME.eco made with free spare cells, the touched nets routed again, and the report of spares used and nets rerouted; it stops unless the layout's files are those of the named commit (the integration notes, section Making an ECO on release 1.3) |
| `make eco-checks`, `make eco-paths` | the project's checks on the ECO's netlist and layout, its equivalence with the patched RTL's synthesis, and the worst paths through the ECO's gates |
| `make eco-bench`, `make eco-unit`, `make eco-cases` | the testbench with coverage and mutants and the unit testbenches on an ECO's patched sources, and the ECO stage's own failing cases, which run on a case ECO of two spare inverters |
| `make model` | the Murphi models of the parking, fill and migration protocol (needs rumur; outside CI) |
| `make bench`, `make unit` | the testbench runs and the unit testbenches alone |
| `make views` | the hand-off views from the routed block (GDS, LEF, Liberty and SPEF per corner, each corner in a session of its own, netlist, SDC per mode, pin order, scan DEF), checked in the static timer, against the netlist, and against the outline's pin plan and release 1.2's size and pins in the tall outline (`make views-pins`, `make views-pin-table` for a release's own table); `make views-cases` fails each check on a broken view; `make liberty-ports LIBERTY_AGAINST=DIR` gives the port timing of the models beside an earlier release's |
| `make checks` | the project's own checks (four-state reset, scan shift, clock insertion and skew, SLVT share, the NoC reset run on both netlists, input hold with both drivers, the simulator case, the spare report); `make check-cases` shows each failing on its bad input |
| `make hold-report` | the routed layout's hold buffers by mode and path class, with the length and clock leaves of each buffered scan hop |
| `make spare-report` | the spare cell groups of the routed layout: cells by kind, spare area against the other standard cells (at most 2%), the register farthest from its nearest group (at most 20 um), and the spares still free |
| `make power-report` | power at TT and SS by group (spare cells among them) and threshold voltage, from the routed layout, sign-off's parasitics and its workload activity |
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
| flow/ | flow settings and the floorplan, pin, power-grid, scan, spare cell, clock-tree, routing and ECO scripts |
| scripts/ | the project's own checks and reports, and the record of the DRC windows that sign-off's draws checked |
| signoff/ | sign-off configuration, the specification's limits and the open items (signoff/pending) |
| doc/ | specification, interface, integration notes and design review |
| runs/ | the table of runs, their records, sign-off report excerpts and the layout pictures |
| tools/ | everything specific to the team's tools |
