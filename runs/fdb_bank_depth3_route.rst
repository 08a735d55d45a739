Bank clock tree, routing and sign-off at queue depth 3
======================================================

These runs carried the placed bank of the depth-3 placement record through
the stages 8_cts to 10_finish, wrote its views, and judged the finished
layout with sign-off. The flow's own timing after routing uses its extraction
rules at one RC model, so its figures are estimates. Sign-off extracts the
layout afresh and times every mode and corner.

Clock tree and routing
----------------------

The tree has 732 buffers for 3,912 sinks, with 1.10 to 1.31 ns of latency
and 205 ps of skew by the tree builder. Hold was repaired with 356 buffers in
function and none in shift after the tree, 91 and 173 at global routing, and
488 on the extracted, routed layout. Global routing ended with 1,834 tracks
of overflow over 0.8% of the die, worst over the west end of ``u_image1``
(135% of what detailed routing can fill). Detailed routing cleared it and
ended with no violations and no antenna faults.

The routed layout met setup by 0.018 ns and hold by 0.088 ns with 14 pins at
their limits before its repair round, which closed with:

=====================  =========================================  ==========
Class                  Worst path                                 Slack
=====================  =========================================  ==========
enqueue compare        ``req_index[33]`` to a dependency bit      +0.263 ns
SRAM address           ``u_arbiter.host_wait_q[0]`` to ``A_ADDR``  +0.340 ns
response data          ``capture_q[176]`` to ``rsp_data[48]``     +0.429 ns
SRAM read data         ``u_image1`` to ``capture_q[179]``          +0.510 ns
hit and error          ``capture_q[2]`` to ``rsp_error``           +0.805 ns
request valid          ``req_valid[6]`` to a dependency bit       +0.922 ns
=====================  =========================================  ==========

Hold is +0.310 ns at the slow corner and +0.103 ns at the fast one, in
function and in shift. The finished bank has 22,685 cells (423,505 um2)
besides 50,458 fillers, 59.2% of the core with the SRAMs.

Sign-off timing
---------------

``signoff run signoff/fdb_bank.toml --only slack,electrical,clocks`` on the
finished layout passed every timing, electrical and clock item::

  setup/func/slow_1p08V_125C          0.12859 ns, req_index[33] to u_queue8.g_slot[2].g_queue[3].g_entry[2].g_other.depend_q
  output_setup/func/slow_1p08V_125C   0.26422 ns, u_pipe.capture_q[176] to rsp_data[48]
  hold/func/fast_1p32V_m40C           0.1046 ns, u_pipe.forward_q[9] to u_image1.u_macro/A_DIN[9]
  port_skew/func/slow_1p08V_125C/clk  0.11692 ns (at most 0.5), 0 of 3909 port registers over
  capacitance/func/slow_1p08V_125C    worst u_pipe.capture_q[142]/Q 299.1 fF (at most 300)
  port_buffers                        0 ports meet logic with no buffer or pad between

The three items it failed are pending rows under which nothing fails any
more (``fdb_bank:slack:setup``, ``fdb_bank:slack:output_setup`` and
``fdb_bank:clocks:port_skew``). The first sign-off at depth 3, on the depth-2
outline and the RTL before the two changes of the depth-3 RTL record, gave
the figures of those rows:

======================  =================================  ===========================
Item                    Depth-2 outline, earlier RTL       This layout
======================  =================================  ===========================
setup                   -0.477 ns into ``A_ADDR[1]``       +0.129 ns (enqueue compare)
response outputs        -0.210 ns at ``rsp_data[15]``      +0.264 ns at ``rsp_data[48]``
port skew               0.547 ns, 32 registers over        0.117 ns, none over
utilization             61.0% at the floorplan             52.0%
======================  =================================  ===========================

Whole sign-off
--------------

Two whole runs judged the same layout. The first, on the project as of
commit cc920d2, met its testbench before the bench had followed the
block-wide counters (port 0 ``FRAMES`` 547 where it expected 73), so its
bench, gate-level, power and drop checks failed on the bench alone. The
second, on the project as of commit 5c89b67, gave:

===========================================  ==========================================
Checks                                       Result
===========================================  ==========================================
design, size, structure, placement, grid,    pass
antenna, crossings, macros, equiv,
parasitics, corners, electrical, routing,
LVS, exceptions, constrained, SDC
DRC                                          pass, 862 rules of the kit's deck, density
                                             not checked
bench                                        all seven runs pass
power                                        12.03 mW on ``test=workload``, typical
ir                                           0.058% on VDD and 0.045% on VSS (at most 2%)
rtl, slack, clocks, bench, coverage          pass but for pending rows under which
                                             nothing fails any more
gatesim                                      fails on both netlists from every start
mutants                                      19 of 30 caught (at least 85%), 10 of 20
                                             control mutants (at least 70%)
record                                       open, ``runs/signoff.csv`` has no bank row
===========================================  ==========================================

The gate-level runs stop at the first clock edge, before reset, on an
assertion of the port's counters (``fdb_port_counters.sv`` line 177, which
has no reset condition), so they say nothing of the bank yet. The mutants
are judged by the top-level testbench through the four bank instances. Most
survivors change one copy of replicated logic: the grant's clear of a single
dependency bit (eight of the ten control survivors), and single bits of the
same-word compares, of a head's class, of the age matrix's head selection
and of one queue's read multiplexer. Others touch the checks of a forwarded
entry and one clock gate's test enable. The bank's unit bench caught the
eight changes tried by hand in the depth-3 RTL record, which alter every
copy at once; it was not run on these survivors, and it is not part of
sign-off.

Sign-off refuses a project with both ``tb/pending`` and ``signoff/pending``,
so both runs were made on an export of the committed project without the
empty ``tb/pending``, with ``build/`` shared.

Views for the top
-----------------

``make views`` wrote the abstract ``build/fdb_bank/views/fdb_bank.lef``
(1,471.68 x 1,026.48 um, supply pins on TopMetal1) and one timing view a
corner, each from a session of its own and from the constraints without the
driving cell. The clock-to-``rsp_hit`` arc at the smallest load is 2.85 ns
slow, 1.82 ns typical and 1.23 ns fast.

Not checked: DRC density, and the bank in a gate-level run that gets past
reset.
