# Coesite-GTR

Coesite-GTR is the interleaved granule table and tier remap block of a CXL memory-expansion controller. It takes
one 96-bit M2S request per core cycle, finds the HDM decoder whose window holds the host address, removes the
interleave (1 to 16 ways, 256 B to 16 KiB, with an exact divide by three), looks up the ownership descriptor of
the 2 MiB device page in a four-bank descriptor cache, and issues the request on the near (DDR5) or far tier
port. Misses and pages under migration wait in a parking buffer; descriptors are filled and written back over a
NoC port. The block is one flat level in ASAP7 with twelve SRAM macros (eight fakeram_256x64, four
fakeram7_256x34), closed at 900 MHz on core_clk and 800 MHz on noc_clk.

![Floorplan of the routed layout](runs/layout.png)

The picture shows run 11's routed layout without its signal wires. The twelve SRAM macros are green, the
standard cells grey, and the bank channel between the two way macros of each bank is shaded violet. The VDD
straps run on M8 (orange, horizontal) and M9 (blue, vertical), and the VSS straps between them are left out.
Each signal pin has a yellow mark on its edge. runs/layout-routed.png shows the same layout with its signal
routing.

## Targets and results

Release 1.1 is commit 5cfea88. Its figures are from run 11, which `make signoff` built from an empty build
folder at commit 4d3747e and signed off whole (SIGNOFF PASS). Commit 5cfea88 adds only the figures that run 11
recorded in runs/signoff.csv, and `signoff run signoff/coesite_gtr.toml --release` on run 11's build gave
SIGNOFF PASS. Release 1.0 is commit c63fc45 (run 10), and `make signoff` on a checkout of that commit
rebuilds it. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV unless a row names another corner.
runs/ holds the run table and each run's record.

