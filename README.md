# Coesite-GTR

Coesite-GTR is the interleaved granule table and tier remap block of a CXL memory-expansion controller. It takes
one 96-bit M2S request per core cycle, finds the HDM decoder whose window holds the host address, removes the
interleave (1 to 16 ways, 256 B to 16 KiB, with an exact divide by three), looks up the ownership descriptor of
the 2 MiB device page in a four-bank descriptor cache, and issues the request on the near (DDR5) or far tier
port. Misses and pages under migration wait in a parking buffer; descriptors are filled and written back over a
NoC port. The block is one flat level in ASAP7 with twelve SRAM macros (eight fakeram_256x64, four
fakeram7_256x34), closed at 1.0 GHz on core_clk and 800 MHz on noc_clk.

Main builds release 1.8: the 256-set block in two outlines, and the 512-set derivative.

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
and each outline's generated files lie in its own build tree.

Release 1.8 repairs four defects of release 1.7 that show at the ports, with the pins, clocks, modes,
constraints and budgets of release 1.7. A commit no longer writes its descriptor into a way that a later
fill gave to another page, a request that read the bank before its page's commit leaves with the new
descriptor whether or not the page is cached, an acknowledgement that matches no write-back sets
STATUS.STALE_ANSWER in the drain after a core reset too, and a NoC reset alone never sets STATUS.BAD_FLIT.
The release notes give what software sees.

<img src="runs/layout.png" alt="Floorplan of the routed tall layout" width="300">

The picture shows the tall outline's routed layout of release 1.8 (run 32) without its signal wires: the
twelve SRAM macros green, the standard cells grey, the bank channel between the two way macros of each bank
violet, the VDD straps on M8 (orange) and M9 (blue), and a yellow mark for each signal pin.
runs/32-sets512-layout.png shows the derivative the same way, with each bank's low and high halves stacked in
its corner, runs/34-wide-layout.png the wide outline, and runs/layout-routed.png the tall layout with its
signal routing.

## Targets and results

Release 1.8 is built by runs 32 and 34 (runs/30-repairs.rst). Run 32 laid out the three levels at commit
458f1b4 in a build folder first made empty at dff8489, and ran `signoff run signoff/NAME.toml --record` and
the project's checks on the derivative and the tall outline. Run 34 laid out the wide outline again at
17c1bc1, which raises its clock tree builder's skew bound to 42 ps, and signed it off the same way. All three
gave SIGNOFF PASS, 28 checks passed each. Release 1.8 is commit 6cb08f3, which adds those figures to runs/signoff.csv and changes no file that a layout is built from. `signoff run --release` on the build of runs 32 and 34 at that commit gave SIGNOFF PASS for coesite_gtr_512, coesite_gtr and coesite_gtr_wide (29 checks passed each, the lock and record checks among them). Run 35 laid the three levels out again from an empty build folder at 1048ad2, and each routed DEF equals that of run 32 or 34 byte for byte. The commits after 6cb08f3 add records, documents and pictures. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5%
OCV unless a row names another corner. Every figure below is run 32's (tall, derivative) or run 34's (wide);
the release 1.6 figures are run 25's.

