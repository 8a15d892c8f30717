Coesite-GTR specification
=========================

Coesite-GTR is the interleaved granule table and tier remap block of a CXL memory-expansion controller. It
sits behind the controller's x16 link, takes one 96-bit M2S request per core cycle from the transaction
layer, and hands each request, with its device address, to the near (DDR5) or the far memory controller.
Four HDM decoders remove the host interleave, and a descriptor cache of four banks holds the ownership
descriptor of each 2 MiB device page. Misses and requests to pages under migration wait in a parking buffer,
and descriptors travel to and from memory over a NoC port. The block is built in ASAP7 as one flat level,
closed at 1.0 GHz on the core clock and 800 MHz on the NoC clock, with about 50,000 instances and twelve
SRAM macros. Release 1.3 is the 1.0 GHz speed grade of release 1.2, which closed at 900 MHz, release 1.4 gives
it in a second, wide outline, and release 1.5 revises the error log's rule in the cycle of a STATUS clear
(`Events`_) and adds spare flops on noc_clk (`Spare cells`_) in both outlines. Release 1.6 adds a
derivative with 512 sets in each cache bank and 24 SRAM macros (`512-set derivative`_). Release 1.7 lowers
the leakage of all three levels through a change to the error injection and LVT leaves in the clock tree
(`Leakage recovery`_).

What the block does at its ports, including every register, word format and ordering rule, is given in the
Coesite-GTR interface. This document describes how the block is built, and derives its sizes, floorplan,
clock tree, power grid and scan structure. Figures that depend on the SRAM macros are estimates from their
abstract models.

Clocks and modes
----------------

core_clk (1.000 ns) clocks everything except the NoC side, which runs on noc_clk (1.250 ns). The clocks are
asynchronous and meet only in the crossing FIFOs and in two-flop synchronizers. In shift mode (test_mode and
scan_en high) both clock pins carry the 100 MHz tester clock under the same clock names, and no scan chain
crosses from one clock to the other. Constraints cover two modes, func and shift. The timing targets are
taken at SS, 0.63 V, 100 C with 5% OCV, and hold is checked at FF as well. Uncertainty is 33 ps for setup and
8 ps for hold.

The sign-off modes drive every input through a BUFx2_ASAP7_75t_L and load every output with 4 fF. A chip
drives the inputs with its own cells, so the layout repairs hold as if an ideal source drove the data inputs,
and input hold must pass at FF with either driver. The layout repairs hold to a margin of 10 ps. Once the
data cells have moved to RVT after routing, sign-off reads within about 1 ps of that at FF, and a chip that
times the block flat needs 4 to 6 ps of what is left, so hold at FF must stay at 7 ps or more.

Speed grade
-----------

Release 1.3 runs core_clk at 1.000 ns, where release 1.2 ran it at 1.111 ns (900 MHz). Everything else
stays as in release 1.2: the function, whose ERROR_LOG change now stands in the RTL itself, the outline, pins
and pin order, the clock tree's design, the scan structure, the spare cells and the ECO stage, and every other
target. noc_clk stays at 1.250 ns and the shift mode at 10 ns. The port budgets stay in picoseconds, because
they are flight time to neighbours across the die, which does not shrink with the clock. The insertion delay,
skew, SLVT, static drop and hit latency limits stay as well. A block closed at 1.0 GHz also serves a chip that
runs core_clk at 900 MHz, since a longer period only adds setup slack and hold does not depend on it.

==========================================  ==============================  ==============================
Item                                        Release 1.2, 900 MHz            Release 1.3, 1.0 GHz
==========================================  ==============================  ==============================
core_clk period                             1.111 ns                        1.000 ns
Cycle left after the port budget and        M2S 628, tier 468,              M2S 517, tier 357,
33 ps of uncertainty                        migration 578, NoC 657 ps       migration 467, NoC 657 ps
Crossing and reset-pin bound                1.111 ns                        1.000 ns
Threshold swap target, setup repair         65, 80, 90 ps                   59, 74, 84 ps
margin, downsizing target
Macro power for the static drop             4 mW                            4.5 mW
Power at the workload, TT                   87.40 mW measured (estimate)    at most 100.0 mW
Standard-cell leakage at SS                 0.549 mW measured               at most 1.026 mW
Hit latency                                 8 cycles, 8.9 ns                8 cycles, 8.0 ns
Hit throughput                              57.6 GB/s                       64.0 GB/s
==========================================  ==============================  ==============================

The power ceiling is built from its parts. The SRAMs take about 87.8 mW at the workload (12 x 4.5 mW,
32.3 mW in their clock pins and 1.55 mW of leakage, an estimate from their abstract models), which leaves
12.2 mW for the standard cells, against about 9.8 mW for release 1.2's cells scaled to 1.0 GHz. The leakage
ceiling is release 1.0's figure, with every data cell on LVT.

Release 1.0, with every data cell on LVT, closed with +122.4 ps at 1.111 ns, so its longest path took about
0.99 ns. Release 1.2 moved about 69% of the data cells to RVT and closed with +75.0 ps. Its threshold swap
had taken every path with more than 65 ps at 1.111 ns to RVT, so its own layout misses setup at 1.0 ns. Before
the swap, release 1.2's flow at 1.0 ns leaves no class of path failing at global route (run 14). The grade is
therefore reached by the swap's target and the repair margins before it, which the flow derives from the
period (see `Threshold voltages`_), with no change to the RTL and no useful skew in the clock tree.

Units
-----

============================  ==========================================================================
Unit                          Work
============================  ==========================================================================
Ingress                       M2S skid buffer, window match, interleave strip, divide by three
Descriptor cache (4 banks)    one tag and two data macros a bank, read capture, tag compare, way select,
                              SEC-DED syndrome, LRU bits in flops
Decision                      bank select, ECC correction, live page match, hit, park or reject
Page tables                   fill table (8 entries), migration table (8 slots)
Parking buffer                PARK_DEPTH entries (12, legal 12 to 20), release in arrival order per page
Migration port                mig_cmd registers, START allocation and completion, done register
Remap and tier ports          device address, NOACC for rejects, two output queues of 4 entries
NoC side                      flit packing and unpacking, crossing FIFOs, generation, write-back queue,
                              configuration queue and registers
Reset control                 reset synchronizers, reset classes, reissue after a NoC reset
============================  ==========================================================================

The top module coesite_gtr holds the shell (ingress, remap, tier ports, NoC side, reset control) and the
core (u_core: banks, decision, tables, parking buffer, migration port). Every SRAM, clock gate and
synchronizer sits behind a wrapper (gtr_sram_256x64, gtr_sram_256x34, gtr_clock_gate, gtr_sync,
gtr_reset_sync).

Hit pipeline
------------

A hit uses eight of the nine cycles that the latency allows. The ninth is held in reserve for the
floorplan.

====  ==============  ========  ==============================================================
Edge  Register        Module    Work before the edge
====  ==============  ========  ==============================================================
0     ingress         ingress   M2S transfer into the skid buffer
1     decode          ingress   window match in all four decoders, offset in the winning window
2     strip           ingress   interleave strip and divide by three, position and range check,
                                page, set and tag
3     macro address   bank      set index at the hit bank's three macros
4     bank read       bank      macro outputs captured beside the macros
5     bank check      bank      tag compare, tag parity, way select, ECC syndrome
6     decision        decision  bank select, live page match, access check, hit, park or
                                reject
7     output          remap     remap and tier select, valid rises at the tier port
8                               tier transfer
====  ==============  ========  ==============================================================

Only the hit bank is read in a cycle, so back-to-back hits sustain one request per cycle. The testbench's
workload run measures a hit latency of 8 cycles (8.0 ns) and 64.0 GB/s over 4,000 back-to-back hits. The
read path is kept beside the macros up to edge 5, and only the selected 64-bit word, its syndrome and the hit
result travel to the decision stage, which has a full cycle for that wire (see `Floorplan`_).

The stages from edge 3 to edge 5 never hold, because a macro's output is only valid in the cycle after its
read. A queue of four entries in front of the decision takes the requests that arrive while the decision
stalls, and the strip stage only issues a read when a registered count of the requests between the strip
stage and the decision leaves room in that queue. A word whose syndrome is zero goes to the decision as it
was read. A word with a nonzero syndrome is held for one cycle in the queue and stored corrected, which keeps
the correction off the decision path. Only reads with an ECC error take that extra cycle.

A sending port loads its output register when the register is empty or its ready pin is high. The output
register is clock-gated, and the ready pin reaches the enable of its clock gate and the queue's read pointer
in the same cycle. The 610 ps tier budget and 33 ps of uncertainty leave 357 ps of the cycle. A port
register's clock may arrive up to 50 ps before the mean arrival that the budget counts from, and the early
derate takes about 10 ps more, so about 300 ps are left for those few gates, where a load enable on each of
the 97 flops would have needed a fan-out tree of about 140 ps. A registered ready would move a beat only
every other cycle (32.0 GB/s), which is why the path stays combinational. The pipeline behind the port
stops on a registered almost-full flag, set while the output queue has two or fewer free entries, so the
items already in flight still fit.

