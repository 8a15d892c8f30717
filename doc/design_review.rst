Coesite-GTR design review
=========================

The plan of Coesite-GTR was reviewed before any design work, with nothing but the requirements and the plan at
hand. Concrete cases were worked through it step by step, its budgets were recomputed, and only faults that
could be shown with a failing case were kept. The plan was then fixed, and the fixes stand in the Coesite-GTR
specification and the Coesite-GTR interface. A second review of the fixed plan followed, and its cases are
listed as SR-1 to SR-6. EC-1 is the fault that the change of release 1.2 fixes. SG-1 to SG-5 come from a
review of the 1.0 GHz speed grade's budgets (release 1.3), made on the plan's speed grade section and the
grade's limits before the grade was built. WO-1 to WO-5 come from a review of the wide outline (release 1.4),
made on the plan's section on that outline before it was laid out. FR-1 to FR-3 come from a review of the
functional revision (release 1.5), made on the plan's section on that revision and release 1.4's interface,
specification, configuration registers, NoC port, event merger and spare cell script, before the RTL changed.
SD-1 and SD-2 come from a review of the 512-set derivative (release 1.6), made on the plan's section on that
derivative and the kit's views of its macros, before the derivative was designed. LR-1 to LR-5 come from a
review of the leakage recovery (release 1.7), made on the plan's section on that recovery and release 1.6's
interface, core and bank RTL, clock tree and threshold swap scripts and the record of runs 24 and 25, before
the RTL changed. They have a table of their own in `Leakage recovery (release 1.7)`_. RP-1 to RP-4 are
defects of release 1.7 shown at the ports, in `Repairs (release 1.8)`_.

The budget review found the area and outline, the macro fit, pin density, port budgets, the SRAM read path,
the wire from the banks to the decision stage, latency and scan chain lengths within their limits. It could
not recompute the static IR drop, because the plan gave no strap widths or pitches. The specification's
section Power grid now derives them.

For the 512-set derivative, the set and tag bits (2^23 pages of 2 MiB in 16 TiB, the tag page[22:9] and a
32-bit tag word), the 2,048 LRU bits and the sweep of all 512 sets in 256 cycles were recomputed and found
sound. So were the macro area (14,044.8 um2), the core at 53% (42,726 um2 needed, 53.2% in the planned
core), the room for cells (22,170 um2 for about 8,600 um2), the pins on each edge, one port per bank in each
case that the plan lists, a half select that does not pass the unread half's unknown output, the static
drop (about 0.46%) and the bank read within 0.967 ns.

Each row names what covers it: a run of the self-checking testbench (selected with +test=NAME) with its
scenarios in parentheses, a run of the protocol models (make model, described in the document Protocol
models), or one of the project's checks.

