# Coesite-GTR

Coesite-GTR is the interleaved granule table and tier remap block of a CXL memory-expansion controller. It takes
one 96-bit M2S request per core cycle, finds the HDM decoder whose window holds the host address, removes the
interleave (1 to 16 ways, 256 B to 16 KiB, with an exact divide by three), looks up the ownership descriptor of
the 2 MiB device page in a four-bank descriptor cache, and issues the request on the near (DDR5) or far tier
port. Misses and pages under migration wait in a parking buffer; descriptors are filled and written back over a
NoC port. The block is one flat level in ASAP7 with twelve SRAM macros (eight fakeram_256x64, four
fakeram7_256x34), closed at 1.0 GHz on core_clk and 800 MHz on noc_clk.

Main builds release 1.6: the 256-set block in two outlines, and the 512-set derivative.

- **tall** (the default, `OUTLINE=tall`): die 146.448 x 203.04 um, M2S on the west edge, the tier ports east,
  the NoC north, migration and test south. Its floorplan, pins and pin order are release 1.2's, so its
  abstract drops into release 1.2's place.
- **wide** (`OUTLINE=wide`): die 204.12 x 145.8 um for a slot 1.4 times as wide as it is tall, M2S and core_clk
  on the north edge, the tier ports south, the NoC and noc_clk west, migration and test east.
- **512-set derivative** (`OUTLINE=sets512`, level and top module coesite_gtr_512): twice the descriptor
  cache, 512 sets and two ways in each of the four banks, in 24 SRAMs (16 fakeram_256x64, 8 fakeram7_256x32).
  Its die is 181.008 x 252.72 um, with the tall outline's aspect, pin edges, layers and order, and the
  clocks, modes, constraints, port budgets, pipeline, latency and throughput of the other two.

One RTL serves both set counts through the parameter SETS. The derivative sets it to 512 and splits the page
into set index page[8:0] and tag page[22:9], where the 256-set block uses page[7:0] and page[22:8]; software
sees no other difference (the Coesite-GTR interface, section 512 sets). Every make target takes `OUTLINE`,
and each outline's generated files lie in its own build tree. All three levels are built and signed off from
main (run 25, from an empty build folder). The tall and wide layouts are new in release 1.6, with release
1.5's floorplans, pins and settings: the tag macros' new instance names moved them in the layout database's
order, and the placer gave other layouts.

<img src="runs/layout.png" alt="Floorplan of the routed tall layout" width="300">

The picture shows the tall outline's routed layout of run 25 without its signal wires: the twelve SRAM macros
green, the standard cells grey, the bank channel between the two way macros of each bank violet, the VDD
straps on M8 (orange) and M9 (blue), and a yellow mark for each signal pin. runs/25-sets512-layout.png shows
the derivative the same way, with each bank's low and high halves stacked in its corner, runs/25-wide-layout.png
the wide outline, and runs/layout-routed.png the tall layout with its signal routing.

## Targets and results

Release 1.6 is built by run 25: commit a6d3fba cloned into an empty build folder, the three layouts made side
by side, and `signoff run signoff/NAME.toml --record` run on each, one at a time, with the project's checks
of each level beside the next sign-off (runs/24-512-set-derivative.rst). It gave SIGNOFF PASS for
coesite_gtr_512, coesite_gtr and coesite_gtr_wide. Release 1.6 is commit 86fbf8a, which differs from a6d3fba
in the rows of runs/signoff.csv that run 25 recorded, the view checks' cases and the Tools page, none of which
a layout is built from. `signoff run --release` on run 25's build at that commit gave SIGNOFF PASS for all three (29 checks passed each, the lock and record checks among them). The
commits after it add records, documents and pictures. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5%
OCV unless a row names another corner. Every figure below is run 25's.

