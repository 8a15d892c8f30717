# Coesite-GTR

Coesite-GTR is the interleaved granule table and tier remap block of a CXL memory-expansion controller. It takes
one 96-bit M2S request per core cycle, finds the HDM decoder whose window holds the host address, removes the
interleave (1 to 16 ways, 256 B to 16 KiB, with an exact divide by three), looks up the ownership descriptor of
the 2 MiB device page in a four-bank descriptor cache, and issues the request on the near (DDR5) or far tier
port. Misses and pages under migration wait in a parking buffer; descriptors are filled and written back over a
NoC port. The block is one flat level in ASAP7 with twelve SRAM macros (eight fakeram_256x64, four
fakeram7_256x34), closed at 1.0 GHz on core_clk and 800 MHz on noc_clk.

Main builds release 1.5, a functional revision of release 1.4 in the same two outlines:

- **tall** (the default, `OUTLINE=tall`): die 146.448 x 203.04 um, M2S on the west edge, the tier ports east,
  the NoC north, migration and test south. Its floorplan, pins and pin order are release 1.2's, so its
  abstract drops into release 1.2's place.
- **wide** (`OUTLINE=wide`): die 204.12 x 145.8 um for a slot 1.4 times as wide as it is tall, M2S and core_clk
  on the north edge, the tier ports south, the NoC and noc_clk west, migration and test east.

Release 1.5 changes what STATUS and ERROR_LOG show in the cycle of a STATUS clear (the Coesite-GTR release
notes, section What changed for software), puts spare flops on noc_clk beside the NoC registers, and adds
the testbench cases that sign-off's mutant check counts. Every make target takes `OUTLINE`, and each
outline's generated files lie in its own build tree, build/tall or build/wide. Both outlines are signed off
from main (run 23, from an empty build folder).

<img src="runs/layout.png" alt="Floorplan of the routed tall layout" width="300">

The picture shows the tall outline's routed layout of run 23 without its signal wires: the twelve SRAM macros
green, the standard cells grey, the bank channel between the two way macros of each bank violet, the VDD
straps on M8 (orange) and M9 (blue), and a yellow mark for each signal pin. runs/23-wide-layout.png shows the
wide outline the same way, and runs/layout-routed.png the tall layout with its signal routing.

## Targets and results

Release 1.5 is built by run 23: `make signoff OUTLINE=tall SIGNOFF_FLAGS=--record THREADS=8` and then the
same with `OUTLINE=wide`, from an empty build folder at commit e5ff015, which signed off both layouts whole
(SIGNOFF PASS for coesite_gtr and coesite_gtr_wide). Release 1.5 is commit 51d03d9, which differs from e5ff015
only in the rows of runs/signoff.csv that run 23 recorded. `signoff run signoff/coesite_gtr.toml --release`
and `signoff run signoff/coesite_gtr_wide.toml --release` on run 23's build at that commit gave SIGNOFF PASS
for both (29 checks passed each, the lock and record checks among them). The commits after it add records,
documents and pictures, and change no file that the layouts are built from. Slack is at the slow corner (SS,
0.63 V, 100 C) with 5% OCV unless a row names another corner. Every figure below is run 23's; run 22 built
the same layouts byte for byte (runs/22-functional-revision.rst).