Address decoding
----------------

Edge 1 compares HPA[51:28] with each enabled decoder's base and limit, picks the lowest-numbered hit and
subtracts the base. Edge 2 strips the interleave as the interface defines it. The ways code is split into
a power of two 2^k and an optional factor of three, and the granularity code g gives a shift of g + 2 line
bits.

The chunk index at the smallest granularity (256 B) is offset[45:2], 44 bits. It is divided by three once,
whatever the codes. Floor division composes, so

    chunk div N = ((offset[45:2] div 3) >> k) >> g

for N = 3 * 2^k, and the same shifts without the division serve the powers of two. The DPA then takes the
offset's bits below the granularity and the stripped bits above it. The position is chunk mod N. For
N = 3 * 2^k it is ((chunk >> k) mod 3) * 2^k + chunk[k-1:0]. The residue mod 3 is found from the low two
bits of x and x div 3 as (x + (x div 3)) mod 4, because x - 3 * (x div 3) and x + (x div 3) agree mod 4.

The divide by three is exact and fits one stage. Each radix-4 digit of the dividend weighs 1 mod 3, so the
remainder of the dividend above digit i is the sum mod 3 of the digits from i upward. A parallel prefix over
the 22 digits forms these sums in five levels, with each residue held one-hot in three bits. Quotient digit
i is then (4 * r + digit i) div 3, where r is the residue above digit i, which is a small function of five
bits. The prefix replaces the 44-step carry chain of a long division and keeps the stage within the cycle.

Descriptor cache
----------------

Memories
^^^^^^^^

===============  =====  ==========================  ========================================
Macro            Count  Size (um)                   Use
===============  =====  ==========================  ========================================
fakeram_256x64   8      16.72 x 42.00 (702 um2)     one per way per bank, descriptor and check bits
fakeram7_256x34  4      8.93 x 42.00 (375 um2)      one per bank, two ways of tag, valid and parity
===============  =====  ==========================  ========================================

The withdrawn 256x128 macro is not used. The technology set-up copies the kit's platform into the build
folder without its views, so any reference to it fails the build. Each macro's wrapper has its own
behavioural model, because the kit's model ORs a write into the old word. In the models a write replaces
the word, a read returns the word in the next cycle, and the output is unknown after a cycle without a
read. The design therefore uses a read result only in the cycle after the read, and issues a read only
when its capture is certain.

Word formats
^^^^^^^^^^^^

A data word is the 56-bit descriptor in [55:0], with the fields that the Coesite-GTR interface gives under
Word formats, and its 8 check bits in [63:56]. A tag word holds way 0 in [16:0] and way 1 in [33:17]. Each way
is {parity, valid, tag[14:0]}, and parity makes the 17 bits even. With the set index page[7:0] and the tag
page[22:8], each decoder maps 16 TiB of DPA.

SEC-DED
^^^^^^^

The check bits form a (64,56) Hsiao code. Check bit j has the unit column j of the check matrix. Data bit i
has the i-th of the 56 columns of weight three, taken in lexicographic order of their bit positions
(a < b < c, with a varying slowest). Every column has odd weight and every check bit covers 21 data bits.

The syndrome is the stored check bits XOR the check bits computed from the stored data, and is formed at
edge 5 beside the macros. A syndrome of zero means no error. Otherwise the word is corrected in the queue in
front of the decision, where a syndrome equal to a data column flips that bit and a syndrome of weight one
is an error in that check bit. Any other syndrome is uncorrectable. Every single-bit error is corrected and
every double-bit error is detected.

Bank port
^^^^^^^^^

Each bank's three macros share one address and act as one single port. When several users want a bank in
the same cycle, the first of this list gets it:

1. the tag and data write of a fill
2. the data write of a commit
3. the tag read of a fill
4. the priority read of a START
5. the pipeline read

A pipeline read that loses stalls edge 2 and the stages before it, which is contention. Every request
between its bank read and the decision compares its page with each cache write by a fill and with each
commit, and takes the written descriptor when the page matches. A commit of a page that is not cached takes
its turn at the ports like a cache write and writes nothing, so the compare sees every change of a
descriptor. A request therefore never decides on a word older than the last write, and a fill entry or slot
never waits for such a request before it frees. A START's read is
dropped and issued again if a write reached the bank after it.

Fills and the choice of way
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The tag macro has no write mask, so a fill writes its tag word by read, modify and write. The tag word is
read in one cycle, and in the next cycle of that bank the tag word and the victim's data word are written
together, with no other tag write between. The victim is chosen in the write cycle from the tag word read,
the LRU bit and the migration table as it stands then:

1. the way that already holds the page
2. else a way that is invalid or has a parity error and holds no migration slot's line
3. else the LRU way, unless it holds a migration slot's line
4. else the other way, unless it holds a migration slot's line
5. else the descriptor is not cached

A slot records the bank, set and way of its line, so this test does not rest on a tag that may be corrupt.
From the cycle after START allocates its slot until it records its line, the way that its page's written fill
entry holds counts as the slot's line, and while START's priority read may still hit, both ways of the set
do. A fill entry records
whether its tag write cached the page and in which way, and a later fill that takes that way of the set
clears the entry's flag, so a START never takes a replaced way from an entry.
When both ways are free, the LRU way is taken. The written tag word has correct parity in every way except one
that holds a slot's line, whose bits are written back unchanged. One LRU bit per set, in flops, points at the
way used less recently, and is updated by hits and fills.

After every core reset the block writes zero into all 256 words of the four tag macros, one address a
cycle, which clears every valid bit with correct parity. The four banks are swept in parallel in 256
cycles.

Error handling
^^^^^^^^^^^^^^

A lookup hits a way that holds the page with correct parity, whatever the parity of the other way, because a
page is cached in one way at most. Otherwise a tag parity error in either way makes it a miss, because the bad
way might have held the page. The fill that follows rewrites the tag word. A single-bit data error is
corrected before the decision and the word is not rewritten. A double-bit error rejects the request and the
line stays until a fill replaces it. For a START's priority read, a tag parity error or a double-bit error is
handled as a miss, and the descriptor is fetched by a fill, which replaces the line. Every error is counted
and logged as the interface describes. ECC_INJECT acts in the data path of the write, after the encoder.

Page tables and parking
-----------------------

A page means a decoder and a DPA page. The fill table has 8 entries and the migration table 8 slots. Each
entry holds the page, its state and, once known, the descriptor. At edge 6 the decision compares the
request's page with every fill entry, every slot and every parked page. This live page match sees the
tables as they stand in that cycle, with the entries that are allocated, filled, released or committed in
it. A match made at an earlier stage would be stale at the decision, and would strand parked requests or send
duplicate fills. The match and the same-cycle commit form a loop that pipelining can't split.

Decision
^^^^^^^^

The decision takes the page's descriptor from the first source that has one:

1. The page's migration slot. While it is allocated and not committed the request parks. Once committed it
   supplies the new descriptor, and after ABORT the old one.
2. The page's fill entry. While the fill is outstanding the request parks. Once the data are held, the entry
   supplies the descriptor.
3. A parked request of the page. The request parks behind it.
4. A cache write to the page since the request's bank read, or else the bank read itself. A hit uses the
   descriptor and updates the LRU bit. A miss takes a free fill entry, sends a FILL_REQ and parks. With no
   free entry it parks marked as needing a fill.

A table event in a cycle (a START allocation, a commit from the registered done, fill data) is seen by the
decision at the edge that ends that cycle, while an entry that frees is still seen at the edge where it
frees. A request with a decoder fault reads no bank and takes no part in the match. The decision stalls only
when a request must park into a full buffer, when a release takes the remap stage, or when the output queue
of its tier is almost full. m2s_req_ready falls, from a flop, when the parking buffer is full.

Release
^^^^^^^

Release is level-sensitive. The oldest parked request of a page may leave whenever nothing blocks its page,
and of the pages that may release, the one with the oldest parked request goes first. Release runs in three
cycles. The request is picked in the first, its entry and descriptor are read in the second, and in the third
it takes the remap stage, ahead of the decision, if the almost-full flag of its tier's output queue is low.
While that flag is set the whole release pipeline waits, so parked requests of other pages, of either tier,
wait behind it. The decision stalls in the cycle of a release. The next request of the same page can follow
one cycle later. A stalled decision never blocks a release. Fill data can release the page from the cycle
after they are captured, before the tag word is written, because the fill entry supplies the descriptor. A
START that allocates a slot empties the release pipeline, so nothing of its page leaves after the allocation
unless START counts it.

Fills
^^^^^

A miss whose page has no fill takes a free fill entry and sends one fill. When an entry frees, a START
waiting for a fill takes it first, then the page that has waited longest among those marked as needing a
fill, and only then a new miss. Inbound fill data and acknowledgements are always accepted, because the block
reserves room for every fill and write-back that it sends.

Migration
^^^^^^^^^

