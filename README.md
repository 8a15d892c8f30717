# Coesite-GTR

Coesite-GTR is the interleaved granule table and tier remap block of a CXL memory-expansion controller. It takes
one 96-bit M2S request per core cycle, finds the HDM decoder whose window holds the host address, removes the
interleave (1 to 16 ways, 256 B to 16 KiB, with an exact divide by three), looks up the ownership descriptor of
the 2 MiB device page in a four-bank descriptor cache, and issues the request on the near (DDR5) or far tier
port. Misses and pages under migration wait in a parking buffer; descriptors are filled and written back over a
NoC port. The block is one flat level in ASAP7 with twelve SRAM macros (eight fakeram_256x64, four
fakeram7_256x34), closed at 1.0 GHz on core_clk and 800 MHz on noc_clk.

Main builds release 1.4, which gives the same design in two outlines:

- **tall** (the default, `OUTLINE=tall`): die 146.448 x 203.04 um, M2S on the west edge, the tier ports east,
  the NoC north, migration and test south. This is release 1.3's layout, rebuilt unchanged, whose abstract
  drops into release 1.2's place.
- **wide** (`OUTLINE=wide`): die 204.12 x 145.8 um for a slot 1.4 times as wide as it is tall, M2S and core_clk
  on the north edge, the tier ports south, the NoC and noc_clk west, migration and test east.

Every make target takes `OUTLINE`, and each outline's generated files lie in its own build tree, build/tall or
build/wide. Both outlines are signed off from main (run 21, from an empty build folder).

<img src="runs/layout.png" alt="Floorplan of the routed tall layout" width="300">

The picture shows the tall outline's routed layout without its signal wires: the twelve SRAM macros green,
the standard cells grey, the bank channel between the two way macros of each bank violet, the VDD straps on M8
(orange) and M9 (blue), and a yellow mark for each signal pin. runs/20-wide-layout.png shows the wide
outline the same way, and runs/layout-routed.png the tall layout with its signal routing.

## Targets and results

Release 1.4 is built by run 21: `make signoff OUTLINE=tall SIGNOFF_FLAGS=--record THREADS=8` and then the
same with `OUTLINE=wide`, from an empty build folder at commit de456b6, which signed off both layouts whole
(SIGNOFF PASS for coesite_gtr and coesite_gtr_wide). Release 1.4 is commit 20b2b19, which differs from de456b6 in the wide rows of
runs/signoff.csv that run 21 recorded and in the Tools page. `signoff run signoff/coesite_gtr.toml --release`
and `signoff run signoff/coesite_gtr_wide.toml --release` on run 21's build at that commit gave SIGNOFF PASS
for both (29 checks passed each, the lock and record checks among them). The commits after it add the wide
outline's pin table and its case, records, documents and pictures, and change no file that the layouts are
built from. Slack is at the slow corner (SS, 0.63 V,
100 C) with 5% OCV unless a row names another corner. The tall figures are those of release 1.3's layout,
measured in run 17 and unchanged in run 21; the wide figures are run 21's, and equal run 20's (runs/19-wide-closing.rst).

