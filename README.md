# Coesite-GTR

Coesite-GTR is the interleaved granule table and tier remap block of a CXL memory-expansion controller. It takes
one 96-bit M2S request per core cycle, finds the HDM decoder whose window holds the host address, removes the
interleave (1 to 16 ways, 256 B to 16 KiB, with an exact divide by three), looks up the ownership descriptor of
the 2 MiB device page in a four-bank descriptor cache, and issues the request on the near (DDR5) or far tier
port. Misses and pages under migration wait in a parking buffer; descriptors are filled and written back over a
NoC port. The block is one flat level in ASAP7 with twelve SRAM macros (eight fakeram_256x64, four
fakeram7_256x34), closed at 1.0 GHz on core_clk and 800 MHz on noc_clk.

Main builds release 1.7: the 256-set block in two outlines, and the 512-set derivative.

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
main (run 29, from an empty build folder).

Release 1.7 recovers leakage at all three levels, with the pins, clocks, modes, constraints and budgets of
release 1.6. The words and parity flip that ECC_INJECT returns to the banks now come from registers, so the
fill path no longer crosses the die twice in one cycle, and the clock tree takes LVT on the leaves that
drive flops. The one change that software can see: when a fill and a commit write the descriptor cache in
the same cycle with ECC_INJECT armed, the commit's descriptor takes the error (the Coesite-GTR interface,
section Registers).

<img src="runs/layout.png" alt="Floorplan of the routed tall layout" width="300">

The picture shows the tall outline's routed layout of run 29 without its signal wires: the twelve SRAM macros
green, the standard cells grey, the bank channel between the two way macros of each bank violet, the VDD
straps on M8 (orange) and M9 (blue), and a yellow mark for each signal pin. runs/29-sets512-layout.png shows
the derivative the same way, with each bank's low and high halves stacked in its corner, runs/29-wide-layout.png
the wide outline, and runs/layout-routed.png the tall layout with its signal routing.

## Targets and results

Release 1.7 is built by run 29: commit 1be4538 cloned into an empty build folder, the three layouts made side
by side, and `signoff run signoff/NAME.toml --record` run on each, one at a time, with the project's checks
of each level beside the next sign-off (runs/26-leakage-recovery.rst). It gave SIGNOFF PASS for
coesite_gtr_512, coesite_gtr and coesite_gtr_wide. Release 1.7 is commit a9d0d94, which differs from
1be4538 in the rows of runs/signoff.csv that run 29 recorded and in documents, none of which a layout is
built from. `signoff run --release` on run 29's build at that commit gave SIGNOFF PASS for all three (29 checks passed each, the lock and record checks among them). The commits after it add records, documents and pictures. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV unless a row names
another corner. Every figure below is run 29's; the release 1.6 figures are run 25's.