The migration port registers mig_cmd_valid and mig_cmd_data every cycle and has no skid buffer, because a
transfer on mig_cmd must mean that the command has taken effect. mig_cmd_ready is a flop that pulses for one
cycle once the registered command can complete, and the effect is applied at the edge after the transfer,
from the same registered command. The port therefore takes at most one command every three cycles.

A START that finds its slot free and its FRAME flag set allocates the slot one cycle later, which blocks the
page at the decision from then on. It fetches the page's descriptor by a priority read of the bank, or takes
it from the page's fill entry, or takes a fill entry of its own on a miss. At allocation it takes a snapshot
of the number of requests in each tier output path, from the remap register to the pins, and START completes
once the slot holds the descriptor and both snapshots have counted down. START thus waits for every request
decided before the allocation, not only those of its page, which can be later than needed but never early.
START never waits on the decision stage, so a full parking buffer cannot hold back a command on mig_cmd.
FRAME and START wait while their slot is held, and START also waits while the page holds another slot. Each
slot keeps its frame with a flag that START consumes. A START that finds its slot free and the flag clear is
accepted at once, even while the page holds another slot, and allocates nothing, which keeps a migration
engine that resumes after a core reset of the block from moving a page to a stale frame.

mig_done is registered on entry, and the slot commits in the cycle after the done register is loaded. The new
descriptor is the old one with the frame and tier replaced and the reserved bits cleared. In the commit cycle
the decision starts using the new descriptor, the page's parked requests become free to leave, and a
write-back is pushed into the entry that was reserved for the slot at allocation. The commit's cache write
goes to the way that holds the page. A commit of a page that is not cached takes its turn at the bank ports
all the same and writes nothing. If the page's own fill has not yet written its tag word, the commit write
waits for it, and the slot supplies the new descriptor meanwhile. One cycle after the commit, the new
descriptor also replaces the one held by the page's fill entry, if it still holds data, so a fill entry can't
hand out the old frame after the slot frees. The ordering alone already keeps this from happening, because the
fill entry frees at the edge after its tag write and the slot only after its own cache write, which comes
later. The replacement is a second guard.

A slot records the bank, set and way of its line, from START's read hit, from the fill entry it took the
descriptor from, or from that fill's later tag write.

Freeing entries
^^^^^^^^^^^^^^^

An entry keeps matching and supplying its descriptor as long as a request could still need it. Because the
requests between the bank read and the decision take the descriptor of every cache write and every commit,
no entry waits for them.

* A fill entry frees when its tag write is done, no parked request of the page depends on it, and no START
  waits on it. Parked requests whose page has a slot holding the descriptor do not count, because the slot
  releases them.
* A slot frees when it is committed, its commit has had its turn at the bank ports (with or without a cache
  write), its write-back is acknowledged and no parked request depends on it. An aborted slot has no cache write and no write-back, and
  frees when no parked request depends on it.
* A line whose page holds a slot is never chosen as a fill's victim, from the slot's allocation on.

Parking buffer depth
^^^^^^^^^^^^^^^^^^^^

PARK_DEPTH sets how many misses and blocked requests can stand before m2s_req_ready falls, and it sets most
of the area that can be traded. Each parking entry holds the request (opcode, tag, host, decoder, page and
page offset, 72 bits), its links to the fill entry or slot and its age, about 155 flops in all. Trial
synthesis of the first complete RTL at the three depths, with core_clk at 900 MHz, gave:

==========  =========  ======  =======================  =====================
PARK_DEPTH  Instances  Flops   Cell area without SRAMs  Estimated setup slack
==========  =========  ======  =======================  =====================
12          49,451     11,007  7,192 um2                +12 ps
16          53,826     11,603  7,762 um2                +14 ps
20          57,282     12,264  8,256 um2                +17 ps
==========  =========  ======  =======================  =====================

Four entries cost about 4,000 instances and 500 um2 of cells, and none of the depths limits the clock. The
depth is set to 12, whose netlist comes nearest the planned 50,000 instances.

Events
^^^^^^

A decision and a START's read can both report an ECC or parity event in one cycle. Both set their STATUS
bit in that cycle. For the counters the second event is held for one cycle by an event merger, so every event
is counted. Only the counters take the held pulse: a held pulse that set a STATUS bit one cycle late could
set it again just after software cleared it, and leave the log closed with no error described. ERROR_LOG
takes the decision's event first.

