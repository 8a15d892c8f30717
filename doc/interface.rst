Coesite-GTR interface
=====================

Coesite-GTR turns host requests of a CXL memory expander into device requests. Each M2S request from the
transaction layer is matched against four HDM decoder windows, and its interleave position is removed to
give a device physical address (DPA). The ownership descriptor of the DPA's 2 MiB page then gives the tier,
the target frame and the hosts that may use the page, and the request leaves on the near (DDR5) or the far
tier port. The block caches descriptors and fetches them from memory, and writes them back, over a NoC port
that also carries configuration requests. A migration engine copies pages between frames and tells the
block when a page moves to its new frame.

This document states what you see at the ports and in the registers, which is enough to verify the block.
The Coesite-GTR specification describes how the block is built.

Ports
-----

Every register of the block is clocked on the rising edge. The budget of a port is the external delay at its
inputs and at its outputs, measured from the mean arrival of the clock at the block's registers.

The block comes in two outlines with the same ports: the tall outline (releases 1.0 to 1.5) and the wide
outline (releases 1.4 and 1.5), which puts each group of ports on another edge. The order of the pins along
an edge is the same in both, and the Coesite-GTR integration notes give it. The 512-set derivative
coesite_gtr_512 (release 1.6, see `512 sets`_) has the same ports on the edges of the tall outline.

================  ====  =====  ========  ==========  ==========  ======
Port              Dir   Width  Clock     Edge, tall  Edge, wide  Budget
================  ====  =====  ========  ==========  ==========  ======
core_clk          in    1                west        north
core_rst_n        in    1      async     west        north
noc_clk           in    1                north       west
noc_rst_n         in    1      async     north       west
m2s_req_valid     in    1      core_clk  west        north       450 ps
m2s_req_ready     out   1      core_clk  west        north       450 ps
m2s_req_data      in    96     core_clk  west        north       450 ps
near_req_valid    out   1      core_clk  east        south       610 ps
near_req_ready    in    1      core_clk  east        south       610 ps
near_req_data     out   96     core_clk  east        south       610 ps
far_req_valid     out   1      core_clk  east        south       610 ps
far_req_ready     in    1      core_clk  east        south       610 ps
far_req_data      out   96     core_clk  east        south       610 ps
noc_req_valid     out   1      noc_clk   north       west        560 ps
noc_req_ready     in    1      noc_clk   north       west        560 ps
noc_req_data      out   64     noc_clk   north       west        560 ps
noc_rsp_valid     in    1      noc_clk   north       west        560 ps
noc_rsp_ready     out   1      noc_clk   north       west        560 ps
noc_rsp_data      in    128    noc_clk   north       west        560 ps
mig_cmd_valid     in    1      core_clk  south       east        500 ps
mig_cmd_ready     out   1      core_clk  south       east        500 ps
mig_cmd_data      in    32     core_clk  south       east        500 ps
mig_done_valid    in    1      core_clk  south       east        500 ps
mig_done_slot     in    3      core_clk  south       east        500 ps
test_mode         in    1      static    south       east
scan_en           in    1      shift     south       east        5 ns
scan_in           in    16     shift     south       east        5 ns
scan_out          out   16     shift     south       east        5 ns
================  ====  =====  ========  ==========  ==========  ======

The two functional clocks are asynchronous to each other.

======  =========  =======  ==========  ==========
Mode    test_mode  scan_en  core_clk    noc_clk
======  =========  =======  ==========  ==========
func    0          0        1.000 ns    1.250 ns
shift   1          1        10 ns       10 ns
======  =========  =======  ==========  ==========

In shift mode the tester drives both clock pins at 100 MHz, every input and output has a 5 ns budget, and the
16 scan chains (14 on core_clk, 2 on noc_clk) run from scan_in to scan_out. With test_mode high the reset
pins act on the logic directly, without the synchronizers. test_mode changes nothing else, so with test_mode
high and scan_en low (the capture cycles of a scan test) the block works as in functional mode, with each
reset taking effect at the first clock edge while its pin is low. test_mode is static: change it only while
both reset pins are asserted. In functional mode scan_in is unused. scan_out is
zero in the RTL, and in the netlist with its chains stitched it carries the last flop of each chain, which has
no function at the port.

