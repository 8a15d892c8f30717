Coesite-GTR release notes
=========================

Release 1.0
-----------

Release 1.0 of Coesite-GTR is commit c63fc45. It is the routed ASAP7 block of run 10, which
``make signoff`` built from an empty build folder at commit f7e5fe0 and signed off whole (SIGNOFF PASS), with
every project check passing on the final netlist and layout. The release commit differs from f7e5fe0 only
in runs/signoff.csv, the figures that run 10 recorded, so its build is run 10's. On that build,
``signoff run signoff/coesite_gtr.toml --release`` gave SIGNOFF PASS, with 29 checks passed, the record check among them. Every figure below comes from run 10
unless it names another run, and figures that rest on the SRAMs' abstract views are estimates.

=====================================  =====================================================================
Figure                                 Run 10
=====================================  =====================================================================
Setup slack, func, SS / TT / FF        +122.4 / +222.4 / +273.1 ps
Setup slack, shift, SS                 +241.4 ps
Hold slack, SS / TT / FF               +32.0 / +20.5 / +12.7 ps
Input hold at FF, BUFx2 / ideal        +16.1 / +11.7 ps (functional mode), +15.8 / +11.5 ps (shift mode)
core_clk insertion, skew               198 ps mean and 33.8 ps skew (sign-off); 182 to 238 ps, 56.8 ps over
                                       every register and SRAM clock pin (own check, SS)
Die, core                              146.448 x 203.04 um (29,735 um2), core 142.128 x 198.72 um
Cells                                  47,515 after synthesis, 53,492 placed logic cells, 8,487 um2
Power at the workload (estimate)       87.8 mW at TT, 78.7 mW of it in the SRAMs
Static IR drop (estimate)              VDD 0.20%, VSS 0.28%
Hit latency, throughput                8 core cycles, 57.606 GB/s
Coverage, mutants                      lines 99.8%, branches 99.8%; 96.7% of all, 95% of control logic
=====================================  =====================================================================

What changed since run 08
-------------------------

* The layout repairs input hold against an ideal source, so the port registers' hold no longer rests on
  the BUFx2 that the sign-off modes assume. ``make check-input-hold`` reports it with both drivers.
* The scan chains are stitched clock gate by clock gate and balanced to one flop in each clock. The hold
  buffers fell from 6,693 to 1,637, and ``make hold-report`` gives them by mode and path class.
* The testbench's top drives the block's inputs from module-level processes. Sign-off's gate-level runs of
  reset_noc, which its simulator failed before, pass.
* The testbench gained a directed case for the way that a bank offers during a fill, and response limits
  that name a request that never completed.
* The floorplan check holds each scan chain to its clock's share of the scan flops, in place of the plan's
  first estimate of 650 flops.
* The withdrawn-SRAM test also runs the flow's first steps with fakeram_256x128 in its macro settings.
* The README's picture shows the floorplan, and the routed picture is kept under runs/.

Open items
----------

signoff/pending holds no row, and no limit of the specification is missed.

Known weaknesses
----------------

* The DRC deck runs on 63 of the die's 315 windows in each sign-off run, drawn by a seed. One more draw
  (seed 1) passed on run 10's layout, and the two may overlap.
* Timing through the SRAMs, their power and the IR drop rest on the fakeram abstract views.
* 542 hold buffers remain on scan hops between two leaf buffers under one clock gate, and the delay cells
  (HB1xp67 to HB4xp67) are barred by the flow's don't-use list. Both are the starting point for area and
  power recovery.
* The testbench drives the block's inputs through module-level copies because of a fault of sign-off's
  simulator, kept on record by ``make check-simulator-case``.

Test gaps
---------

The Coesite-GTR design review, section Test gaps, lists them in full: six surviving mutants of two draws
found equivalent by reading the RTL, the event merger's saturation branch, which no input reaches, faults
that keep the NoC model or a migration busy and are found only by the drain limits, and the reset race of
SR-6, which RTL simulation cannot show.

Rebuilding the block
--------------------

From a clean checkout of the release commit, with the tools that tools/README.rst lists:

=====================================================  ======================================================
Command                                                Result
=====================================================  ======================================================
``make signoff``                                       synthesis, layout to GDS, the whole sign-off run and
                                                       the project's checks, in build/ (about 20 minutes on
                                                       8 threads)
``signoff run signoff/coesite_gtr.toml --release``     the release bars on that build
``make views``                                         the hand-off views in build/views/, checked in the
                                                       static timer
``make model``                                         the Murphi models of the protocol
``make ci``                                            the landing checks
=====================================================  ======================================================

The flow is repeatable: run 10 gave the same routed DEF as run 09's trial of the same flow inputs.