| Target | Specification | Tall, run 23 | Wide, run 23 |
|---|---|---|---|
| Sign-off | SIGNOFF PASS of the whole run, func and shift, at SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS |
| Core clock, setup with 33 ps uncertainty | 1.0 GHz (1.000 ns) at SS | +65.8 ps (u_ingress.decode_offset[10] to u_ingress.req_error[0]); +157.3 ps at TT, +200.8 ps at FF | +61.7 ps (far_req_ready to u_far_port.count[1]); +147.5 ps at TT, +193.5 ps at FF |
| What limits setup | | the threshold swap after routing, which gives faster cells back only to paths under 59 ps | the same |
| NoC clock, asynchronous | 800 MHz (1.25 ns) at SS | +98.8 ps at the noc_clk endpoints; crossings +275.5 ps against their 1.000 ns bound (`make path-classes` on the routed layout, run 22) | +96.4 ps at the noc_clk endpoints; crossings +229.1 ps against their 1.000 ns bound (the same) |
| Scan shift | 100 MHz | +95.6 ps (core_rst_n in test mode) | +122.6 ps (core_rst_n in test mode) |
| Hold with 8 ps uncertainty | at SS and FF; at least +7 ps at FF | +28.3 ps at SS, +10.1 ps at FF | +29.2 ps at SS, +9.4 ps at FF |
| Input hold at FF, BUFx2 driver and ideal source | must pass with both | +18.3 ps and +10.6 ps | +17.9 ps and +17.6 ps |
| Port budgets from the mean clock arrival | M2S 450, tier 610, NoC 560, migration 500 ps | met; port register skew 12.1 ps | met; port register skew 11.1 ps |
| Core clock insertion delay | at most 350 ps at the latest sink | 228.1 ps latest, 182.2 ps earliest (own check, SRAM clock pins included) | 248.8 ps latest, 209.8 ps earliest, core_clk entering on the north edge |
| Core clock skew | at most 80 ps | 45.9 ps (own check); 23.6 ps (sign-off) | 39.0 ps (own check); 25.8 ps (sign-off) |
| Die and pins | tall: release 1.2's die and pins; wide: 203.5 to 204.7 by 145.5 to 146.1 um, at most 30,330 um2, pins to release 1.4's table | 146.448 x 203.04 um; SIZE and all 568 pins equal release 1.2's (`make views-pins`) | 204.12 x 145.8 um (29,761 um2); SIZE and every pin equal release 1.4's table tests/cases/pins/release_1_4_wide_pins.txt (`make views-pins OUTLINE=wide`) |
| Signal and power layers | signals M1 to M7, power on M8 and M9 | met | met |
| SLVT share of instances | at most 25% | 2.46% | 3.95% |
| Standard-cell leakage at SS | at most 1.026 mW, spares apart | 0.622 mW | 0.703 mW |
| Power at the workload, TT | at most 100.0 mW | 97.53 mW, 87.96 mW in the SRAMs (estimate) | 97.93 mW, 87.96 mW in the SRAMs (estimate) |
| Hold buffers | at most 1,100 | 833 | 952 |
| Static IR drop per rail, 4.5 mW per macro | at most 2.5% | 0.23% VSS, 0.21% VDD (estimate) | 0.23% VSS, 0.31% VDD (estimate) |
| Spare cells | about 1%, at most 2% of the cell area; every core_clk register within 20 um of a group with a core_clk flop, every noc_clk register of one with a noc_clk flop | 105.9 um2 in 44 groups, 16 with a noc_clk flop, 1.25%; 17.4 um (core_clk), 17.8 um (noc_clk) | 92.4 um2 in 40 groups, 4 with a noc_clk flop, 1.09%; 17.4 um (core_clk), 16.7 um (noc_clk) |
| Routing and DRC | no overflow, no router violation; DRC draws recorded by window | 0 router violations; 19 draws, sign-off's own and release 1.3's 18 seeds, all passed and checked 251 of 315 windows (runs/23-drc-windows-tall.txt) | 0 router violations; the same 19 draws, the six seeds planned at release 1.4 among them, all passed and checked 229 of 315 windows (runs/23-drc-windows-wide.txt) |
| Hit latency, throughput | at most 9 cycles; at least 64.0 GB/s | 8 cycles, 64.000 GB/s | the same testbench and RTL |
| Coverage, mutants | 90% lines and branches; 85% of all mutants, 70% of control | 99.83%, 99.81%; 96.7% (29 of 30), 95% (19 of 20) | the same |
| Equivalence | rtl proves every compare point; equiv passes | every point proved (262 outputs, 11,038 registers, 780 macro inputs); equiv passes | the same |
| Scan chains | 16 chains, those of one clock within one flop | 14 x 702 or 703 (core_clk), 2 x 576 (noc_clk); scan shift passes | the same; scan shift passes |
| Size | about 50,000 instances, 12 SRAMs | 47,953 cells after synthesis, 55,145 placed logic cells | 47,953 cells after synthesis, 54,901 placed logic cells |

