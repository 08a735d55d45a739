Bank placement, first runs
==========================

These runs took the bank from its synthesized netlist through the floorplan,
the scan swap, the power grid, global placement, scan stitching and legal
placement (stages 2_floorplan to 7_place). The netlist was synthesized from
the bank RTL as it stood in the working tree before its first commit
(10,631 cells, 2,378 registers, 199,081 um2 of cells). Timing is at the slow
corner with ideal clocks, estimated wires, 5% on-chip variation and 240 ps
of setup uncertainty, as the constraints give them. Hold was not judged.

Outline
-------

The outline holds 52% of its core with cells and macros: 199,081 um2 of
cells and 450,307 um2 of SRAM need a core of 1,248,823 um2. The core is 244
rows by 2,821 sites (922.32 x 1,354.08 um), so the die is 1,363.68 x
935.76 um, and two banks, a 40 um channel and the 340 um band make a top of
2,767.36 x 2,211.52 um, 1.25:1. The floorplan check reads 52.0%.

Reset chain and seed spread
---------------------------

The first run missed by 0.45 ns on the recovery check of
``u_pipe.access_sram_q[0]``. Timing-driven placement had strung 424
buffers on ``rst_n``, about 35 of them in series::

  2.00    2.00 ^ input external delay
  0.21    2.25 ^ load_slew6651/X (sg13g2_buf_2)
  ...
  0.16    7.98 ^ load_slew6650/X (sg13g2_buf_8)
                                  -0.45   slack (VIOLATED)

Placement without its own repairs left WNS at -0.76 ns and TNS at -39.6 ns,
so those repairs stay. Instead, the buffers on ``rst_n`` and ``scan_en`` are
removed after the incremental placement and repair builds plain fanout
trees. That gave -0.28 ns with the first seed, but -0.81, -0.32 and -0.51 ns
with seeds 2 to 4. Two causes showed in the failing paths:

- A capture register of the table SRAM stood 404 um from its ``A_DOUT`` pin
  (56 ps short). The incremental placement had moved the registers that the
  first placement put in front of the pins. They are now held there.
- Ordering compares from ``req_index`` into other requesters' queues and the
  arbiter's path to ``u_pipe.access_row_q`` ran up to 2.4 mm of wire over
  the 928 um of crossbar pins. The pins now stand at 0.48 um, alternating
  Metal2 and Metal4, and span 485 um, so the queues sit closer together.

A setup repair after legalization was added as well.

Response pins
-------------

The response group was placed once at the west end of the crossbar pins,
next to the SRAM column, and once at the south-east corner. Both met timing
at placement:

=====  ==================  ====================
Seed   Response at west    Response at corner
=====  ==================  ====================
1      +0.33 ns            +0.30 ns
2      +0.39 ns            +0.03 ns
3      +0.44 ns            +0.11 ns
4      +0.37 ns            +0.37 ns
=====  ==================  ====================

The corner was kept at first, because the top's response wires then start
nearest the die's center. The path that binds is ``rsp_hit``, with 1.67 ns of
logic in 12 gates after ``u_pipe.reply_slot_q`` (slot selection, tag compare
and parity), 1.04 ns of buffers and 0.70 ns of wire. The routing record
tells why the response group moved to the west end once every port got a
buffer.

Supply drop
-----------

With Metal5 straps at a 24 um pitch the estimated drop reached 15.8% on VDD
and 16.4% on VSS. Every strap that lay over a rail kept that rail from its
stacked vias to TopMetal1 along the whole row, so those rails were fed only
by the Metal4 straps under the corridor. The straps now run at 22.68 um (six
rows), midway between two rails, and the TopMetal1 sets share the spare
room at both ends of each side of the corridor. The estimate is at the typical corner,
with 0.1 toggles per cycle on every net and every TopMetal1 pin strap a
source (``flow/fdb_bank/ir_report.tcl``).

Results
-------

==========================  ==============  ==============  ==============
Run                         WNS             TNS             Drop VDD/VSS
==========================  ==============  ==============  ==============
first run, seed 1           -0.45 ns        -1.69 ns
placement repairs off       -0.76 ns        -39.64 ns
trees rebuilt, seed 1       -0.28 ns        -1.70 ns
trees rebuilt, seed 2       -0.81 ns        -16.25 ns
final flow, seed 1          +0.01 ns        0.00 ns         0.68% / 0.53%
final flow, seed 2          +0.19 ns        0.00 ns         0.65% / 0.31%
final flow, seed 3          +0.14 ns        0.00 ns
final flow, seed 4          +0.31 ns        0.00 ns
port buffers, response west +0.39 ns        0.00 ns         0.69% / 0.68%
==========================  ==============  ==============  ==============

The last flow, in ``build/fdb_bank``, has a buffer on every port and the
response group at the west end of the row. It places 13,584 cells at 56.4%
of the core. The global route ends with no overflow, 17.8% of the routing
resources in use and 1.4% of the die above what detailed routing can fill,
worst at the table's south-west corner (117%). The floorplan check passes
all 31 targets, and fails on ``tests/cases/fdb_bank_pin_north.tcl`` as it
should. ``runs/fdb_bank_place.png`` now shows the placement at queue depth 3.

Hold and the sign-off drop with the workload's activity were not judged at
placement. The grid generator also added two Metal4 straps at x 1,066 and
1,087 um in an earlier grid with other TopMetal1 offsets, for no reason that
its log gave. They are gone from the present grid.
