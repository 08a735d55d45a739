Top placement, first runs
=========================

These runs took the top through the floorplan, the scan swap, the power grid,
global placement, scan stitching and legal placement (stages 2_floorplan to
7_place), and on to a clock tree and a routed layout (8_clock_tree, 9_route)
to see whether the floorplan routes. The bank's timing views did not exist
yet, and the first runs came before the top's first synthesis, so every
figure below is an estimate on inputs that are not in the repository:

- The netlist was synthesized from the top RTL as first committed, with a
  stand-in for ``fdb_port`` (same ports, 868 registers a port for the delay
  line, request and response registers and counters): 31,371 cells, 8,140
  registers, 726,638 um2 of cells once the registers are scan flops.
- The bank was the abstract that the bank's floorplan stage wrote
  (1,363.68 x 935.76 um, TopMetal1 corridor from x 139.60 to 644.34 um), and
  a copy of it with the two TopMetal1 straps west of the corridor removed
  (corridor from x 64.00 um), to find the corridor the bus needs. The first
  runs used a drawn abstract of the planned 1,420.32 x 1,000.02 um bank.
- Bank timing was the budget model of the bank's port budgets (responses
  4.0 ns after the clock).
- The last run took the top's first synthesized netlist (64,708 cells,
  15,444 registers, 168 clock gates, 1,431,010 um2 of cells with scan flops),
  synthesized before the port's counters moved to the management unit and
  the port was made smaller, and the abstract of the routed bank (corridor
  from x 137.62 to 676.66 um).

Timing is at the slow corner with the top's constraints (5% on-chip
variation, 240 ps setup uncertainty), estimated wires up to the tree and
extracted wires after routing.

Band height
-----------

The crossbar's planned 1,170 wires need 341 um at 72% of the Metal3 and
Metal5 tracks, but the band's cells need more: 726,638 um2 at 55% of a
2,767.20 um wide band is 477 um. The floorplan takes the larger, 127 rows
(480.06 um), so the outline is 2,767.20 x 2,354.94 um, 1.175:1 rather than
1.25:1. At 340 um the cells would fill 77% of the band before any repair.
The global route also counted more crossbar wires than planned:

::

  band center line  Metal3       843 wires on  1143 tracks
  band center line  Metal5       781 wires on  1143 tracks
  band center line  all         1624 wires on  2286 tracks (71%)

1,624 wires would overfill the 1,619 tracks of a 340 um band.

The synthesized top is twice the stand-in. Its cells need a band of 941 um
(249 rows), so the outline becomes 2,767.20 x 2,816.10 um, 0.983:1, which
the floorplan check fails against 1.10 to 1.35. 2,592 wires cross that
band's center line on 4,482 tracks (58%). Until the top comes down to its
planned size, the outline follows the cells.

Frame-buffer bus over the banks
-------------------------------

Over a bank only TopMetal1 is free, and it runs north to south, so a bus wire
that has to move sideways there cannot. The global router counts two
TopMetal1 tracks (3.28 um) in each of its 7.2 um gcells, where there are 2.2
on average. With a pin on every track, and the grid error described below,
it found 1,133 overflowing gcells, all on the bus. The pins now take at most two tracks a gcell, spread evenly over
the corridor, and each station register stands with the pin that the bus
reaches (D of the first station, Q of the second) on its bit's track.
Further causes of sideways moves were removed one by one: repair buffers on
the bus (the legs and the stations are now kept from repair, and the second
station drives its leg with the stronger flop), and the supply via stacks
that stood in the stations' rows (they now stop at Metal4 there).

With the bank's 505 um corridor the bus still fills 99% of the corridor's
gcells. The global route ended with 18 overflowing gcell edges over the
banks, and the detailed route with 9 violations: 6 shorts on TopMetal1 and 3
notch corners on Metal2 (the router's summary is in
``tools/router_excerpts.rst``).

With the corridor widened to 580 um the bus fills 86% (west) and 87% (east)
of the gcells, the global route has no overflow and the detailed route ends
with no violation and no antenna violation. The floorplan check therefore
holds the corridor to 88%, which needs about 575 um. The routed bank's
corridor is 539 um (93%), so it has to grow by about 40 um.

Power grid
----------

The grid generator counts straps by VDD and VSS sets, so the first grid,
which asked for twice the sets, ran the band's TopMetal1 straps 756 um on
into the east corridor. With that corrected, the band's rails had to bridge
each corridor alone and dropped 66 mV (5.5%) at 47 mW. Metal4 straps under
the corridors, with via stacks to TopMetal2, took the drop to 3.1 mV.

The banks' abstract leaves gaps in its obstructions on Metal2 to Metal5.
Through them the router led most of the south channel's wires over the
banks, and only 30 crossed the channel's middle. The top now blocks Metal1
to Metal5 over the banks, and 84 wires cross there.