| Target | Specification | Tall, run 25 | Wide, run 25 | 512-set derivative, run 25 |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS of the whole run, func and shift, at SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Core clock, setup with 33 ps uncertainty | 1.0 GHz (1.000 ns) at SS | +66.5 ps (u_ingress.decode_offset[8] to u_ingress.req_error[0]); +164.0 ps at TT, +203.5 ps at FF | +66.3 ps (m2s_req_valid to u_ingress.u_m2s_skid.entry[1][49]); +166.3 ps at TT, +208.9 ps at FF | +62.8 ps (near_req_ready to u_near_port.count[2]); +148.6 ps at TT, +194.4 ps at FF |
| What limits setup | | the threshold swap after routing, which gives faster cells back only to paths under 59 ps | the same | the same |
| Scan shift | 100 MHz | +122.2 ps | +96.8 ps | +68.1 ps |
| Hold with 8 ps uncertainty | at SS and FF; at least +7 ps at FF | +27.3 ps at SS, +8.5 ps at FF | +32.0 ps at SS, +10.1 ps at FF | +29.0 ps at SS, +10.0 ps at FF |
| Input hold at FF, BUFx2 driver and ideal source | must pass with both | +20.5 ps and +14.5 ps | +17.9 ps and +17.2 ps | +19.7 ps and +14.6 ps |
| Port budgets from the mean clock arrival | M2S 450, tier 610, NoC 560, migration 500 ps | met; port register skew 12.4 ps | met; port register skew 13.3 ps | met; port register skew 13.0 ps |
| Core clock insertion delay | at most 350 ps at the latest sink | 226.5 ps latest, 178.3 ps earliest (own check, SRAM clock pins included) | 245.5 ps latest, 191.8 ps earliest | 282.9 ps latest, 222.3 ps earliest, 24 SRAM clock pins included |
| Core clock skew | at most 80 ps | 48.2 ps (own check); 29.7 ps (sign-off) | 53.8 ps (own check); 37.5 ps (sign-off) | 60.6 ps (own check); 51.6 ps (sign-off) |
| Die and pins | tall: release 1.2's die and pins; wide: 203.5 to 204.7 by 145.5 to 146.1 um, at most 30,330 um2, pins to release 1.4's table; derivative: the 53% rule, at most 46,200 um2, the tall pin plan | 146.448 x 203.04 um; SIZE and all 568 pins equal release 1.2's (`make views-pins`) | 204.12 x 145.8 um (29,761 um2); SIZE and every pin equal release 1.4's table (`make views-pins OUTLINE=wide`) | 181.008 x 252.72 um (45,744 um2); all 566 signal pins on the tall plan's edges, layers and order; SIZE and all 568 pins equal the table written at release 1.6, tests/cases/pins/release_1_6_sets512_pins.txt (`make views-pins OUTLINE=sets512`) |
| Signal and power layers | signals M1 to M7, power on M8 and M9 | met | met | met |
| SLVT share of instances | at most 25% | 2.62% | 2.49% | 7.30% |
| Standard-cell leakage at SS | at most 1.026 mW, spares apart | 0.599 mW | 0.626 mW | **1.143 mW, missed** (signoff/pending) |
| Power at the workload, TT | tall and wide at most 100.0 mW; derivative at most 190.0 mW, standard cells at most 12.2 mW | 97.48 mW, 87.95 mW in the SRAMs (estimate) | 97.56 mW, 87.95 mW in the SRAMs (estimate) | 187.19 mW, 175.86 mW in the SRAMs (estimate), 11.33 mW in the standard cells |
| Hold buffers | at most 1,100 | 925 | 865 | 785 |
| Static IR drop per rail, 4.5 mW per macro | at most 2.5% | 0.25% VSS, 0.21% VDD (estimate) | 0.24% VSS, 0.31% VDD (estimate) | 0.43% VSS, 0.24% VDD (estimate) |
| Spare cells | about 1%, at most 2% of the cell area; every core_clk and noc_clk register within 20 um of a group with a flop on its clock | 103.6 um2 in 43 groups, 16 with a noc_clk flop, 1.23%; 17.7 um (core_clk), 16.2 um (noc_clk) | 92.8 um2 in 40 groups, 5 with a noc_clk flop, 1.10%; 17.7 um, 17.0 um | 130.3 um2 in 56 groups, 8 with a noc_clk flop, 1.30%; 17.7 um, 17.4 um; `make eco-cases` passes |
| Routing and DRC | no overflow, no router violation; DRC draws recorded by window | 0 router violations; sign-off's own draw passed, 63 of 315 windows | 0 router violations; sign-off's own draw passed, 63 of 315 windows | 0 router violations; 19 draws, sign-off's own and release 1.3's 18 seeds, all passed and checked 326 of 494 windows (runs/25-drc-windows-sets512.txt) |
| Hit latency, throughput | at most 9 cycles; at least 64.0 GB/s | 8 cycles, 64.000 GB/s | the same testbench and RTL | 8 cycles, 64.000 GB/s |
| Coverage, mutants | 90% lines and branches; 85% of all mutants, 70% of control | 99.83%, 99.81%; 96.7% (29 of 30), 95% (19 of 20) | the same | 99.83%, 99.81%; 96.7% (29 of 30), 100% (20 of 20) |
| Equivalence | rtl proves every compare point, or the README lists those left to random runs; equiv passes | 34,154 of 34,156 points proved; wd_in[60] of both way macros of bank 3 rest on 64 random runs of 20,000 cycles; equiv passes | every point proved; equiv passes | every point proved (12,052 registers, 1,544 macro inputs); equiv passes |
| Scan chains | 16 chains, 14 on core_clk and 2 on noc_clk, those of one clock within one flop | 14 x 702 or 703 (core_clk), 2 x 576 (noc_clk); scan shift passes | the same; scan shift passes | 14 x 775 (core_clk), 2 x 576 (noc_clk); scan shift passes |
| Size | about 50,000 instances, 12 SRAMs; derivative about 51,000, 24 SRAMs | 47,953 cells after synthesis, 54,790 placed logic cells | 47,953 cells after synthesis, 54,968 placed logic cells | 57,472 cells after synthesis, 68,212 placed logic cells |

