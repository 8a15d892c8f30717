Run 18: the wide outline's first floorplan, to global route
==========================================================

Release 1.4 is the wide outline of the 1.0 GHz grade: the same RTL, testbench, constraints and flow
settings as release 1.3, in a die 204.12 x 145.8 um (core 199.8 x 141.48 um, 524 rows) with another pin plan.
Run 18 is the first trial of it. It was built at commit a7aae7b, the first commit with the outline setting,
with ``make place OUTLINE=wide`` and ``make global-route OUTLINE=wide`` on 8 threads, and judged at global
route with ``make path-classes``, which times both modes at the slow corner on a fresh global route of the
layout. The class report is that of commit 213768d, which sorts the paths into the classes below; the layout
was not changed between the two.

Floorplan and pins
------------------

The banks sit in the four corners as in the tall outline: banks 0 and 1 along the north core edge, banks 2
and 3 along the south edge, each the tag macro, way 0, the bank channel and way 1 from west to east. The north
row sits at 101.616 um, 24 nm below the core edge, on the M4 grid. The gap between the banks of a row is
83 um from macro to macro, 77 um without the east bank's tag pin channel, and the band between the rows is
57.5 um tall. The pins, from the flow's pin plan::

    io: north  99 pins, 0.80 um apart, M5 M7        (M2S and core_rst_n, in the gap between banks 0 and 1)
    io: south 196 pins, 0.40 um apart, M5 M7        (near and far tier, in the gap between banks 2 and 3)
    io: west  197 pins, 0.27 um apart, M4 M6        (NoC and noc_rst_n, beside the band)
    io: east   72 pins, 0.74 um apart, M4 M6        (migration, scan, scan_en, test_mode, beside the band)
    io: core_clk on M7 at the middle of the north edge
    io: noc_clk on M4 at the middle of the west edge

The placer put the request pipeline where the plan has it without any region or guide: the M2S skid buffer
and the decoders in the north gap (y about 130 to 139 um), the page tables, queue and parking buffer in the
band, the tier output queues in the south gap (y about 8 to 11 um), the NoC side and its crossing FIFOs at
the west end of the band and the LRU bits and migration port toward the east end. The floorplan check passes.

.. image:: 18-wide-first-trial.png
   :width: 420

The picture shows the trial at global route, drawn by ``make picture`` from its DEF: SRAM macros in the four
corners, the standard cells (grey) in the north gap, the band and the south gap, and the pins in yellow.

Paths by class at global route
------------------------------

No class fails. The worst 20 endpoints of the functional mode at SS (slack in ps)::

    86.4  migration match and commit   u_core.u_migration_table.need_fill -> u_core.occupancy[1]
    86.8  migration match and commit   u_core.u_migration_table.need_fill -> u_core.u_queue.head_valid
    87.4  ingress and decode           u_ingress.decode_offset[8] -> u_ingress.req_error[1]
    88.5  ingress and decode           u_ingress.u_m2s_skid.read_pointer -> u_ingress.decode_offset[37]
    88.9  migration match and commit   u_core.u_migration_table.need_fill -> u_core.occupancy[3]
    88.9  ingress and decode           u_ingress.decode_offset[8] -> u_ingress.req_error[0]
    89.0  clock gate enable            u_core.u_queue.read_select[2] -> u_core.u_queue.g_entry[3].u_data_gate.u_icg/ENA
    89.4  clock gate enable            u_core.u_migration_table.state[21] -> u_core.u_migration_table.g_slot[1].u_gate.u_icg/ENA
    89.7  ingress and decode           u_ingress.decode_offset[8] -> u_ingress.req_error[2]
    90.0  clock gate enable            u_core.u_queue.read_select[2] -> u_core.u_queue.g_entry[2].u_data_gate.u_icg/ENA
    90.4  tier ready to almost full    far_req_ready -> u_far_port.almost_full
    90.5  page match and decision      u_core.u_queue.g_entry[2].key_q[14] -> u_core.u_fill_table.sent[2]
    90.9  clock gate enable            u_core.u_queue.read_select[2] -> u_core.u_queue.g_entry[1].u_data_gate.u_icg/ENA
    91.0  set index to bank 2          u_core.u_fill_table.g_entry[5].key_q[20] -> u_core.g_bank[2].u_bank.u_tag_ram.u_macro/ce_in
    91.1  migration match and commit   u_core.stage5_key[14] -> u_core.u_migration_table.drain_near[3]
    91.2  clock gate enable            u_core.u_queue.read_select[2] -> u_core.u_queue.g_entry[0].u_data_gate.u_icg/ENA
    92.1  ingress and decode           u_ingress.u_m2s_skid.read_pointer -> u_ingress.decode_offset[34]
    92.2  clock gate enable            u_core.u_queue.read_select[2] -> u_core.u_queue.g_entry[3].u_override_gate.u_icg/ENA
    92.3  migration match and commit   u_core.u_migration_table.cache_written[2] -> u_core.u_queue.g_entry[1].override_desc_q[0]
    92.4  migration match and commit   u_core.u_migration_table.cache_written[2] -> u_core.u_queue.g_entry[1].override_desc_q[2]

