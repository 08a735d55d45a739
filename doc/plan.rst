Cressida-FDB plan
=================

Cressida-FDB is the frame-ID forwarding table of an eight-port gigabit
industrial switch on IHP SG13G2. It sits between the MAC array and the queue
manager and runs on one 125 MHz clock, the gigabit byte rate. Eight port
pipelines parse PROFINET RT and EtherCAT frames, look the frame ID or the
logical address up in a 2,048-entry table, splice process-image data into
EtherCAT datagrams and pass every frame on after a fixed delay of 15 cycles.
The table and the 32 KB process image are held in four identical bank
partitions around a central crossbar. The host CPU port configures the block
through in-band management packets.

What is seen at the ports and registers is specified in
``doc/interface.rst``. This document gives the partitioning, the pipeline,
the floorplan and the clocking, and derives the main sizes and margins.

Partitioning
------------

==================  =================  ======================================
Level               Module             Contents
==================  =================  ======================================
top                 ``fdb_top``        ``u_port0`` to ``u_port7`` (``fdb_port``),
                                       ``u_xbar``, ``u_mgmt``, four
                                       ``fdb_fb_station``, ``u_reset_sync``,
                                       four bank reset registers
bank partition      ``fdb_bank``       ``u_queue0`` to ``u_queue8``,
                                       ``u_arbiter``, ``u_pipe``, ``u_table``,
                                       ``u_image0``, ``u_image1``
==================  =================  ======================================

The bank is hardened once and placed four times as ``u_bank0`` (north-west),
``u_bank1`` (north-east), ``u_bank2`` (south-west) and ``u_bank3``
(south-east). Each bank holds 512 table entries in one 512 x 64 SRAM and
8 KB of image in two 512 x 64 SRAMs (``RM_IHPSG13_1P_512x64_c2_bm_bist``),
so the block has 12 SRAMs. SRAMs, clock gates and the reset synchronizer sit
behind the wrappers ``fdb_sram_512x64``, ``fdb_clock_gate`` and
``fdb_reset_sync``. The macros' bit-mask inputs are tied high, because the
bank merges bytes itself, and ``A_DLY`` is tied to 1 with every BIST input
at 0.

Planned size: about 14,000 cells per bank and 16,000 in the top, 72,000
placed cells in all. The first synthesis corrects these figures (see
"Size").

Pipeline
--------

Every request moves through the same stages with no contention. Edge 0 is
the edge that loads the requester's request register.

====  =====  =======================================================================
Edge  Where  Action
====  =====  =======================================================================
0     port   request register holds the request and drives the crossbar
1     bank   the requester's queue captures it and notes older same-word entries
2     bank   the arbiter grants it and drives the SRAM inputs; the SRAM is clocked
3     bank   read data is captured in a register beside the macro
4     port   the response register captures the response
====  =====  =======================================================================

Between edges 3 and 4 the bank forms the response from the capture register
(tag compare, parity, forwarding select) without a further register, and
the response crosses the crossbar. The nominal latency is therefore 4 cycles
for every bank, and the 7-cycle bound leaves 3 cycles for contention.

A byte-merge write reads at its grant edge, merges the enabled lanes in the
next cycle and writes the whole word back two edges after the grant. Its
SRAM is therefore busy at two of three edges, and the arbiter passes over
any head that targets it at the write-back edge. An access granted one edge
after a write to the same word would read the old word, so it takes the
merged word by forwarding instead. The forwarding select sits after the
capture register, because the SRAM's read data leaves no time for logic in
front of it (see "SRAM capture margin").

Ordering is decided at enqueue. Each queue entry records which older queued
entries target the same word, and it is not eligible until those have been
granted. The compares are made from the incoming request against the queue
contents, so they lie off the path from the arbiter to the SRAM address.
Lookups and reads are granted before writes, because writes have the slack
of the working counter, and the oldest first within each class.

Delay line
----------

Let byte ``k`` of a frame be at the receive pins in cycle ``t(k)``. The port
captures it in its input register at edge ``t(k)+1``. A frame leaves after
``DELAY`` cycles, counted from the receive pins to the transmit pins, and
the transmit output register is part of that count. Two chains set
``DELAY``. In both, every lookup and read takes the allowed 7 cycles.

Read chain. The last byte of a datagram's logical address is byte ``d - 5``,
where ``d`` is the first data byte.