SRAM-dependent figures (timing into and out of the macros, macro power, IR drop) rest on the fakeram abstract
models and are estimates. The testbench derives hit latency and throughput from the pipeline and the clock
as the specification does: a hit takes 8 of the 9 core cycles that the plan allows, and one hit leaves in
every core cycle, 64 bytes at 1.0 GHz.

### Earlier releases

Release 1.5 (both outlines, the functional revision) is commit 51d03d9, release 1.4 (both outlines, the
function of release 1.3) is commit 20b2b19, release 1.3 (1.0 GHz, tall) is commit 4b31aed, release 1.2
(900 MHz) is commit cb3bba3, release 1.1 is commit 5cfea88 and release 1.0 is commit c63fc45. `make signoff`
on a clean checkout of one of them rebuilds that release into build/ (for 1.2, the base and the ECO on it; for
1.4 and 1.5, with `OUTLINE=tall` or `OUTLINE=wide`), and the Coesite-GTR release notes give what each holds.

## Status

Release 1.6 is signed off at every level but for one target of the derivative. In run 25 the three layouts
passed the whole sign-off run in the functional and shift modes at the slow, typical and fast corners, and
every project check passed on each: four-state reset check, scan shift through every chain, core clock
insertion and skew with the SRAM clock pins, SLVT share, input hold with both drivers, the NoC reset run on
both netlists in the four-state simulator, the simulator case, the spare report and the floorplan check.
The hand-off views of the three levels passed `make views-check`: the tall abstract equals release 1.2's pin
table, the wide abstract release 1.4's, and the derivative's abstract the table that `make views-pin-table`
wrote at this release. `make liberty-ports` gives the tall and wide port timing beside release 1.5's views,
and the derivative's beside the tall outline's (the integration notes, sections Replacing release 1.5 and
The 512-set derivative). `make eco-cases` and `make views-cases` passed on the derivative's layout.

The derivative's standard-cell leakage at SS, 1.143 mW against the specification's 1.026 mW, is the one
target missed. SLVT cells leak two thirds of it: 3,713 data cells that the threshold swap gives back to the
long fill data and set index wires to the 24 macros, and the clock tree's 1,130 buffers. A lower swap
target, LVT before SLVT in the swap, and an LVT clock tree were each tried on the routed layout and missed
(runs/24-512-set-derivative.rst, section Leakage), so the item stands in signoff/pending with its figure,
and the derivative is not signed off on that target. Every other target of the derivative is met.

The derivative's RTL is release 1.5's with the parameter SETS, the second half of each bank and the 512-set
LRU. At 256 sets its synthesis equals release 1.5's netlist but for four instance names, and
`make equivalence-netlist` proves the two equal. The testbench and its reference model take the set count
from one parameter, and the derivative's testbench fails with the read capture tied to the low half
(`make check-half-select`). The floorplan needed four fixes at placement and global route and a gap of
2.16 um between the halves of each bank for routing; no path class needed a fix, and the ninth cycle that
the latency allows was not used.