.. list-table::
   :header-rows: 1
   :widths: 7 40 8 35 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The page match ran at edge 3 and the decision at edge 6. A request that matched a fill in flight
       parked after that page's only release and stayed there, while a later request to the page hit and
       left first. Two misses in a row to one page each sent a fill, so the page was cached in both ways
       and a later commit updated only one. A write just behind START missed the new slot and reached the
       old frame after the copy began.
     - high
     - The page match runs live at the decision edge, against entries allocated, parked, released or
       committed in that cycle. Release is level-sensitive.
     - bench misses_fills (dr1_back_to_back_misses, dr1_release_race), bench findings
       (probe23_miss_and_start_share_last_entry), model gtr_pipeline (planted fault 1)
   * - DR-2
     - The tag macro has no write mask. Two misses in one set both read the tag word {C, D}. Fill A wrote
       {A, D}, fill B wrote {C, B}, and C's tag came back over A's descriptor, so a request to C went to
       A's frame with valid ECC.
     - high
     - A fill writes its tag word by read, modify and write on two cycles of the bank port, with no other
       tag write between, and checks that the other way does not hold the page already.
     - bench misses_fills (dr2_same_set_misses), model gtr_pipeline
   * - DR-3
     - Nine misses to nine pages. The ninth reached the decision with all eight fill entries busy, parked
       without a fill, and nothing ever sent one. Every later request to that page parked behind it until
       M2S stopped for good.
     - high
     - A parked miss is marked as needing a fill, and the page that has waited longest takes the next
       fill entry that frees.
     - bench misses_fills (dr3_fill_entry_exhaustion), bench findings
       (probe26_freed_entry_to_start), model gtr_messages (planted fault 4)
   * - DR-4
     - A release and a decided hit reached the one-entry remap stage in the same cycle and one was
       overwritten. Giving hits priority let a stream of hits starve the release.
     - medium
     - Releases take the remap stage first and the decision stage stalls for that cycle. The
       specification lists every stall.
     - bench misses_fills (dr4_release_against_hits), bench findings
       (probe24_releases_into_full_queue, probe25_release_past_stalled_decision), model gtr_pipeline
       (planted faults 2 and 3)
   * - DR-5
     - With noc_req_ready low, a fifth configuration read filled the configuration queue and stopped
       noc_rsp, so fill data behind it waited, and the parked misses with it.
     - medium
     - At most four configuration requests may be outstanding. A fifth is accepted, dropped and flagged in
       a sticky status bit, and configuration requests have a queue of their own.
     - bench backpressure (dr5_fifth_configuration)
   * - DR-6
     - START(1) completed and sixteen requests to its page filled the parking buffer. The seventeenth
       stalled the decision stage, START(2) waited behind it in the pipeline, and FRAME(1), sent after
       its START, waited behind START(2) on mig_cmd. Without its frame, slot 1 ignored done(1), and
       nothing released the page.
     - high
     - START allocates its slot while valid, fetches the descriptor by a priority bank read or a fill, and
       completes without waiting on the decision stage. FRAME comes before START.
     - bench migration (dr6_start_past_full_parking), model gtr_pipeline
   * - DR-7
     - A core reset cleared a committed write-back that was waiting for noc_req_ready. After the reset a
       miss fetched the old descriptor from memory and reads went to the old frame. Answers to fills sent
       before the reset matched entries allocated after it.
     - high
     - Only the NoC reset clears the outstanding count, and the write-back queue survives either reset
       alone. A commit queues its write-back in the same cycle into room reserved for it. After a core
       reset the ports stay not ready until the tag sweep is done and every answer sent before the reset
       has arrived and been dropped.
     - bench reset_core (dr7_writeback_survives, core_reset_mid_traffic), model gtr_messages
   * - DR-8
     - With ready registered at the sending ports, the output register could not see ready at the edge
       that moves a beat, so a beat left every other cycle at best, 28.8 GB/s against 57.6 GB/s.
     - high
     - The ready pin of a sending port drives its output register's load enable directly, using about
       140 ps of the 410 ps left. Skid buffers stay on the receiving ports.
     - bench workload (workload_hits, figure hit_throughput_gbps)
   * - DR-9
     - Estimated with the kit's clock RC, an LVT tree from the west edge to sinks 238 um away reached about
       343 ps, and 360 ps with OCV, against 350 ps. A macro clock pin joined to an existing leaf added
       about 32 ps there, 40% of the skew budget.
     - medium
     - SLVT clock buffers and gates, estimated with the kit's clock RC. The macro clock pins get leaf
       buffers of their own, balanced to the flops.
     - clock tree check on the routed design (check-clock-tree)
   * - DR-10
     - A clock gate enabled by valid alone kept its flops' clock off, so the synchronous reset never
       reached an idle entry.
     - medium
     - Every clock-gate enable includes its domain's reset.
     - bench reset_core (core_reset_idle), four-state reset check (check-xprop)
   * - DR-11
     - A single-bit error in an unprotected tag gave a false hit, and the request went to another page's
       frame with valid ECC on the data.
     - medium
     - Each way of the tag word holds 15 bits of tag, a valid bit and a parity bit. A parity error is
       taken as a miss and logged. Each decoder then maps 16 TiB. ECC_INJECT bit 8 makes a fill write
       a parity error, so the case can be made at the ports.
     - bench ecc (ecc_tag_parity, ecc_tag_arm_across_commit)
   * - DR-12
     - The valid bits live in the tag macros, so clearing them after a core reset takes 256 cycles before
       the first lookup.
     - low
     - The sweep runs after every core reset with m2s_req_ready low.
     - bench reset_core (core_reset_mid_traffic), four-state reset check (check-xprop)
   * - SR-1
     - The far port was blocked, so the requests parked for a far page could not leave after its fill.
       Near hits of other pages passed the decision edge, which met the plan's condition for freeing the
       fill entry. Another page took the entry, and the parked requests left with that page's
       descriptor.
     - high
     - A fill entry or migration slot, aborted ones included, is kept until no parked request depends on
       its descriptor.
     - bench misses_fills (case1_fill_entry_kept, sr1_far_blocked_near_hits), bench migration
       (case1_slot_reuse_after_abort), bench findings (probe4_second_release_waits), model
       gtr_messages
   * - SR-2
     - After done for slot 2 (page A), the engine sent FRAME for slot 2 to move page B before A's
       write-back was acknowledged. The slot still supplied A's committed descriptor, and the new frame
       replaced it, so A's requests went to B's destination frame.
     - high
     - mig_cmd_ready stays low for FRAME or START while the slot is held. Requests stalled across a bank
       write read the bank again, so freeing a slot never waits on the decision stage.
     - bench migration (sr2_frame_to_held_slot, case2_start_same_page), bench findings
       (finding3_entry_free_with_stalled_decision), model gtr_pipeline
   * - SR-3
     - A core reset emptied the crossing FIFO that held a committed write-back, and the drain after the
       reset waited for its acknowledgement forever. A NoC reset during the drain lost it the same way.
     - high
     - Only the NoC reset clears the crossing FIFOs. The write-back queue keeps each entry until it is
       acknowledged, sends it again after a NoC reset, and is cleared only when both resets are asserted
       together. The drain waits for it.
     - bench reset_core (dr7_writeback_survives, sr3_noc_reset_during_core_drain, both_resets),
       model gtr_messages
   * - SR-4
     - A rejected write left as a poisoned write with the address it would have had, and overwrote a line
       that belonged to another host.
     - high
     - A rejected request leaves with opcode NOACC and device address zero. The memory controller answers
       it with an error and touches no memory.
     - bench interleave (error_log), bench ecc (ecc_double_fill)
   * - SR-5
     - After a NoC reset a fill entry was reused for another page, and a late answer to its old request
       filled the new page with the wrong descriptor.
     - high
     - Every NoC request and answer carries a generation, which advances at every NoC reset and survives a
       core reset. Answers of another generation are dropped.
     - bench reset_noc (noc_reset_mid_traffic, stale_answers), model gtr_messages
   * - SR-6
     - With reset assertion asynchronous, the two pointers of a crossing FIFO were reset in different
       cycles, and the running core domain saw an entry that was never written.
     - high
     - Reset assertion is synchronized too, by two flops in each destination domain.
     - bench reset_noc (noc_reset_mid_traffic), crossing FIFO unit test (tb_async_fifo), four-state
       reset check (check-xprop)
   * - EC-1
     - Software sees STATUS.ECC_CORRECTED and reads ERROR_LOG for the decoder and page whose line it should
       refill. A window miss logged after the corrected error has overwritten ERROR_LOG with class 4,
       decoder 0 and page 0, so the corrected page is lost.
     - medium
     - ERROR_LOG takes an error only if STATUS bits 1 to 4, as the register holds them at the start of the
       cycle, are all clear, so it keeps the first error until software clears every set bit, and a clear
       reaches the log from the next cycle. Made in release 1.2 as a metal-only ECO on spare cells.
     - bench error_log (log_overwritten_page, log_first_of_each_class, log_partial_clear,
       log_clear_same_cycle, log_decision_and_fetch, log_noc_reset, log_core_reset), bench random
       (ERROR_LOG model), unit test tb_config_regs; since release 1.3 the change is in the RTL itself
   * - SG-1
     - Sign-off's clock check holds only the port registers to within 50 ps of the mean arrival, and its
       latency figure is the mean. A tree at 330 to 390 ps, or useful skew that delays one capture group by
       30 ps (184 to 268 ps, 84 ps), passes sign-off against the 350 ps and 80 ps limits.
     - high
     - No sign-off goal: sign-off's figures count the mean and one level's registers. The project's own clock
       check holds the latest sink, SRAM clock pins included, to 350 ps and the spread to 80 ps. Release 1.2's
       spread of 53.6 ps leaves 26.4 ps for useful skew, and release 1.3 spends none of it.
     - make check-clock-tree on the 1.3 layout (run 17): latest sink 229.8 ps, spread 36.7 ps
   * - SG-2
     - The power, hold and leakage ceilings of the grade had no check. Power was set at 99.0 mW, release
       1.2's scaled to 1.0 GHz, but the SRAMs alone take about 87.8 mW at 4.5 mW a macro (12 x 4.5 mW,
       32.3 mW of clock pins and 1.55 mW of leakage), which left the standard cells 11.2 mW against the
       9.8 mW that scaling gives them.
     - medium
     - The power ceiling is built from its parts: 100.0 mW, of which 12.2 mW for the standard cells. Power
       (sign-off's power_mw), hold at FF (sign-off's hold slack) and standard-cell leakage at SS (make
       power-report) are targets of the grade.
     - run 17's record (runs 15 to 17): power 97.53 mW, hold at FF +10.6 ps, leakage at SS 0.638 mW
       without spares
   * - SG-3
     - The cells limit of 100,000 is the planned size, and sign-off allows 1.5 times it: 150,000
       synthesized cells, which the outline could not hold.
     - medium
     - None. The limit is a ceiling at twice the planned 50,000 instances and stays. The die's fixed width and
       height bound the area.
     - sign-off's size check (run 17): 46,998 cells after synthesis
   * - SG-4
     - The die-area goal (at most 30,330 um2, 2% over the die for snapping) passes a core 2.9 um wider,
       which moves every east pin, so the block is no longer a drop-in. Nothing held the pin order or the
       pin shapes.
     - medium
     - The die's width and height are sign-off goals at release 1.2's 146.448 x 203.04 um. The abstract's
       size and every pin's direction, layer, edge and shape are held to release 1.2's by a check of the
       project's own.
     - sign-off's goals check (run 17); make views-pins on the 1.3 views, which fails on an abstract with
       m2s_req_ready moved by one M4 track (make views-cases)
   * - SG-5
     - The plan gave the sending port's ready path 140 ps of 357 ps. A port register's clock can arrive up
       to 50 ps before the mean that the budget counts from, and the early derate takes about 10 ps more, so
       about 300 ps are left, not 357.
     - low
     - The plan's table now gives about 140 ps of about 300 ps.
     - make path-classes on the first trial's global route (run 14): the tier ports' ready inputs, class
       "input tier ready", at +106.3 ps; +65.4 ps at sign-off's extraction on run 17, where
       near_req_ready to the port's almost-full flag is sign-off's worst setup path (+65.0 ps)
   * - WO-1
     - The project's pin check holds the abstract to release 1.2's pin table. The wide abstract (204.12 x
       145.8 um, every signal pin on another edge) fails it on its size and on all 566 signal pins, and no
       wide reference exists before release 1.4.
     - medium
     - Each outline has its own reference. The tall abstract stays held to release 1.2's table. The wide
       abstract is held to the wide pin plan and the die: the SIZE equals the die, every port is planned once
       and has a pin, each pin lies on its group's edge and layer, in group order, and each clock at the
       middle of its edge. Its pin table, written at release 1.4 by the committed script, is the reference
       for later wide releases.
     - make views-pins OUTLINE=wide on the views of the release build (run 21), and make views-pins-case
       OUTLINE=wide, which fails the plan check on m2s_req_ready mirrored onto the south edge, on two north
       pins out of order and on a SIZE one track taller than the die; tests/cases/pins/release_1_4_wide_pins.txt
       from make views-pin-table, against which the same case fails m2s_req_ready moved one M5 track; make
       views-pins OUTLINE=tall against release 1.2's table
   * - WO-2
     - With one folder for each kind of result, make signoff OUTLINE=tall then make signoff OUTLINE=wide in
       one checkout: the second sign-off run empties the sign-off folder that the first's input hold check
       and power report read, and the wide views overwrite the tall views of the same top module's name.
     - medium
     - Every generated file of an outline (flow results, sign-off output, views, pictures, reports) lies in
       that outline's own build tree, build/tall or build/wide, and the outline's table rows are in the
       floorplan stage's key, which every later stage's key includes. Synthesis and the testbench runs, which do not depend on the outline, are
       shared.
     - runs 19 and 21: both outlines built and signed off side by side in one checkout, and each outline's
       checks and views run afterwards and passing
   * - WO-3
     - The east edge was counted at 71 pins; it carries 34 migration command pins, 4 migration done pins,
       32 scan pins, scan_en and test_mode: 72. 100 + 196 + 198 + 71 = 565 against the design's 566 signal
       ports.
     - low
     - Corrected to 72 (566 signal pins).
     - the pin plan check of make views-pins (every port of the pin groups and clocks planned once and
       present, every signal pin planned), which finds 99 M2S and reset pins and core_clk on the north edge,
       196 on the south, 197 NoC and reset pins and noc_clk on the west and 72 on the east on the wide views
       of run 21
   * - WO-4
     - The north macro row cannot be flush with the north core edge. Macro rows snap to the 0.048 um M4
       pitch; with 524 rows the north row would sit at 101.64 um, which is off that grid, so it sits at
       101.616 um, 24 nm below the edge. The tall outline is flush.
     - low
     - Kept at 524 rows, for the 53% starting utilization. The outline table gives each outline's north
       offset (0 and 0.024 um), and the floorplan check allows only that offset.
     - make check-floorplan OUTLINE=wide on the placed and routed wide layouts (runs 18 to 21), and its
       fault cases north_row_lowered and north_row_lowered_on_grid, which lower the north row by half a track
       and by one track more and must fail, in both outlines
   * - WO-5
     - The plan's distances to the banks were short: the set index runs up to about 165 um (bank 0's tag
       macro), and the bank check registers sit about 100 um (north-west) to 140 um (south-east) from a
       decision register at the middle of the band, not 110 um.
     - low
     - Figures corrected; the decision cluster sits a little east of the middle. Both stay under the tall
       outline's 170 um decision path.
     - make path-classes on the wide first trial at global route (run 18): set index to banks 0 to 3 at
       +98.6, +100.5, +91.0 and +106.4 ps, bank check to decision at +180.9, +222.2, +139.3 and +169.0 ps;
       the same classes on the closing layout (run 20's record)
   * - FR-1
     - STATUS bit 1 set and ERROR_LOG holding an earlier error E0. In cycle N the decision and a START read both
       report a corrected error, so neither is logged and the event merger holds the second pulse. In cycle
       N+1 software's clear of bit 1 takes effect, but the held pulse sets bit 1 again in the same cycle. Bit 1
       stays set, ERROR_LOG still holds E0, which software has cleared, and neither new error is described.
     - medium
     - STATUS bits 1 to 3 are set from both sources in their own cycle, and only the counters take the
       merger's held pulse. The STATUS write's clear mask is registered and applied to STATUS and ERROR_LOG
       in the same cycle, and ERROR_LOG takes an error of that cycle when the write leaves none of bits 1 to 4
       set that were set before it. The decision's error is logged when both meet, as before.
     - bench error_log (log_errors_before_clear, which sweeps a corrected hit and a START with a corrected
       read around a clear; log_clear_same_cycle), bench random (ERROR_LOG and STATUS model over the whole
       run), unit test tb_config_regs (FR-1 for each of bits 1 to 3, and 392 clears beside an error, cycle by
       cycle); each fails on release 1.4's RTL (run 22's record)
   * - FR-2
     - The plan filled the configuration queue by holding back configuration responses. They leave on
       noc_req, and the request in service counts against the four, so the queue holds at most three and
       the NoC port's head-ready mutant takes the fifth request at once, as the design does, and survives.
       With the queue full, the 2-entry skid still takes the fifth request and an unknown flit at the pins,
       so only a third flit shows the mutant.
     - medium
     - The queue is filled while core_rst_n is held, since configuration requests wait for its release. A
       fifth request, a flit of an unknown kind and fill data are then offered in consecutive NoC cycles, and
       each must be taken in the cycle it is offered with noc_rsp_ready high. CFG_OVERFLOW is checked after
       the release and BAD_FLIT in a case outside the reset.
     - bench reset_core (fifth_configuration_in_core_reset, fifth_configuration_unknown_flit_and_fill);
       sign-off's mutant check, which now catches the head-ready mutant (run 23)
   * - FR-3
     - Case FR-2 cannot fail on release 1.4's RTL, whose NoC port already takes and drops both flits at once.
     - low
     - FR-2's case is seen to fail on release 1.4's RTL with the head-ready mutant applied and to pass without
       it. FR-1's cases fail on release 1.4's RTL.
     - run 22's record quotes the failing lines of reset_core under the mutant, and of error_log, the random
       runs and tb_config_regs on release 1.4's RTL
   * - SD-1
     - The plan gave the derivative the grade's targets, among them power at the workload of at most
       100.0 mW, the tall die goals and release 1.2's pin table. By sign-off's counting the 24 SRAMs alone
       take about 175.7 mW (24 x 4.5 mW taken as active, 64.6 mW of clock pin energy at 2.69 pJ a cycle
       each and 3.1 mW of leakage, an estimate from the abstract models), and with the standard cells'
       12.2 mW the block takes about 187.9 mW. The die of about 178.848 x 248.4 um cannot meet the tall
       die goals or release 1.2's pin table.
     - high
     - The derivative has limits of its own. Its die area goal, at most 46,200 um2, comes from its outline
       at 53% starting utilization. Its pins are held to the tall pin plan's edges, layers and order until
       release 1.6, whose pin table is the reference for later releases. Power at the workload is at most
       190.0 mW, of which the standard cells take at most 12.2 mW.
     - the sign-off run of coesite_gtr_512 (die area goal, power at the workload) with make power-report
       OUTLINE=sets512 for the standard cells, and the pin plan check of make views-pins OUTLINE=sets512; in
       run 25, 45,744 um2 of die, 187.19 mW with 11.33 mW in the standard cells, and every pin on its planned
       edge, layer and place in order
   * - SD-2
     - The plan added about 35 um to the clock and set index paths. core_clk enters at the middle of the
       west edge, and the farthest corner lies 296.6 um from it against 241.5 um in the tall outline. The
       high half's pins in a north bank lie up to 22.7 um farther from the band. Both paths therefore gain
       about 55 um, and the latest insertion scales to about 280 ps, not 260 ps. The plan named the east
       banks for the bank check to decision, but the decision register sits at the east end of the band,
       so the long paths are those of the west banks (about 200 and 220 um).
     - low
     - The figures are corrected to about 55 um more on the clock and set index paths and about 280 ps of
       insertion against 350 ps, and the west banks are named as the long bank check paths.
     - make path-classes OUTLINE=sets512 on the derivative's first trial at global route, with the set
       index and the bank check to decision by bank and half, and make check-clock-tree OUTLINE=sets512 on
       its routed layout, the 24 SRAM clock pins included; in run 24 the west banks' checks to the decision
       kept +88.4 and +101.5 ps at global route, and in run 25 the latest sink came at 282.9 ps

