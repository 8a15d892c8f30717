Run 14: release 1.2's flow at 1.0 ns, to global route
======================================================

Release 1.3 is the 1.0 GHz grade of the block. Run 14 is the first trial of it: the sources of record
(release 1.2's RTL, with the ERROR_LOG change in rtl/ and the locked testbench), the functional constraints
with core_clk at 1.0 ns and the crossing and reset-pin bounds at 1.0 ns, and release 1.2's flow with its
settings unchanged (setup repair margin 80 ps, downsizing target 90 ps, threshold swap target 65 ps). The
trial ran synthesis, floorplan, placement, the clock tree with its repairs and global routing
(``make place``, the clock tree stage and ``make global-route``), and was judged there with
``make path-classes``, which times both modes at the slow corner on a fresh global route of the layout.

The trial was built at commit bb4a82e and built again from a later commit with release 1.2's flow settings
put back, after the class report had its final form. The second build gave the same placed DEF (same
checksum) and the same global route (608,204 um of wire), and the figures below are its report.

Release 1.2 at 1.0 ns
---------------------

As a reference, release 1.2's own routed layout (run 13's ECO layout, with sign-off's SS parasitics) was
timed with the 1.0 ns constraints by ``make path-classes``. It misses by 36.4 ps, with 190 failing endpoints
in the functional mode, because the threshold swap of release 1.2 had moved every path with more than 65 ps
at 1.111 ns to RVT::

    worst  failing  class
    -36.4     40    ingress and decode
    -32.1     18    migration match and commit
    -29.8     57    page match and decision
    -26.9     27    clock gate enable
    -15.8      5    input M2S
     -8.6      1    input tier ready
     -0.6      1    bank check
    (7 more classes of register-to-register paths between -32.1 and -6.9 ps, 41 endpoints)

The shift mode passes with +42.7 ps (reset pins in test mode). These misses are the threshold swap's, not
the netlist's or the placement's: the swap runs after routing and sets its flavors from its setup target.

Paths by class at global route
------------------------------

Before the swap, with every data cell on LVT and the SLVT cells that the repairs chose, no class fails at
global route. The worst 20 endpoints of the functional mode at SS, from ``make path-classes`` (slack in ps,
class, then the startpoint and the endpoint on a line of their own)::

    96.6  bank check
          u_core.g_bank[3].u_bank.capture_tag_word[15]$_DFF_P_/QN
          -> u_core.g_bank[3].u_bank.check_syndrome[6]$_DFF_P_/D
   102.6  ingress and decode
          u_ingress.u_m2s_skid.read_pointer$_DFFE_PP_/QN
          -> u_ingress.decode_offset[34]$_DFF_P_/D
   103.6  page match and decision
          u_core.u_queue.read_select[2]$_DFFE_PP_/QN
          -> u_core.u_decision.log_valid$_DFF_P_/D
   103.8  page match and decision
          u_core.u_queue.g_entry[1].key_q[14]$_DFF_P_/QN
          -> u_core.u_decision.rm_desc[10]$_DFF_P_/D
   103.8  migration match and commit
          u_core.u_migration_table.g_slot[7].line_cached_q$_DFFE_PP_/QN
          -> u_core.u_queue.g_entry[3].override_desc_q[17]$_DFFE_PP_/D
   104.1  migration match and commit
          u_core.u_migration_table.g_slot[7].line_cached_q$_DFFE_PP_/QN
          -> u_core.u_queue.g_entry[3].override_desc_q[11]$_DFFE_PP_/D
   104.3  migration match and commit
          u_core.u_migration_table.g_slot[7].line_cached_q$_DFFE_PP_/QN
          -> u_core.u_queue.g_entry[3].override_desc_q[9]$_DFFE_PP_/D
   104.3  migration match and commit
          u_core.u_migration_table.g_slot[7].line_cached_q$_DFFE_PP_/QN
          -> u_core.u_queue.g_entry[3].override_desc_q[26]$_DFFE_PP_/D
   104.4  ingress and decode
          u_ingress.u_m2s_skid.read_pointer$_DFFE_PP_/QN
          -> u_ingress.decode_offset[42]$_DFF_P_/D
   104.8  migration match and commit
          u_core.u_migration_table.g_slot[7].line_cached_q$_DFFE_PP_/QN
          -> u_core.u_queue.g_entry[3].override_desc_q[12]$_DFFE_PP_/D
   105.3  migration match and commit
          u_core.u_migration_table.g_slot[7].line_cached_q$_DFFE_PP_/QN
          -> u_core.u_queue.g_entry[3].override_desc_q[8]$_DFFE_PP_/D
   105.4  migration match and commit
          u_core.u_migration_table.g_slot[7].line_cached_q$_DFFE_PP_/QN
          -> u_core.u_queue.g_entry[3].override_desc_q[13]$_DFFE_PP_/D
   105.4  migration match and commit
          u_core.u_migration_table.g_slot[7].line_cached_q$_DFFE_PP_/QN
          -> u_core.u_queue.g_entry[3].override_desc_q[6]$_DFFE_PP_/D
   105.4  clock gate enable
          u_core.u_migration_table.fetch_match_before$_DFF_P_/QN
          -> u_core.u_park_buffer.g_entry[8].u_state_gate.u_icg/ENA
   105.5  migration match and commit
          u_core.u_migration_table.g_slot[7].line_cached_q$_DFFE_PP_/QN
          -> u_core.u_queue.g_entry[3].override_desc_q[4]$_DFFE_PP_/D
   105.9  clock gate enable
          u_core.u_queue.read_select[2]$_DFFE_PP_/QN
          -> u_core.u_decision.u_load_gate.u_icg/ENA
   106.3  input tier ready
          far_req_ready
          -> u_far_port.u_out_gate.u_icg/ENA
   106.5  migration match and commit
          u_core.u_migration_table.g_slot[7].line_cached_q$_DFFE_PP_/QN
          -> u_core.u_queue.g_entry[3].override_desc_q[24]$_DFFE_PP_/D
   106.6  migration match and commit
          u_core.u_migration_table.g_slot[7].line_cached_q$_DFFE_PP_/QN
          -> u_core.u_queue.g_entry[3].override_desc_q[7]$_DFFE_PP_/D
   107.0  u_core to u_core.u_decision
          u_core.stage5_key[14]$_DFF_P_/QN
          -> u_core.u_decision.rm_desc[1]$_DFF_P_/D

Each class's worst slack and count of endpoints under 200 ps (none under 0 ps):

================================  ===========  =========
Class                             Worst, ps    Endpoints
================================  ===========  =========
bank check                        +96.6        31
ingress and decode                +102.6       41
page match and decision           +103.6       338
migration match and commit        +103.8       812
clock gate enable                 +105.4       51
input tier ready                  +106.3       22
stage 5 registers to decision     +107.0       9
SRAM read to capture              +116.6       479
output tier                       +131.0       168
input M2S                         +149.6       89
input scan                        +195.2       2
other register paths (8 classes)  +110.1       86
crossings                         over 200     0
scan (shift mode)                 over 200     0
reset pins in test mode (shift)   +75.1        257
================================  ===========  =========

The report names a class that it cannot place by the units of the path's two ends, such as u_core to
u_core.u_decision, here the stage 5 registers of the bank read (stage5_key) to the decision. The crossings
and the scan shift paths have more than 200 ps and the report does not list them; on run 17's layout the
crossings have +286.0 ps against their 1.0 ns bound. The class report times the ports from the reference pin
that the constraints choose for the mean arrival, which reads the tier outputs about 22 ps worse than
sign-off's port check does (run 17: +70.0 ps against sign-off's +92.2 ps).