| Target | Specification | Tall, run 17 and run 21 | Wide, run 21 |
|---|---|---|---|
| Sign-off | SIGNOFF PASS of the whole run, func and shift, at SS, TT and FF | SIGNOFF PASS (29 checks) | SIGNOFF PASS (29 checks) |
| Core clock, setup with 33 ps uncertainty | 1.0 GHz (1.000 ns) at SS | +65.0 ps (near_req_ready to the near port's almost-full flag); +149.5 ps at TT, +194.6 ps at FF | +64.8 ps (far_req_ready to the far port's almost-full flag); +151.7 ps at TT, +196.7 ps at FF |
| What limits setup | | the threshold swap after routing, which gives faster cells back only to paths under 59 ps | the same |
| NoC clock, asynchronous | 800 MHz (1.25 ns) at SS | +75.2 ps; crossings +286.0 ps against their 1.000 ns bound | +161.1 ps at the noc_clk endpoints; crossings +278.4 ps against their 1.000 ns bound (`make path-classes` on the routed layout, run 20) |
| Scan shift | 100 MHz | +109.2 ps | +65.1 ps (core_rst_n in test mode) |
| Hold with 8 ps uncertainty | at SS and FF; at least +7 ps at FF | +27.5 ps at SS, +10.6 ps at FF | +28.2 ps at SS, +9.8 ps at FF |
| Input hold at FF, BUFx2 driver and ideal source | must pass with both | +18.3 ps and +9.1 ps | +16.2 ps and +15.5 ps |
| Port budgets from the mean clock arrival | M2S 450, tier 610, NoC 560, migration 500 ps | met; port register skew 13.5 ps | met; port register skew 12.2 ps |
| Core clock insertion delay | at most 350 ps at the latest sink | 229.8 ps latest, 193.1 ps earliest (own check, SRAM clock pins included) | 260.5 ps latest, 220.4 ps earliest, core_clk entering on the north edge |
| Core clock skew | at most 80 ps | 36.7 ps (own check); 25.0 ps (sign-off) | 40.1 ps (own check); 24.1 ps (sign-off) |
| Die and pins | tall: release 1.2's die and pins; wide: 203.5 to 204.7 by 145.5 to 146.1 um, at most 30,330 um2, pins to the wide plan | 146.448 x 203.04 um; SIZE and all 568 pins equal release 1.2's (`make views-pins`) | 204.12 x 145.8 um (29,761 um2); every port on its planned edge and layer in pin order, SIZE equal to the die (`make views-pins OUTLINE=wide`, which fails on a pin on the wrong edge); pin table tests/cases/pins/release_1_4_wide_pins.txt |
| Signal and power layers | signals M1 to M7, power on M8 and M9 | met | met |
| SLVT share of instances | at most 25% | 3.33% | 2.49% |
| Standard-cell leakage at SS | at most 1.026 mW, spares apart | 0.638 mW | 0.643 mW |
| Power at the workload, TT | at most 100.0 mW | 97.53 mW, 87.97 mW in the SRAMs (estimate) | 97.61 mW, 87.96 mW in the SRAMs (estimate) |
| Hold buffers | at most 1,100 | 781 | 793 |
| Static IR drop per rail, 4.5 mW per macro | at most 2.5% | 0.28% VSS, 0.21% VDD (estimate) | 0.23% VSS, 0.34% VDD (estimate) |
| Spare cells | about 1%, at most 2% of the cell area; every register within 20 um of a group | 95.5 um2 in 42 groups, 1.13%; 18.0 um | 91.0 um2 in 40 groups, 1.08%; 17.4 um |
| Routing and DRC | no overflow, no router violation; DRC draws recorded by window | 0 router violations; 19 draws checked 237 of 315 windows (runs/17-drc-windows.txt) | 0 router violations; 13 draws checked 212 of 315 windows (runs/20-drc-windows.txt) |
| Hit latency, throughput | at most 9 cycles; at least 64.0 GB/s | 8 cycles, 64.000 GB/s (locked testbench) | the same testbench and RTL |
| Coverage, mutants | 90% lines and branches; 85% of all mutants, 70% of control | 99.83%, 99.81%; 93.3%, 95% | 99.83%, 99.81%; 93.3%, 95% |
| Equivalence | rtl proves every compare point; equiv passes | every point proved (262 outputs, 11,031 registers, 780 macro inputs); equiv passes | every point proved (262, 11,031, 780); equiv passes |
| Scan chains | 16 chains, those of one clock within one flop | 14 x 702 or 703 (core_clk), 2 x 576 (noc_clk); scan shift passes | the same; scan shift passes |
| Size | about 50,000 instances, 12 SRAMs | 46,998 cells after synthesis, 54,367 placed logic cells | 46,998 cells after synthesis, 54,210 placed logic cells |