Leakage recovery (release 1.7)
------------------------------

Every pin of the bank instance was traced (set, chip enables, write strobes, sweep, fill and lookup tags,
the registered LRU way, the slot lines). Only the data word and the tag parity flip depended on another
bank's tag read, so the new rule of ECC_INJECT removes every same-cycle path from one bank's tag read to
another bank's macro pins. With LR-1 fixed, the rule stays within release 1.6's interface, which let either
of two cache writes take the error, through an uncached fill, a tag injection across commits, a write to
ECC_INJECT in the clearing cycle, the core reset (which clears arm and the use flag, and whose sweep blocks
fill and commit writes), the NoC reset and scan shift. Recomputed with LVT leaves, the insertion cap holds
(about 299 ps, and about 339 ps at worst), and the leaf swap alone, at about 0.89 mW, meets 1.026 mW if the
RTL change recovers nothing.

.. list-table::
   :header-rows: 1
   :widths: 7 40 8 35 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LR-1
     - The plan stated the rule on arm being set. Arm clears one edge after its use flag is set, so it
       still reads 1 in the cycle after the write that took the error. A fill to bank 0 takes the error in
       cycle C while the bank's one port holds back a commit to bank 0. The commit is granted in C+1, arm
       still reads 1, and its word is inverted too, so two descriptors hold the error where the interface
       allows one. A commit in C and a fill in C+1 fail the same way.
     - medium
     - Every condition is stated on inject_active, which is arm set and not used in the cycle before.
     - the core's unit testbench tests/unit/tb_core_inject.sv (make unit), with a fill and a commit in one
       cycle, the commit present or not and the fill cached or not, and both back-to-back orders, each
       checked for the error in exactly one descriptor, and make check-inject-mutant, which passes only
       when that bench fails on a copy of the RTL whose inject_active drops the used term
   * - LR-2
     - The change removes only the return half of the failing path. fill_cached still runs from the filled
       bank's tag read to the middle of the band and on to the override flag and descriptor mux of stages
       3 to 5 and of the four decision queue entries, the LRU update, the fill table and the migration
       table's line record, about 200 to 220 um from the west banks. The plan's estimate credited the
       change with most of the 0.40 mW of SLVT data cells, though the record does not separate the two
       halves.
     - medium
     - Both halves are named. The first half stays unless the trial shows that it needs many SLVT cells.
       Registering fill_cached and fill_way beside the macros would be a pipeline change, which reruns the
       pipeline model and gets its own review first. The estimate becomes a range.
     - run 26, the trial at placement and global route of all three levels: make path-classes with the
       classes of both halves by bank and half, with every data cell at RVT and after the swap, and their
       SLVT cells, and make power-report for the leakage by cell group
   * - LR-3
     - The plan's leaf estimate (18% of a stage, about 10 ps at every sink alike, a spread of about 65 ps)
       contradicted the all-LVT trial. There +85 ps at the latest sink is 30% of the whole insertion and
       the spread grew by 29.1 ps, so the added delay differs between sinks. The post-tree step moves
       channel leaves and rehangs sinks after the builder balanced them, and a slower LVT leaf loses more
       on that longer wire. With two thirds of the trial's spread growth at the leaves, the spread reaches
       80 ps.
     - medium
     - The estimate is corrected to at least 16.5 ps a leaf, about 300 ps at the latest sink and a spread
       that may come near 80 ps. The leaf swap is tried on the derivative through the post-tree step to
       the project's clock check first. If the check misses, SLVT is kept on the moved or rehung leaves,
       and then on the leaves of the earliest and latest sinks.
     - make check-clock-tree on each level after the leaf swap, in run 26 and in run 29, the release build
   * - LR-4
     - The plan counted the leaf buffers of the SRAM clock pins among the LVT leaves. The post-tree step makes
       them from a fixed SLVT master after the tree is built, and the threshold swap keeps every cell that
       drives a clock net, so the builder's buffer list does not reach them. They would stay SLVT while the
       flop leaves slow down, and the step's first pick assumes an SLVT buffer's delay.
     - low
     - These buffers stay SLVT (about 0.008 mW together) and are out of the count. Their aim is taken
       again from the project's clock check after the flop leaves change.
     - make check-clock-tree on each level with the SRAM clock pins (12 at 256 sets, 24 in the
       derivative), against the same 350 ps and 80 ps, in runs 26 and 29
   * - LR-5
     - The plan's estimate did not add up from its own parts. The record's figures give 1.143 - 0.25 - (0.30 to
       0.36) = 0.53 to 0.59 mW, not 0.75 mW. A power at the workload that falls by the same amount mixes
       the leakage at SS with the power at TT, of which leakage is a small part, while slower LVT clock
       edges can raise the flops' internal power.
     - low
     - The estimate is given as a range with its assumptions, and the power at the workload of each level
       is measured against release 1.6's figure.
     - make power-report at SS and sign-off's power at TT of each level, in runs 27 and 29

