# Coesite-GTR

Coesite-GTR is the interleaved granule table and tier remap block of a CXL memory-expansion controller. It takes
one 96-bit M2S request per core cycle, finds the HDM decoder whose window holds the host address, removes the
interleave (1 to 16 ways, 256 B to 16 KiB, with an exact divide by three), looks up the ownership descriptor of
the 2 MiB device page in a four-bank descriptor cache, and issues the request on the near (DDR5) or far tier
port. Misses and pages under migration wait in a parking buffer; descriptors are filled and written back over a
NoC port. The block is one flat level in ASAP7 with twelve SRAM macros (eight fakeram_256x64, four
fakeram7_256x34), closed at 900 MHz on core_clk and 800 MHz on noc_clk.

![Floorplan of the routed layout](runs/layout.png)

The picture shows run 13's routed layout, release 1.2's, without its signal wires. The twelve SRAM macros are
green, the standard cells grey, and the bank channel between the two way macros of each bank is shaded violet.
The VDD straps run on M8 (orange, horizontal) and M9 (blue, vertical), and the VSS straps between them are
left out. Each signal pin has a yellow mark on its edge. runs/layout-routed.png shows the same layout with its
signal routing.

## Targets and results

Release 1.2 is commit cb3bba3. Its layout is a metal-only ECO on a base layout with spare cells. The base is
built from the files of commit 642968e, the ECO's base, and `make eco` stops if those files have changed
since. Run 13, `make signoff` from an empty build folder at commit f02aa44, built the base and the ECO on it
and signed off both whole (SIGNOFF PASS for the base and for the ECO). The commits after it up to the release
commit add the figures that run 13 recorded, run records, the record of its DRC windows and a fix to the views
check, and change no file that the layout is built from. `signoff run signoff/coesite_gtr_eco.toml --release`
on run 13's build at commit cb3bba3 gave SIGNOFF PASS (30 checks passed, the record check among them). The
figures below are the ECO layout's. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV unless a row
names another corner. runs/ holds the run table and each run's record.

Release 1.1 is commit 5cfea88 (run 11) and release 1.0 is commit c63fc45 (run 10). `make signoff` on a clean
checkout of either commit rebuilds that release.