Antenna diodes were first put in before the electrical repair, which then
moved 19 bank inputs behind new buffers and left them bare. They now follow
the repair.

On the routed bank's abstract the power grid stage stopped (PSM-0069): the
TopMetal2 straps over the banks joined the banks' pins but nothing else,
because the band's TopMetal1 straps end at the banks and the abstract now
blocks TopMetal1 beside the corridor. A pair of TopMetal1 straps the whole
height of the channels joins them.

The first clock tree on the synthesized top was built only on the net of
the driver at the band's center, so the nets behind the ports' 168 clock
gates got none: slews of 4.08 ns at registers and 1.15 ns of skew. Listing
those nets gave them trees that were not balanced against the rest (1.21 ns
apart, 2,870 hold buffers). The tree is now built from the pin with the
driver kept in its trunk: 127 ps of skew in the tree, 346 ps by the timer
over all ways with derates, and 28 hold buffers.

The first routing stage read the constraints before the clock tree counted
as built, so the port budgets stood against ideal clocks: 504 endpoints
missed hold, 478 hold buffers were added and 272 bus inputs still missed by
up to 1.56 ns. Read after the tree, hold is met everywhere after routing.

Results
-------

The stand-in runs use the same netlist with the two corridors; the last column
is the synthesized top on the routed bank's abstract. Hold is for the
function mode only.

============================  ==================  ==================  ===================
Figure                        stand-in, 505 um    stand-in, 580 um    synthesized, 539 um
============================  ==================  ==================  ===================
stage reached                 9_route             9_route             9_route
outline                       2,767 x 2,355 um    2,767 x 2,355 um    2,767 x 2,816 um
band utilization, floorplan   54.7%               54.7%               54.9%
utilization after repair      59.5%               59.3%               58.7%
cell area after repair        789,999 um2         787,923 um2         1,528,705 um2
WNS at placement              -0.043 ns           +0.256 ns           -0.079 ns
WNS at global route           +0.347 ns           +0.513 ns           -0.155 ns
TNS at global route           0                   0                   -0.155 ns
overflow at global route      18 gcell edges      0                   10 gcell edges
band center line              71% of tracks       70% of tracks       58% of tracks
south channel                 84 of 176 tracks    84 of 176 tracks    84 of 176 tracks
clock latency                 1.05 to 1.15 ns     1.10 to 1.19 ns     1.78 to 1.91 ns
clock skew of the tree        98 ps               92 ps               127 ps
WNS, TNS after routing        +0.690 ns, 0        +0.201 ns, 0        +0.521 ns, 0
hold after routing            +0.105 ns           +0.134 ns           +0.106 ns
router violations             9                   0                   0
antenna violations            172 nets            0                   0
supply drop VDD / VSS         0.36% / 0.72%       0.35% / 0.45%       0.55% / 0.69%
============================  ==================  ==================  ===================

The drop is at the typical corner with 0.1 toggles per cycle on every net,
the banks' own current left out, and the TopMetal2 pin straps as sources
(``flow/fdb_top/ir_report.tcl``). The synthesized top holds 4,732 antenna
diodes at bank pins and at gates that banks drive, 272 at the stations' bus
inputs, and eight chains of 1,930 or 1,931 scan flops. Its routed result
varies with the tree: an earlier tree left 34 router violations, 5 of them
shorts on the bus, where the corridor is 93% full. The floorplan check
passes on the stand-in with the 580 um corridor, fails on the synthesized
top (the outline and the four corridors), and fails on
``tests/cases/fdb_top_bank_unmirrored.tcl`` as it should. The picture
(``runs/fdb_top_place.png``) shows the synthesized top placed, with the
band's placement density.

Not yet checked: the netlist of the present RTL, the bank's timing views
(the budget model sets every slack above), shift-mode hold,
the clock tree against the banks' insertion delay, which the budget model
does not give, flat timing across the levels, and the supply drop with the
workload's activity and the real feed points.

Current netlist
---------------

The top synthesized at commit 1a3a57f (44,286 cells, 10,627 registers,
-1.14 ns setup on synthesis's wire model, worst in the port's write engine)
was placed on the rebuilt bank's abstract and timing views. At the global
route of 7_place it met setup by 1.007 ns and hold by 0.257 ns at the slow
corner in function, and hold by 0.051 ns at the fast corner; the setup repair
of the placement stage closed what synthesis's wire model had counted. The
global route left small overflow at the frame-buffer bus pins on the north
and south edges (two wires in a gcell with no horizontal capacity). Detailed
routing of this netlist was started and had not finished when this record
was written, so no routed figure is given here.
