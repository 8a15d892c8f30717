Run 03: clock tree with SRAM leaves of their own
=================================================

This run replaced the stock clock tree of run 02 on the same kind of placement (the netlist of the morning,
PARK_DEPTH 12) and took the design through routing to GDS, then through the sign-off checks slack,
electrical and clocks. It decided how the twelve SRAM clock pins join the core tree and where the leaf
buffers of the bank channel flops stand.

Cause
-----

The stock tree put the SRAM clock pins on a macro tree of their own. The first tree of this run took them off
the tree builder (flow/cts.tcl) and hung each on a buffer beside the nearest leaf that no clock gate feeds.
Two faults showed. The bank channel regions keep every other cell out, so the legalizer put the leaf buffers
of the capture and check flops up to 35 um away from them, in the gap between the banks, and the SRAM
buffers beside the way macros landed outside the channel. The nearest ungated leaf of some SRAMs was 50 to
75 um away. Clock pin slew at the typical corner reached 80 ps at an SRAM and 68 ps at the capture flops,
against sign-off's 60 ps for ASAP7::

  TT worst slews: 80.2 u_core.g_bank[1].u_bank.u_way1_ram.u_macro/clk
                  68.1 u_core.g_bank[3].u_bank.capture_way0[1]$_DFF_P_/CLK ; >60: 31 >50: 91 of 11042

Fix
---

After the tree is built, flow/post_cts.tcl adds each leaf buffer whose loads lie mostly in one bank channel to
that channel's region and places it at the centre of its loads. Each SRAM clock pin gets a BUFx4 SLVT buffer
beside the pin, inside the channel where the pin faces it. Its input is the ungated tree net whose arrival,
plus the buffer and its wire, comes nearest 15 ps before the median flop. A second pick corrects each SRAM
by the buffer delay actually seen. The tree uses SLVT buffers only, clock wires estimated on M5, and a skew
bound of 40 ps.

=======================================  ===========================  ===========================
Figure (slow corner unless named)        SRAMs beside nearest leaf    Leaves and SRAMs in channels
=======================================  ===========================  ===========================
core_clk flops, late arrival             218 to 248 ps                216 to 246 ps
SRAM clock pins, late arrival            243 to 272 ps                202 to 234 ps
Insertion and skew, project check        not run                      201.6 to 257.5 ps, 55.9 ps
Worst clock pin slew at typical          80.2 ps                      39.5 ps
Clock pins over 60 ps at typical         31                           0
Hold buffers at the tree stage           4,149                        4,287
=======================================  ===========================  ===========================

After routing, the sign-off checks slack (36 of 36), electrical (13 of 13) and clocks (16 of 16) passed.
Worst setup was +101.0 ps (shift, slow corner) and +114.7 ps in the functional mode, worst hold +5.0 ps at the
fast corner. Global routing ended with one track of overflow and the detailed router with no violation.
SLVT cells were 2.27% of the logic cells.

What went unchecked
-------------------

This run used a netlist that later RTL commits replaced, and only three sign-off checks ran on it. DRC, LVS,
power and IR drop were not run. The SRAM clock arrivals rest on the SRAMs' abstract timing views and are
estimates.