The tier ports' ready inputs (SG-5 in the design review) are at +106.3 ps on their way to the output
registers' clock gates. The plan's budget for that path, about 140 ps of about 300 ps, holds.

Routing and placement
---------------------

Global routing ended with 5 gcell edges over the adjusted capacity by one track each, every one with free
tracks, and none short of tracks (M5 and M6 in the page match area at about 87, 92 um, 103% at the
tightest). Release 1.2's global route ended the same way. The placed cells take 56% of the core. The
clock tree's repair with its 80 ps margin resized 9,287 cells and added 13 buffers (+0.9% area), and hold
repair added 337 buffers.

.. image:: 14-first-trial.png
   :width: 300

The picture shows the trial's placement at global route, drawn by ``make picture`` from its DEF, without
wires: SRAM rows along the north and south edges, the request pipeline in the band between them.

Decision
--------

No class needs a fix of its own at global route, and no RTL change has a reason. The misses of release 1.2's
layout at 1.0 ns come from the settings that the period sets: the threshold swap's target, and the repair
and downsizing margins above it. Each is now derived from the functional core period in flow/backend.mk,
which reads the period from the functional constraints (core_func_period in ps):

=================================  =====================================  =============  ==========
Setting                            Derivation                             1.111 ns       1.0 ns
=================================  =====================================  =============  ==========
Threshold swap target (SS)         5% of the period, and 9 ps for the     65 ps          59 ps
                                   difference to sign-off's extraction
Setup repair margin after the      swap target + 15 ps                    80 ps          74 ps
tree
Downsizing target                  repair margin + 10 ps                  90 ps          84 ps
Crossing and reset-pin bound       the functional core period             1.111 ns       1.0 ns
=================================  =====================================  =============  ==========

The hold margin (10 ps) and the drive of long nets (60 um) do not depend on the period and stay. Run 15 is
the whole flow and sign-off with these settings.