The configuration registers register the clear mask of a STATUS write and apply it one cycle after they take
the write, to STATUS and ERROR_LOG in the same cycle. ERROR_LOG takes an error in a cycle when none of STATUS
bits 1 to 4 stays set after that cycle's clear, that is when the bits that the register holds, less the
registered mask, are all clear. Errors of the same cycle do not count. Taking the write strobe itself into
the enable would put the configuration queue's read path in series with the log's 28 enables. That path
missed setup by 229 ps in a trial of the ECO (run 12's record), while the registered mask reaches the enables
through a few gates. The configuration side serves one request at a time, and the next request is taken only
after the response of the write, by which time the mask has been applied, so a read that follows the write
sees its effect and the order of requests and responses is unchanged. Release 1.4 and earlier enabled the log
from the register's bits alone and took a STATUS write into the log one cycle after STATUS. An error in the
cycle of a clear was then not logged even when the clear removed every bit of 1 to 4 that was set.

NoC side
--------

The NoC side packs outbound flits and unpacks inbound ones in the noc_clk domain. Three crossing FIFOs with
Gray-coded pointers through two-flop synchronizers join it to the core domain. The outbound FIFO (4 flits)
carries fill requests, write-backs and configuration responses. The answer FIFO (8 entries) carries fill data
and acknowledgements, and the core side takes one entry in every cycle of the faster clock, so its depth
only has to cover the pointer round trip. The configuration FIFO (4 entries) holds one entry for each
allowed configuration request. Inbound flits are routed by kind, so a configuration request that waits for
the registers never blocks fill data. Outbound, a write-back's data flit goes first, then fills, write-back
heads and configuration responses.

The generation counter (4 bits) is stamped into every FILL_REQ and write-back and compared with every
answer. The write-back queue has one entry for each migration slot, reserved when the slot is allocated, so a
commit's push never waits. An entry stays until an acknowledgement of the current generation arrives. After
a NoC reset the queue sends every entry again, and the core marks every fill entry that has not been answered
for a new FILL_REQ. A count of outstanding fills and write-backs tells the core when the NoC is idle. An
answer that matches nothing outstanding is flagged as stale, except fill data that arrive after a core reset
and before READY.

A flit of an unknown kind flips a toggle in the noc_clk domain, and each edge of the toggle after its
two-flop synchronizer sets STATUS.BAD_FLIT. The toggle returns to zero in a NoC reset, and that edge can
reach the synchronizer after the core-side copy of the reset has ended. The core side therefore counts
edges only once it has sampled the toggle at zero since the NoC reset, which does not depend on the delay of
either path.

The ingress and NoC response ports have 2-entry skid buffers, so their ready can come from a flop. The
configuration registers serve one request at a time and hold the response until the outbound FIFO
takes it.

Resets
------

Each reset pin is synchronized, for assertion and for release, by two flops in each domain that uses it. A
synchronized assertion keeps a running domain from seeing one FIFO pointer reset before the other. In
test_mode the synchronizers pass the pin through, so the tester controls reset directly. All logic uses
synchronous resets, because the ASAP7 scan flops have no asynchronous reset, and every clock-gate enable
includes its domain's reset so that the reset reaches gated flops.

=============================  ===================================================================
Reset class (domain)           Clears
=============================  ===================================================================
core reset (core)              pipeline, parking buffer, fill and migration tables, decoder and
                               status registers, LRU bits, FRAME registers
NoC reset (core copy)          core halves of the crossing FIFOs, outstanding count, advances the
                               generation, then pulses the reissue of fills and write-backs
NoC reset (noc)                NoC halves of the FIFOs, configuration count, CFG_OVERFLOW
both at any core edge          write-back queue and generation
=============================  ===================================================================

The write-back queue, the outstanding count and the generation survive a core reset, so a committed
write-back is never lost and the drain after the reset can wait for every answer. The configuration path
keeps a copy of the request in service on the NoC reset class, so that a request caught by a core reset is
still answered. A response to a request accepted before a NoC reset is dropped. After a core reset the tag
sweep and the drain run together, and m2s_req_ready and mig_cmd_ready stay low until both are done.

Protocol models
---------------

The rules for the page tables, the parking buffer and the migration port were model-checked in Murphi before
and beside their RTL, at two pages, one set of two ways, two parking entries, one fill entry, one migration
slot and a tier output queue of two. The message model takes each decision in one step and covers fills,
write-backs, the migration commands, generations and both resets. The pipeline model steps the core one
clock edge at a time, with three bank stages, the decision register, the output queue and its almost-full
flag, the tag and data words of the set and the LRU bit, and only the stalls and bypasses stated above. Both
check ownership (a page in one way at most, a way's data belonging to its tag, no cached descriptor going
back to an older version), data (every request leaves with the descriptor in force), order per page, and
that every state can drain. Both pass: the message model in 2,097,912 states and the pipeline model in
5,575,135, each within five minutes. The document Protocol models gives the runs and the faults planted to see
each check fail.

The models found three gaps in the rules, and the design follows the fixes:

* A fill entry that outlived its page's commit handed out the old descriptor. A commit therefore also
  replaces the descriptor held by the page's fill entry. In the design the ordering of the cache writes
  already frees the fill entry first, so the replacement is a second guard. The testbench's findings run
  checks the case.
* A fill entry could deadlock with a slot. The slot waited for the only fill entry, the entry waited for a
  stalled request that had read the bank before the fill's tag write, that request waited for room in the
  parking buffer, and the parked requests waited for the slot. Requests between the bank read and the
  decision therefore take the descriptor of every cache write, fills included, so no entry waits for them.
* A write-back caught by a NoC reset could reach memory after a later write-back of the same page. The block
  can't see this, so the NoC must deliver the block's requests in order, also across a NoC reset.

The models also settled what the rules left open, and this specification states each as they settled it:

* when a table event is seen by the decision, and the order of the descriptor sources
* release only while the almost-full flag is low, with the decision held while a release leaves
* the oldest parked request first, and release from fill data before the tag write
* the victim chosen in the tag-write cycle, and the commit write waiting for the page's own fill
* the bank port priority
* START and done after a core reset

The design departs from the models in two places, both toward fewer waits. Requests between the bank read
and the decision take the descriptor of each cache write instead of reading the bank again, and a freed fill
entry goes to a waiting START or a waiting page before a new miss, where the models let the miss take it
first. Probes that removed one rule at a time showed that the fill entry and slot must be kept for parked
requests, that READY after a core reset must wait for the write-back queue and for every fill answer, and
that answers of an older generation must be dropped even when entry, decoder and page match.

The models leave out the decoders, the other sets and banks, ECC, tag parity, rejected requests and
configuration, the skid buffers and the NoC side's handshakes. They have one output queue for both tiers and
a generation of two values, and the pipeline model has no resets, which the message model covers.

Floorplan
---------

The 256-set block has two outlines, and the 512-set derivative has a third. ``OUTLINE`` selects one, and a
single table, flow/outlines.txt, describes them for the floorplan, pin placement, floorplan check and views.
The tall outline, release 1.0's, is the default and is described first. `Wide outline`_ gives the outline
of release 1.4, and `512-set derivative`_ that of release 1.6.

Size
^^^^

The tall core is 1.4 times as tall as it is wide, at 53% starting utilization of cells and macros together. The
floorplan script sums the area from the synthesized netlist, counting each flop at the area of its scan twin
(SDFHx1, 0.3645 um2, against 0.2916 um2 for DFFHQNx1), because the scan swap follows the floorplan. The
outline so sized for release 1.0 is kept since (``CORE_OUTLINE``), so that the pins and the abstract stay
where the chip placed them; release 1.1's smaller netlist fills it to 52.9%. The first estimate and the
placed run of the complete netlist at PARK_DEPTH 12 compare as follows.

==========================  =======================  =============================
Item                        Estimate                 Placed run, PARK_DEPTH 12
==========================  =======================  =============================
Flops                       about 9,000              11,030
Cell area, flops as scan    3,280 + 4,100 um2        7,897 um2 (804 from the swap)
Macros                      8 x 702.24 + 4 x 375.06  7,118 um2
Core area at 53%            27,360 um2               28,331 um2
Core (w x h)                139.968 x 196.56 um      142.128 x 198.72 um
Die (2.16 um margin)        144.288 x 200.88 um      146.448 x 203.04 um
Utilization, aspect         52.7%, 1.404             53.2%, 1.398
==========================  =======================  =============================

The width is the square root of the area over 1.4, rounded to a step of 0.432 um, which is a whole number
of both placement sites (0.054 um) and M5 tracks (0.048 um). The height is 1.4 times the width, rounded to
2.16 um, a whole number of both rows (0.27 um) and M4 tracks (0.048 um), so that macros flush with the north
edge keep their M4 pins on tracks (42 um is 875 M4 pitches). The lengths below are those of the placed run.

Macros
^^^^^^

Each bank is one row of its three macros, 42 um tall, from west to east:

============================  ===========  =============
Part                          Width (um)   Orientation
============================  ===========  =============
pin channel of the tag macro  6.00
tag macro                     8.93         R0, pins west
gap                           1.00
way 0                         16.72        MY, pins east
bank channel                  12.00
way 1                         16.72        R0, pins west
Bank row                      61.37
============================  ===========  =============

The 1 um gap keeps the obstructions of the tag macro and way 0 apart, because the router's checker flags
abutting macro obstructions. The pins of both data macros face the bank channel, which holds the read
capture, tag compare, way select and syndrome logic. Banks 0 and 1 sit along the north edge and banks 2 and
3 along the south edge, flush with the core edge. Banks 0 and 2 start at the west edge and banks 1 and 3 end
at the east edge, which leaves 19.4 um (142.128 - 2 x 61.37) between the halves of each row, next to the
pin channels of banks 1 and 3. Through this gap the NoC side (north) and the migration port (south) reach
their pins without crossing a macro. Macro x positions are snapped up to the M5 pitch, so a bank channel is
12.000 to 12.048 um wide.

Each macro has a 1 um halo, and the rows are cut 1 um around each macro. The kit's end cap is its tap cell,
so every row piece in the 6 um and 12 um channels is tapped at both ends. The tag pin channels carry the 79
pins of their macro and have a soft placement blockage, which the legalizer may still use for hold and
repair buffers. Each bank channel is a region that holds the bank's read capture flops, found as the flops
whose data input is a macro output, and the compare, way select and syndrome logic follows them there.

Band and data flow
^^^^^^^^^^^^^^^^^^

The band between the two macro rows is 198.72 - 2 x 42 = 114.72 um tall and holds the request pipeline from
west to east. The ingress and decoders sit at the west edge beside the M2S pins, the page tables and the
parking buffer in the middle, and the decision, remap and tier output queues at the east edge beside the
tier pins. The NoC side and the crossing FIFOs sit at the north of the band and the migration port at the
south. Macros obstruct M1 to M4 only, so signals cross them on M5 to M7.

The longest wire of the hit pipeline runs from the bank check registers of bank 0 or 2, at the foot of its
bank channel about 39 um from the west edge, to the decision at the east of the band. It is about 80 um
across and up to 57 um from the macro row to the middle of the band, about 140 um in all. It has the whole
cycle from edge 5 to edge 6, 0.967 ns after the uncertainty, with the page match after it and the ECC
correction off the path.

Pins
^^^^

Every signal pin is placed by script, spread evenly along its edge on two alternating layers, with the
clock pin at the middle of its edge. Pins on the west and east edges use M4 and M6 and stay beside the band,
2 um clear of the macro rows, because the macros block M4 and their own pins face the channels. Pins on the
north and south edges use M5 and M7 and keep 2 um from the corners. core_clk is on M4 and noc_clk on M7,
neither of which carries supply straps.

=====  ====  ===========  ================  =============  ==========
Edge   Pins  Span (um)    Tracks            Tracks a pin   Pin pitch
=====  ====  ===========  ================  =============  ==========
west   100   110.72       2306 M4, 1730 M6  40.4           1.11 um
east   196   110.72       2306 M4, 1730 M6  20.6           0.56 um
north  198   138.13       2877 M5, 2158 M7  25.4           0.70 um
south  72    138.13       2877 M5, 2158 M7  69.9           1.92 um
=====  ====  ===========  ================  =============  ==========

Even the east edge, the densest, has 20 tracks for each pin. Each bus is placed in bit order after its valid
and ready, so it reaches its registers without crossing another. The order along each edge, from its south
or west end, is:

=====  ===================================================================================================
Edge   Order
=====  ===================================================================================================
west   core_rst_n, m2s_req_valid, m2s_req_ready, m2s_req_data[0] to [95], with core_clk at the middle
east   far_req_valid, far_req_ready, far_req_data[0] to [95], then the same for near_req
north  noc_rst_n, noc_rsp_valid, noc_rsp_ready, noc_rsp_data[0] to [127], noc_req_valid, noc_req_ready,
       noc_req_data[0] to [63], with noc_clk at the middle
south  scan_in and scan_out of chains 0 to 6 in pairs, test_mode, mig_cmd_valid, mig_cmd_ready,
       mig_cmd_data[0] to [31], mig_done_valid, mig_done_slot[0] to [2], scan_en, then the pairs of chains
       7 to 15
=====  ===================================================================================================

Wide outline
^^^^^^^^^^^^

Release 1.4 places the same design in a slot 1.4 times as wide as it is tall. The die is 204.12 x 145.8 um
(3,780 sites by 540 rows) and the core 199.8 x 141.48 um (524 rows), with the same 2.16 um margin and the
same content at 53% starting utilization. 524 rows hold that utilization (528 would give 52.2%, 520
53.8%), but 524 rows do not make a whole number of M4 track steps, so the north macro row snaps to 101.616
um, 24 nm below the core's north edge. The outline table gives that offset, and the floorplan check allows
it for this outline only.

The banks sit in the four corners as in the tall outline, each the same row of pin channel, tag macro, way
0, bank channel and way 1 from west to east: banks 0 and 1 along the north core edge, banks 2 and 3 along
the south edge. The gap between the two banks of a row is 77.06 um (199.8 - 2 x 61.37), and the band
between the macro rows is 57.48 um tall (141.48 - 2 x 42).

The pipeline runs north to south. The ingress and decoders sit in the north gap behind the M2S pins, the
strip register, page tables, parking buffer and decision in the band, a little east of its middle, and the
remap, tier output queues and output registers in the south gap behind the tier pins. The NoC side and the
crossing FIFOs sit at the west end of the band and the migration port at its east end. The placer puts them
there without regions. The set index reaches up to about 165 um, to bank 0's tag macro, whose address pins
lie in its top 4 um, and the bank check registers sit about 100 um (north-west) to 140 um (south-east) from
the decision, both under the tall outline's 170 um decision path.

The pins keep the groups and their order, on other edges. The north and south groups lie in the gaps
between the banks, the west and east groups beside the band:

=====  ====  ====================================  ===========  ===========  ==========
Edge   Pins  Group                                 Span (um)    Layers       Pin pitch
=====  ====  ====================================  ===========  ===========  ==========
north  100   core_rst_n, M2S, core_clk             65.96 to     M5, M7       0.80 um
                                                   144.16
south  196   far tier, then near tier              65.77 to     M5, M7       0.40 um
                                                   144.34
west   198   noc_rst_n, NoC response, NoC          46.28 to     M4, M6       0.27 um
             request, noc_clk                      99.52
east   72    scan pairs 0 to 6, test_mode,         46.52 to     M4, M6       0.74 um
             migration, scan_en, scan pairs 7 to   99.28
             15
=====  ====  ====================================  ===========  ===========  ==========

Each group is in the tall outline's order, from the edge's west or south end, and each clock sits at the
middle of its edge's pins, core_clk on M7 and noc_clk on M4. The counts are 100, 196, 198 and 72, 566
signal pins; the west edge is the tightest. ``make views-pins OUTLINE=wide`` holds the wide abstract to
this plan.

512-set derivative
------------------

Release 1.6 is a derivative for a controller that needs twice the descriptor cache behind the same link.
Each of the four banks holds 512 sets of two ways. The clocks, modes, constraints by mode, port budgets,
pipeline, hit latency and throughput are those of the 1.0 GHz grade. The derivative is a level of its own,
coesite_gtr_512, with the top module coesite_gtr_512, and you build it from main with ``OUTLINE=sets512``.
The tall and wide outlines of the 256-set block stay as released.

One RTL serves both set counts through the parameter SETS (256 or 512). The 256-set synthesis from main must
equal release 1.5's netlist or be proved equivalent to it, so that the released outlines keep their
layouts. The memory release has no 512-deep macro of these widths. Each bank therefore takes two 256-deep
macros for each way and two for the tags, and the tag word shrinks to fit the 256x32 macro.

==============================  ================================  ========================
Item                            256 sets (releases 1.0 to 1.5)    512 sets (release 1.6)
==============================  ================================  ========================
Set index, tag                  page[7:0], page[22:8]             page[8:0], page[22:9]
Tag macros a bank               one fakeram7_256x34               two fakeram7_256x32
Data macros a bank              two fakeram_256x64                four fakeram_256x64
Macros in all                   12, 7,118 um2                     24, 14,045 um2
LRU bits in flops               1,024                             2,048
Tag sweep after a core reset    256 cycles                        256 cycles
Cells after synthesis           47,953 (release 1.5)              57,472 (about 51,000 planned)
Cell area, flops as scan flops  about 7,950 um2                   9,131.9 um2
==============================  ================================  ========================

Memories and word formats
^^^^^^^^^^^^^^^^^^^^^^^^^

===============  =====  ========================  ===============================================
Macro            Count  Size (um)                 Use
===============  =====  ========================  ===============================================
fakeram_256x64   16     16.72 x 42.00 (702 um2)   two per way per bank, descriptor and check bits
fakeram7_256x32  8      8.36 x 42.00 (351 um2)    two per bank, two ways of tag, valid and parity
===============  =====  ========================  ===============================================

The sizes are the SIZE lines of the kit's LEF views, and the 24 macros take 16 x 702.24 + 8 x 351.12 =
14,044.8 um2. The 256x32 macro sits behind the wrapper gtr_sram_256x32, with a behavioural model of the
same kind as the other two.

Each decoder still maps 16 TiB of DPA in 2^23 pages of 2 MiB. The set index is page[8:0] and the tag is
page[22:9], 14 bits. page[8] selects the half of the bank, low (0) or high (1), and with it the macro of
each way and the tag macro. page[7:0] is the address within the macro. The data word is that of `Word
formats`_. A tag word holds way 0 in [15:0] and way 1 in [31:16]. Each way is {parity, valid, tag[13:0]},
and parity makes the 16 bits even. The 256x32 macro has no write mask either, so a fill writes its tag
word by read, modify and write within one half, as `Fills and the choice of way`_ describes.

Half select and bank port
^^^^^^^^^^^^^^^^^^^^^^^^^

A read enables only the three macros of the addressed half. The other half is not read in that cycle and
its outputs are unknown, which the models show as X. The read capture therefore takes the half named by
the registered page[8] and not a combination of both halves. A fill or a commit writes only the addressed
half. The half select adds one 2:1 multiplexer level to the bank read and up to 42 um of wire from the far
half's read data pins to the capture flops.

The bank keeps one port as a resource. A fill, commit or sweep write to either half stalls a pipeline read
of that bank in that cycle, as in release 1.5, also when the read addresses the other half. The priority
list of `Bank port`_, the hazards against cache writes and the protocol models are therefore unchanged.

After every core reset the block writes zero into both tag macros of a bank at the same address in the same
cycle, the one case in which both halves are written together. The 512 sets of the four banks are cleared
in 256 cycles, so m2s_req_ready rises after a core reset as in release 1.5. The LRU bits stay in flops, one a
set, 512 a bank and 2,048 in all.

ECC_INJECT, tag parity injection, the choice of way and the rules of parking, fills and migration are
those of the 256-set block. Two pages that differ only in page[8] fall in one set of the 256-set block and
in two sets of the derivative, and the testbench holds that case at both set counts.

Outline
^^^^^^^

The derivative keeps the tall outline's aspect and the rule of `Size`_. The core is 1.4 times as tall as
it is wide, at 53% starting utilization of cells and macros together, with each flop counted at the size of
its scan twin. The floorplan script sizes it from the synthesized netlist, as for release 1.0. The plan's
estimate and the first synthesis of the derivative give:

=========================  =======================================  ======================================
Item                       Plan                                     First synthesis
=========================  =======================================  ======================================
Cells after synthesis      about 51,000                             57,472
Cell area, flops as scan   about 8,600 um2                          9,131.9 um2 (12,052 flops)
Macros                     16 x 702.24 + 8 x 351.12 = 14,044.8 um2  14,044.8 um2
Core area at 53%           42,726 um2                               43,730 um2
Core (w x h)               174.528 x 244.08 um                      176.688 x 248.4 um (920 rows)
Die (2.16 um margin)       178.848 x 248.4 um (44,426 um2)          181.008 x 252.72 um (45,744 um2)
Utilization, aspect        53.2%, 1.398                             52.8%, 1.406
=========================  =======================================  ======================================

The plan counted about 3,000 cells more than release 1.5 for the LRU bits and their decode, the half select
on the read data and the enables of the second macros. Synthesis gave 9,519 more, and the LRU alone grew
from 6,920 to 13,532 cells, about 6.6 cells a bit for its update and read decode. The planned size is
corrected to the first synthesis. The width is the square root of 43,730 um2 over 1.4, 176.73 um, rounded
to 409 steps of 0.432 um. The height is 1.4 times that, 247.4 um, rounded to 115 steps of 2.16 um. The
outline table holds this core, so that a later netlist does not move the pins. The die area goal of the
derivative is at most 46,200 um2, the planned die with about 4% for the cell estimate, and the corrected
die stays 456 um2 under it.

Each bank stacks two rows of the bank row of `Macros`_, the low half and the high half, with the 256x32 tag
macro in place of the 256x34:

=============================  ===========
Part                           Width (um)
=============================  ===========
pin channel of the tag macros  6.00
tag macros                     8.36
gap                            1.00
way 0                          16.72
bank channel                   12.00
way 1                          16.72
Bank stack, 86.16 um tall      60.80
=============================  ===========

The two halves stand 2.16 um apart, one step of both the row grid and the M4 track grid, so each stack is
2 x 42 + 2.16 = 86.16 um tall. Abutting halves put the end pins of their M4 pin columns within the spacing
rule of each other. The pin channel and the bank channel run the full height of the stack, so the pins of
all six macros face one of them. The bank channel holds the read capture, half select, tag compare, way select and syndrome
logic between the read data pins of the two halves. Banks 0 and 1 sit in the north corners and banks 2 and
3 in the south corners, flush with the core edges. The band between the macro rows is 248.4 - 2 x 86.16 =
76.08 um tall, and the gap between the two banks of a row is 176.688 - 2 x 60.8 = 55.09 um wide. Band and
gaps give about 22,930 um2 before halos for about 9,130 um2 of cells. The request pipeline and the units
keep the places of `Band and data flow`_, from the M2S pins in the west to the tier pins in the east. The
NoC side sits at the north of the band and the migration port at the south, and both reach their pins
through the gaps.

The pin plan is the tall outline's, with each group on its edge and layers and in the order of `Pins`_.
The M2S port, core_clk and core_rst_n are on the west edge and the tier ports on the east edge, both beside
the band. The NoC ports, noc_clk and noc_rst_n are on the north edge, and the migration port, scan and
test_mode on the south edge. The larger core gives these spans:

=====  ====  ===========  ================  =============  ==========
Edge   Pins  Span (um)    Tracks            Tracks a pin   Pin pitch
=====  ====  ===========  ================  =============  ==========
west   100   72.08        1501 M4, 1126 M6  26.3           0.72 um
east   196   72.08        1501 M4, 1126 M6  13.4           0.37 um
north  198   172.69       3597 M5, 2698 M7  31.8           0.87 um
south  72    172.69       3597 M5, 2698 M7  87.4           2.40 um
=====  ====  ===========  ================  =============  ==========

The east edge is the densest, with 13 tracks for each pin. Before release 1.6 the pin plan check holds the
abstract to this plan (``make views-pins OUTLINE=sets512``). Every port must lie on its planned edge and
layer, in pin order, and the abstract must have the size of the die. The pin table written at release 1.6
is the reference for later releases of the derivative.

Clock tree and paths
^^^^^^^^^^^^^^^^^^^^

core_clk enters at the middle of the west edge and noc_clk at the middle of the north edge, as in the tall
outline. The core tree reaches the flops and 24 macro clock pins, each pin on a leaf buffer of its own,
balanced to the flops. The farthest corner is 176.688 + 124.2 = 300.9 um from the core_clk pin, against
241.5 um in the tall outline, and the latest insertion delay scales from release 1.5's 228.1 ps to about
280 ps, against the limit of 350 ps. The project's clock check (``make check-clock-tree``) holds the latest
sink, the 24 SRAM clock pins included, to 350 ps and the spread to 80 ps.

The paths that the larger core and the second half lengthen compare with release 1.5's tall layout as
follows.

===============================  ================  ==========================================================
Path class                       Tall, release     Derivative, estimate
                                 1.5 routed
===============================  ================  ==========================================================
Set index to the hit bank        +62.2 ps          about 55 um more to the high half of an east bank, because
                                                   the core is 32.4 um wider and the high half's pins lie up
                                                   to 22.7 um farther from the band, and twice the address
                                                   load with six macros a bank
Bank check to decision           +69.6 ps          about 35 um more from the west banks' channels to the
                                                   decision at the east end of the band, about 200 um from
                                                   bank 0 and 220 um from bank 2, and less than 10 um more
                                                   from the east banks
Bank read to capture             within the cycle  one 2:1 multiplexer level and up to 42 um from the far
                                                   half's read data pins
core_clk latest insertion        228.1 ps          about 280 ps
Static drop, 4.5 mW a macro      0.23%             about 0.5%, with 108 mW of macros on a die 1.5 times larger
===============================  ================  ==========================================================

If a bank class cannot close through the placement of the decision cluster, the logic in the bank channel
or wire buffering, the ninth cycle that the latency allows can become one register stage on that wire.
Such a change of the pipeline is reviewed, as the plan was, before the RTL changes.

Power and targets
^^^^^^^^^^^^^^^^^

The grade's limit of 100.0 mW at the workload cannot hold for 24 SRAMs (Coesite-GTR design review, SD-1).
Sign-off takes each macro as active at 4.5 mW and adds the clock pin energy, which the abstract models
charge in every cycle, and the macro leakage:

==============================================  ===========
Part of the power at the workload, TT           Estimate
==============================================  ===========
24 macros taken as active at 4.5 mW             108.0 mW
Clock pins, 2.69 pJ a cycle each at 1.0 GHz     64.6 mW
Macro leakage, 0.129 mW each                    3.1 mW
SRAMs                                           175.7 mW
Standard cells, release 1.3's budget            12.2 mW
Block, standard cells at their budget           187.9 mW
==============================================  ===========

The derivative's limit is therefore 190.0 mW by sign-off's counting, of which the standard cells may take
at most 12.2 mW. The SRAM figures are estimates from the abstract models. Its other targets are the
grade's:

====================================  ==================================================================
Target                                512-set derivative
====================================  ==================================================================
Core clock, setup                     1.000 ns at SS with 5% OCV and 33 ps uncertainty
Hold at FF                            at least +7 ps
Input hold at FF                      passes with the BUFx2 driver and with an ideal source
core_clk insertion delay and skew     at most 350 ps at the latest sink and within 80 ps, by the
                                      project's clock check with the 24 SRAM clock pins
SLVT share of instances               at most 25%
Standard-cell leakage at SS           at most 1.026 mW
Hold buffers                          at most 1,100
Static IR drop per rail               within 2.5%, with 4.5 mW on each macro
Spare cells                           about 1% and at most 2% of the cell area, each register within
                                      20 um of a group that holds a flop on its clock
Scan chains                           16, 14 on core_clk and 2 on noc_clk
Hit latency, throughput               at most 9 cycles, at least 64.0 GB/s
Die                                   sized by the rule of `Size`_, about 178.848 x 248.4 um, with an
                                      area of at most 46,200 um2
Pins                                  the tall outline's edges, layers and order before release 1.6,
                                      then the pin table written at release 1.6
Power at the workload, TT             at most 190.0 mW, of which the standard cells at most 12.2 mW
====================================  ==================================================================

Leakage recovery
----------------

Release 1.7 lowers the standard-cell leakage of all three levels. In release 1.6 the derivative leaked
1.143 mW at SS without spares, over its limit of 1.026 mW, and the tall and wide outlines 0.599 and
0.626 mW. The record of runs 24 and 25, section Leakage, traces the derivative's figure in run 25, the build
of release 1.6, to two causes. Both are present in every level.

* The clock tree is SLVT from the root to the leaves. Its 1,130 SLVT buffers and the clock gates leak
  0.358 mW of the 1.143 mW.
* A fill path crosses the die twice in one cycle. With every data cell at RVT it misses setup by 367.6 ps,
  and the threshold swap gives 3,713 data cells back to SLVT on this path and the set index paths beside it.

Both are removed at their cause in all three levels. The RTL changes the rule of the error injection, and
the clock tree takes LVT at its leaves.

Fill path
^^^^^^^^^

A fill reads the tag word of its bank at one edge and writes it at the next (`Fills and the choice of
way`_). Between the two edges the filled bank's way choice (fill_cached, from its tag macro's read data)
travels to the middle of the band, where the fill's bank selects it. From there the path has two halves:

