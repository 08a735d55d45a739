Top placement, first runs
=========================

These runs took the top through the floorplan, the scan swap, the power grid,
global placement, scan stitching and legal placement (stages 2_floorplan to
7_place), and on to a clock tree and a routed layout (8_clock_tree, 9_route)
to see whether the floorplan routes. Neither the top's synthesized netlist
nor the bank's views existed yet, so every figure below is an estimate on
stand-in inputs, none of which is in the repository:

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
banks, and the detailed route with 9 violations::

  Violations left: 6 Short on TopMetal1, 3 Notch Corner on Metal2.

With the corridor widened to 580 um the bus fills 86% (west) and 87% (east)
of the gcells, the global route has no overflow and the detailed route ends
with no violation and no antenna violation. The floorplan check therefore
holds the corridor to 88%, which needs about 575 um. The bank's corridor has
to grow by about 75 um.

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

The first routing stage read the constraints before the clock tree counted
as built, so the port budgets stood against ideal clocks: 504 endpoints
missed hold, 478 hold buffers were added and 272 bus inputs still missed by
up to 1.56 ns. Read after the tree, hold is met everywhere after routing.

Results
-------

Both runs use the same netlist and flow. Hold is for the function mode only.

==============================  ====================  ====================
Figure                          505 um corridor       580 um corridor
==============================  ====================  ====================
stage reached                   9_route               9_route
band utilization, floorplan     54.7%                 54.7%
utilization after repair        59.5%                 59.3%
cell area after repair          789,999 um2           787,923 um2
WNS at placement                -0.043 ns             +0.256 ns
WNS at global route             +0.347 ns             +0.513 ns
overflow at global route        18 gcell edges        0
south channel                   84 of 176 tracks      84 of 176 tracks
clock latency                   1.05 to 1.15 ns       1.10 to 1.19 ns
clock skew of the tree          98 ps                 92 ps
WNS, TNS after routing          +0.690 ns, 0          +0.201 ns, 0
hold after routing              +0.105 ns             +0.134 ns
router violations               9                     0
antenna violations              172 nets              0
supply drop VDD / VSS           0.36% / 0.72%         0.35% / 0.45%
==============================  ====================  ====================

The drop is at the typical corner with 0.1 toggles per cycle on every net,
the banks' own current left out, and the TopMetal2 pin straps as sources
(``flow/fdb_top/ir_report.tcl``). The placed top holds 4,510 to 4,540
antenna diodes at bank pins and gates driven by banks and 272 at the
stations' bus inputs, and eight chains of 1,017 or 1,018 scan flops. The
floorplan check passes on the 580 um corridor and fails on the 505 um one
(the corridors, and one station register centered past the corridor's edge),
and fails on ``tests/cases/fdb_top_bank_unmirrored.tcl`` as it should.

Not yet checked: the real top netlist and the bank's timing views (the
stand-in port and the budget model set every slack above), shift-mode hold,
the clock tree against the banks' insertion delay, which the budget model
does not give, flat timing across the levels, and the supply drop with the
workload's activity and the real feed points.