| Target | Specification | Tall, run 29 | Wide, run 29 | 512-set derivative, run 29 |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS of the whole run, func and shift, at SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Core clock, setup with 33 ps uncertainty | 1.0 GHz (1.000 ns) at SS | +65.3 ps (far_req_ready to u_far_port.count[2]); +151.0 ps at TT, +195.5 ps at FF | +71.8 ps (u_core.g_bank[0].u_bank.capture_tag_word[3] to u_core.g_bank[0].u_bank.check_syndrome[2]); +156.5 ps at TT, +202.8 ps at FF | +68.6 ps (u_gtr.u_ingress.decode_offset[17] to u_gtr.u_ingress.req_error[0]); +157.6 ps at TT, +200.1 ps at FF |
| What limits setup |  | the threshold swap after routing, which gives faster cells back only to paths under 59 ps | the same | the same |
| Scan shift | 100 MHz | +98.2 ps | +130.7 ps | +113.3 ps |
| Hold with 8 ps uncertainty | at SS and FF; at least +7 ps at FF | +27.3 ps at SS, +9.8 ps at FF | +29.4 ps at SS, +10.6 ps at FF | +29.3 ps at SS, +9.9 ps at FF |
| Input hold at FF, BUFx2 driver and ideal source | must pass with both | +16.0 ps and +12.2 ps | +17.9 ps and +11.2 ps | +18.6 ps and +9.6 ps |
| Port budgets from the mean clock arrival | M2S 450, tier 610, NoC 560, migration 500 ps | met; port register skew 9.0 ps | met; port register skew 6.8 ps | met; port register skew 17.8 ps |
| Core clock insertion delay | at most 350 ps at the latest sink | 256.2 ps latest, 220.7 ps earliest (own check, SRAM clock pins included) | 247.9 ps latest, 196.4 ps earliest | 290.4 ps latest, 228.6 ps earliest, 24 SRAM clock pins included |
| Core clock skew | at most 80 ps | 35.5 ps (own check); 24.8 ps (sign-off) | 51.5 ps (own check); 32.7 ps (sign-off) | 61.8 ps (own check); 33.4 ps (sign-off) |
| Clock tree | SLVT root and trunk; LVT on the leaves that drive flops | 355 SLVT and 595 LVT cells; 0.140 mW of leakage at SS against 0.240 mW | 303 SLVT and 623 LVT cells; 0.128 mW against 0.263 mW | 463 SLVT and 723 LVT cells; 0.162 mW against 0.358 mW |
| Die and pins | tall: release 1.2's die and pins; wide: 203.5 to 204.7 by 145.5 to 146.1 um, at most 30,330 um2, pins to release 1.4's table; derivative: the 53% rule, at most 46,200 um2, the pins of release 1.6's table | 146.448 x 203.04 um; SIZE and all 568 pins equal release 1.2's (`make views-pins`) | 204.12 x 145.8 um (29,761 um2); SIZE and every pin equal release 1.4's table (`make views-pins OUTLINE=wide`) | 181.008 x 252.72 um (45,744 um2); SIZE and all 568 pins equal release 1.6's table, tests/cases/pins/release_1_6_sets512_pins.txt (`make views-pins OUTLINE=sets512`) |
| Signal and power layers | signals M1 to M7, power on M8 and M9 | met | met | met |
| SLVT share of instances | at most 25% | 1.90% | 2.31% | 1.40% |
| Standard-cell leakage at SS | derivative at most 1.026 mW; tall and wide not above release 1.6's 0.599 and 0.626 mW; spares apart | 0.499 mW (release 1.6: 0.599 mW) | 0.513 mW (release 1.6: 0.626 mW) | 0.638 mW (release 1.6: 1.143 mW) |
| Power at the workload, TT | not above release 1.6's 97.48, 97.56 and 187.19 mW; derivative's standard cells at most 12.2 mW | 97.473 mW, 87.97 mW in the SRAMs (estimate) | 97.480 mW, 87.97 mW in the SRAMs (estimate) | 186.89 mW, 175.85 mW in the SRAMs (estimate), 11.04 mW in the standard cells |
| Hold buffers | at most 1,100 | 1,011 | 774 | 917 |
| Static IR drop per rail, 4.5 mW per macro | at most 2.5% | 0.23% VSS, 0.22% VDD (estimate) | 0.23% VSS, 0.33% VDD (estimate) | 0.26% VSS, 0.23% VDD (estimate) |
| Spare cells | about 1%, at most 2% of the cell area; every core_clk and noc_clk register within 20 um of a group with a flop on its clock | 94.6 um2 in 40 groups, 10 with a noc_clk flop, 1.13%; 17.5 um (core_clk), 17.7 um (noc_clk); `make eco-cases` passes | 93.2 um2 in 40 groups, 6 with a noc_clk flop, 1.11%; 17.5 um, 16.6 um; `make eco-cases` passes | 128.0 um2 in 55 groups, 8 with a noc_clk flop, 1.31%; 18.0 um, 17.5 um; `make eco-cases` passes |
| Routing and DRC | no overflow, no router violation; sign-off's own draw and release 1.3's 18 seeds on the final GDS | 0 router violations; sign-off's own draw and seeds 1, 4, 7, 8, 9, 12 and 19 passed, 192 of 315 windows (runs/29-drc-windows-tall.txt); **11 of the 18 seeds not drawn** | 0 router violations; sign-off's own draw and seeds 1, 4, 7, 8, 9, 12, 19 and 23 passed, 185 of 315 windows (runs/29-drc-windows-wide.txt); **10 of the 18 seeds not drawn** | 0 router violations; sign-off's own draw and seeds 1, 4, 7, 8, 9, 12, 19 and 23 passed, 263 of 494 windows (runs/29-drc-windows-sets512.txt); **10 of the 18 seeds not drawn** |
| Hit latency, throughput | at most 9 cycles; at least 64.0 GB/s | 8 cycles, 64.000 GB/s | the same testbench and RTL | 8 cycles, 64.000 GB/s |
| Coverage, mutants | 90% lines and branches; 85% of all mutants, 70% of control | 99.83%, 99.81%; 96.7% (29 of 30), 95% (19 of 20) | the same | 99.83%, 99.81%; 96.7% (29 of 30), 100% (20 of 20) |
| Equivalence | rtl proves every compare point, or the README lists those left to random runs; equiv passes | every point proved (11,038 registers, 262 outputs); equiv passes | every point proved (11,038 registers, 262 outputs); equiv passes | every point proved (12,052 registers, 262 outputs); equiv passes |
| Scan chains | 16 chains, 14 on core_clk and 2 on noc_clk, those of one clock within one flop | 14 x 702 or 703 (core_clk), 2 x 576 (noc_clk); scan shift passes | the same; scan shift passes | 14 x 775 (core_clk), 2 x 576 (noc_clk); scan shift passes |
| Size | about 50,000 instances, 12 SRAMs; derivative about 51,000, 24 SRAMs | 46,514 cells after synthesis, 53,547 placed logic cells | 46,514 cells after synthesis, 53,318 placed logic cells | 57,470 cells after synthesis, 65,746 placed logic cells |