* The first half runs from a bank's tag read to central registers. As fill_write, rmw_cached and rmw_way it
  reaches the override flag and descriptor mux of stages 3 to 5 and of the four decision queue entries, the
  LRU update, the fill table and the migration table's line record.
* The return half runs back to the banks. In release 1.6 fill_cached decided whether the fill or a commit of
  the same cycle took ECC_INJECT's error, and came back as the inverted bits of the data word and as the tag
  parity flip to the write pins of every bank, which in the derivative are 16 data macros in the four
  corners.

The record does not separate the two halves. Release 1.7 removes the return half and keeps the first half.

Error injection
^^^^^^^^^^^^^^^

From release 1.7 every word and flip that leaves the middle of the band for the banks depends on registers
only, and each bank decides from its own tag read whether it writes a fill. The rules are stated on
inject_active, which is set while ECC_INJECT's arm is set and its use flag (ecc_inject_used) is clear, that
is, when the arm was not used in the cycle before.

==============================  =====================================================================
Write                           Takes ECC_INJECT's error when inject_active is set and
==============================  =====================================================================
data word of a fill             the tag bit is clear, a fill is in its write cycle and no commit writes
                                in that cycle
data word of a commit           the tag bit is clear and a commit writes
tag parity of the filled bank   the tag bit is set and a fill is in its write cycle
==============================  =====================================================================