In the trial the leaf swap kept every level within the own clock check's limits, but the tall outline came to
71.7 ps of spread and 1,368 hold buffers, and the two fallbacks of LR-3 left the buffers over 1,100. The
levels therefore differ (the record of runs 26 to 29): the derivative's tree builder makes LVT leaves, and the
256-set outlines' builder makes SLVT leaves at a 20 ps skew bound, which the post-tree step takes to LVT, with
the tall outline's moved leaves kept SLVT. In run 29 the spread is 61.8, 35.5 and 51.5 ps (derivative, tall,
wide), the hold buffers 917, 1,011 and 774, and the power at the workload under release 1.6's at each level.

Repairs (release 1.8)
---------------------

RP-1 to RP-4 are defects of release 1.7, each shown at the ports by a failing case. Their repairs change no
port, pipeline stage, latency or budget, so they had no review of their own before the RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 7 40 8 35 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RP-1
     - A fill entry kept the cached flag and way of its own tag write after a later fill of its set took
       that way. Page A holds slot 0, P3's fill writes way w and stays allocated behind a full far queue,
       P2's fill takes way w, and START for P3 records way w as its line. P3's commit then writes frame F
       into P2's line, and every hit on P2 leaves with frame F. The same line could be recorded when START
       took it at the edge of another page's write to that way, and a START that had allocated its slot
       without a line protected no way.
     - high
     - A cached fill write clears the flag of every other entry of its set that holds the way it takes. For
       the active START the victim choice keeps the way of the page's written fill entry, or both ways of
       the set while START's read may still hit, from the cycle after the allocation edge.
     - bench findings (stale_frame: commit_after_line_replaced, start_at_fill_write), bench set_churn
       (outside the sign-off lists), the core's unit testbench tests/unit/tb_core_line_guard.sv
   * - RP-2
     - A request R read a hit on page A while the decision stalled behind a full parking buffer. A's line
       was replaced, A was migrated without being cached, and the slot freed at the write-back's
       acknowledgement. R then decided on its own read and left with the old frame and tier, because the
       stage and queue compares saw only cache writes.
     - high
     - A commit of a page that is not cached takes its turn at the bank ports and writes nothing, so the
       compares see it, and the slot frees only after that turn.
     - bench findings (uncached_commit)
   * - RP-3
     - In the drain after a core reset, a WB_ACK that matched no write-back was dropped without setting
       STATUS.STALE_ANSWER, because the flag was held off until READY for every answer.
     - medium
     - Only fill data are dropped without the flag before READY.
     - bench findings (drain_ack: stray_ack_in_drain, old_ack_after_noc_reset_in_drain)
   * - RP-4
     - The bad-flit toggle's return to zero in a NoC reset of 5 ns could reach its synchronizer after the
       core-side copy of the reset had ended, and set STATUS.BAD_FLIT with no bad flit. With 1.0 ns on the
       toggle's wire, 18 of 100 reset phases did.
     - medium
     - The core side counts toggle edges only once it has sampled the toggle at zero since the NoC reset.
     - the unit testbench tests/unit/tb_noc_side_reset.sv (make unit), with 0 to 1.0 ns on the toggle's
       wire at 100 reset phases