SRAM-dependent figures (timing into and out of the macros, macro power, IR drop) rest on the fakeram abstract
models and are estimates. The testbench derives hit latency and throughput from the pipeline and the clock
as the specification does: a hit takes 8 of the 9 core cycles that the plan allows, and one hit leaves in
every core cycle, 64 bytes at 1.0 GHz.

### Earlier releases

Release 1.3 (1.0 GHz, tall) is commit 4b31aed, release 1.2 (900 MHz) is commit cb3bba3, release 1.1 is commit
5cfea88 and release 1.0 is commit c63fc45. `make signoff` on a clean checkout of one of them rebuilds that
release into build/ (for 1.2, the base and the ECO on it), and the Coesite-GTR release notes give what each
holds. Main's `make signoff` (tall) gives release 1.3's layout: its DEF, netlist and parasitics equal those of
a build of commit 4b31aed byte for byte (run 19).

## Status

Release 1.4 is signed off in both outlines. In run 21 both layouts passed the whole sign-off run in the functional and shift modes
at the slow, typical and fast corners, and every project check passed on each: four-state reset check, scan
shift through every chain, core clock insertion and skew, SLVT share, input hold with both drivers, the NoC
reset run on both netlists in the four-state simulator, the simulator case, the spare report and the
floorplan check. The hand-off views of both outlines passed `make views-check`, the wide abstract follows
its pin plan, and its pin table is the reference for later wide releases.

The wide outline needed one fix and no RTL change. Its first trial (run 18) placed and globally routed with
every path class above +86 ps. Its first closing run (run 19) passed every sign-off check but had 1,183 hold
buffers, over the 1,100 allowed: its clock tree had stopped at 35.6 ps of skew under the builder's 40 ps
bound, and short register-to-register paths saw their capture clock a median 6.8 ps late. The wide outline
now gives the builder a 20 ps bound (flow/outlines.txt), which brought the hold buffers to 793 for about
30 ps more insertion delay; the tall outline keeps 40 ps and its layout. The flow, constraints and RTL are
otherwise release 1.3's; rtl/ has not changed since commit 721c25a. signoff/pending holds no row.

Known weaknesses:

- Sign-off's mutant check leaves one more survivor at 1.0 GHz than at 900 MHz: with the configuration
  queue's ready held, a dropped configuration request or a flit of another kind at the NoC port's head must
  not wait, and the locked testbench no longer fills that queue at the new clock ratio. The NoC port's unit
  testbench (`make unit`) holds that queue full and fails on the mutant. Sign-off runs only the top-level
  testbench, so it still counts the mutant as a survivor (28 of 30 caught).
- The DRC deck runs on 63 windows of a die in each sign-off run, drawn by a seed, and the draws favour
  windows dense with cells. On the tall layout 19 draws checked 237 of the 315 windows; on the wide layout 13 draws checked 212 of its 315
  windows, and the 6 further seeds planned were not run for lack of time. Every draw passed. The
  windows never checked lie mostly over the SRAM rows and along the die's edges, and runs/17-drc-windows.txt
  and runs/20-drc-windows.txt list them.
- Hold at FF is +10.6 ps (tall) and +9.8 ps (wide), 3.6 and 2.8 ps over the 7 ps that the chip's flat timing
  needs.
- The wide outline's tighter tree costs its reset pins in test mode: shift-mode setup is +65.1 ps against the
  tall outline's +109.2 ps.
- A STATUS write reaches ERROR_LOG from the next cycle. An error in the cycle of the write is counted and sets
  its bit but is not logged if any of bits 1 to 4 was set before the write.
- The RTL check's full proof of the SRAMs' check bit inputs depends on how the layout's repairs leave that
  logic: a trial of release 1.1's flow (run 11's record, trial k) left 4 of them to random cycles.