The filled bank sets its chip enables and its tag word from its own tag read, as in release 1.6, so a fill
that its bank does not cache writes no data. The use flag is set by a commit that took the error and by a
fill whose bank cached it, which means that an uncached fill consumes nothing. Arm clears one edge after the
use flag, as in release 1.6, and a write to ECC_INJECT in that cycle takes priority. One arm therefore puts
the error into one descriptor only, or with the tag bit into the parity of one fill's tag write.

Note that arm still reads as set in the cycle after the write that took the error. A rule stated on arm
alone would also put the error into the next write when a fill and then a commit to the same bank, or a
commit and then a fill, follow each other in consecutive cycles (Coesite-GTR design review, LR-1).

When a fill and a commit write in the same cycle while inject_active is set, the commit takes the error. In
release 1.6 the fill took it if its bank cached it. This is the one change that you can see, and it stays
within release 1.6's interface, which let either of two cache writes take the error. Hit latency (8 cycles),
throughput and every other rule are unchanged.

The first half of the fill path stays as it is. Its reach is that of the bank check to the decision, about
200 to 220 um from the west banks in the derivative. The trial at placement and global route reports its
endpoints from the tag macros' read data with every data cell at RVT, and counts the SLVT cells that the
swap gives them. Registering fill_cached and fill_way beside the macros, with the overrides and tables
taking that copy one cycle later, would change what a request in the pipeline sees after a fill. That is a
pipeline change, which reruns the pipeline model and gets its own review before the RTL changes
(Coesite-GTR design review, LR-2). In the trial (the record of runs 26 to 29) no path runs from a tag macro to
another bank's pins at any level, and on the derivative's routed layout the threshold swap gives the first
half's paths 36 SLVT cells, against 389 in release 1.6, so the pipeline stays as it is.