Each class's worst slack in ps, with the count of endpoints under 200 ps in parentheses. Run 14 is the tall
outline's first trial at 1.0 ns with release 1.2's flow settings. The middle column is release 1.3's own
layout (run 17) at global route, the tall outline with the same flow settings as run 18, through the same
report. A set index class holds every path that ends at a macro input of its bank (address, enable or write
data); run 14's report put the write data paths from another bank's macros into SRAM read to capture.

=======================================  ==================  ==================  ==================
Class                                    Run 14, tall        Run 17, tall        Run 18, wide
=======================================  ==================  ==================  ==================
Input M2S                                +149.6 (89)         +164.6 (19)         +195.1 (2)
Tier ready to the almost-full flag       +106.3 (22) [#]_    +94.6 (2)           +90.4 (2)
Other tier ready endpoints               with the above      +97.1 (20)          +94.0 (20)
Set index to bank 0 / 1 / 2 / 3          not reported        +108.2 / +96.1 /    +98.6 / +100.5 /
                                                             +93.6 / +104.4      +91.0 / +106.4
SRAM address and enable pins, bank       not reported        not reported        +104.1 / +117.5 /
0 / 1 / 2 / 3                                                                    +91.0 / +137.2
Bank check to decision, bank 0 / 1 /     +107.0 [#]_         +136.7 / +147.1 /   +180.9 / +222.2 /
2 / 3                                                        +148.9 / +268.4     +139.3 / +169.0
Bank check (inside a bank)               +96.6 (31)          +94.7 (21)          +94.2 (31)
Migration match and commit               +103.8 (812)        +82.8 (854)         +86.4 (857)
Page match and decision                  +103.6 (338)        +88.9 (282)         +90.5 (251)
Ingress and decode                       +102.6 (41)         +85.6 (41)          +87.4 (41)
Crossings                                over 200            +355.3              +318.5
Clock gate enable                        +105.4 (51)         +91.2 (52)          +89.0 (53)
Output tier                              +131.0 (168)        +113.2 (160)        +149.3 (168)
Scan, shift mode                         over 200            +4,508.3            +4,493.4
Reset pins in test mode, shift mode      +75.1 (257)         +174.2 (263)        +96.5 (350)
=======================================  ==================  ==================  ==================

.. [#] Run 14's report did not yet split the tier ready endpoints.
.. [#] The stage 5 registers to the decision, the worst path that run 14's report placed between a bank
   and the decision.

The wide outline shortens the paths that cross the pipeline's length: the M2S inputs (+195.1 against
+164.6 ps) and the tier outputs (+149.3 against +113.2 ps) reach registers beside their pins, because the
ingress and the output queues now sit in the gaps right behind them, and the bank check to decision paths
keep over 139 ps at every bank. The plan's distances (design review WO-5) hold: the farthest bank check to
decision path is bank 2's, and the set index of bank 0's tag macro, whose pins face the north core edge,
has +104.1 ps. Every class of the register paths inside the band ends between +86 and +95 ps, the level
where the setup repair after the clock tree stops with its 74 ps margin, in both outlines. The reset pins
in test mode have less room than in the tall outline (+96.5 against +174.2 ps, core_rst_n to a parking
buffer clock gate), because core_rst_n now enters at the north middle, farther from the band's east end.

Routing and placement
---------------------

Global routing ended with 1 gcell edge over the adjusted capacity by one track, with free tracks on it
(M6 at 107 to 109 um, 89 to 91 um, 90% at the tightest), against 5 such edges in run 14. The wire
length at global route is 583,828 um, against 605,652 um for release 1.3's layout. The placed cells take
55.6% of the core after the tree (release 1.3: 55.7%). The repair after the tree resized 15,086 cells,
added 1,237 buffers and removed 900, and hold repair added 286 buffers.

Decision
--------

No class needs a fix at global route and no RTL change has a reason: the worst class is at +86.4 ps with
overflow one track on one edge. The wide outline went on to detailed routing and sign-off unchanged (run 19).