Test gaps
---------

These weaknesses of the tests are known and stay listed until a test closes them.

* The stale_frame case start_at_fill_write meets the edge of another page's fill write at one offset of its
  sweep, and only at the bench's clock ratio. The combined findings run stops at its mismatch limit inside
  commit_after_line_replaced on release 1.7, so the sweep shows its failure there only when run alone.
* uncached_commit fills the parking buffer at the bench's PARK_DEPTH of 12 and was not run at 20.
* The second form of drain_ack relies on the stale acknowledgement reaching the block before the
  acknowledgement of the write-back sent again, which holds with the bench's least answer delay of four NoC
  cycles.
* tb_noc_side_reset sweeps the toggle's wire delay up to 1.0 ns, the constraints' bound, and no further.
* set_churn, the random run confined to three sets, is outside the sign-off lists, which hold twelve runs.
* The protocol models run at two pages, one set, one fill entry and one slot, a size at which neither RP-1
  (three pages of one set and a slot) nor RP-2 (two slots that hold both ways of a set) can occur. They were
  not enlarged for release 1.8.
* tb_core_line_guard runs at 256 sets only, with one START and one competing fill a set at a time, and no
  tag parity error, ABORT, NoC reissue or ECC_INJECT. It ends the window of START's read on the core's own
  line and fill flags, so a core that set them too early would shorten the window unseen, and it infers
  the LRU way from the sweep instead of reading it.