Known weaknesses:

- The DRC deck runs on a fifth of a die's windows in each sign-off run, drawn by a seed, and the draws favour
  windows dense with cells. On the derivative's layout of run 25, sign-off's own draw and release 1.3's 18
  seeds (8, 12, 19, 4, 7, 57, 62, 54, 37, 1, 27, 71, 23, 35, 36, 49, 66 and 9) checked 326 of the 494 windows, and every draw passed. The 168
  windows never checked lie mostly over the SRAM stacks and along the die's edges, and
  runs/25-drc-windows-sets512.txt lists them. The tall and wide layouts are new in this release, and only
  sign-off's own draw ran on them (63 of 315 windows each); the 18 seeds ran on release 1.5's layouts.
- Hold at FF is +8.5 ps (tall), +10.1 ps (wide) and +10.0 ps (derivative), 1.5, 3.1 and 3.0 ps over the 7 ps
  that the chip's flat timing needs.
- The derivative's leakage target is missed (above). Its 20 ps skew bound and the far-sink move in the bank
  channels were set from its own check's readings, and its latest core_clk sink, 282.9 ps, leaves 67 ps to
  the 350 ps cap.
- One mutant of the derivative's bench survives, the stage-3 override's fill match, which is taken as
  equivalent by reasoning on the bank's one port, not by proof.
- The FR-1 case of the testbench places its events in exact core cycles only at the 1.0 ns to 1.25 ns clock
  ratio; its check that both outcomes occur would not notice a sweep that misses the one cycle in which the
  decision's and a START read's errors meet. The unit testbench judges that cycle directly.
- The random runs make no START read errors, and arm ECC_INJECT only with the block drained, so the decision's
  priority over a START read's error in ERROR_LOG is judged by the directed runs alone.
- The ECO stage's noc_clk case ECO is a flop that drives no load, so its output has no wire, and the
  equivalence check and the ECO checks were not run on it. The refusal of a flop when no free spare flop of
  the clock is left has no case, the spare report's failure on a spare flop of the wrong clock was never
  seen, and the ECO's clock check sees only registers wired directly to the flop, not one reached through
  other spare gates.
- The RTL check's full proof of the SRAMs' check bit inputs depends on how the layout's repairs leave that
  logic. On the tall layout of run 25 it left 2 of them, wd_in[60] of both way macros of bank 3, to 64 random
  runs of 20,000 cycles, which found no difference; a trial of release 1.1's flow (run 11's record, trial k)
  left 4.
