Bank clock tree and routing, first runs
=======================================

These runs carried the placed bank of the placement record through the clock
tree, routing and finish stages (8_cts to 10_finish) from the same
synthesized netlist (10,631 cells), which the committed bank RTL also gives.
Timing after routing uses extraction with the flow's rules at one RC model
for both corners, so its figures are estimates until sign-off extracts them.

Clock tree
----------

The tree has 459 buffers in up to 8 levels for 2,381 sinks, with 0.99 to
1.16 ns of latency and 168 ps of skew, below the 200 ps that the flow allows
it. After the tree the port budgets count from the registers' mean arrival.
Hold was repaired with 0.1 ns of margin in function and then under the shift
constraints, because the scan data inputs are timed only with ``scan_en``
high. Most of the 858 hold buffers of this stage sit behind the request
inputs, whose least input delay is 0 against about 0.5 ns of tree at the
fast corner.

Routing
-------

At global routing the table's ``A_DIN[50]`` missed hold by 0.27 ns (the
macro asks for up to 1.0 ns) and 770 more hold buffers were added. Detailed
routing ended without violations or antenna faults. On extracted wires it
then missed setup by 0.46 ns::

  rsp_error (output)                      4.77    5.24   -0.46 (VIOLATED)
  u_table.u_macro/A_ADDR[3]               9.23    9.59   -0.36 (VIOLATED)
  rsp_hit (output)                        4.77    5.13   -0.35 (VIOLATED)

The response paths start at an image capture register in the read-data
channel, about 1,970 um from the response pins, and the address path runs
21 gates from a queue's ``op_q`` through the arbiter. A repair round on the
extracted, routed layout was added to the routing stage and closed both.

=============================  =========  ========  ==========  ==========
Layout                         Setup      TNS       Hold slow   Hold fast
=============================  =========  ========  ==========  ==========
after the tree (estimate)      +0.240 ns  0.00 ns   +0.282 ns   +0.100 ns
routed, before repair          -0.465 ns  -1.81 ns  +0.258 ns   +0.069 ns
routed, repaired (finish)      +0.019 ns  0.00 ns   +0.370 ns   +0.113 ns
=============================  =========  ========  ==========  ==========

Shift-mode hold on the finished layout is +0.370 ns (slow) and +0.115 ns
(fast), and no pin breaks a slew, capacitance or fanout limit. The finished
bank has 15,104 cells besides 41,483 fillers, 58% of the core, and 1.72 m of
wire by the last global route. The drop estimate on it is 0.63% on VDD and
0.43% on VSS at 30 mW.

Not yet checked: sign-off timing, the kit's DRC and LVS, the GDS, the clock
slew and port skew checks of sign-off, and the drop with the workload's
activity. Global routing after the tree reported 635 tracks of overflow under
the flow's layer adjustments, which detailed routing cleared.