* The cycle in which a STATUS clear takes effect is judged cycle by cycle only in the unit testbench. The
  top-level runs judge it from outcomes: error_log sweeps the clear over a run of rejections and sweeps a
  corrected hit and a START's corrected read around a clear, and the random runs' model allows every order
  of events that the windows of the port transfers leave open. The FR-1 sweep places its events in exact
  core cycles only at the 1.0 ns to 1.25 ns clock ratio; its check that both outcomes occur catches a sweep
  that misses the clear, but not one that misses the exact cycle in which the two errors meet. On release
  1.4's RTL one trial of the sweep, and both random seeds, failed.
* The random runs make no START read errors, so the decision's priority over a START read's error in
  ERROR_LOG is judged only by the directed runs. They arm ECC_INJECT with the block drained, not in
  traffic, and the errors of requests lost in a core reset come from the testbench's own prediction.

* SR-6 is a race between an asynchronous reset edge and a clock edge. RTL simulation resets both pointers in
  the same time step, so no simulation here can show the fault or its absence. The fix stands on the
  structure (two synchronizing flops for assertion in each domain), which sign-off's crossing check reads.
* Sign-off's mutant check, in its standard draw and in a second draw (seed 1), leaves six survivors, each
  found to be equivalent by reading the RTL:

  - Bit 16 of the migration table's active key at reset is never read, because every reader of the key is
    gated by a fetch flag that the same reset clears and that is set in the cycle the key is loaded.
  - The stuck-at-one line flag of a migration slot changes no write, because a page held by a slot has only
    the START's own fill entry, which writes the cache once, and any other write of the page finds its tag in
    the slot's way.
  - A decision queue entry that loads data during reset holds only key and payload bits, which are read
    only when the entry is valid, and it is valid again only after a push that reloads them.
  - A fill entry that keeps its old descriptor after a commit is freed before the slot stops supplying the
    page's descriptor, so nothing reads it.
  - A bank's capture valid flag stuck at one feeds only an assertion, and the check registers reload the
    same values.
  - LRU bits left uncleared by a core reset only rename the two ways of a set whose tags the reset
    invalidated, and no port or register shows a way number.