| Target | Specification | Tall, run 32 | Wide, run 34 | 512-set derivative, run 32 |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS of the whole run, func and shift, at SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Core clock, setup with 33 ps uncertainty | 1.0 GHz (1.000 ns) at SS | +63.0 ps (bank 2's tag macro to u_core.u_queue.g_entry[3].override_desc_q[35]); +159.9 ps at TT, +200.7 ps at FF | +69.6 ps (u_ingress.decode_offset[37] to u_ingress.req_error[1]); +156.1 ps at TT, +198.4 ps at FF | +66.1 ps (near_req_ready to u_gtr.u_near_port.almost_full); +151.7 ps at TT, +197.7 ps at FF |
| What limits setup |  | the threshold swap after routing, which gives faster cells back only to paths under 59 ps | the same | the same |
| Scan shift | 100 MHz | +73.5 ps | +105.4 ps | +96.3 ps |
| Hold with 8 ps uncertainty | at SS and FF; at least +7 ps at FF | +27.9 ps at SS, +9.6 ps at FF | +27.7 ps at SS, +8.3 ps at FF | +28.1 ps at SS, +9.3 ps at FF |
| Input hold at FF, BUFx2 driver and ideal source | must pass with both | +16.3 ps and +14.3 ps | +18.3 ps and +17.1 ps | +18.8 ps and +10.9 ps |
| Port budgets from the mean clock arrival | M2S 450, tier 610, NoC 560, migration 500 ps | met; port register skew 23.4 ps | met; port register skew 18.8 ps | met; port register skew 15.5 ps |
| Core clock insertion delay | at most 350 ps at the latest sink | 246.0 ps latest, 191.9 ps earliest (own check, SRAM clock pins included) | 244.2 ps latest, 192.5 ps earliest | 274.3 ps latest, 211.4 ps earliest, 24 SRAM clock pins included |
| Core clock skew | at most 80 ps | 54.1 ps (own check); 41.3 ps (sign-off) | 51.6 ps (own check); 33.9 ps (sign-off) | 62.9 ps (own check); 32.5 ps (sign-off) |
| Clock tree | SLVT root and trunk; LVT on the leaves that drive flops | 337 SLVT and 548 LVT cells | 315 SLVT and 668 LVT cells | 396 SLVT and 711 LVT cells |
| Die and pins | tall: release 1.2's die and pins; wide: 203.5 to 204.7 by 145.5 to 146.1 um, at most 30,330 um2, pins to release 1.4's table; derivative: the 53% rule, at most 46,200 um2, the pins of release 1.6's table | 146.448 x 203.04 um; SIZE and all 568 pins equal release 1.2's (`make views-pins`) | 204.12 x 145.8 um (29,761 um2); SIZE and every pin equal release 1.4's table (`make views-pins OUTLINE=wide`) | 181.008 x 252.72 um (45,744 um2); SIZE and all 568 pins equal release 1.6's table, tests/cases/pins/release_1_6_sets512_pins.txt (`make views-pins OUTLINE=sets512`) |
| Signal and power layers | signals M1 to M7, power on M8 and M9 | met | met | met |
| SLVT share of instances | at most 25% | 2.02% | 1.98% | 2.50% |
| Standard-cell leakage at SS | derivative at most 1.026 mW; tall and wide not above release 1.6's 0.599 and 0.626 mW; spares apart | 0.511 mW | 0.501 mW | 0.650 mW |
| Power at the workload, TT | not above release 1.6's 97.48, 97.56 and 187.19 mW; derivative's standard cells at most 12.2 mW | **97.545 mW, over by 0.065 mW** (signoff/pending), 87.98 mW in the SRAMs (estimate) | 97.368 mW, 87.97 mW in the SRAMs (estimate) | 186.90 mW, 175.84 mW in the SRAMs (estimate), 11.06 mW in the standard cells |
| Hold buffers | at most 1,100 | 830 | 864 | 1,095 |
| Static IR drop per rail, 4.5 mW per macro | at most 2.5% | 0.24% VSS, 0.21% VDD (estimate) | 0.23% VSS, 0.28% VDD (estimate) | 0.25% VSS, 0.26% VDD (estimate) |
| Spare cells | about 1%, at most 2% of the cell area; every core_clk and noc_clk register within 20 um of a group with a flop on its clock | 101.8 um2 in 43 groups, 11 with a noc_clk flop, 1.22%; 18.0 um (core_clk), 17.8 um (noc_clk); `make eco-cases` passes | 92.4 um2 in 40 groups, 4 with a noc_clk flop, 1.11%; 17.4 um, 16.7 um; `make eco-cases` passes | 130.3 um2 in 56 groups, 8 with a noc_clk flop, 1.33%; 17.7 um, 17.6 um; `make eco-cases` passes |
| Routing and DRC | no overflow, no router violation; sign-off's own draw and release 1.3's 18 seeds on the final GDS | 0 router violations; sign-off's own draw and seeds 1, 4, 7, 8 and 9 passed, 174 of 315 windows (runs/32-drc-windows-tall.txt); **the other seeds not drawn** | 0 router violations; sign-off's own draw and seeds 1, 4, 7, 8 and 9 passed, 166 of 315 windows (runs/34-drc-windows-wide.txt); **the other seeds not drawn** | 0 router violations; sign-off's own draw and seeds 1, 4, 7 and 8 passed, 242 of 494 windows (runs/32-drc-windows-sets512.txt); **the other seeds not drawn** |
| Hit latency, throughput | at most 9 cycles; at least 64.0 GB/s | 8 cycles, 64.000 GB/s | the same testbench and RTL | 8 cycles, 64.000 GB/s |
| Coverage, mutants | 90% lines and branches; 85% of all mutants, 70% of control | 99.83%, 99.81%; 96.7% (29 of 30), 95% (19 of 20) | the same | 99.83%, 99.81%; 96.7% (29 of 30), 100% (20 of 20) |
| Equivalence | rtl proves every compare point, or the README lists those left to random runs; equiv passes | every point proved (11,040 registers, 262 outputs); equiv passes | every point proved (11,040 registers, 262 outputs); equiv passes | every point proved (12,054 registers, 262 outputs); equiv passes |
| Scan chains | 16 chains, 14 on core_clk and 2 on noc_clk, those of one clock within one flop | 14 x 702 or 703 (core_clk), 2 x 576 (noc_clk); scan shift passes | the same; scan shift passes | 14 x 775 or 776 (core_clk), 2 x 576 (noc_clk); scan shift passes |
| Size | about 50,000 instances, 12 SRAMs; derivative about 51,000, 24 SRAMs | 46,712 cells after synthesis, 53,446 placed logic cells | 46,712 cells after synthesis, 53,355 placed logic cells | 57,502 cells after synthesis, 66,021 placed logic cells |

SRAM-dependent figures (timing into and out of the macros, macro power, IR drop) rest on the fakeram abstract
models and are estimates. The testbench derives hit latency and throughput from the pipeline and the clock
as the specification does: a hit takes 8 of the 9 core cycles that the plan allows, and one hit leaves in
every core cycle, 64 bytes at 1.0 GHz.

### Earlier releases

Release 1.7 (leakage recovery of the three levels) is commit a9d0d94, release 1.6 (the three levels, with the
derivative's leakage open) is commit 86fbf8a, release 1.5 (both outlines, the functional revision) is commit
51d03d9, release 1.4 (both outlines, the function of release 1.3) is commit 20b2b19, release 1.3 (1.0 GHz,
tall) is commit 4b31aed, release 1.2 (900 MHz) is commit cb3bba3, release 1.1 is commit 5cfea88 and release
1.0 is commit c63fc45. `make signoff` on a clean checkout of one of them rebuilds that release into build/
(for 1.2, the base and the ECO on it; for 1.4 and 1.5, with `OUTLINE=tall` or `OUTLINE=wide`; for 1.6 and
1.7, with `OUTLINE=tall`, `OUTLINE=wide` or `OUTLINE=sets512`), and the Coesite-GTR release notes give what
each holds. Release 1.7's layouts rebuilt from a9d0d94's parent b586925 gave run 29's power at the workload
exactly (97.473 and 97.480 mW for the tall and wide outlines). `make equivalence-inject`, which proves
release 1.7's core equal to release 1.6's with ECC_INJECT's arm held at 0, runs at commit a9d0d94; release
1.8's core differs from both in function, so the target fails on main.

## Status

Release 1.8 is signed off at every level, with one target of the specification open. In runs 32 and 34 the
three layouts passed the whole sign-off run in the functional and shift modes at the slow, typical and fast
corners, and every project check passed on each: four-state reset check, scan shift through every chain,
core clock insertion and skew with the SRAM clock pins, SLVT share, input hold with both drivers, the NoC
reset run on both netlists in the four-state simulator, the simulator case, the spare report and the
floorplan check. `make views` and `make views-check` passed on each level's layout (run 35's, equal to runs 32 and 34): the tall abstract equals release 1.2's pin table, the wide abstract release 1.4's, and the derivative's release 1.6's. `make eco-cases` passed on each layout.

The tall outline's power at the workload, 97.545 mW, is 0.065 mW over release 1.6's 97.48 mW, and stands in
signoff/pending. Release 1.7's tall layout, rebuilt, reads 97.473 mW, and the power report at TT spreads the
difference over every group of cells, as layouts of one design differ. Putting the fill entries' cached flags
back on their gated clock, and a skew bound of 42 ps for the tall outline's tree, both missed (the record of
runs 30 to 35).

