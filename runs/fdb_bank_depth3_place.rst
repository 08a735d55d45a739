Bank placement at queue depth 3
===============================

This run took the bank RTL of commit ba4271d, at ``QUEUE_DEPTH`` 3, through
synthesis and the stages 2_floorplan to 7_place in ``build/fdb_bank``. Timing
is at the slow corner with ideal clocks and estimated wires, as the bank
constraints give them.

Size
----

Synthesis gives 16,854 cells, 3,909 of them registers, with 319,942 um2 of
cells besides the three SRAMs (150,102 um2 each). Logic that crosses a module
border is counted at the bank's own level.

===========================  ======  =========  ==========
Unit                         Cells   Registers  Area, um2
===========================  ======  =========  ==========
``u_queue0`` to ``u_queue8``  10,047  3,230      230,113
``u_pipe``                    2,771  421        44,859
``u_arbiter``                 585    258        16,468
SRAM wrappers (three)         171    0          1,360
bank level                    3,277  0          27,143
total                         16,851 3,909      319,942
===========================  ======  =========  ==========

The queues range from 1,037 cells (``u_queue0``) to 1,222 (``u_queue8``),
since a later queue compares its arrivals with those of every earlier one.
The three SRAMs are not counted in the table.

Outline
-------

The outline holds 52% of its core with cells and macros: 319,942 um2 of cells
and 450,307 um2 of SRAM ask for a core of 1,481,249 um2. With the top two
banks and a 40 um channel wide and two banks and the 340 um band high, a
1.25:1 top sets the core at 268 rows by 3,046 sites (1,462.08 x 1,013.04 um,
1,481,145 um2, 52.0%). The die is 1,471.68 x 1,026.48 um and the top
2,983.36 x 2,392.96 um, 1.247:1. The pin row keeps its order and now spans x
976.80 to 1,461.60 um, so the response group at its west end starts 188 um
east of the SRAM column (80 um at depth 2).

Results
-------

==========================  ====================================  ============
Class                       Worst path                            Slack
==========================  ====================================  ============
SRAM read data              ``u_image0`` to ``capture_q[109]``     +0.67 ns
response data               ``capture_q[108]`` to ``rsp_data[44]`` +0.78 ns
hit                         ``capture_q[0]`` to ``rsp_hit``        +0.87 ns
enqueue compare             ``req_index[12]`` to a dependency bit  +0.89 ns
SRAM address                ``u_queue1.head[1]`` to ``A_ADDR[8]``  +0.91 ns
request valid               ``req_valid[7]`` to a dependency bit   +1.08 ns
==========================  ====================================  ============

WNS is +0.67 ns and TNS 0. The placement holds 20,507 cells, 400,324 um2 or
57.4% of the core with the SRAMs. The global route at the end of the stage
leaves no overflow, uses 20.4% of the routing resources and finds 1.8% of the
die above what detailed routing can fill, worst over the west end of
``u_image1`` (119%). The floorplan check passes every target and fails on
``tests/cases/fdb_bank_pin_north.tcl`` as it should. The drop estimate
(typical corner, 0.1 toggles per cycle) is 0.73% on VDD and 0.51% on VSS at
34 mW. The picture ``runs/fdb_bank_place.png`` shows this placement.

Hold was not judged at placement.