* The saturation branch of the event merger is the one branch that coverage misses, and no input reaches
  it. It is taken only when more than three events of one counter wait at once, which needs three START
  reads with an error during one run of decision events without a gap. A decision reports an ECC event only
  for a read with a nonzero syndrome, which waits a cycle in the decision queue, so such requests leave the
  decision at most four in every five cycles, and each idle cycle passes on one waiting event. A tag parity
  event comes only from a miss, which parks, so at most PARK_DEPTH of them come in a row, while a START
  whose read meets a parity error waits for a fill before the next command. A START read reports one event,
  and in the densest sequence of commands the STARTs completed ten cycles apart. At most one event therefore
  waits. A copy of the RTL that recorded the merger's largest sum of events saw 2 over every run of the
  bench, including ecc_events_repeated (three corrected START reads within one run of corrected hits). Of
  the mutants of that branch, comparing the sum with 1 instead of 3 fails ecc_events_same_cycle,
  ecc_corrected_same_cycle and ecc_events_repeated, while saturating at 1 instead of 3, or comparing with 2,
  passes every run.
* The response limits of the testbench count only the cycles in which the bench holds back nothing that the
  response can wait for. For a request or a migration command these are the cycles with both resets released,
  every ready input high, and no answer, migration command, copy or done pending. A fault that keeps the NoC
  model or a migration busy, such as a block that sends the same fill again and again, is still found only by
  the drain limits (20,000 cycles), the 4,000-cycle limit of a migration command or the run's watchdog, which
  fail but do not end the run.