- The protocol models were not run again for the derivative, and do not model the two halves of a bank.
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
| `make ci` | the landing checks: withdrawn-SRAM test, testbench with coverage and mutants, the unit testbenches, synthesis and layout through placement with the flow checks, equivalence of the placed netlist with the RTL, early sign-off, four-state reset check, scan shift, SLVT share, floorplan check and its fault cases; placement, equivalence, early sign-off, scan shift, SLVT share and the floorplan check with its cases again for the wide outline; and for the 512-set derivative its testbench with coverage and mutants, the half-select case, the four-state reset check and the same layout checks (16 min 20 s on 8 threads for commit 40a1eb1, by .ci/run on a clean clone with an empty HOME) |
| `make place` | synthesis, floorplan, power grid, scan insertion and placement into build/OUTLINE/flow |
| `make global-route`, `make path-classes` | the flow through the clock tree and global routing, and the setup paths at the slow corner by class (ports by interface, tier ready into the almost-full flags, set index and bank check to decision by bank, SRAM read, bank check, page match, migration match, clock gating, crossings, scan and reset pins in test mode) on that global route, or on a routed layout with `PATHS_DB` and `PATHS_SPEF`; each of these classes is given with its worst slack even when none of its endpoints is under `PATHS_SLACK_MAX` |
| `make signoff` | the layout from a clean checkout: the flow to GDS, its whole sign-off run and the project's checks; with an ECO named (`ECO_NAME`), the ECO on that layout with its own sign-off run and checks as well; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make eco ECO_NAME=NAME ECO_BASE_COMMIT=COMMIT` | a metal-only ECO on the routed layout: the change described in eco/NAME.eco made with free spare cells, the touched nets routed again, and the report of spares used and nets rerouted; it stops unless the layout's files are those of the named commit (the integration notes, section Making an ECO on release 1.4) |
| `make eco-checks`, `make eco-paths` | the project's checks on the ECO's netlist and layout, its equivalence with the patched RTL's synthesis, and the worst paths through the ECO's gates |
| `make eco-bench`, `make eco-unit`, `make eco-cases` | the testbench with coverage and mutants and the unit testbenches on an ECO's patched sources, and the ECO stage's own cases: a case ECO of two spare inverters and one on a noc_clk spare flop, which must pass, and the failing cases, among them a flop asked for on the wrong clock |
| `make model` | the Murphi models of the parking, fill and migration protocol (needs rumur; outside CI) |
| `make bench`, `make unit` | the testbench runs and the unit testbenches alone; `make check-half-select` runs the 512-set testbench on a copy of the RTL whose read capture is tied to the low half, where it must fail |
| `make equivalence-netlist REFERENCE_NETLIST=FILE` | the synthesized netlist proved equal to an earlier release's synthesis of the same top |
| `make views` | the hand-off views from the routed block (GDS, LEF, Liberty and SPEF per corner, each corner in a session of its own, netlist, SDC per mode, pin order, scan DEF), checked in the static timer, against the netlist, and against the outline's pin plan and its reference pin table, release 1.2's for the tall outline, release 1.4's for the wide and release 1.6's for the derivative (`make views-pins`; `make views-pin-table` writes a release's table once); `make views-cases` fails each check on a broken view; `make liberty-ports LIBERTY_AGAINST=DIR` gives the port timing of the models beside an earlier release's |
| `make checks` | the project's own checks (four-state reset, scan shift, clock insertion and skew, SLVT share, the NoC reset run on both netlists, input hold with both drivers, the simulator case, the spare report); `make check-cases` shows each failing on its bad input |
| `make hold-report` | the routed layout's hold buffers by mode and path class, with the length and clock leaves of each buffered scan hop |
| `make spare-report` | the spare cell groups of the routed layout: cells by kind and clock, spare area against the other standard cells (at most 2%), the core_clk and the noc_clk register farthest from its nearest group with a spare flop on the same clock (at most 20 um), and the spares still free; `make spare-report-cases` fails it on layouts with spare groups or noc_clk flops taken out |
| `make power-report` | power at TT and SS by group (spare cells among them) and threshold voltage, from the routed layout, sign-off's parasitics and its workload activity |
| `make picture` | the pictures of the routed layout, with and without its signal routing, in build/OUTLINE/picture |

Every target takes `OUTLINE=tall` (the default), `OUTLINE=wide` or `OUTLINE=sets512`, which selects the top
module, macros, floorplan, pin plan and sign-off configuration (signoff/coesite_gtr.toml,
signoff/coesite_gtr_wide.toml or signoff/coesite_gtr_512.toml) from flow/outlines.txt. The two outlines of the
256-set block share one synthesis in build/syn; the derivative is synthesized into build/syn_512 from its own
design description, designs/coesite_gtr_512.json. Each outline's other files lie in build/OUTLINE.

The test command is `make ci`; `.ci/run` calls it. `build/` holds every generated file and is not committed.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/models/ holds the behavioural SRAM and clock-gate models |
| tb/ | self-checking top-level testbench and its reference model, for both set counts |
| designs/ | the 512-set derivative's design description (the 256-set block's is design.json) |
| tests/ | unit testbenches, the four-state and scan-shift harnesses, and the cases that each own check must fail on |
| model/ | Murphi models of the protocol |
| constraints/ | SDC by mode (func, shift) |
| flow/ | flow settings and the floorplan, pin, power-grid, scan, spare cell, clock-tree, routing and ECO scripts |
| scripts/ | the project's own checks and reports, and the record of the DRC windows that sign-off's draws checked |
| signoff/ | sign-off configuration, the specification's limits and the open items (signoff/pending) |
| doc/ | specification, interface, integration notes and design review |
| runs/ | the table of runs, their records, sign-off report excerpts and the layout pictures |
| tools/ | everything specific to the team's tools |