=====================  =========================================================
Edge                   Event
=====================  =========================================================
``t(d) - 3``           lookup request register (two edges after the last key byte)
``t(d) + 4``           lookup response, 7 cycles later
``t(d) + 5``           first read request register
``t(d) + 12``          read response
``t(d) + 13``          read buffer
``t(d) + 14``          transmit register loads the spliced byte
=====================  =========================================================

The read chain needs ``DELAY >= 14``.

Short-datagram chain. An LRW of two bytes at image offset 7 mod 8 touches
two words in two banks. After its lookup it needs two reads and two writes,
one request per cycle on the port's request bus, before its working counter
leaves. The working counter's low byte is ``w = d + 2``.

=====================  =========================================================
Edge                   Event
=====================  =========================================================
``t(d) + 4``           lookup response
``t(d) + 5, 6``        read requests of the two words
``t(d) + 7, 8``        write requests of the two words
``t(d) + 15``          last write response, 7 cycles after its request
``t(d) + 16``          datagram status register
``t(d) + 17``          transmit register loads the working counter's low byte
=====================  =========================================================

This needs ``t(w) + DELAY = t(d) + 2 + DELAY >= t(d) + 17``, so
``DELAY >= 15``. The short chain binds, and ``DELAY`` is 15. A one-byte LRW
at offset 7 touches one word and meets the bound with two cycles to spare.

The chain assumes the port has a credit for both requests to each bank.
With ``QUEUE_DEPTH`` 1, the write of the first word must wait for the read's
credit: the read is queued at ``t(d)+6``, granted at ``t(d)+7`` at the
earliest, and its credit is counted at ``t(d)+8``. The writes then go at
``t(d)+8`` and ``t(d)+9``, the last response arrives at ``t(d)+16`` and the
working counter would need ``DELAY`` 16. Depths 2, 3 and 4 meet the chain;
depth 1 does not.

The deadlines of the interface document follow from the same chains: a read
must answer by ``t(k)+13`` for the first byte ``k`` in its word, a write by
``t(w)+13`` and a datagram's lookup by ``t(d)+8``, the last edge from which
a read at the nominal 4 cycles still meets the first data byte.

Queue depth
-----------

``QUEUE_DEPTH`` is the depth of each requester's queue in each bank. It
sets how much same-bank contention is absorbed, not line rate. It is 2 and
may be set to 3 or 4 after the first synthesis, to bring the placed total
nearest 72,000 cells. The arbiter's cycle model (``model/README.rst``) gives
the latency distribution for each depth.

SRAM capture margin
-------------------

At the slow corner the SRAM's read data arrives 6.42 to 6.73 ns after its
clock (Liberty of ``RM_IHPSG13_1P_512x64_c2_bm_bist``, slow 1.08 V 125 C,
over its slew and load range). With the 5% late derate, 0.24 ns of setup
uncertainty and about 0.15 ns of register setup, the remaining margin is

``8.0 - 6.73 x 1.05 - 0.24 - 0.15 = 0.54 ns``

for the wire from the macro pin to the capture register and for clock skew
between the macro and the register. The capture registers are therefore
placed beside the macro pins with no logic in between. The macro's inputs
need up to about 1.05 ns of hold at the slow corner (``A_DIN``), which the
flow meets with delay cells near the pins.

Floorplan
---------

Bank
~~~~

The bank is a rectangle. Its three SRAMs (784.48 x 191.34 um each) stand in
a column at the bank's outer side. The two image SRAMs face each other
across a shared pin channel of about 70 um that holds their read-data
registers, and the table SRAM faces the logic strip along the band-facing
edge. All crossbar pins lie on the band-facing edge on Metal2 and Metal4,
grouped by requester and placed toward the die's center. The clock pin sits
at the corner nearest the center, so the four clock pins are equidistant
from the root of the top's tree.

The outline is sized for 52% utilization, macros included:

``area = (3 x 150,102 um2 + cell area) / 0.52``

With the planned 14,000 cells at about 18 um2 each this is about
1,350,000 um2, for example 1,420 x 950 um. The outline is fixed at RTL
freeze from the synthesized cell area.

Top
~~~

The top is a rectangle of about 2,880 x 2,340 um (1.23:1, brought to 1.25:1
once the bank outline is fixed). The four banks sit in a 2 x 2 arrangement:
``u_bank0`` as drawn, ``u_bank1`` mirrored about the y axis, ``u_bank2``
about the x axis and ``u_bank3`` turned 180 degrees, so that every bank's
crossbar pins face the band and its clock pin faces the center.

