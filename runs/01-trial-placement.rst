Run 01: placement of the landing checks
=======================================

This run is the flow that every landing runs (``make ci``), on commit 6dcf301 from a clean clone: synthesis at
the slow corner, the floorplan derived from the netlist, the power grid, the scan swap, global and detailed
placement with the 16 chains stitched by location, then the flow checks, equivalence and the early sign-off.
It decided the parking buffer depth and showed that placement meets the core clock with margin.

Parking buffer depth
--------------------

Synthesis of the complete RTL (commit 9308211, slow corner, registers kept) gave these counts, with the twelve
SRAMs included. 12 entries come nearest 50,000 instances, so PARK_DEPTH is 12. Later RTL commits moved the
counts down by about 2,000 at every depth.

==========  =========  =========  ===================
PARK_DEPTH  Instances  Registers  Cell area (um2)
==========  =========  =========  ===================
12          49,451     11,007     14,157.8
16          53,826     11,603     14,727.7
20          57,282     12,264     15,221.3
==========  =========  =========  ===================

At 6dcf301 synthesis gives 47,527 instances (14,037 um2 with the SRAMs). Placement adds 4,437 tap cells and
port and repair buffers, for 55,689 placed instances.

Timing at placement
-------------------

Timing is read at the slow corner with ideal clocks, 33 ps setup uncertainty and the scan flops in place.
The worst core_clk path runs through the bank check stage, from a captured tag word through the tag compare
and way select into the syndrome tree beside the SRAMs::

  Startpoint: u_core.g_bank[0].u_bank.capture_tag_word[6]$_DFF_P_
  Endpoint: u_core.g_bank[0].u_bank.check_syndrome[7]$_DFF_P_
     1    8.36  296.72  250.06  811.93 v _074484_/SN (FAx1_ASAP7_75t_L)
                                996.43   data arrival time
                               1037.98   data required time
                                 41.55   slack (MET)
  core_clk period_min = 1069.45 fmax = 935.06
  noc_clk period_min = 985.07 fmax = 1015.15

=========================  ===========================
Figure                     Value
=========================  ===========================
core_clk WNS / TNS         +41.6 ps / 0
noc_clk WNS                +264.9 ps
Core                       142.128 x 198.720 um, utilization 53.1% at the floorplan
SLVT share                 3.33% of logic cells
Scan chains                14 x 702 or 703 (core_clk), 2 x 576 (noc_clk)
Placement overflow         0.097 at the end of global placement
=========================  ===========================

The placement picture (runs/01-placed.png) shows the four banks flush with the north and south edges, the bank
channels filled with their capture and check flops, and the request pipeline in the band between them. The
hold violations that this report lists (scan_in into the first flop of a chain, 8 ps) are at ideal clocks and
before hold repair, which the clock tree stage does.

What failed or went unchecked
-----------------------------

The floorplan check passes every target except the core scan chain length (702 flops against about 650 in the
plan), which is listed in signoff/pending. The equivalence check proves the placed, stitched netlist equal to
the RTL with scan_en held at 0. Routing, extraction and the clock tree are not part of this run.
