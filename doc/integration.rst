Cressida-FDB integration
========================

Cressida-FDB is delivered as one hardened block, ``fdb_top``, that holds four
copies of the hardened bank ``fdb_bank``. The SoC places ``fdb_top`` between
the MAC array (west), the queue manager (east) and the host CPU port (south),
and lets the frame-buffer bus between the MAC array and packet memory cross
it from north to south. Its function and every port are specified in
``doc/interface.rst``, and its floorplan and clocking in ``doc/plan.rst``.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout into
``build/handoff/``. The views of the top come from its last layout stage
(``10_finish``), those of the bank from the bank's last stage.

==========================  ================================================
File                        Contents
==========================  ================================================
``fdb_top.gds``             the top with its four banks merged in
``fdb_top.lef``             abstract of the top: outline, pins, obstructions
``fdb_top_slow.lib``        timing model of the top at the slow corner
``fdb_top_typ.lib``         likewise at the typical corner
``fdb_top_fast.lib``        likewise at the fast corner
``fdb_top.v``               netlist of the top, banks as instances
``fdb_top.spef``            parasitics of the top's own nets, typical corner
``fdb_top.sdc``             constraints in function mode
``fdb_top.shift.sdc``       constraints in scan shift mode
``fdb_top_pins.rst``        pin order of the top, by edge
``fdb_bank.gds``            the bank
``fdb_bank.lef``            abstract of the bank
``fdb_bank_slow.lib``       timing model of the bank, one corner each
``fdb_bank_typ.lib``
``fdb_bank_fast.lib``
``fdb_bank.v``              netlist of the bank
``fdb_bank.spef``           parasitics of the bank, typical corner
``fdb_bank.sdc``            the bank's own constraints and port budgets
``fdb_bank.shift.sdc``
``fdb_bank_pins.rst``       pin order of the bank
``stations.rst``            locations of the frame-buffer stations
==========================  ================================================