A horizontal band about 340 um high runs between the north and south banks
from the west edge to the east edge. It holds the eight port pipelines,
ordered from the receive pins (west) to the transmit pins (east), the
crossbar at the center, ``fdb_mgmt`` and the four frame-buffer stations. The
gaps between the west and east banks, north and south of the band, are
plain channels of at most 40 um. The south channel carries the host, scan,
clock and reset wires (about 110) from the south pins to the band.

Band height. The wires that cross the band's vertical center line are the
nine request buses of 89 bits (801), the responses of the west banks to the
east ports and of the east banks to the west ports (2 x 142) and one stage
of the eight delay lines (88): about 1,170 wires. The horizontal layers
Metal3 and Metal5 give about 1,620 tracks in 340 um, so the center line is
about 72% full. The first global route of the top must confirm this figure.

Frame-buffer bus. 272 wires do not fit a 40 um channel (about 178 vertical
tracks), so the bus runs on TopMetal1 over the banks. Each bank keeps a
corridor free of TopMetal1 in its grid over its SRAM column. At a pitch of
3.28 um, 136 wires need 446 um, so the corridor is about 480 um wide. The
southbound bus crosses the west column (``u_bank0``, then ``u_bank2``) and
the northbound bus the east column. Each drops into the band to pass its two
stations, which sit under the corridor. Each leg from a pin to a station is
about 1,000 um of TopMetal1 and takes well under 1 ns, against the 4.0 ns
budget at each end.

Layers. Banks route signals on Metal1 to Metal5 and build their grid on
Metal5 and TopMetal1. The top routes signals up to TopMetal1 and uses
TopMetal2 for power only.

Power
-----

The bank's grid uses Metal5 straps across the SRAMs' Metal4 supply pins and
TopMetal1 straps outside the corridor, which are also the bank's supply
pins. The top joins them from TopMetal2. The 3% static IR-drop limit is
shared as 2% inside a bank and 1% in the top, because the drops of the two
levels add.

Clocking and reset
------------------

There is one clock, ``clk``. There are no asynchronous clocks: the MAC and
host crossings sit outside the block.

======  ==========  ============  ==============  =============================
Mode    ``scan_en``  ``test_mode``  ``clk`` period  Use
======  ==========  ============  ==============  =============================
func    0           0             8.0 ns          normal operation
shift   1           1             40.0 ns         scan shift
======  ==========  ============  ==============  =============================

Uncertainty is 240 ps for setup and 50 ps for hold, with 5% on-chip
variation. Setup is closed at the slow corner (1.08 V, 125 C) and hold at
the slow and fast corners.

The clock enters on the south edge at the south channel, runs up the channel
to a driver at the center of the band and branches to the four bank clock
pins and to the top's own tree. The top's registers are balanced against the
banks' insertion delay as the bank's timing views give it.

``rst_n`` is sampled by two registers in ``fdb_reset_sync``, so the internal
reset asserts and releases on clock edges. Two more registers delay it for
the ports' transmit output registers, which present the closing byte of an
open frame in the cycle after the first reset edge. Each bank takes its
reset from one register in the top, placed near the bank's clock pin, so a
bank leaves reset one cycle after the top. In ``test_mode`` a multiplexer
beside each of these registers selects the ``rst_n`` pin, because a scanned
register there would clear the bank's chains during shift.

Registers without reset: the frame-buffer stations (they keep passing data
during reset), the reset synchronizer's own registers, one frame tracker per
receive port and one packet tracker for the host stream (they must follow
the streams during reset).

Scan
----

Each bank has four chains, the top eight. The four banks share the top pins
``scan_bank_in[3:0]`` and drive ``scan_bank0_out[3:0]`` to
``scan_bank3_out[3:0]``. Clock gates take ``scan_en`` as their test enable.
Chains are stitched by location after the first global placement, and none
ends on a synchronizer's first stage.

At 25 MHz a chain of ``n`` registers shifts in ``40 n`` ns. Chain lengths
follow from the register counts at synthesis (see "Size").

Size
----

The first synthesis counts cells by unit and level. The result and the
chosen ``QUEUE_DEPTH`` are recorded here and in ``runs/``.