| Target | Specification | Measured, run 13 |
|---|---|---|
| Core clock, setup with 33 ps uncertainty | 900 MHz (1.111 ns) at SS | +75.0 ps worst slack, no failing endpoint |
| NoC clock, asynchronous | 800 MHz (1.25 ns) at SS | +91.4 ps worst slack; crossings +339.0 ps against their 1.111 ns bound |
| Scan shift | 100 MHz | +151.6 ps at SS |
| Hold with 8 ps uncertainty | at SS and FF | +31.1 ps at SS, +9.3 ps at FF |
| Input hold at FF, BUFx2 driver and ideal source | no limit in the specification; must pass with both | +17.6 ps and +16.7 ps (own check) |
| Port budgets from the mean clock arrival | M2S 450 ps, tier 610 ps, NoC 560 ps, migration 500 ps | met; port register skew 11.1 ps |
| Core clock insertion delay | at most 350 ps | 198 ps mean (sign-off); 184 to 238 ps over every register and SRAM clock pin (own check) |
| Core clock skew | at most 80 ps | 32.8 ps (sign-off); 53.6 ps with the SRAM clock pins (own check) |
| Outline | 1.4 times as tall as wide, 53% starting utilization, die at most 30,330 um2 | release 1.0's core, 142.128 x 198.72 um (1.398); 55.4% routed; die 29,735 um2 |
| Signal and power layers | signals M1 to M7, power on M8 and M9 | met (sign-off routing check) |
| SLVT share of instances | at most 25% | 2.40% of logic cells |
| Static IR drop per rail, 4 mW per macro | at most 2.5% | 0.22% on the worst rail (estimate) |
| Hit latency without contention | at most 9 core cycles | 8 cycles (testbench workload run, FIGURE hit_latency_cycles) |
| Hit throughput | 57.6 GB/s of 64-byte lines | 57.606 GB/s (testbench workload run, FIGURE hit_throughput_gbps) |
| Size | about 50,000 instances, 12 SRAMs | 46,627 cells after synthesis of the release RTL with 12 SRAMs (PARK_DEPTH 12), 53,355 placed logic cells with 840 spare cells and 834 hold cells |
| Power at the workload activity | no limit | 87.40 mW at the typical corner, 78.7 mW of it in the SRAMs (estimate) |
| DRC and LVS | no class of error beyond a stock block's | pass; 0 router violations |
| Coverage, lines and branches | at least 90% | 99.8%, 99.8% |
| Mutants caught | at least 85% of all, 70% of control logic (sign-off's bars) | 96.7% of all, 95% of control logic |
| Scan chains | 16 chains, those of one clock balanced to within one flop | 14 x 702 or 703 (core_clk), 2 x 576 (noc_clk) |

Release 1.2's own targets, and release 1.1's, held on the base and on the ECO:

| Target | Base, run 13 | ECO, run 13 |
|---|---|---|
| Spare cells about 1% and at most 2% of the cell area (`make spare-report`) | 95.5 um2, 1.15%, 42 groups of 20 cells | the same; 4 used, 752 free |
| Every register within 20 um of a spare group (`make spare-report`) | farthest 17.7 um | the same |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, with [frozen] on the base: 0 cells added, removed, resized or moved, 18 nets rerouted |
| ECO netlist equal to the release RTL's synthesis (`make eco-equivalence`) | | proved |
| Paths through the ECO's gates (`make eco-paths`) | | setup +421.4 ps at SS, hold +99.5 ps at FF |
| Setup at SS at least +56 ps in the functional mode | +75.0 ps | +75.0 ps |
| Hold at FF at least +7 ps | +9.3 ps | +9.3 ps |
| Standard-cell leakage at SS at least 40% below run 10's 1.026 mW (`make power-report`) | 0.549 mW without spares (46.5% below), 0.0064 mW of spares | unchanged cells |
| At most 1,100 hold buffers (`make hold-report`, spares not counted) | 834 | unchanged cells |
| Cell area without spares at most 8,300 um2 | 8,293.0 um2, with 95.5 um2 of spares beside it (sign-off's cell_area_um2 8,388.6) | unchanged cells |
| Power at the workload no higher than run 10's 87.78 mW (sign-off's power_mw) | 87.40 mW | 87.40 mW |
| Every DRC window that the ECO's rerouted nets pass through checked | | 20 of 20, by the sign-off run's draw and seeds 1 to 4, all passed (runs/13-drc-windows.txt) |

SRAM-dependent figures (timing into and out of the macros, macro power, IR drop) rest on the fakeram abstract
models and are estimates. The testbench derives hit latency and throughput from the pipeline and the clock
as the specification does: a hit takes 8 of the 9 core cycles that the plan allows, and one hit leaves in
every core cycle, 64 bytes at 900 MHz.

## Status

Release 1.2 is signed off. In run 13 the base and the ECO each passed the whole sign-off run in the
functional and shift modes at the slow, typical and fast corners, and every project check passed on each:
four-state reset check, scan shift through every chain, core clock insertion and skew, SLVT share, input hold
with both drivers, the NoC reset run on both netlists in the four-state simulator, the simulator case, the
spare report and, on the base, the floorplan check. On the ECO the equivalence step and the ECO paths passed
as well. signoff/pending holds no row.

The change of release 1.2 is in the Coesite-GTR interface, section Configuration registers: ERROR_LOG keeps
the first error logged while STATUS bits 1 to 4 were clear, so that a later rejection no longer overwrites
the page of a corrected error. It was made as a metal-only ECO on the routed base. The RTL and test changes
are patches in eco/ that make applies to a copy of the sources, and the rtl/ and tb/ folders hold release
1.1's sources, which the base is built from. eco/error_log_first.eco describes the change as four spare gates
and three moved pins, and flow/eco.tcl makes it. The ECO's sign-off run compares its layout with the base's
under [frozen]: base layers, clock tree, ports, pins, pin order, outline and the M8, M9, V7 and V8 layers are
unchanged. Sign-off's frozen check holds the layers that it names, so the table names the supply layers above
the signal layers M1 to M7, which the ECO may change.

After routing, a stage moves every data cell to RVT and gives the paths that end under 65 ps at the slow
corner their faster cells back, and the drivers of nets longer than 60 um keep a faster flavor too; 69% of
the logic cells are RVT, and the clock tree stays on SLVT. Sign-off's RTL check proves every compare point on
the base and on the ECO.

The testbench's top drives the block's inputs from module-level processes, because sign-off's simulator
(Verilator 5.046) never re-evaluates a netlist gate whose inputs are all written from the bench's class
through its virtual interface. `make check-simulator-case` keeps that fault on record, and fails once the
simulator behaves otherwise.

Known weaknesses:

- A STATUS write reaches ERROR_LOG from the next cycle. An error in the cycle of the write is counted and sets
  its bit but is not logged if any of bits 1 to 4 was set before the write, and ERROR_LOG then keeps the error
  from before the write until the next clear. Reading the write in the same cycle missed setup by 229 ps in a
  trial of the ECO (run 12's record).
- The DRC deck runs on 63 of the die's 315 windows in each sign-off run, drawn by a seed, and the draws
  favour windows dense with cells. On release 1.1's layout 19 draws checked 240 of the 315 windows; the
  windows over the SRAM rows and along the west and east edges stayed unchecked (run 11's record). On
  release 1.2's ECO layout, the draws were chosen to check every window that the ECO's rerouted wires pass
  through (run 13's record), not the whole die.
- The RTL check's full proof of the SRAMs' check bit inputs depends on how the layout's repairs leave that
  logic: a trial of release 1.1's flow (run 11's record, trial k) left 4 of them to random cycles.
- Hold at FF is +9.3 ps, within 2.3 ps of the 7 ps that the chip's flat timing needs. The cell area without
  spares is 7 um2 under its 8,300 um2 target.
- The spare flops are all on core_clk: a change in the NoC domain has no spare flop.
- The testbench's ERROR_LOG model in the random runs stops judging after the first STATUS clear, and only the
  unit testbench checks the cycle in which a clear reaches the log.
- Timing through the SRAMs, their power and the IR drop rest on the fakeram abstract views, and are estimates.
- The tests have known gaps, listed in the Coesite-GTR design review, section Test gaps: six surviving
  mutants of two draws found equivalent by reading the RTL, the event merger's saturation branch, which no
  input reaches, a few faults found only by the drain limits, and the reset race of SR-6, which RTL
  simulation cannot show.

The RTL of the base is frozen at commit 37bf4d6, the last commit that changed rtl/. Release 1.2 changes the
RTL only through the patch in eco/. The Coesite-GTR release notes in doc/ give what each release holds and
how to rebuild it.

## Building and checking

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts under
`$FLOW_HOME` with its ASAP7 platform, Verilator, Python 3 and the team's synthesis, layout, simulation and
equivalence tools. The Tools page in tools/ lists them, their versions and the step each one runs.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: withdrawn-SRAM test, testbench with coverage and mutants and the unit testbenches on the base sources and on the ECO's patched ones, synthesis and layout through placement with the flow checks, equivalence of the placed netlist with the RTL, early sign-off, four-state reset check, scan shift, SLVT share, floorplan check and its fault cases (10 min 29 s on 8 threads for commit c4275aa) |
| `make place` | synthesis, floorplan, power grid, scan insertion and placement into build/flow |
| `make signoff` | release 1.2's layout from a clean checkout: the base flow to GDS and its whole sign-off run with the project's checks, then the ECO on that base, its whole sign-off run and the same checks on the ECO (`make eco-signoff`); `SIGNOFF_FLAGS=--record` renews runs/signoff.csv for both |
| `make eco` | the ECO alone on the routed base: the description in eco/ made with free spare cells, the touched nets routed again, and the report of spares used and nets rerouted in build/eco/ |
| `make eco-checks`, `make eco-paths` | the project's checks on the ECO's netlist and layout, its equivalence with the patched RTL's synthesis, and the worst paths through the ECO's gates |
| `make eco-bench`, `make eco-unit`, `make eco-cases` | the testbench with coverage and mutants and the unit testbenches on the patched sources, and the ECO stage's own failing cases |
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
| flow/ | flow settings and the floorplan, pin, power-grid, scan, spare cell, clock-tree, routing and ECO scripts |
| eco/ | the change that the ECO makes: its description as spare gates and moved pins, and the RTL and test patches |
| scripts/ | the project's own checks and reports, and the record of the DRC windows that sign-off's draws checked |
| signoff/ | sign-off configuration, the specification's limits and the open items (signoff/pending) |
| doc/ | specification, interface, integration notes and design review |
| runs/ | the table of runs, their records, sign-off report excerpts and the layout pictures |
| tools/ | everything specific to the team's tools |