SRAM-dependent figures (timing into and out of the macros, macro power, IR drop) rest on the fakeram abstract
models and are estimates. The testbench derives hit latency and throughput from the pipeline and the clock
as the specification does: a hit takes 8 of the 9 core cycles that the plan allows, and one hit leaves in
every core cycle, 64 bytes at 1.0 GHz.

### Earlier releases

Release 1.6 (the three levels, with the derivative's leakage open) is commit 86fbf8a, release 1.5 (both
outlines, the functional revision) is commit 51d03d9, release 1.4 (both outlines, the function of release
1.3) is commit 20b2b19, release 1.3 (1.0 GHz, tall) is commit 4b31aed, release 1.2 (900 MHz) is commit
cb3bba3, release 1.1 is commit 5cfea88 and release 1.0 is commit c63fc45. `make signoff` on a clean checkout
of one of them rebuilds that release into build/ (for 1.2, the base and the ECO on it; for 1.4 and 1.5, with
`OUTLINE=tall` or `OUTLINE=wide`; for 1.6, with `OUTLINE=tall`, `OUTLINE=wide` or `OUTLINE=sets512`), and the
Coesite-GTR release notes give what each holds.

## Status

Release 1.7 is signed off at every level. In run 29 the three layouts passed the whole sign-off run in the
functional and shift modes at the slow, typical and fast corners, and every project check passed on each:
four-state reset check, scan shift through every chain, core clock insertion and skew with the SRAM clock
pins, SLVT share, input hold with both drivers, the NoC reset run on both netlists in the four-state
simulator, the simulator case, the spare report and the floorplan check. `make eco-cases` passed on each
layout. The hand-off views of the three levels from run 29's layouts passed `make views-check`: the tall
abstract equals release 1.2's pin table, the wide abstract release 1.4's, and the derivative's abstract
release 1.6's. `make liberty-ports` gives each level's port timing beside release 1.6's views (the
integration notes, section Replacing release 1.6).

Every level meets its leakage and power targets. The derivative's standard-cell leakage at SS, 1.143 mW in
release 1.6 against the specification's 1.026 mW, is 0.638 mW, and its pending row is gone. Its SLVT data
cells fell from 3,714 to 458, because the set index and write data paths to the banks' macros now start at
registers, and its clock tree leaks 0.162 mW against 0.358 mW with LVT leaves. `make path-classes` finds no
path from a tag macro to another bank's pins at any level, and the first half of the fill path, from a
bank's tag read to the central registers, takes 36 SLVT cells in the derivative, so the pipeline is
unchanged. The RTL change passes the locked testbench unchanged at both set counts with coverage and mutants,
the core's error injection bench (`make unit`), which fails on release 1.6's rule and on the mutant that
`make check-inject-mutant` makes, and `make equivalence-inject`, which proves the core equal to release
1.6's with ECC_INJECT's arm held clear at 256 and 512 sets.

The clock trees differ by level. The derivative's builder makes LVT leaves, which keep its hold buffers
at 917. The tall and wide outlines' builder makes SLVT leaves at a 20 ps skew bound, and the post-tree step
takes the flop leaves to LVT: LVT leaves from the builder took the wide outline's tree to 1,037 cells and
both outlines over release 1.6's power at the workload (run 27). The tall outline keeps its moved channel
leaves SLVT.

