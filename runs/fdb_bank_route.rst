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

Sign-off
--------

Sign-off's timing and electrical checks (``--only slack,electrical``) on
that finished layout passed setup by 0.036 ns and hold by 0.113 ns, but
failed two electrical items: four pins over their capacitance limit
(``hold9410/X``, 325 fF against 300) and 76 ports that meet logic without a
buffer. Four more flows followed, each routed and judged the same way:

===================================  ==========  =========  ==============
Flow                                 Setup       Hold       Electrical
===================================  ==========  =========  ==============
all ports buffered                   -0.100 ns   +0.116 ns  1 pin over
outputs buffered, 0.1 ns margin      -0.064 ns   +0.131 ns  86 inputs bare
all ports, margin, response corner   -0.010 ns   +0.096 ns  pass
all ports, margin, response west     +0.168 ns   +0.131 ns  pass
===================================  ==========  =========  ==============

The port buffers cost the response outputs and the ordering compares from
``req_index`` about 0.13 ns. Repairs now keep 10% of each capacitance limit
and 0.1 ns of setup in hand, because sign-off's extraction read the routed
bank 0.09 ns slower than the flow's. With the response group at the corner
``rsp_error`` still missed by 0.010 ns from an image capture register, so
the group moved to the west end of the pin row, about 410 um nearer the SRAM
column. The top's response wires start that much farther from the die's
center.

The finished bank of the last flow has 15,206 cells besides 40,818 fillers,
58% of the core, routes without violations or antenna faults, and holds
+0.335 ns (slow) and +0.105 ns (fast) in shift mode by the flow's own
extraction. The drop estimate on it is 0.67% on VDD and 0.26% on VSS at
30 mW.

Not yet checked: the kit's DRC and LVS, the GDS, sign-off's clock slew and
port skew checks, and the drop with the workload's activity. Global routing
after the tree reported 635 tracks of overflow under the flow's layer
adjustments, which detailed routing cleared.