SRAM-dependent figures (timing into and out of the macros, macro power, IR drop) rest on the fakeram abstract
models and are estimates. The testbench derives hit latency and throughput from the pipeline and the clock
as the specification does: a hit takes 8 of the 9 core cycles that the plan allows, and one hit leaves in
every core cycle, 64 bytes at 1.0 GHz.

### Earlier releases

Release 1.4 (both outlines, the function of release 1.3) is commit 20b2b19, release 1.3 (1.0 GHz, tall) is
commit 4b31aed, release 1.2 (900 MHz) is commit cb3bba3, release 1.1 is commit 5cfea88 and release 1.0 is
commit c63fc45. `make signoff` on a clean checkout of one of them rebuilds that release into build/ (for 1.2,
the base and the ECO on it; for 1.4, with `OUTLINE=tall` or `OUTLINE=wide`), and the Coesite-GTR release notes
give what each holds.

## Status

Release 1.5 is signed off in both outlines. In run 23 both layouts passed the whole sign-off run in the
functional and shift modes at the slow, typical and fast corners, and every project check passed on each:
four-state reset check, scan shift through every chain, core clock insertion and skew, SLVT share, input hold
with both drivers, the NoC reset run on both netlists in the four-state simulator, the simulator case, the
spare report and the floorplan check. The hand-off views of both outlines passed `make views-check`, the tall
abstract equals release 1.2's pin table and the wide abstract release 1.4's, and `make liberty-ports` gives
their port timing beside release 1.4's (the integration notes, section Replacing release 1.4). `make
eco-cases` passed on both layouts, the noc_clk case ECO among them. signoff/pending holds no row.

The revision needed no fix to the flow. Its tests came first and failed on release 1.4's RTL (random runs,
error_log and the configuration registers' unit test; reset_core with the NoC port's head-ready mutant). The
RTL then changed in the configuration registers and the core's event outputs only, and rtl/ is frozen again at
release 1.5. Run 22 took both outlines through routing with no failing path class and every target met, and
run 23 rebuilt the same layouts from an empty build folder.

Known weaknesses:

- The DRC deck runs on 63 windows of a die in each sign-off run, drawn by a seed, and the draws favour
  windows dense with cells. On each layout of run 23, sign-off's own draw and release 1.3's 18 seeds (8, 12, 19, 4, 7, 57, 62, 54,
  37, 1, 27, 71, 23, 35, 36, 49, 66 and 9) checked 251 (tall) and 229 (wide) of the 315 windows. Every draw passed. The windows never checked lie mostly over the SRAM
  rows and along the die's edges, and runs/23-drc-windows-tall.txt and runs/23-drc-windows-wide.txt list
  them.
- Hold at FF is +10.1 ps (tall) and +9.4 ps (wide), 3.1 and 2.4 ps over the 7 ps that the chip's flat timing
  needs.
- The FR-1 case of the testbench places its events in exact core cycles only at the 1.0 ns to 1.25 ns clock
  ratio; its check that both outcomes occur would not notice a sweep that misses the one cycle in which the
  decision's and a START read's errors meet. The unit testbench judges that cycle directly.
- The random runs make no START read errors, and arm ECC_INJECT only with the block drained, so the decision's
  priority over a START read's error in ERROR_LOG is judged by the directed runs alone.
- The ECO stage's noc_clk case ECO is a flop that drives no load, so its output has no wire, and the
  equivalence check and the ECO checks were not run on it. The refusal of a flop when no free spare flop of
  the clock is left has no case, the spare report's failure on a spare flop of the wrong clock was never seen, and the ECO's clock check
  sees only registers wired directly to the flop, not one reached through other spare gates.
- The RTL check's full proof of the SRAMs' check bit inputs depends on how the layout's repairs leave that
  logic: a trial of release 1.1's flow (run 11's record, trial k) left 4 of them to random cycles.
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
| `make ci` | the landing checks: withdrawn-SRAM test, testbench with coverage and mutants, the unit testbenches, synthesis and layout through placement with the flow checks, equivalence of the placed netlist with the RTL, early sign-off, four-state reset check, scan shift, SLVT share, floorplan check and its fault cases; placement, equivalence, early sign-off, scan shift, SLVT share and the floorplan check with its cases again for the wide outline (11 min 36 s on 8 threads for commit 684f6e2, by .ci/run on a clean clone with an empty HOME) |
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