* The testbench's top copies every input pin from the bench's interface signals in module-level
  processes, because sign-off's simulator (Verilator 5.046) computes a netlist gate once at time zero and
  never again when every input of it is written from the bench's class through the virtual interface and
  the model has a delay known only at run time. In both netlists this hit only the NoC test-mode reset
  selection (~noc_rst_n | ~test_mode), and the gate-level runs of reset_noc failed in scenario
  test_mode_resets. ``make check-simulator-case`` shows the fault on six small variants (blocking and
  nonblocking writes, from the class's thread or from a task called at a clock edge, an assign or a cell)
  and none on five (one input from module code, constant delays only, module-level writes, and the copy
  that the top now uses). The case fails once the simulator gives another result, and the copy can then be
  reconsidered. The same runs pass in the four-state simulator with either top.

* Sign-off's RTL check proves the netlist against the RTL by structure, and leaves to 20,000 random cycles
  the points that its solver does not decide. In release 1.0 these were 20 of the 34,135 compare points, bits
  of the banks' check_syndrome registers. Synthesis now keeps the six SEC-DED encoders as written, and the
  check proves every point of run 11. In one trial of the same flow it left 4 of the data macros' check bit
  inputs (wd_in[59] and wd_in[60] of both ways of bank 3) to random cycles, where the layout's repairs had
  rebuilt the XOR logic in front of them. The project's own equivalence step proves the placed netlist with
  its registers unpaired, so it never compares those registers or pins one to one. Keeping that logic from
  the repairs cost 130 um2 and 230 hold buffers in a trial, and was dropped.

* The derivative's surviving mutant, the stage-3 override's fill match stuck at 0, is taken as equivalent by
  reasoning: a fill's tag read takes the bank's one port in the cycle before its tag write, so only a request
  that the decoders rejected can stand in stage 3 when the fill writes, and its descriptor is never used. A
  monitor on a scratch copy of the RTL never saw the match in the twelve runs, which supports the reasoning
  but is no proof.
* The core's error injection bench (LR-1) drives the core with ideal neighbours, meets a fill and a commit
  at one timing for each case, and models the ECC_INJECT register in place of the configuration block. A
  core reset or scan shift with the arm set, and what later requests read from the corrupted word, are left
  to the testbench's directed and random runs.
* The protocol models are not run again for the derivative. They hold one set and one bank port, and the
  half select lies outside them, so the halves are judged by the testbench alone, with two pages that
  differ only in page[8] at both set counts.
* Of the derivative's power limit of 190.0 mW, about 175.7 mW are the SRAMs as the abstract models count
  them, with each macro active and its clock pins charged in every cycle. The power check therefore holds
  the standard cells to their budget and the SRAMs only to that estimate.
* With ECC_INJECT's arm held clear at the core's input, make equivalence-inject compares the core's new
  netlist with release 1.6's, since in the full netlists the arm is a register that no input can hold.

These gaps were listed here before and are now closed by tests:

* The derivative's standard-cell leakage at SS, 1.143 mW in release 1.6 against the specification's
  1.026 mW, is 0.638 mW in release 1.7 (run 29, make power-report), and its open item is gone.

* At 1.0 GHz sign-off's mutant check left the NoC port's head-ready mutant (the condition of head_ready =
  config_ready stuck at 1) as a survivor, since the testbench no longer filled the configuration queue, and
  only the unit testbench tb_noc_port caught it. The reset_core run now fills the queue through a core reset
  (FR-2) and fails on the mutant, and sign-off's mutant check catches it.
* The random runs' ERROR_LOG model stopped judging after the first STATUS clear, and the random runs made no
  corrected or tag parity errors. The model now judges ERROR_LOG and STATUS bits 1 to 4 over the whole run,
  clears included, and about one loop in eight arms ECC_INJECT for a corrected or a tag parity error.

* The mutant in which fill entry 3 keeps the way that its bank offers when the fill data arrive was caught
  only through the simulator's random value on the idle SRAM's output. The findings run now starts with
  fill_way_against_offered_way, which does the following for each of the eight fill entries. The last fill
  before page p's data is the first page of a fresh set, and back-to-back hits on it read that set in every
  cycle while p's data arrive, so its bank offers that page's way. p is the second page of its own fresh set
  and takes the other way. START then takes p's way from the written fill entry, and requests to p and to
  the other page of its set after the commit show which way the commit wrote. The scenario checks that the
  hits left one per cycle with a latency of 8, so the set was read in every cycle. The mutant fails this
  scenario at fill entry 3 under every seed and start state tried (bench and simulator seeds 1 to 4, each
  with the simulator's initial values set to zeros, ones and random), where the earlier testbench passed
  under simulator seeds 4 and 5.
* Some mutants ended as "hung" in sign-off's list, because the testbench stopped at its time-out and not at a
  failing check. The testbench now limits the wait of every request (500 core cycles) and every command on
  mig_cmd (500 core cycles), counted as in the open item above, of every configuration request (600 NoC cycles
  with noc_req_ready high and both resets released) and of every committed write-back (600 NoC cycles with
  noc_req_ready high and the NoC reset released). Each limit is derived from the specification in the
  testbench, names the request that did not complete and ends the run. The mutants that hung in the standard
  draw (a fill answer that never matches its page, the NoC reset held in the core domain, an inverted fill
  write enable of bank 3) and in the seed-1 draw (a write-back queue slot that always pushes, a fill answer
  path that drops every answer, a decision stage that never stalls, the NoC reset held in the core domain in
  test mode) now fail at a check within about 3,500 core cycles. Two mutants that fill_way_against_offered_way
  left waiting, a write-back queue slot that never holds its entry (standard draw) and a slot that never takes
  a fill entry's descriptor (seed-1 draw), fail at the write-back and command limits within about 6,200 core
  cycles.