Known weaknesses:

- The DRC target of this release, sign-off's own draw and release 1.3's 18 seeds on each level's final GDS,
  is met only in part. Sign-off's own draw passed on run 29's layouts, and seeds 1, 4, 7, 8, 9, 12 and 19
  (and 23 on the wide outline and the derivative) passed on the trial layouts that run 29 repeats, whose DEF files are run 29's
  and whose GDS files KLayout's strmcmp finds equal. Seeds 27, 35, 36, 37, 49, 54, 57, 62, 66 and 71, and 23
  on the tall outline, were not drawn in the time of the release. The draws checked 263 of
  the derivative's 494 windows and 192 and 185 of the tall and wide outlines' 315; the windows never checked,
  mostly over the SRAM macros and along the die's edges, are listed in runs/29-drc-windows-sets512.txt,
  runs/29-drc-windows-tall.txt and runs/29-drc-windows-wide.txt.
- Hold at FF is +9.8 ps (tall), +10.6 ps (wide) and +9.9 ps (derivative), 2.8, 3.6 and 2.9 ps over the 7 ps
  that the chip's flat timing needs.
- The tall outline's power at the workload, 97.473 mW, is 0.007 mW under release 1.6's 97.48 mW, less than
  the spread between the layouts of one design (run 26's trials of the tall outline read 97.468 to
  97.575 mW). Its SRAMs' read data nets carry about a third more wire than in release 1.6.
- The derivative's latest core_clk sink, 290.4 ps, leaves 60 ps to the 350 ps cap.
- The core's error injection bench drives the core with ideal neighbours, checks one timing per case and
  models the ECC_INJECT register instead of using the configuration block. A core reset or scan shift with
  the arm set, and what later requests read from the corrupted word, are judged only by the locked
  testbench's directed runs, which arm ECC_INJECT with the block drained.
- `make equivalence-inject` compares the core alone, because in the whole block the arm is a register that
  no input can hold; the rest of the block's RTL is unchanged and the rtl check proves each level's netlist
  equal to the RTL.
- In run 26 the threshold swap stopped once with two shift paths 0.8 ps under their start and no cell left
  to step up. The swap now allows 1 ps under a mode's start; the cause was not traced.
- Release 1.6's record gave -367.6 ps as the all-RVT slack of a path from a tag macro to the far banks. That
  figure was read after the swap's first shift-mode round; with every data cell at RVT the return half read
  -228.5 ps and the worst path -390.3 ps in the page match logic (runs/26-leakage-recovery.rst).
- One mutant of the derivative's bench survives, the stage-3 override's fill match, which is taken as
  equivalent by reasoning on the bank's one port, not by proof; the tall bench's two survivors are listed
  in the Coesite-GTR design review.
- The FR-1 case of the testbench places its events in exact core cycles only at the 1.0 ns to 1.25 ns clock
  ratio; its check that both outcomes occur would not notice a sweep that misses the one cycle in which the
  decision's and a START read's errors meet. The unit testbench judges that cycle directly.
- The random runs make no START read errors, and arm ECC_INJECT only with the block drained, so the decision's
  priority over a START read's error in ERROR_LOG is judged by the directed runs alone.
- The ECO stage's noc_clk case ECO is a flop that drives no load, so its output has no wire, and the
  equivalence check and the ECO checks were not run on it. The refusal of a flop when no free spare flop of
  the clock is left has no case, the spare report's failure on a spare flop of the wrong clock was never
  seen, and the ECO's clock check sees only registers wired directly to the flop, not one reached through
  other spare gates. The derivative has no ECO sign-off configuration of its own.