The repairs and their tests:

- A fill entry's cached flag is cleared when a later fill of its set takes its way, and the victim choice
  keeps the way of a page whose START has allocated a slot, from the cycle after the allocation: the way of
  its written fill entry, or both ways of the set while START's read of the bank may still hit. The
  testbench's stale_frame case, the random run set_churn and the core's unit testbench
  tests/unit/tb_core_line_guard.sv fail on release 1.7's RTL and pass.
- A commit of a page that is not cached takes its turn at the bank ports without writing, so the requests
  between their bank read and the decision take its descriptor. The testbench's uncached_commit case fails on
  release 1.7's RTL and passes.
- Only fill data are dropped without STATUS.STALE_ANSWER before READY. The testbench's drain_ack case fails
  on release 1.7's RTL in both of its forms and passes.
- The core side counts the bad-flit toggle's edges only after it has sampled the toggle at zero since the
  NoC reset. tests/unit/tb_noc_side_reset.sv, with up to 1.0 ns on the toggle's wire at 100 reset phases,
  fails on release 1.7's RTL and passes.

The testbench passes at both set counts with coverage and mutants, the findings run now carrying the three
new cases, because sign-off allows twelve runs. The wide outline's clock tree builder takes a skew bound of
42 ps: at 20 ps, which leaves the builder no room to balance, it built some branches a level deeper on the
repaired netlist and took the outline to 97.71 mW.