Clock tree flavors
^^^^^^^^^^^^^^^^^^

An LVT tree throughout took the derivative's latest core_clk sink from 282.9 to 367.9 ps and its spread from
60.6 to 89.7 ps, over the limits of 350 ps and 80 ps (the record of runs 24 and 25, section Leakage). The
tree therefore keeps SLVT where the insertion is made and takes LVT at the leaves.

=====================================  ==========================================
Cells                                  Flavor
=====================================  ==========================================
root and trunk buffers                 SLVT, where the insertion delay is made
leaf buffers that drive flops          LVT
leaf buffers of the SRAM clock pins    SLVT
clock gates                            SLVT, as in release 1.6
synchronizer flops                     as in release 1.6
=====================================  ==========================================

The SRAM clock pins have 12 leaf buffers of their own in the 256-set levels and 24 in the derivative. The
post-tree step makes them after the tree is built, so they stay SLVT and leak about 0.008 mW together. The
step takes their balance aim again from the project's clock check after the flop leaves change (Coesite-GTR
design review, LR-4).

The all-LVT trial implies at least 16.5 ps more at every leaf, about 30% of a 55 ps stage, which puts the
derivative's latest sink at about 300 ps against 350 ps. The added delay differs between sinks. The leaves
that the post-tree step moves into the bank channels or rehangs drive longer wires than the tree builder
balanced, so the spread can come near 80 ps (Coesite-GTR design review, LR-3). The leaf swap is therefore
tried on the derivative first, through the post-tree step to the project's clock check
(``make check-clock-tree``), which holds the latest sink to 350 ps and the spread to 80 ps with the SRAM
clock pins included. If the check misses a limit on a level, SLVT is kept on the leaves that the post-tree
step moves or rehangs, and if it still misses, also on the leaves of the earliest and latest sinks, for a
smaller saving.

The levels reach these flavors in two ways. In the derivative the tree builder makes the leaves from LVT
buffers, so it balances the tree with their own delays. In the tall and wide outlines the builder makes SLVT
leaves and the post-tree step takes the flop leaves to LVT, at a skew bound of 20 ps (the outline table's
cts_leaf_build and cts_max_skew_ps rows). LVT leaves from the builder took the wide outline's tree to 1,037
cells and both outlines over release 1.6's power at the workload, and leaves swapped after a tree built to
40 ps left the tall outline with 1,391 hold buffers. The tall outline keeps its moved and rehung channel
leaves SLVT.

The threshold swap after routing is unchanged, with its 59 ps setup target (`Threshold voltages`_).

Targets
^^^^^^^

With an SLVT cell leaking about 8 times an LVT cell, and an RVT cell a seventh of one, the leaf swap alone
takes the derivative to about 0.89 mW at SS, if the leaves leak like the average clock cell. With the return
half removed as well it comes to between about 0.55 and 0.85 mW, depending on how many SLVT data cells the
first half needs. These figures are estimates until the trial reads the leakage by cell group. At TT the
leakage is a small part of the derivative's 11.33 mW of standard cells, and slower LVT clock edges can raise
the flops' internal power, so the power at the workload is held to release 1.6's figure at each level
(Coesite-GTR design review, LR-5).

==========================================  =============  =============  ==================================
Target                                      Tall           Wide           512-set derivative
==========================================  =============  =============  ==================================
Standard-cell leakage at SS without spares  at most        at most        at most 1.026 mW
                                            0.599 mW       0.626 mW
Power at the workload, TT                   at most        at most        at most 187.19 mW, of which the
                                            97.48 mW       97.56 mW       standard cells at most 12.2 mW
==========================================  =============  =============  ==================================

The tall and wide figures and the derivative's power are those of release 1.6 (run 25). The SRAMs' share of
the power comes from their abstract models and is an estimate. Every other target of each level is that of
release 1.6.

Clock tree
----------

core_clk enters at the middle of the west edge and noc_clk at the middle of the north edge. In the placed run
the core tree reaches 9,828 flops and the 12 macro clock pins. The farthest sinks are the flops at the east
corners, 142 um across and 99 um up or down from the root, about 241 um. Insertion delay at the slow corner,
macros included, must stay within 350 ps and skew within 80 ps, because the transaction layer and the memory
controllers balance to the same root. Sign-off's clock figures count only the mean arrival and the registers
of one level, so the project's own clock check (``make check-clock-tree``) holds the latest sink, SRAM clock
pins included, to 350 ps and the spread over every sink to 80 ps. Release 1.3 reads 193.1 to 229.8 ps at
the slow corner, a spread of 36.7 ps (run 17).

In the wide outline core_clk enters at the middle of the north edge and noc_clk at the middle of the west
edge. The farthest core_clk sink is about 243.5 um from the root, as in the tall outline. The tree builder
gets a skew bound of 20 ps there in place of 40 ps: at 40 ps it stopped at 35.6 ps, and the register pairs
that hold repair buffered saw their capture clock a median 6.8 ps after their launch clock, for 1,183 hold
buffers (run 19). At 20 ps the wide layout of release 1.4 reads 220.4 to 260.5 ps, a spread of 40.1 ps, with
793 hold buffers (run 21).

Estimated with the kit's clock RC, an LVT tree reaches about 343 ps to sinks 238 um away, and 360 ps with 5%
OCV, which is over the limit. The tree therefore uses SLVT buffers and clock gates. At the slow corner the
kit's SLVT buffers are about 16% faster than the LVT ones (BUFx12f: 24.6 ps against 29.5 ps at a 20 ps input
slew and 23 fF). With the buffers about two thirds of the tree's delay, the SLVT tree comes to about 310 ps,
or 325 ps with OCV, which leaves about 25 ps of the 350 ps limit. The clock cells are about 1% of the
instances, well inside the ceiling of 25% of instances in SLVT, which leaves the rest of that share to timing
repair. From release 1.7 the leaf buffers that drive flops are LVT, as `Clock tree flavors`_ describes.

The tree builder puts macros on a tree of their own, which can clock them well away from the flops around
them. The macro clock pins are therefore kept off that tree and get leaf buffers of their own, balanced to
the flops. Joining a macro pin to an existing leaf would add about 32 ps to that leaf, 40% of the skew
budget. Each macro input needs about 50 ps of hold at every corner, so the hold repair places a few delay
buffers on each macro input, in the bank channels and at the foot of the tag pin channels.

The NoC tree reaches 1,152 flops in the north of the band. The clock gates (the kit's ICG cell behind
gtr_clock_gate, with scan_en on SE) gate the parking buffer, table entries, LRU bits, configuration
registers and pipeline stages on their load condition, and every gate's enable includes its domain's reset.

Threshold voltages
------------------

Synthesis maps to LVT, and every step up to routing sizes and repairs with LVT and SLVT cells only. After
routing, a stage moves every LVT and SLVT data cell to its RVT twin, which leaks about a seventh of LVT at the
slow corner and is about a quarter slower, and then reads each path that ends under 59 ps of setup slack at
the slow corner in the functional and the shift mode. Such a path moves its slowest cells one flavor faster,
RVT to LVT and LVT back to SLVT for cells that were SLVT, until it meets 59 ps again. The target is 5% of the
core period (50 ps) for the chip's flat timing and the SRAM estimates, and 9 ps for the difference between
the layout tool's extraction and sign-off's. An RVT cell has its twin's footprint and pins, so the swap needs
no new routing.

The swap can only spend slack that the steps before it leave. Setup repair after the clock tree therefore
keeps 15 ps over the swap's target (74 ps), and the downsizing stage after it keeps 10 ps more (84 ps). The
flow derives all three from the functional core period in the constraints, so a change of the period moves
them with it.
The stage keeps every cell that drives a clock net, so the clock tree and its gates keep the flavors of
`Clock tree flavors`_. The synchronizer flops keep their cells as well, because a synchronizer's resolution
time grows with its threshold voltage. An LVT tree raised the skew at the slow corner from 44.7 to 54.7 ps
and the latest insertion from 241 to 275 ps in a trial.