Each timing model holds one library named after its level and corner
(``fdb_top_slow``, ``fdb_bank_fast`` and so on) with one cell of the level's
name (``fdb_top`` or ``fdb_bank``). ``make handoff-check`` reads every
abstract and timing model back and compares its cell's pins with the ports
of the level's netlist. Each timing model is written in a session of its
own from its corner's Liberty, with parasitics extracted from the routed layout and scaled to the
corner (capacitance 1.12 times at the slow corner and 0.88 times at the fast
one). The constraints source the sign-off command's SDC helper
(``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``, which turns each port
budget into a delay against the mean clock arrival at the block's registers.
An integration flow without that helper replaces it by the latency that the
timing models report.

Outline, pins and layers
------------------------

The top is a rectangle of 3,170.40 x 2,540.16 um with the banks at its
corners and the band of ports, crossbar and management unit across its
middle. Signal pins sit on the die's edge:

=====================================  =====  ===========================
Pins                                   Edge   Layer
=====================================  =====  ===========================
``rx_*``                               west   Metal3 and Metal5
``tx_*``, ``egress_*``                 east   Metal3 and Metal5
``fbs_in``, ``fbn_out``                north  TopMetal1, one track a bit
``fbs_out``, ``fbn_in``                south  TopMetal1, one track a bit
``host_*``, ``rst_n``, test and scan   south  Metal2 and Metal4
``clk``                                south  TopMetal1
=====================================  =====  ===========================

The receive and transmit pins of port ``p`` are grouped at the same height,
port 0 at the north. The frame-buffer pins lie over the TopMetal1 corridors
of the bank columns, the southbound bus over the west column and the
northbound bus over the east column, and each bit's north and south pins
share one x position, so the SoC's bus passes straight through.
``fdb_top_pins.rst`` lists every pin with its layer and position.

The block uses Metal1 to TopMetal1 for signals and TopMetal2 for power only.
Its supply pins are TopMetal2 straps (``VDD`` and ``VSS``, 10 um wide at a
pitch of 60 um) across the whole die, which the SoC's grid joins from above
or at the block's edge.

Clock and reset
---------------

There is one clock, ``clk``, at 125 MHz in function and 25 MHz in scan
shift, entering on the south edge. The top's tree runs up the south channel
to the band and feeds the four bank clock pins and the top's registers. The
insertion delay from the pin to the registers is given by the timing models
(see "Results").

``rst_n`` is asynchronous at the pin and active low. It is synchronized
inside the block, so it may be driven from any domain. While the block is in
reset it accepts no transfer: ``host_in_ready`` is low and received bytes are
dropped. The frame-buffer stations have no reset and pass the bus during
reset too. After each reset the first packet on ``host_out`` is the reset
notice.

Port budgets
------------

Budgets are the share of the 8.0 ns cycle that the block leaves to the logic
outside it, counted from the mean clock arrival at the block's registers.

=================================================  =================  =================
Ports                                              Input              Output
=================================================  =================  =================
``rx_*``                                           2.8 ns
``tx_*``, ``egress_*``                                                3.2 ns
``fbs_in``, ``fbn_in``, ``fbs_out``, ``fbn_out``   4.0 ns             4.0 ns
``host_*``                                         3.6 ns             3.6 ns
``test_mode``, ``scan_en``, ``scan_*_in``          25% of the period
``scan_*_out``                                                        25% of the period
=================================================  =================  =================

Inputs are timed with a ``sg13g2_buf_4`` driver and outputs with a 20 fF
load.

The bank is signed off against budgets of its own, one for each group of
pins that the top's paths treat alike (``fdb_bank.sdc`` gives the reasons):

=============================================  ==================  ========================
Bank pins                                      Input               Output
=============================================  ==================  ========================
``req_valid``, ``req_op``, ``req_index``       3.6 ns
``req_mask``, ``req_data``, ``req_id``         5.4 ns
``rsp_data``, ``rsp_hit``, ``rsp_error``                           4.0 ns, held 0.15 ns
``rsp_valid``, ``rsp_requester``, ``rsp_id``                       6.0 ns, held 0.15 ns
``req_credit``                                                     5.0 ns
``rst_n``                                      25% in function,
                                               35% in shift
``scan_en``                                    35% in shift
``scan_in``, ``scan_out``                      75% of the period   75% of the period
=============================================  ==================  ========================

"Held 0.15 ns" is an output delay of -0.15 ns for hold: the top's response
registers may see the clock up to 0.15 ns after the bank's mean arrival.
``make targets-check`` times the top's paths to and from each bank instance
in flat timing of both routed levels and compares them with these budgets.
An integration that rebuilds the top against the banks' Liberty views must
keep to them as well; the views alone do not enforce them. The views check
each request pin against the bank's own capture registers, which leaves the
top more time than the budget gives, so the top's route stage tightens
those checks to the budgets for its timing repair
(``flow/fdb_top/route.tcl``).

The frame-buffer bus is exactly two cycles long in each direction: two
registers a direction and no other logic.

Scan
----

=========================  =====  ===========================================
Chains                     Count  Pins
=========================  =====  ===========================================
top's own registers        8      ``scan_top_in[7:0]``, ``scan_top_out[7:0]``
each bank                  4      ``scan_bank_in[3:0]``, shared by the four banks;
                                  ``scan_bank0_out[3:0]`` to ``scan_bank3_out[3:0]``
=========================  =====  ===========================================

Shift with ``test_mode`` and ``scan_en`` high at 25 MHz. In ``test_mode`` the
reset synchronizer and the banks' reset registers are bypassed, so
``rst_n`` acts on every register straight from the pin and must be held
high while the chains shift. Clock gates take ``scan_en`` as their test
enable.

Power
-----

The static IR-drop limit of 3% per rail is shared as 2% inside each bank
and 1% in the top's own grid, measured from the top's supply pins. The
SoC's grid must keep its own drop to those pins out of that budget.

Results
-------

Figures of the bank's layout of commit 1d54444 and the top's of commit
c9d831b, from the sign-off command's slack checks and the project's checks
(``runs/checks.rst``):

==========================================  ==============================
Figure                                      Value
==========================================  ==============================
clock insertion at the top's port           2.14 to 2.34 ns, slow corner
registers
clock insertion at the banks' port          1.94 to 2.19 ns, slow corner
registers
crossbar registers of both levels           within 0.21 ns of their mean
setup slack, top, slow corner               +0.781 ns
hold slack, top                             +0.099 ns
setup slack, bank, slow corner              +0.237 ns
hold slack, bank                            +0.126 ns
setup slack, flat across both levels        +0.060 ns
hold slack, flat across both levels         +0.056 ns
bank request pins, worst budget margin      +0.537 ns (payload), +0.614 ns
                                            (control), slow corner
scan chain length, top                      1,328 to 1,329 registers
scan chain length, bank                     981 to 982 registers
==========================================  ==============================

At 25 MHz the longest chain shifts in 53.2 us. The top's tree is balanced
against the banks' registers, with the banks' insertion taken from their
timing views. The frame-buffer stations' locations are given in
``stations.rst`` (a copy is kept in ``runs/fdb_top_stations.rst``).