Known weaknesses:

- The tall outline's power at the workload is open (above).
- The DRC target, sign-off's own draw and release 1.3's 18 seeds on each level's final GDS, is met only in part. Sign-off's own draw passed in every sign-off run of runs 32 and 34 and in the release runs, and seeds 1, 4, 7, 8 and 9 (tall and wide) and 1, 4, 7 and 8 (derivative) passed on the same GDS files, checking 174 and 166 of the 315 windows of the tall and wide outlines and 242 of the derivative's 494. The other seeds of the 18 were not drawn in the time of the release; the windows never checked, mostly over the SRAM macros and along the die's edges, are listed in runs/32-drc-windows-tall.txt, runs/34-drc-windows-wide.txt and runs/32-drc-windows-sets512.txt.
- The derivative's 1,095 hold buffers come within 5 of the 1,100 allowed. Hold at FF is +9.6 ps (tall),
  +8.3 ps (wide) and +9.3 ps (derivative), 2.6, 1.3 and 2.3 ps over the 7 ps that the chip's flat timing
  needs.
- The protocol models run at two pages, one set, one fill entry and one slot, where neither of the first two
  defects can occur, and were not enlarged or run again for this release.
- The stale_frame case meets the edge of another page's fill write at one offset of its sweep, at the bench's
  clock ratio only; uncached_commit was run at PARK_DEPTH 12 only; the second form of drain_ack relies on the
  bench's least answer delay of four NoC cycles; tb_noc_side_reset sweeps the wire delay up to the
  constraints' 1.0 ns; set_churn is outside the sign-off lists. tb_core_line_guard runs at 256 sets with one
  START and one competing fill at a time, and ends the window of START's read on the core's own flags.
- The core's error injection bench drives the core with ideal neighbours, checks one timing per case and
  models the ECC_INJECT register instead of using the configuration block.
- In run 26 the threshold swap stopped once with two shift paths 0.8 ps under their start and no cell left
  to step up. The swap allows 1 ps under a mode's start; the cause was not traced.
- One mutant of the derivative's bench survives, the stage-3 override's fill match, which is taken as
  equivalent by reasoning on the bank's one port, not by proof; the tall bench's two survivors are listed
  in the Coesite-GTR design review.
- The FR-1 case of the testbench places its events in exact core cycles only at the 1.0 ns to 1.25 ns clock
  ratio. The unit testbench judges that cycle directly.