Every input goes to a flop and every output comes from a flop, with one exception. The ready input of a
sending port (near_req_ready, far_req_ready, noc_req_ready) drives the load enable of its output register
in the same cycle. The receiving ports (m2s_req, noc_rsp, mig_cmd) drive ready from a flop.

Handshakes
----------

Every port except mig_done uses valid and ready. A transfer takes place at a rising clock edge at which both
are high. Both sides keep these rules:

* Once valid is high, it stays high, and the data stay unchanged, until the transfer.
* Valid never waits for ready. Ready may rise and fall whether or not valid is high.
* A reset is the only exception. While the logic behind a port is in reset, the block holds its valid
  outputs and its ready outputs low, and a valid output can fall without a transfer.

A transfer on mig_cmd means that the command has taken effect, which for START can take many cycles
(see `Migration`_).

mig_done has no ready. Each cycle in which mig_done_valid is high is one done for the slot on
mig_done_slot, so a done is a one-cycle pulse, and dones for different slots may come in consecutive cycles.

Word formats
------------

Fields are given least significant bit first. Fields marked zero are sent as zero by the block and must be
sent as zero to it, and the block ignores them on its inputs.

M2S request, m2s_req_data:

=======  ==================================================================
Bits     Field
=======  ==================================================================
[3:0]    opcode, passed through (4'hF is not a host opcode and is rejected)
[19:4]   request tag
[31:20]  requesting host ID
[77:32]  host physical address HPA[51:6]
[95:78]  reserved, ignored
=======  ==================================================================

Tier request, near_req_data and far_req_data:

=======  ======================================================================
Bits     Field
=======  ======================================================================
[3:0]    opcode of the request, or 4'hF (NOACC) for a rejected request
[19:4]   request tag
[31:20]  host ID
[73:32]  device address [47:6], which is {frame[26:0], DPA[20:6]}
[74]     poison
[95:75]  zero
=======  ======================================================================

Ownership descriptor, 56 bits, as carried in fill data and write-backs:

=======  ==================================================================
Bits     Field
=======  ==================================================================
[26:0]   target frame, the number of a 2 MiB frame of the device (256 TiB)
[27]     tier, 0 near (DDR5) and 1 far
[39:28]  owning host ID
[41:40]  state, 0 unmapped, 1 private, 2 shared, 3 reserved
[55:42]  reserved, written as zero and ignored
=======  ==================================================================

Migration command, mig_cmd_data:

=======  ====================================================================
Bits     Field
=======  ====================================================================
[31:30]  command, 0 NOP, 1 FRAME, 2 START, 3 ABORT
[29:27]  slot
[26:0]   FRAME only: destination frame
[26:25]  START only: decoder
[24:2]   START only: page (DPA[43:21])
[1]      START only: destination tier
[0]      START only: zero
=======  ====================================================================

NoC request flit, noc_req_data (out). The kind is in [63:60].

====  ========  ==============================================================================
Kind  Name      Fields
====  ========  ==============================================================================
1     FILL_REQ  [59:56] generation, [55:53] fill entry, [52:51] decoder, [50:28] page, [27:0] zero
2     WB_HEAD   [59:56] generation, [55:53] slot, [52:51] decoder, [50:28] page, [27:0] zero
3     WB_DATA   [59:56] generation, [55:0] descriptor
4     CFG_RSP   [59:56] configuration tag, [55:48] register address, [47] ok, [46:32] zero,
                [31:0] read data (zero for a write)
====  ========  ==============================================================================

NoC response flit, noc_rsp_data (in). The kind is in [127:124].

=====  =========  ==========================================================================
Kind   Name       Fields
=====  =========  ==========================================================================
1      FILL_DATA  [123:120] generation, [119:117] fill entry, [116:115] decoder,
                  [114:92] page, [91:56] zero, [55:0] descriptor
2      WB_ACK     [123:120] generation, [119:117] slot, [116:115] decoder, [114:92] page,
                  [91:0] zero
3      CFG_REQ    [123:120] configuration tag, [119] write, [118:111] register address,
                  [110:32] zero, [31:0] write data
other             accepted, dropped, and flagged in STATUS.BAD_FLIT
=====  =========  ==========================================================================

Address translation
-------------------

A page is a decoder together with a DPA page number. The same DPA page of two decoders is two pages, with
two descriptors.

Decoder d takes part when DEC_CTRL d has enable set and legal ways and granularity codes. It matches a
request when DEC_BASE d <= HPA[51:28] <= DEC_LIMIT d. Of the matching decoders the lowest-numbered one is
used. With none, the request is a window miss.

With N ways and a granularity of G bytes, the decoder computes, in bytes:

* offset = HPA - DEC_BASE d * 2^28
* chunk = offset div G
* position = chunk mod N
* DPA = (chunk div N) * G + (offset mod G)

==========  ===  ===  ===  ===  ===  ===  ===  ===
Ways code   0    1    2    3    4    8    9    10
N           1    2    4    8    16   3    6    12
==========  ===  ===  ===  ===  ===  ===  ===  ===

Any other ways code, and granularity code 7, make the decoder match nothing. Granularity code g (0 to 6)
gives G = 256 B * 2^g, from 256 B to 16 KiB.

The request's position must equal the position field of DEC_CTRL d, or the request is rejected. A DPA of
16 TiB or more (DPA[51:44] not zero) is rejected as a range error. Otherwise the DPA gives:

* page = DPA[43:21] (23 bits), the 2 MiB page within the decoder
* set = page[7:0] and tag = page[22:8], which place the page in the decoder's descriptor cache
  (page[8:0] and page[22:9] in the 512-set derivative)
* page offset = DPA[20:6]

A request that is not rejected leaves with device address {frame, DPA[20:6]} in bits [47:6], where frame
is the descriptor's target frame. Two examples follow.

=====================  =========================  =========================
Item                   12 ways, 4 KiB             3 ways, 256 B
=====================  =========================  =========================
DEC_BASE               0x000010                   0x000400
Ways code, gran. code  10, 4                      8, 0
Position               1                          0
HPA                    0x18_2345_9040             0x40_1234_5680
chunk                  0x172_3459                 0x12_3456
DPA                    0x1_ED9B_2040              0x611_7280
page, set, tag         0xF6C, 0x6C, 0x00F         0x030, 0x30, 0x000
set, tag at 512 sets   0x16C, 0x007               0x030, 0x000
Descriptor frame       0x12345                    0x00ABC
Tier bits [73:32]      0x91A2_EC81                0x55E_45CA
=====================  =========================  =========================

512 sets
^^^^^^^^

The 512-set derivative, coesite_gtr_512, holds 512 sets of two ways in the descriptor cache of each decoder
where the block holds 256. Its set is page[8:0] and its tag page[22:9], and each decoder still maps 16 TiB.
Pages of one decoder share a set when they agree in page[7:0] at 256 sets and in page[8:0] at 512 sets, and
a set caches two pages at most.

===========================  ===================================  ===================================
Pages of one decoder         256 sets                             512 sets
===========================  ===================================  ===================================
0x030 and 0x130              both in set 0x30                     sets 0x030 and 0x130
0x030, 0x130 and 0x230       all three in set 0x30, which         0x030 and 0x230 in set 0x030,
                             caches two of them                   0x130 in set 0x130
===========================  ===================================  ===================================

The derivative keeps the sets of each bank in two halves, low (page[8] = 0) and high (page[8] = 1). A write
to either half makes a pipeline read of that bank wait, as a write to the bank does at 256 sets (see `Where
requests meet`_). You see no other difference. The ports, the registers and their reset values, the
rejection classes, ERROR_LOG (whose page field holds the whole page), ECC_INJECT, migration, configuration
requests, latency and throughput are as this document gives them. After a core reset m2s_req_ready rises as
at 256 sets (see `Core reset alone`_).

Requests
--------

A request is served in one of three ways.

* Hit. The page's descriptor is in the block and the page is not blocked. The request leaves at once.
* Park. The page misses, or has a fill outstanding, a migration in progress, or requests already parked.
  The request waits in the parking buffer (PARK_DEPTH entries, 12 by default) and leaves when its page is
  released.
* Reject. The request leaves on the near port with opcode NOACC, device address zero and poison set. Tag and
  host ID are kept. The memory controller answers NOACC with an error and touches no memory.

The reasons for a rejection, and their class in ERROR_LOG, are:

=====  ============================================================================
Class  Reason
=====  ============================================================================
2      the descriptor read from the cache has an uncorrectable (double-bit) error
4      window miss
5      DPA of 16 TiB or more
6      position mismatch
7      opcode 4'hF, or the access check fails
=====  ============================================================================

When a request has several decoder faults, the first in the order window miss, position mismatch, range,
opcode is reported. These four are found before the descriptor is read, so such a request has no page,
never parks and reads no descriptor.

The access check uses the descriptor's state. State 1 (private) lets only the owning host through, state 2
(shared) lets every host through, and states 0 (unmapped) and 3 (reserved) reject every request. An accepted
request leaves on the port of the descriptor's tier, with poison clear and its opcode, tag and host ID
unchanged.

A single-bit error in a cached descriptor is corrected. The request uses the corrected descriptor, and the
error is counted and logged with class 1. The cached word is not rewritten, so every later request that uses
it counts again. A double-bit error rejects the request and is counted and logged with class 2. The cached
word again stays as it is, and every request to that page is rejected until a fill replaces the line.
A lookup hits a way that holds the page with correct parity. Otherwise a tag parity error in either way of the
set makes it a miss, because the bad way might have held the page. The error is counted and logged with class
3, and the request is served by a fill, which rewrites the tag word.

Order
^^^^^

Requests to one page that are not rejected leave in M2S arrival order. On one tier port, every request to
one page, rejected or not, keeps arrival order. A rejected request on the near port may pass an accepted
request of the same page on the far port. Requests to different pages, and requests rejected at the
decoders (classes 4 to 6 and opcode 4'hF), may leave in any order against each other.

Each M2S request leaves exactly once on a tier port, unless a core reset drops it.

Fills
^^^^^

A miss sends one FILL_REQ for its page, unless a fill for that page is outstanding already. The block has 8
fill entries. When all are in use, the miss parks marked as needing a fill, and the page that has waited
longest takes the next entry that frees. A START that waits for a fill entry takes it before any such page,
and a new miss only gets an entry when neither waits. When the FILL_DATA arrives, the descriptor is written
into the cache and the page's parked requests are released in arrival order with that descriptor. A page whose
fill can't be cached (Coesite-GTR specification, section Fills and the choice of way) is still released with
the fill's descriptor, and its next miss sends a new fill.

Latency and throughput
^^^^^^^^^^^^^^^^^^^^^^

Latency is counted in core_clk edges from the edge of the M2S transfer to the edge of the tier transfer. A hit
that meets no contention takes 8 edges with the tier port ready, within the limit of 9. A hit whose descriptor
has a single-bit error takes one edge more. Contention is any of a fill, commit or START read of the same
bank (of either half at 512 sets), a release into the remap stage, a full parking buffer, and an output
queue that is almost full.
Back-to-back hits with the tier port ready leave at one per core cycle, which is 64.0 GB/s of 64-byte lines at
1.0 GHz.

Migration
---------

The migration engine moves a page in this order:

1. FRAME gives the slot its destination frame.
2. START names the slot's page and destination tier. Its transfer on mig_cmd means that the slot holds the
   page's descriptor and that no request to the page is left in the block beyond the decision stage or in a
   tier output queue. Requests to the page that arrive from then on are held. The engine starts copying after
   this transfer.
3. mig_done_slot with mig_done_valid, once the copy is complete, commits the slot. The page's descriptor
   takes the new frame and tier, keeping owner and state. The held requests leave in arrival order with the
   new descriptor, the cache is updated, and a write-back (WB_HEAD, WB_DATA) is queued for memory.

A migration is started from its START transfer until its done or ABORT. Instead of the done, ABORT ends a
started migration. The held requests then leave with the old descriptor, and nothing is written back.

START reads the page's descriptor like a request does. If that read meets a tag parity error or a double-bit
error, the error is counted and logged, and the block fetches the descriptor by a fill.

Seen at the ports, a request to the page either makes its tier transfer before the START transfer and uses
the old descriptor, or makes it after the done (new descriptor) or after the ABORT transfer (old descriptor).

===========  ==========================================================================================
Command      Effect, complete at its transfer
===========  ==========================================================================================
NOP          none
FRAME        stores the destination frame of the slot. Waits while the slot is held.
START        allocates the slot to the page, fetches the descriptor (by a fill on a miss) and drains the
             page. Waits while the slot is held, while the page holds another slot unless the START is
             ignored (see below), and for a free fill entry when it needs a fill. It may also wait for
             requests to other pages that were decided before it and have not left.
ABORT        ends the slot's migration and releases the page's held requests with the old descriptor.
             Ignored, and not counted, when the slot has no started migration.
===========  ==========================================================================================

mig_cmd_ready is high for one cycle for each command, so the port takes at most one command every three core
cycles. A slot is held from START until its commit's write-back is acknowledged, or after ABORT until no held
request still needs its descriptor. Because mig_cmd is one channel, a command that waits holds back the
commands behind it. START uses the frame of the last FRAME for its slot, and a FRAME serves one START only. A
START for a slot that has had no FRAME since its last START or since the core reset is accepted at once when
the slot is free, even while the page holds another slot, and is ignored, so no slot is allocated and the page
keeps its frame. This covers an engine that resumes after a core reset of the block. A done for a slot without
a started migration is ignored and counted in DONE_IGNORED_COUNT and STATUS.DONE_IGNORED.

NoC traffic
-----------

The block sends FILL_REQ for misses and for STARTs that miss, a WB_HEAD and WB_DATA pair for every commit,
and a CFG_RSP for every configuration request. A WB_DATA always comes in the transfer right after its
WB_HEAD. Other flits may come in any order. The NoC must answer every FILL_REQ with one FILL_DATA and every
write-back with one WB_ACK, each carrying the generation, entry or slot, decoder and page of the request,
in any order. Memory must return, to a fill requested after a WB_ACK, the descriptor of that write-back.
The NoC must deliver the block's requests to memory in the order sent, and a request sent before a NoC reset
must be delivered or discarded before any request sent after it. Otherwise a write-back caught by a NoC reset
and sent again could reach memory after a later write-back of the same page and restore the older frame.

An answer is dropped and flagged in STATUS.STALE_ANSWER if its generation is not the current one, or if its
entry or slot, decoder and page match no outstanding request. Fill data that arrive after a core reset and
before STATUS.READY are dropped without the flag, because the requests behind them were lost in the reset.
Acknowledgements have no such exception, because write-backs survive a core reset.

The generation (4 bits) is 0 after power-up and advances by one at every NoC reset. The NoC must deliver no
answer to a request made 16 or more NoC resets earlier.

Outside a NoC reset, noc_rsp_ready stays high. Fill data and acknowledgements are always accepted, because
the block reserves room for every fill and write-back that it sends.

Configuration requests
^^^^^^^^^^^^^^^^^^^^^^

A configuration request is outstanding from its CFG_REQ transfer to the transfer of its CFG_RSP. At most four
may be outstanding. A fifth is accepted and dropped without a response, and sets STATUS.CFG_OVERFLOW. The
block serves configuration requests one at a time and answers them in the order received. The CFG_RSP
repeats the tag and the register address. Its ok bit is set when the address exists. A read returns the
register, and a write returns zero data.

A register write takes effect at one core clock edge, before its CFG_RSP leaves, and the next configuration
request is taken after that edge, so a read that follows a write sees its effect. A request uses the decoder
registers as they stood when it passed the decode stage. A request whose M2S transfer comes after the
CFG_RSP transfer of a write therefore sees the new value, and one whose tier transfer came before the
CFG_REQ transfer saw the old value. Requests in the block in between can see either. To change a decoder's
window or interleave, disable it first, change it, and enable it again.

Registers
---------

Registers are 32 bits wide, in the core clock domain, at word addresses [7:0]. Bits not listed read as zero
and ignore writes. Every register is cleared by the core reset, except STATUS.CFG_OVERFLOW, which only the
NoC reset clears.

=============  =======================  =======  ============================================================
Address        Name                     Access   Fields
=============  =======================  =======  ============================================================
0x00 + 4d      DEC_CTRL d (d = 0 to 3)  RW       [0] enable, [7:4] ways code, [10:8] granularity code,
                                                 [19:16] position
0x01 + 4d      DEC_BASE d               RW       [23:0] HPA[51:28] of the first byte of the window
0x02 + 4d      DEC_LIMIT d              RW       [23:0] HPA[51:28] of the last 256 MiB of the window
0x03 + 4d      reserved                 RO       reads zero
0x10           STATUS                   RW1C     [0] CFG_OVERFLOW, [1] ECC_CORRECTED, [2] ECC_UNCORRECTABLE,
                                                 [3] TAG_PARITY, [4] REJECTED, [5] DONE_IGNORED,
                                                 [6] BAD_FLIT, [7] STALE_ANSWER, [8] READY
0x11           ECC_CORRECTED_COUNT      RO       [15:0]
0x12           ECC_UNCORRECTABLE_COUNT  RO       [15:0]
0x13           TAG_PARITY_COUNT         RO       [15:0]
0x14           REJECTED_COUNT           RO       [15:0]
0x15           DONE_IGNORED_COUNT       RO       [15:0]
0x16           ERROR_LOG                RO       [2:0] class, [4:3] decoder, [27:5] page
0x17           ECC_INJECT               RW       [0] arm, [1] double, [7:2] bit index, [8] tag
0x18           ID                       RO       0x47545231
=============  =======================  =======  ============================================================

Addresses not in the table answer with ok clear, read zero and ignore writes. Writes to read-only registers
are answered with ok set and have no effect.

STATUS bits 1 to 7 are sticky and cleared by writing 1. The cycle of a STATUS write is the core clock cycle
at whose end the write takes effect, and an event in that cycle leaves its bit set. ECC_CORRECTED,
ECC_UNCORRECTABLE and TAG_PARITY are set at the end of the cycle of each such error, whether the decision or
a START's descriptor read reports it, and also when both report one in the same cycle. The decision reports
an error only when it uses the request's own bank read. When a migration slot, a fill entry, a parked request
of the page or a cache write since the read gives the descriptor instead (Coesite-GTR specification, section
Decision), an error in that read is neither counted nor logged. CFG_OVERFLOW is sticky too, is set in the NoC
clock domain and reaches the register through a synchronizer, and writes do not clear it. READY is set once
the tag sweep and the drain after a core reset are done (see `Resets`_).

The counters count every event of their kind and stop at 0xFFFF. REJECTED_COUNT counts every rejected
request, so a double-bit error counts in both ECC_UNCORRECTABLE_COUNT and REJECTED_COUNT.

ERROR_LOG holds the first error logged since STATUS bits 1 to 4 (ECC_CORRECTED, ECC_UNCORRECTABLE, TAG_PARITY
and REJECTED) were last all clear. In a cycle without a STATUS write, it takes an error only if these four
bits, as the register holds them at the start of the cycle, are all clear. In the cycle of a STATUS write, it
takes an error if the write leaves none of bits 1 to 4 set that were set at the start of the cycle. Bits that
the errors of that cycle set do not count. Later errors are still counted and set their bits. To log the next
error, clear every one of bits 1 to 4 that is set. A clear that leaves one of them set, or a clear of bits 0
and 5 to 7 alone while one of them is set, keeps the logged error, and an error in the cycle of that write is
counted and sets its bit but is not logged.

Classes 1 to 3 and 7 from the access check give the decoder and page of the request. Class 4 gives decoder and
page zero. Classes 5, 6 and 7 from the opcode give the matching decoder and the page computed from the DPA
(DPA[43:21]). When the decision and a START's descriptor read log an error in the same cycle, the decision's
error is taken. When one request is rejected after a corrected single-bit error, the rejection is logged. The
core reset clears ERROR_LOG and STATUS, so the first error after it is logged. The NoC reset clears neither,
so after it ERROR_LOG takes an error only if bits 1 to 4 are clear.

ECC_INJECT tests the error correction. Once arm is set, the next descriptor written into the cache, by a fill
or a commit, is stored with bit index of its 64-bit word inverted, and bit (index + 1) mod 64 as well when
double is set. Bits 56 to 63 are the check bits. One arm puts the error into exactly one descriptor write.
When a fill and a commit write the cache in the same cycle, the commit's descriptor takes the error and the
fill's is stored without it (in release 1.6 the fill took it when it was cached). A fill that can't be cached
writes no descriptor and leaves arm set. Arm clears itself at the end of the cycle after the write that took
the error, unless a write to ECC_INJECT in that cycle sets it again. A descriptor written in that cycle,
while arm still reads as set, is stored without the error. Only requests that read the word after it was
written see the error. Requests that read the bank earlier and reach the decision after the write use the
descriptor as written, without the error, and so do the requests released by the fill itself.

With tag set as well, arm waits for the next fill that is cached instead, and that fill writes its way of
the tag word with the parity bit inverted. Descriptor writes by commits leave arm set meanwhile. The next
request to the page then sees a tag parity error, which counts in TAG_PARITY_COUNT, is logged as class 3 and
is taken as a miss, so the page is filled again and the fill clears the bad way.

Resets
------

core_rst_n and noc_rst_n are active low and asynchronous. Each is synchronized, for assertion and for
release, by two flops in each clock domain that uses it. Hold each one asserted for at least four cycles of
each clock. Transfers on m2s_req and mig_cmd at the first three core_clk edges after core_rst_n falls, and on
noc_rsp at the first three noc_clk edges after noc_rst_n falls, are accepted and then lost with the rest of the
traffic. A fall too close before an edge for the synchronizer to catch it adds a fourth edge. With test_mode
high the window is the first edge alone.

==========  =============================  ==============================================================
Reset       Port                           While the reset is asserted
==========  =============================  ==============================================================
core        m2s_req_ready, mig_cmd_ready   low, and low after the release until STATUS.READY is set
core        near_req_valid, far_req_valid  low, and requests not yet transferred are lost
core        mig_done_valid                 ignored, and not counted, until STATUS.READY is set
core        noc_req, noc_rsp               running, as described below
NoC         noc_req_valid                  low, and fills and write-backs not yet answered are sent
                                           again after the release
NoC         noc_rsp_ready                  low
NoC         m2s, near, far, mig            running, and misses wait for their fills
==========  =============================  ==============================================================

Core reset alone
^^^^^^^^^^^^^^^^

The core reset drops every request in the pipeline, the parking buffer and the tier output queues, frees
every fill entry and migration slot, and clears the registers, so all decoders come back disabled. A
migration that was started is lost. Its done is ignored, and counted if it comes after STATUS.READY.

Committed write-backs are kept and still sent, until acknowledged. The NoC side keeps accepting flits.
Fill data are dropped, acknowledgements retire their write-backs, and configuration requests wait until the
reset is released. A configuration request that was being served when the reset took hold is answered with
ok clear and zero data.

After the release the block clears the valid bits of the descriptor cache in 256 core cycles. It also waits
until every NoC request sent before the reset has been answered and the write-back queue is empty. Then it
sets STATUS.READY, and from the next cycle m2s_req_ready is high and mig_cmd_ready can rise. With nothing
outstanding on the NoC, m2s_req_ready rises between 256 and 270 core_clk edges after the rise of core_rst_n.
Configuration requests are served from the release on, so you can program the decoders and read STATUS.READY
before the block takes requests. The first M2S request after m2s_req_ready rises is handled normally.

NoC reset alone
^^^^^^^^^^^^^^^

The NoC reset empties both halves of the clock-crossing FIFOs, clears the count of outstanding NoC requests
and STATUS.CFG_OVERFLOW, and advances the generation. Traffic at the M2S, tier and migration ports goes on.
Hits still leave, and commits still queue their write-backs.

After the release the block sends a new FILL_REQ, with the new generation, for every fill that had not been
answered, and sends again every write-back that had not been acknowledged. Answers with the old generation
are dropped and flagged as stale. A configuration request accepted before the reset gets no CFG_RSP after
it, and a write among them may or may not have taken effect, so read the register back. noc_rsp_ready rises
after the release and the first flit is handled normally.

Both resets together
^^^^^^^^^^^^^^^^^^^^

Any core clock edge at which both synchronized resets are asserted counts as both resets together, as at
power-up, and so does one reset asserted while the other is held. The block then also forgets the write-backs
that have not been acknowledged and sets the generation to 0. Memory lacks those commits afterwards, so let
the two resets overlap only when you set up the descriptor table in memory again too. The NoC must deliver no
answer to a request sent before such a reset.

Where requests meet
-------------------

============================================  ==================================================================
Case                                          Outcome
============================================  ==================================================================
Two requests to one page                      They leave in arrival order, as in `Order`_.
Two misses to one page                        One FILL_REQ. Both park and leave in order after the fill.
Misses to two pages of one set                Two fills. Each page is cached in one way at most, and a way
                                              that holds a page under migration is never replaced by a fill
                                              written after the edge at which its START allocates the
                                              slot.
Third page in a full set                      The fill replaces the least recently used way, unless that
                                              way's page is under migration. If both are, the descriptor is
                                              not cached and the requests leave with the fill's descriptor.
Fill and pipeline read of one bank            The fill's writes go first. The read waits, which costs
                                              latency only.
Read of one half, write to the other half     At 512 sets the write goes first, and the read of that bank
                                              stalls for that cycle as for any write to the bank. The
                                              order is that of release 1.5.
Fill data and a done for one set              Both take effect, in either order. The fill never takes the
                                              way of the committed page.
Fill and a START of another page of its set   While START reads the bank for its page's descriptor, the fill
                                              is not cached, and its requests leave with the fill's
                                              descriptor.
Requests already past the bank and a commit   Every request to the page that reaches the decision after the
                                              done leaves with the new descriptor, whether the page is
                                              cached or not.
Fill data and a done for one page             They cannot meet, because START completes only after the
                                              page's fill has been answered.
A request and START for its page              The request either leaves before the START transfer, with
                                              the old descriptor, or is held until the done or ABORT.
START and a fill outstanding for its page     START uses that fill's descriptor and sends no FILL_REQ.
START and requests already parked             They stay parked and leave after the done, with the new
                                              descriptor, or after ABORT with the old one.
Release and a new request to the same page    The released request leaves first. A request at the decision
                                              in the same cycle parks or follows it, so order holds.
Release and a hit of another page             The release goes first and the hit waits a cycle.
FRAME or START to a held slot                 No transfer until the slot is freed. Commands behind it wait.
START to a page that holds another slot       No transfer until that slot is freed, unless the START has
                                              no FRAME.
Two FRAMEs to one free slot                   The later frame is used.
START without a FRAME for its slot            Accepted at once if its slot is free, and ignored. Its done
                                              is ignored and counted.
Done for a slot without a started migration   Ignored and counted in DONE_IGNORED_COUNT.
Done in the cycle of the START transfer       The order is free. The done either commits, or is ignored
                                              and counted.
Done and ABORT for one slot                   The order is free. Whichever takes effect first wins, and the
                                              other is ignored. An ignored done is counted.
Second done for one slot                      Ignored and counted.
Configuration write and traffic               As in `Configuration requests`_.
ECC_INJECT and two cache writes               The order is free, and never both get the error.
                                              `Registers`_ gives which one under ECC_INJECT.
Fifth configuration request                   Accepted, dropped without a response, STATUS.CFG_OVERFLOW set.
Status clear and an event in one cycle        The bit stays set.
Status clear and an error in one cycle        The error is counted and sets its bit. ERROR_LOG takes it if
                                              the write leaves none of STATUS bits 1 to 4 set that were set
                                              before it, and keeps its error otherwise.
Decision and START read errors in one cycle   Both are counted and both set their STATUS bits in that
                                              cycle. ERROR_LOG, if it takes one, takes the decision's
                                              error.
Answer of an old generation                   Dropped, STATUS.STALE_ANSWER set.
Answer that matches nothing outstanding       Dropped, STATUS.STALE_ANSWER set, also before STATUS.READY
                                              after a core reset unless it is fill data.
Flit of an unknown kind                       Dropped, STATUS.BAD_FLIT set. A NoC reset alone never sets
                                              it.
Core reset in mid-traffic                     As in `Core reset alone`_. Write-backs survive.
NoC reset in mid-traffic                      As in `NoC reset alone`_. Fills and write-backs are sent
                                              again with the new generation.
NoC reset during the drain of a core reset    The drain waits for the write-backs that are sent again.
Answers after a NoC reset                     Old generation dropped, current generation used.
============================================  ==================================================================