| Target | Specification | Measured, run 11 |
|---|---|---|
| Core clock, setup with 33 ps uncertainty | 900 MHz (1.111 ns) at SS | +73.6 ps worst slack, no failing endpoint |
| NoC clock, asynchronous | 800 MHz (1.25 ns) at SS | +94.0 ps worst slack; crossings +373.2 ps against their 1.111 ns bound |
| Scan shift | 100 MHz | +153.9 ps at SS |
| Hold with 8 ps uncertainty | at SS and FF | +29.7 ps at SS, +8.8 ps at FF |
| Input hold at FF, BUFx2 driver and ideal source | no limit in the specification; must pass with both | +17.7 ps and +12.3 ps (own check) |
| Port budgets from the mean clock arrival | M2S 450 ps, tier 610 ps, NoC 560 ps, migration 500 ps | met; port register skew 18.4 ps |
| Core clock insertion delay | at most 350 ps | 205 ps mean (sign-off); 195 to 247 ps over every register and SRAM clock pin (own check) |
| Core clock skew | at most 80 ps | 39.3 ps (sign-off); 52.6 ps with the SRAM clock pins (own check) |
| Outline | 1.4 times as tall as wide, 53% starting utilization, die at most 30,330 um2 | release 1.0's core, 142.128 x 198.72 um (1.398); 52.9% at the floorplan, 55.0% routed; die 29,735 um2 |
| Signal and power layers | signals M1 to M7, power on M8 and M9 | met (sign-off routing check) |
| SLVT share of instances | at most 25% | 2.28% of logic cells |
| Static IR drop per rail, 4 mW per macro | at most 2.5% | 0.21% on the worst rail (estimate) |
| Hit latency without contention | at most 9 core cycles | 8 cycles (testbench workload run, FIGURE hit_latency_cycles) |
| Hit throughput | 57.6 GB/s of 64-byte lines | 57.606 GB/s (testbench workload run, FIGURE hit_throughput_gbps) |
| Size | about 50,000 instances, 12 SRAMs | 46,761 cells after synthesis with 12 SRAMs (PARK_DEPTH 12), 52,448 placed logic cells, 954 of them hold cells |
| Power at the workload activity | no limit | 87.35 mW at the typical corner, 78.7 mW of it in the SRAMs (estimate) |
| DRC and LVS | no class of error beyond a stock block's | pass; 0 router violations |
| Coverage, lines and branches | at least 90% | 99.8%, 99.8% |
| Mutants caught | at least 85% of all, 70% of control logic (sign-off's bars) | 96.7% of all, 95% of control logic |
| Scan chains | 16 chains, those of one clock balanced to within one flop | 14 x 702 or 703 (core_clk), 2 x 576 (noc_clk) |

Release 1.1 spent release 1.0's setup slack on leakage, hold cells and area, with its own targets:

| Release 1.1 target | Release 1.0, run 10 | Release 1.1, run 11 |
|---|---|---|
| Standard-cell leakage at SS at least 40% below run 10's (`make power-report`) | 1.026 mW | 0.514 mW, 49.9% less |
| At most 1,100 hold buffers (`make hold-report`) | 1,637 | 954 |
| Cell area (sign-off's cell_area_um2) at most 8,300 um2 | 8,487.1 um2 | 8,290.8 um2 |
| Setup at SS at least +56 ps in the functional mode, hold at FF at least +7 ps | +122.4 ps, +12.7 ps | +73.6 ps, +8.8 ps |
| Power at the workload no higher than run 10's (sign-off's power_mw) | 87.78 mW | 87.35 mW |

SRAM-dependent figures (timing into and out of the macros, macro power, IR drop) rest on the fakeram abstract
models and are estimates. The testbench derives hit latency and throughput from the pipeline and the clock
as the specification does: a hit takes 8 of the 9 core cycles that the plan allows, and one hit leaves in
every core cycle, 64 bytes at 900 MHz.

## Status

The block is signed off. Run 11 passed the whole sign-off run in the functional and shift modes at the slow,
typical and fast corners, and every project check passed on its final netlist and layout: four-state reset
check, scan shift through every chain, core clock insertion and skew, SLVT share, input hold with both
drivers, the NoC reset run on both netlists in the four-state simulator, the simulator case below and the
floorplan check. signoff/pending holds no row.

After routing, a stage moves every data cell to RVT and gives the paths that end under 65 ps at the slow
corner their faster cells back; 72% of the logic cells are RVT, and the clock tree stays on SLVT. Sign-off's
RTL check proves every compare point in run 11, the 20 SEC-DED syndrome registers that release 1.0 left to
its random cycles among them.

The testbench's top drives the block's inputs from module-level processes, because sign-off's simulator
(Verilator 5.046) never re-evaluates a netlist gate whose inputs are all written from the bench's class
through its virtual interface. `make check-simulator-case` keeps that fault on record, and fails once the
simulator behaves otherwise.

Known weaknesses:

- The DRC deck runs on 63 of the die's 315 windows in each sign-off run, drawn by a seed, and the draws
  favour windows dense with cells. On the release layout 19 draws (the default
  and 18 more seeds) checked 240 of the 315 windows and all passed; the 75 windows that no draw reached lie
  over the SRAM rows and along the west and east edges, and stay unchecked (run 11's record).
- The RTL check's full proof of the SRAMs' check bit inputs depends on how the layout's repairs leave that
  logic: a trial of the same flow (run 11's record, trial k) left 4 of them to random cycles.
- Hold at FF is +8.8 ps, within 2 ps of the 7 ps that the chip's flat timing needs.
- Timing through the SRAMs, their power and the IR drop rest on the fakeram abstract views, and are estimates.
- The tests have known gaps, listed in the Coesite-GTR design review, section Test gaps: six surviving
  mutants of two draws found equivalent by reading the RTL, the event merger's saturation branch, which no
  input reaches, a few faults found only by the drain limits, and the reset race of SR-6, which RTL
  simulation cannot show.

The RTL is frozen at commit 37bf4d6, the last commit that changed rtl/; release 1.1 changed no RTL.
The Coesite-GTR release notes in doc/ give what each release holds and how to rebuild it.

## Building and checking

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts under
`$FLOW_HOME` with its ASAP7 platform, Verilator, Python 3 and the team's synthesis, layout, simulation and
equivalence tools. The Tools page in tools/ lists them, their versions and the step each one runs.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: withdrawn-SRAM test, testbench with coverage and mutants, unit testbenches, synthesis and layout through placement with the flow checks, equivalence of the placed netlist with the RTL, early sign-off, four-state reset check, scan shift, SLVT share, floorplan check and its fault cases (8 min 23 s on 8 threads for commit 5cfea88) |
| `make place` | synthesis, floorplan, power grid, scan insertion and placement into build/flow |
| `make signoff` | the whole flow to GDS and the whole sign-off run, then the project's own checks; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make model` | the Murphi models of the parking, fill and migration protocol (needs rumur; outside CI) |
| `make bench`, `make unit` | the testbench runs and the unit testbenches alone |
| `make views` | the hand-off views from the routed block (GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, pin order, scan DEF), checked in the static timer and against the netlist |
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
| flow/ | flow settings and the floorplan, pin, power-grid, scan, clock-tree and routing scripts |
| scripts/ | the project's own checks and reports, and the record of the DRC windows that sign-off's draws checked |
| signoff/ | sign-off configuration, the specification's limits and the open items (signoff/pending) |
| doc/ | specification, interface, integration notes and design review |
| runs/ | the table of runs, their records, sign-off report excerpts and the layout pictures |
| tools/ | everything specific to the team's tools |