- The RTL check's full proof of the SRAMs' check bit inputs depends on how the layout's repairs leave that
  logic. Run 29 proved every register of all three levels; release 1.6's tall layout left 2 of them to
  random runs.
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
| `make ci` | the landing checks: withdrawn-SRAM test, testbench with coverage and mutants, the unit testbenches with the core's error injection bench and its mutant check, synthesis and layout through placement with the flow checks, equivalence of the placed netlist with the RTL, early sign-off, four-state reset check, scan shift, SLVT share, floorplan check and its fault cases; placement, equivalence, early sign-off, scan shift, SLVT share and the floorplan check with its cases again for the wide outline; and for the 512-set derivative its testbench with coverage and mutants, the half-select case, the four-state reset check and the same layout checks (26 min 29 s on 8 threads for commit a9d0d94, by .ci/run on a clean clone with an empty HOME, beside the release runs of release 1.7) |
| `make place` | synthesis, floorplan, power grid, scan insertion and placement into build/OUTLINE/flow |
| `make global-route`, `make path-classes` | the flow through the clock tree and global routing, and the setup paths at the slow corner by class (ports by interface, tier ready into the almost-full flags, set index from registers and bank check to decision by bank, a bank's tag read by endpoint group and its data read, bank check, page match, migration match, clock gating, crossings, scan and reset pins in test mode, by bank and half) on that global route, or on a routed layout with `PATHS_DB` and `PATHS_SPEF`; each of these classes is given with its worst slack even when none of its endpoints is under `PATHS_SLACK_MAX`, and with the SLVT cells on its paths; `PATHS_ALL_RVT=1` times every data cell at RVT |
| `make signoff` | the layout from a clean checkout: the flow to GDS, its whole sign-off run and the project's checks; with an ECO named (`ECO_NAME`), the ECO on that layout with its own sign-off run and checks as well; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make eco ECO_NAME=NAME ECO_BASE_COMMIT=COMMIT` | a metal-only ECO on the routed layout: the change described in eco/NAME.eco made with free spare cells, the touched nets routed again, and the report of spares used and nets rerouted; it stops unless the layout's files are those of the named commit (the integration notes, section Making an ECO on release 1.4) |
| `make eco-checks`, `make eco-paths` | the project's checks on the ECO's netlist and layout, its equivalence with the patched RTL's synthesis, and the worst paths through the ECO's gates |
| `make eco-bench`, `make eco-unit`, `make eco-cases` | the testbench with coverage and mutants and the unit testbenches on an ECO's patched sources, and the ECO stage's own cases: a case ECO of two spare inverters and one on a noc_clk spare flop, which must pass, and the failing cases, among them a flop asked for on the wrong clock |
| `make model` | the Murphi models of the parking, fill and migration protocol (needs rumur; outside CI) |
| `make bench`, `make unit` | the testbench runs and the unit testbenches alone, the core's error injection bench among them; `make check-half-select` runs the 512-set testbench on a copy of the RTL whose read capture is tied to the low half, and `make check-inject-mutant` the error injection bench on a copy whose inject_active is the arm alone, where each must fail |
| `make equivalence-netlist REFERENCE_NETLIST=FILE` | the synthesized netlist proved equal to an earlier release's synthesis of the same top |
| `make equivalence-inject` | the core synthesized alone from the working tree and from release 1.6 (`INJECT_REF`), proved equal with ECC_INJECT's arm held at 0 and not equal with it free, at the outline's set count |
| `make views` | the hand-off views from the routed block (GDS, LEF, Liberty and SPEF per corner, each corner in a session of its own, netlist, SDC per mode, pin order, scan DEF), checked in the static timer, against the netlist, and against the outline's pin plan and its reference pin table, release 1.2's for the tall outline, release 1.4's for the wide and release 1.6's for the derivative (`make views-pins`; `make views-pin-table` writes a release's table once); `make views-cases` fails each check on a broken view; `make liberty-ports LIBERTY_AGAINST=DIR` gives the port timing of the models beside an earlier release's |
| `make checks` | the project's own checks (four-state reset, scan shift, clock insertion and skew, SLVT share, the NoC reset run on both netlists, input hold with both drivers, the simulator case, the spare report); `make check-cases` shows each failing on its bad input |
| `make hold-report` | the routed layout's hold buffers by mode and path class, with the length and clock leaves of each buffered scan hop |
| `make spare-report` | the spare cell groups of the routed layout: cells by kind and clock, spare area against the other standard cells (at most 2%), the core_clk and the noc_clk register farthest from its nearest group with a spare flop on the same clock (at most 20 um), and the spares still free; `make spare-report-cases` fails it on layouts with spare groups or noc_clk flops taken out |
| `make power-report` | power at TT and SS by group (spare cells among them) and threshold voltage, and the leakage of the clock tree, the data cells and the spares by flavor, from the routed layout, sign-off's parasitics and its workload activity |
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