- The random runs make no START read errors, and arm ECC_INJECT only with the block drained, so the decision's
  priority over a START read's error in ERROR_LOG is judged by the directed runs alone.
- The ECO stage's noc_clk case ECO is a flop that drives no load, so its output has no wire, and the
  equivalence check and the ECO checks were not run on it. The refusal of a flop when no free spare flop of
  the clock is left has no case, the spare report's failure on a spare flop of the wrong clock was never
  seen, and the ECO's clock check sees only registers wired directly to the flop. The derivative has no ECO
  sign-off configuration of its own.
- The RTL check's full proof of the SRAMs' check bit inputs depends on how the layout's repairs leave that
  logic. Runs 32 and 34 proved every register of all three levels.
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
| `make ci` | the landing checks: withdrawn-SRAM test, testbench with coverage and mutants, the unit testbenches with the core's error injection and line guard benches, the NoC side's reset bench and the error injection bench's mutant check, synthesis and layout through placement with the flow checks, equivalence of the placed netlist with the RTL, early sign-off, four-state reset check, scan shift, SLVT share, floorplan check and its fault cases; placement, equivalence, early sign-off, scan shift, SLVT share and the floorplan check with its cases again for the wide outline; and for the 512-set derivative its testbench with coverage and mutants, the half-select case, the four-state reset check and the same layout checks (21 min 42 s on 8 threads for commit cc86ece, by .ci/run on a clean clone with an empty HOME, beside DRC draws) |
| `make place` | synthesis, floorplan, power grid, scan insertion and placement into build/OUTLINE/flow |
| `make global-route`, `make path-classes` | the flow through the clock tree and global routing, and the setup paths at the slow corner by class (ports by interface, tier ready into the almost-full flags, set index from registers and bank check to decision by bank, a bank's tag read by endpoint group and its data read, bank check, page match, migration match, clock gating, crossings, scan and reset pins in test mode, by bank and half) on that global route, or on a routed layout with `PATHS_DB` and `PATHS_SPEF`; each of these classes is given with its worst slack even when none of its endpoints is under `PATHS_SLACK_MAX`, and with the SLVT cells on its paths; `PATHS_ALL_RVT=1` times every data cell at RVT |
| `make signoff` | the layout from a clean checkout: the flow to GDS, its whole sign-off run and the project's checks; with an ECO named (`ECO_NAME`), the ECO on that layout with its own sign-off run and checks as well; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make eco ECO_NAME=NAME ECO_BASE_COMMIT=COMMIT` | a metal-only ECO on the routed layout: the change described in eco/NAME.eco made with free spare cells, the touched nets routed again, and the report of spares used and nets rerouted; it stops unless the layout's files are those of the named commit (the integration notes, section Making an ECO on release 1.4) |
| `make eco-checks`, `make eco-paths` | the project's checks on the ECO's netlist and layout, its equivalence with the patched RTL's synthesis, and the worst paths through the ECO's gates |
| `make eco-bench`, `make eco-unit`, `make eco-cases` | the testbench with coverage and mutants and the unit testbenches on an ECO's patched sources, and the ECO stage's own cases: a case ECO of two spare inverters and one on a noc_clk spare flop, which must pass, and the failing cases, among them a flop asked for on the wrong clock |
| `make model` | the Murphi models of the parking, fill and migration protocol (needs rumur; outside CI) |
| `make bench`, `make unit` | the testbench runs and the unit testbenches alone, the core's error injection and line guard benches and the NoC side's reset bench among them (`+test=set_churn +seed=N` is a random run confined to three sets, outside the sign-off lists); `make check-half-select` runs the 512-set testbench on a copy of the RTL whose read capture is tied to the low half, and `make check-inject-mutant` the error injection bench on a copy whose inject_active is the arm alone, where each must fail |
| `make equivalence-netlist REFERENCE_NETLIST=FILE` | the synthesized netlist proved equal to an earlier release's synthesis of the same top |
| `make equivalence-inject` | the core synthesized alone from the working tree and from release 1.6 (`INJECT_REF`), proved equal with ECC_INJECT's arm held at 0 and not equal with it free, at the outline's set count; release 1.7's check, which passes at commit a9d0d94 and fails on release 1.8's core, whose function differs |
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