- Release 1.4's spare flops are all on core_clk, so a change in the NoC domain has no spare flop. From
  release 1.5 the groups nearest the noc_clk registers each hold a noc_clk spare flop, and the layouts with
  them are not yet signed off.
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
| `make ci` | the landing checks: withdrawn-SRAM test, testbench with coverage and mutants, the unit testbenches, synthesis and layout through placement with the flow checks, equivalence of the placed netlist with the RTL, early sign-off, four-state reset check, scan shift, SLVT share, floorplan check and its fault cases; placement, equivalence, early sign-off, scan shift, SLVT share and the floorplan check with its cases again for the wide outline (9 min 7 s on 8 threads for commit 258197f, by .ci/run on a clean clone with an empty HOME) |
| `make place` | synthesis, floorplan, power grid, scan insertion and placement into build/OUTLINE/flow |
| `make global-route`, `make path-classes` | the flow through the clock tree and global routing, and the setup paths at the slow corner by class (ports by interface, tier ready into the almost-full flags, set index and bank check to decision by bank, SRAM read, bank check, page match, migration match, clock gating, crossings, scan and reset pins in test mode) on that global route, or on a routed layout with `PATHS_DB` and `PATHS_SPEF`; each of these classes is given with its worst slack even when none of its endpoints is under `PATHS_SLACK_MAX` |
| `make signoff` | the layout from a clean checkout: the flow to GDS, its whole sign-off run and the project's checks; with an ECO named (`ECO_NAME`), the ECO on that layout with its own sign-off run and checks as well; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make eco ECO_NAME=NAME ECO_BASE_COMMIT=COMMIT` | a metal-only ECO on the routed layout: the change described in eco/NAME.eco made with free spare cells, the touched nets routed again, and the report of spares used and nets rerouted; it stops unless the layout's files are those of the named commit (the integration notes, section Making an ECO on release 1.4) |
| `make eco-checks`, `make eco-paths` | the project's checks on the ECO's netlist and layout, its equivalence with the patched RTL's synthesis, and the worst paths through the ECO's gates |
| `make eco-bench`, `make eco-unit`, `make eco-cases` | the testbench with coverage and mutants and the unit testbenches on an ECO's patched sources, and the ECO stage's own cases: a case ECO of two spare inverters and one on a noc_clk spare flop, which must pass, and the failing cases, among them a flop asked for on the wrong clock |
| `make model` | the Murphi models of the parking, fill and migration protocol (needs rumur; outside CI) |
| `make bench`, `make unit` | the testbench runs and the unit testbenches alone |
| `make views` | the hand-off views from the routed block (GDS, LEF, Liberty and SPEF per corner, each corner in a session of its own, netlist, SDC per mode, pin order, scan DEF), checked in the static timer, against the netlist, and against the outline's pin plan and its reference pin table, release 1.2's for the tall outline and release 1.4's for the wide (`make views-pins`; `make views-pin-table` writes a release's table once); `make views-cases` fails each check on a broken view; `make liberty-ports LIBERTY_AGAINST=DIR` gives the port timing of the models beside an earlier release's |
| `make checks` | the project's own checks (four-state reset, scan shift, clock insertion and skew, SLVT share, the NoC reset run on both netlists, input hold with both drivers, the simulator case, the spare report); `make check-cases` shows each failing on its bad input |
| `make hold-report` | the routed layout's hold buffers by mode and path class, with the length and clock leaves of each buffered scan hop |
| `make spare-report` | the spare cell groups of the routed layout: cells by kind and clock, spare area against the other standard cells (at most 2%), the core_clk and the noc_clk register farthest from its nearest group with a spare flop on the same clock (at most 20 um), and the spares still free; `make spare-report-cases` fails it on layouts with spare groups or noc_clk flops taken out |
| `make power-report` | power at TT and SS by group (spare cells among them) and threshold voltage, from the routed layout, sign-off's parasitics and its workload activity |
| `make picture` | the pictures of the routed layout, with and without its signal routing, in build/OUTLINE/picture |

Every target takes `OUTLINE=tall` (the default) or `OUTLINE=wide`, which selects the floorplan, pin plan and
sign-off configuration (signoff/coesite_gtr.toml or signoff/coesite_gtr_wide.toml) from flow/outlines.txt.
Synthesis and the testbench runs serve both outlines and stay in build/syn and build/signoff_bench.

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
