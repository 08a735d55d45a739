Top routing on the current netlist
==================================

First route
-----------

The top placed at commit 1a3a57f was taken through 8_clock_tree, 9_route and
10_finish on the bank's views. The flow's timing read +1.155 ns setup at
func_slow and +0.039 ns hold at func_fast, but detailed routing ended with
4,561 violations (3,740 shorts, 791 metal spacing), 4,542 of them on
TopMetal1 over the bank columns, and 299 nets with antenna faults.

Supply stacks across the corridors
----------------------------------

On the rebuilt bank the first detailed route again left 3,175 violations on
TopMetal1, all between bus nets: 2,645 shorts and 507 spacing violations.
The router's summary put 12 of them at (2,437.86, 2,169.74) um, where an
obstruction took the tracks, and named the wires over u_bank0 as the cause
(``tools/router_excerpts.rst``).

The global route had 30 crowded gcell edges, all in the row from y 1,627.2 to
1,634.4 um, where the north banks' lower edge lies. A TopMetal2 strap crosses
the gap between the band and the north banks there, and the grid had put a
row of via stacks from the Metal4 corridor straps up to it, with their
TopMetal1 pads, across both corridors, just outside the window that was
cleared for the station rows. Each bus leg then jogged sideways over the
bank. The window now reaches 5 um past each bank's edge, and the stacks'
Metal5 and TopMetal1 pads go with their vias (commit 57b90b8). The top then
routed with no violation after the router's second start.

Sign-off's slack and electrical checks
--------------------------------------

The routed top was then held to sign-off's slack and electrical checks, and
each miss was mended in the flow before the next route:

===========================================================  =========================================================
Miss                                                         Change
===========================================================  =========================================================
289 ports meet logic with no buffer                          every port but the clock and the bus keeps one buffer,
                                                             held with its net; each station's leg ends at a port
                                                             buffer in the floorplan, its leg pin on the bit's track
a repair buffer at 309 fF, later 307.6 fF, against 300 fF    repairs keep 15% of each capacitance and slew limit;
                                                             the routed repair extracts with the capacitance
                                                             scaled to the slow corner
minimum period of the bank's view 8.048 ns                   the bank's routed repair aims at +0.60 ns
272 reset pins of the stations at 5.6 ns of slew             a tie cell for each register without reset
nine scan enable pins at 2.69 ns of slew against 2.51 ns     the scan enable's case analysis is lifted for the
                                                             electrical repair at placement
===========================================================  =========================================================

Two of these routes ended with 4,734 and 3,162 violations on TopMetal1, the
second on the input legs only. The router dropped each input leg twice, at
the first station's port buffer and at its antenna diode beside it, whose
pin lay on the neighbouring bit's track. The floorplan now places each input
leg's diode in the row inward of the port buffers under the leg's own track
(commit 81ba243).

Result
------

At commit 81ba243 detailed routing ends with no violation and no antenna
fault. The flow's timing on its unscaled extraction and sign-off's slack
check:

===========  ==================  ==================  ==================
Scene        Flow setup          Flow hold           Sign-off
===========  ==================  ==================  ==================
func_slow    +1.217 ns           +0.239 ns           setup +1.038 ns
func_fast    +3.167 ns           +0.052 ns           hold +0.086 ns
shift_slow   +23.825 ns          +0.239 ns
shift_fast   +27.323 ns          +0.052 ns
===========  ==================  ==================  ==================

::

  PASS  electrical   19 of 19 items passed, 82 s
  PASS  slack        48 of 48 items passed, 83 s
  figures: period_ns=8 setup_slack_ns=1.0383 hold_slack_ns=0.085789

The top's registers see
the clock 1.60 to 2.45 ns after the pin (median 2.36 ns), the bank clock
pins 0.74 ns, to which the bank's own tree adds about 1.43 ns at the slow
corner. The layout picture is ``runs/fdb_top_route.png``; the whole sign-off
of this layout is recorded in ``runs/signoff_top.rst``.