Spare cells
-----------

A late change to the logic can be made on the routed base without new base layers, by rewiring spare cells
that the base already holds. After detailed placement and before the clock tree, a step places groups of
spares in the free gaps of the rows, so that no placed cell moves and the tree reaches the spare flops. The
group centres lie on a grid of 6 by 8 points over the core (23.7 x 24.8 um), and the 16 points over macros are
left out. A grid point covers a register within half the diagonal of its cell, 17.2 um. Where a register is
still over 18 um from every group, in the bank channels and beside the NoC and migration ports, a group is
added at it, so every register lies within 20 um of a group with a margin for the gaps that the cells fall
into. That gave 42 groups in release 1.3.

A group holds the gates that a fix to a flag, an enable or a register's next state is made of: two each of
NAND2, NOR2, AOI21 and INV, one each of OAI21, AOI22, OAI22, AND2, OR2, NAND3, NOR3, XOR2 and BUF, and one
scan flop, all LVT and of small drive, with a TIELO and a TIEHI cell of its own. An inverting gate of NOR type
has its inputs tied high and the others low, so that every output sits at a known level and each tie cell
drives about half of the group's inputs. The group is 2.3 um2, and 42 groups are 95.5 um2, 1.13% of the other
standard cells in release 1.3, against a budget of about 1% and at most 2%. The spares stay on LVT after the
threshold swap, so that a change through them is fast, and they leak about 7 uW at the slow corner. The spare
flop is clocked by core_clk and stays off the scan chains, since it holds nothing to test until a change uses
it.

From release 1.5 a change in the NoC domain has spare flops of its own clock. The script sorts the registers
by the clock port that reaches their clock pins through the tree's gates and buffers, and the group nearest
each noc_clk register (the NoC side, the NoC halves of the crossing FIFOs and the overflow flag) gains a
second SDFHx1, spare_gNN_nocflop, whose clock pin goes on the noc_clk net before the tree is built, so that
the noc_clk tree reaches it. Groups are added until every register lies within 18 um of a group with a flop
on its own clock. The tall layout of release 1.5 has 44 groups, 16 of them with a noc_clk flop, 105.9 um2 or
1.25% of the other standard cells, and its farthest registers are 17.4 um (core_clk) and 17.8 um (noc_clk)
from such a group (run 23). The wide layout has 40 groups, 4 of them with a noc_clk flop, 92.4 um2 or 1.09%, and 17.4 um (core_clk) and 16.7 um (noc_clk).
Sign-off's structure check passes the spares as they are, with their inputs on tie nets and their outputs
unconnected, so its configuration needs no [[allow]] entry for them.

A change is written as gates and moved pins on the routed base. The ECO stage takes for each gate the free
spare of its function nearest to the pins that it joins, cuts the spare's inputs from the tie nets, connects
them and its output, and routes only the touched nets again. No cell is added, moved, removed or resized, so
the base layers, the clock tree, the pins and the outline stay as they are, and sign-off's frozen check
compares them with the base.

Power grid
----------

=======================  ==========  ==========  =============================================
Layer                    Width (um)  Pitch (um)  Use
=======================  ==========  ==========  =============================================
M1, M2                   0.018       row         follow-pin rails on every row
M5                       0.12        2.7         straps over the cells, feeding the rails
M5 over macros           0.216       2.16        straps reaching the macros' M4 supply pins
M6                       0.288       10.8        straps halfway between M8 straps
M8                       1.0         5.4         straps across the block
M9                       1.0         5.4         straps, the block's supply pins
=======================  ==========  ==========  =============================================

Pitches are for one net, and VDD and VSS alternate. The M9 straps are the block's supply pins, so current
enters along them, runs down to M8 and through a via stack to M5, along the M5 straps and down a second stack
to the rails. A macro takes its current from the M5 straps over it, through V4 into its M4 supply pins. An M6
strap under an M8 strap of the other net would block the via stack from M5 to M8, so the M6 straps sit halfway
between the M8 straps. Vias from M5 to M8 use a cut pitch of 0.078 um and vias from M8 to M9 0.114 um, because
the default arrays break the cut spacing rules. Signals use M1 to M7 only.

The static drop is limited to 2.5% on each rail, 15.75 mV at the slow corner's 0.63 V. Every macro is taken as
active at 4.5 mW, the 4 mW of the 900 MHz plan scaled to 1.0 GHz and rounded up. That is 7.14 mA a macro and
86 mA for the twelve. The macros are the densest loads, and a tag macro draws its 7.14 mA over only 375 um2.

A rail or strap that carries a uniform load of i per um between feed points L apart, with r ohm per um,
drops i L^2 r / 8 at its middle. The kit's RC set gives sheet resistances of about 1.27 ohm/sq on M1,
0.83 on M2, 0.46 on M5 and 0.38 on M6, and the sign-off takes 0.4 ohm/sq on M8 and M9. Via cuts are
17.2 ohm on V1 to V3, 11.8 ohm on V4 and V5, 8.2 ohm on V6 and V7 and 6.3 ohm on V8. The grid is sized for
a local cell current of 14 uA/um2 in the densest part of the band, several times the block's average,
which puts 7.6 uA/um on a VDD rail (rails of one net are 0.54 um apart).

=============================================  ===========  ============  =========  ============
Element                                        Load         Feed spacing  Drop (mV)  At twice the
                                                                                     spacing
=============================================  ===========  ============  =========  ============
M1 and M2 rails (27.9 ohm/um)                  7.6 uA/um    2.7 um (M5)   0.19       0.77
M2 to M5 via stack (about 20 ohm)              21 uA        2.7 um (M5)   0.41       0.82
M5 strap over cells, 0.12 um (3.83 ohm/um)     38 uA/um     5.4 um (M8)   0.53       2.1
M5 strap over a tag macro, 0.216 um            43 uA/um     5.4 um (M8)   0.33       1.3
=============================================  ===========  ============  =========  ============

Where cells are dense, the rails and the stacks from M2 to M5 dominate. Halving the M5 pitch quarters the
rail drop and halves the current in each stack, and at 2.7 um the 0.12 um straps take about as many M5
tracks as 0.216 um straps at 5.4 um would. The M8 straps at 5.4 um feed each M5 strap often enough. Each
element stays under 1 mV, and the path from an M9 pin to a cell adds up to a few millivolts, against
15.75 mV. The core M5 straps take about 11% of the M5 tracks over the cells and 20% over the macros, and the
M6 straps about 5% of M6. Wider M5 straps at the same pitch are the first lever if the drop comes close to
the limit. The sign-off static drop analysis with 4.5 mW on every macro gives the figure that counts, for
release 1.3 0.28% on VSS and 0.21% on VDD (run 17, an estimate).

The 2.5% covers the block's own grid, from its M9 pins to the cells. The chip's grid above those pins adds
its own drop, so the chip team must budget the two together.

Scan
----

Flops are swapped for their scan twins (SDFH or SDFL of the same drive) after the floorplan, and stitched
by location after the first global placement. The synchronizer flops (the two stages inside gtr_sync, which
the reset synchronizers and the crossing FIFOs use) are the only flops left without scan. Any other flop that
takes its data straight from a flop of the other clock stops the flow, so no chain can end on the first stage
of a synchronizer. There are 16 chains, 14 on core_clk and 2 on noc_clk, so no chain crosses a clock domain.

The chains of one clock are balanced to within one flop of each other, so a chain holds its clock's scan
flops divided by its number of chains, rounded up or down. The floorplan check holds every chain to the
rounded-up share and fails on chains of one clock that differ by more than one flop.

==========  =========  ================  ======================  ==============================
Chains      Clock      Flops (placed      Flops a chain           Shift of one load at 100 MHz
                       run)
==========  =========  ================  ======================  ==============================
0 to 13     core_clk   9,829             702 or 703              7.0 us
14, 15      noc_clk    1,152             576                     5.8 us
==========  =========  ================  ======================  ==============================

Each clock's scan flops are ordered clock gate by clock gate, and within one gate each step goes to the
nearest flop left. The order is then cut into chains of equal length. Once the clock tree is built, each
chain is ordered again with the same flops and ends: within each gate's run of flops, leaf by leaf, nearest
first. A hop between two leaves of one gate still sees the derates on both leaf branches, and in release 1.0
542 such hops needed hold buffers; the order by leaf cut the hops between leaves from 1,533 to 658. A hop between flops under different
clock gates shares only the top of the clock tree, so the early and late derates of its hold check act on most
of both clock paths, and at the fast corner such a hop needs a hold buffer. With the strips from west to east
that run 08 used, 5,739 of its 6,693 hold buffers sat on such hops. The chain ends can lie anywhere in the
core, so the wires from the scan pins on the south edge are longer than with the strips. An SDFH cell shifts
from SI to QN inverted, so a chain of odd length inverts.
scan_out is fed from the last flop of each chain. scan_en reaches every scan flop and every clock gate through
a buffer tree of its own. The scan test runs in shift mode at 10 ns with a 5 ns budget at every port.
