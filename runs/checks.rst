Project checks beside sign-off
==============================

Run with ``make checks`` (scan shift, unknowns after reset, flat timing,
targets) on the bank's layout of commit 1d54444 and the top's of commit
c9d831b, which the later commits leave unchanged: the final netlists and
extracted parasitics of both levels (10_finish) for the scan shift, flat
timing and targets, and the RTL and synthesized netlists for the unknowns
after reset. Each check was also run on its bad input with ``make
check-cases``, on the layouts of commit 1d54444, which must fail on each of
them (a bank reset taken from the scanned register, a reply valid without
reset, 2 ns of clock uncertainty, a third register in one bus bit and a
workload that reports 8 cycles).

Scan shift through every chain
------------------------------

::

  chain                  input               flops  inv   seen  result
  scan_bank0_out[0]      scan_bank_in[0]       981    0    981  pass
  scan_bank0_out[1]      scan_bank_in[1]       981    2    981  pass
  scan_bank0_out[2]      scan_bank_in[2]       981   32    981  pass
  scan_bank0_out[3]      scan_bank_in[3]       982   28    982  pass
  scan_bank1_out[0]      scan_bank_in[0]       981    0    981  pass
  scan_bank1_out[1]      scan_bank_in[1]       981    2    981  pass
  scan_bank1_out[2]      scan_bank_in[2]       981   32    981  pass
  scan_bank1_out[3]      scan_bank_in[3]       982   28    982  pass
  scan_bank2_out[0]      scan_bank_in[0]       981    0    981  pass
  scan_bank2_out[1]      scan_bank_in[1]       981    2    981  pass
  scan_bank2_out[2]      scan_bank_in[2]       981   32    981  pass
  scan_bank2_out[3]      scan_bank_in[3]       982   28    982  pass
  scan_bank3_out[0]      scan_bank_in[0]       981    0    981  pass
  scan_bank3_out[1]      scan_bank_in[1]       981    2    981  pass
  scan_bank3_out[2]      scan_bank_in[2]       981   32    981  pass
  scan_bank3_out[3]      scan_bank_in[3]       982   28    982  pass
  scan_top_out[0]        scan_top_in[0]       1328    6   1328  pass
  scan_top_out[1]        scan_top_in[1]       1328    2   1328  pass
  scan_top_out[2]        scan_top_in[2]       1329    8   1329  pass
  scan_top_out[3]        scan_top_in[3]       1328    6   1328  pass
  scan_top_out[4]        scan_top_in[4]       1328    8   1328  pass
  scan_top_out[5]        scan_top_in[5]       1329    8   1329  pass
  scan_top_out[6]        scan_top_in[6]       1328    6   1328  pass
  scan_top_out[7]        scan_top_in[7]       1329    2   1329  pass

  fdb_top   10627 registers, 10627 on the chains
  u_bank0    3925 registers, 3925 on the chains
  u_bank1    3925 registers, 3925 on the chains
  u_bank2    3925 registers, 3925 on the chains
  u_bank3    3925 registers, 3925 on the chains
  SCAN SHIFT PASS: 24 chains over 1369 cycles of 40 ns

Unknown control outputs after reset
-----------------------------------

::

  RTL
  RESET X PASS: no unknown control output in 88 cycles from cycle 4; the reset notice and 8 frames seen
  netlists build/fdb_top/1_synth.v and build/fdb_bank/1_synth.v
  RESET X PASS: no unknown control output in 88 cycles from cycle 4; the reset notice and 8 frames seen

Flat timing across both levels
------------------------------

Four sessions, one a mode and corner, read the top's final netlist and each
bank instance's netlist with its parasitics, scaled to the corner as sign-off
scales them. The columns for each level give that level's own sign-off
slack on the same layouts: the bank's from its whole sign-off at commit
4166cd8, the top's from sign-off's slack check (``--only slack`` in a folder
of its own) on the top's layout of commit c9d831b. They were filled in from
those reports, since the top's whole run wrote no report (``runs/signoff_top.rst``).

::

  mode   corner  check      flat   fdb_bank   fdb_top  worst endpoint
  func   slow    setup    +0.060     +0.237    +0.781  u_bank0/u_queue1.g_slot[2].g_queue[2].g_entry[0].g_other.depend_q$_DFFE_PN0P_/D
  func   slow    hold     +0.297     +0.380    +0.339  tx_data[2]
  shift  slow    setup   +23.095     +8.585   +23.093  u_bank2/u_pipe.capture_q[0]$_DFF_PN0_/RESET_B
  shift  slow    hold     +0.297     +0.380    +0.339  tx_data[2]
  func   fast    hold     +0.056     +0.126    +0.099  u_station_north0.data_out[33]$_DFF_P_/D
  shift  fast    hold     +0.056     +0.126    +0.099  u_station_north0.data_out[33]$_DFF_P_/D

  FLAT TIMING PASS: no negative slack across both levels

Flat setup at the slow corner is 0.177 ns below the bank's own figure and
0.721 ns below the top's, at the same queue register of all four banks
(within a picosecond of each other), so on a path inside the bank whose
clock comes through the top's tree; its start point was not reported. Flat
hold is 0.043 ns below the top's own at the fast corner, on the
frame-buffer stations' legs. Every path meets.

Reset assertion through the clears
----------------------------------

The internal reset reaches the registers through their asynchronous clears,
which the ordinary setup check does not time. On the layouts that ``make
layout`` rebuilt at commit edd8273, the slow function session timed these
paths with the timer's clear and preset arcs enabled (``set
sta_preset_clear_arcs_enabled 1``). They started at the synchronizer's
second register (``u_reset_sync.sync_second_q``) and passed the top's reset
tree, the clear of ``bank_reset_q`` and the bank's reset tree (or the top's
tree alone for a port) to the clear of a register whose output reaches an
SRAM input or a transmit output register, and they had to arrive within the
next cycle. ``make THREADS=4 flat-timing`` gave these rows:

::

  group             cells  pins    slack  clears  worst endpoint
  sram u_bank0          3   846   -6.330       2  u_bank0/u_table.u_macro/A_ADDR[7]
  sram u_bank1          3   846   -6.575       2  u_bank1/u_table.u_macro/A_ADDR[7]
  sram u_bank2          3   846   -6.856       2  u_bank2/u_table.u_macro/A_ADDR[7]
  sram u_bank3          3   846   -6.939       2  u_bank3/u_table.u_macro/A_ADDR[7]
  transmit u_port0     20    20   +0.019       1  u_port0.u_output.tx_data[7]$_DFF_PN0_/D
  transmit u_port1     20    20   +0.447       1  u_port1.u_output.tx_data[6]$_DFF_PN0_/D
  transmit u_port2     20    20   -0.117       1  u_port2.u_output.tx_data[7]$_DFF_PN0_/D
  transmit u_port3     20    20   -0.774       1  u_port3.u_output.egress_mask[0]$_DFF_PN0_/D
  transmit u_port4     20    20   -0.354       1  u_port4.u_output.egress_mask[6]$_DFF_PN0_/D
  transmit u_port5     20    20   -0.524       1  u_port5.u_output.tx_data[7]$_DFF_PN0_/D
  transmit u_port6     20    20   -1.134       1  u_port6.u_output.egress_mask[5]$_DFF_PN0_/D
  transmit u_port7     20    20   +0.022       1  u_port7.u_output.egress_mask[5]$_DFF_PN0_/D

  FLAT TIMING FAIL: reset assertion -6.330 ns at sram u_bank0; [...] reset assertion -1.134 ns at transmit u_port6

Every bank missed by 6.3 to 6.9 ns and five ports by up to 1.134 ns. The
worst path of each group left through a register of the bank's request
queues or of the port, not through the write-back registers of the bank
pipeline. Its stages, for the table SRAM of ``u_bank3`` and for ``u_port6``:

==================================================  ================  ================
Stage                                               u_bank3 (ns)      u_port6 (ns)
==================================================  ================  ================
clock to the synchronizer and its output            2.798             2.798
top reset tree, a multiplexer and buffers in line   3.287 (11 cells)  4.100 (16 cells)
``bank_reset_q[3]`` clear to output                 0.568
test multiplexer, bank input buffer and bank tree   2.893
clear to output of the last register                0.318             0.408
logic to the endpoint                               7.262             3.396
arrival                                             17.125            10.702
required                                            10.186            9.568
==================================================  ================  ================

The last register was a queue entry
(``u_queue4.g_slot[1].g_queue[5].g_entry[1].g_other.depend_q``) in
``u_bank3`` and a stage of ``u_delay_late`` in ``u_port6``. The paths
through the clears of ``write_back_q``, ``reply_row_q``, ``lane_source_q``
and ``reply_data_q`` alone, timed by hand on the same views, were worst at
-4.670 ns at ``A_MEN`` of the table SRAM of ``u_bank3``. The queue path to
``A_ADDR[7]`` would have arrived about 0.8 ns late with no delay in either
reset tree (an estimate from the stages above), because its logic after the
clear takes most of a cycle.

The RTL was changed on this result. ``bank_reset_q`` has no reset and
takes ``reset_n`` at every edge, so each bank's ``rst_n`` changes only at
clock edges, one cycle after the top's. The bank gates every SRAM enable
with it (``A_MEN``, ``A_WEN`` and ``A_REN = enable & ~write``), and the
transmit output registers choose the closing byte with the port's own
``rst_n`` as data. Paths through the clears to the SRAM address and data
pins remain, but they can't start an access while the enables are low, so
their slack is no longer the criterion.

Held enables and closing byte
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slow function session now checks the following, with the clear arcs off,
after every figure above is written. It removes its case analysis
afterwards.

==============================  ================================================================
Check                           Fails on
==============================  ================================================================
setup of each bank's reset      an enable (``A_MEN``, ``A_WEN`` or ``A_REN`` of the three SRAMs,
                                9 pins) without a path from ``bank_reset_q[N]``, or a negative
                                slack
setup of the ports' reset       a D pin of the port's 20 transmit output registers without a
                                path from ``sync_second_q``, or a negative slack
``u_bankN/rst_n`` at 0          an enable whose value is not 0, or one that is constant without
                                the case analysis
``sync_second_q`` output at 0   a D pin that is not constant under some assignment of the port's
                                own registers in its fan-in, every other startpoint unknown
==============================  ================================================================

The setup paths carry the derates, scaled parasitics and uncertainty of the
ordinary setup check. The port's reset reaches the transmit output
registers through the test multiplexer, with ``test_mode`` at 0 as the
function constraints set it. The judge also fails on a group of the wrong
size, a missing group or section, a port whose D pins have no path with the
reset at 0, and a path search that reached its limit.

Constant propagation alone leaves one to three registers of
``u_delay_late``, the bits that carry ``splice_valid``, ``splice_last`` and
``splice_error``, on paths to ``tx_valid``, ``tx_last``, ``tx_error`` and
``egress_valid`` of seven ports. They pass reconvergent gates whose output
they can't change. At ``tx_valid`` of ``u_port0``, for example, an
``o21ai`` computes ``!((!splice_valid | !closing) & !closing)``, which is
``closing``. These startpoints are counted in the column "outside" of the
startpoints found with the reset at 0 ("sources") and do not fail the
check. Instead, every assignment of the port's own registers in the fan-in
("own", ``tx_valid`` and ``tx_last`` on this layout) is set in turn with
every other startpoint unknown, and every D pin must then be constant. An
output that stays constant while an input is unknown can't take another
settled value when that input is cleared, so the closing byte that is
loaded depends only on the reset's ordinary path. A hazard pulse through
such a reconvergent gate late in the cycle is not timed (below).

``make THREADS=4 flat-timing`` took 57 s and 76 s in two runs, with the
views already written, on the layouts rebuilt from the RTL of commit b0e695f
(both levels at 10_finish). The setup and hold rows all pass (flat setup
+0.017 ns, hold +0.092 ns at the slow corner and +0.029 ns at the fast one).
The reset rows:

::

  bank     macros enables held 0 timed    slack  worst endpoint
  u_bank0       3       9      9     9   +2.194  u_bank0/u_image1.u_macro/A_MEN
  u_bank1       3       9      9     9   +2.197  u_bank1/u_image1.u_macro/A_MEN
  u_bank2       3       9      9     9   +1.744  u_bank2/u_image1.u_macro/A_MEN
  u_bank3       3       9      9     9   +1.616  u_bank3/u_image1.u_macro/A_MEN
  port     registers D pins paths sources outside own constant timed    slack  worst endpoint
  u_port0         20     20    70       5       3   2      4/4    20   +2.238  u_port0.u_output.egress_mask[6]$_DFF_PN0_/D
  u_port1         20     20    44       2       0   2      4/4    20   +1.724  u_port1.u_output.egress_mask[7]$_DFF_PN0_/D
  u_port2         20     20    70       5       3   2      4/4    20   +1.992  u_port2.u_output.egress_mask[4]$_DFF_PN0_/D
  u_port3         20     20    56       4       2   2      4/4    20   +1.419  u_port3.u_output.egress_mask[6]$_DFF_PN0_/D
  u_port4         20     20    70       5       3   2      4/4    20   +2.101  u_port4.u_output.tx_data[4]$_DFF_PN0_/D
  u_port5         20     20    70       5       3   2      4/4    20   +1.664  u_port5.u_output.tx_data[7]$_DFF_PN0_/D
  u_port6         20     20    70       5       3   2      4/4    20   +1.023  u_port6.u_output.egress_mask[5]$_DFF_PN0_/D
  u_port7         20     20    50       3       1   2      4/4    20   +1.602  u_port7.u_output.egress_mask[4]$_DFF_PN0_/D

  FLAT TIMING PASS: no negative slack across both levels

The worst bank path, to ``A_MEN`` of ``u_image1`` in ``u_bank3``, arrives
at 7.636 ns, after 2.449 ns of clock and 0.806 ns from the register's clock
to its output. It passes a gate of the test multiplexer, the bank's input
buffer, seven buffers of the bank's reset tree, the gating ``and2`` and two
buffers to the pin. The paths of every group are written to
``build/checks/flat/slow_func.tsv.reset.rpt``.

``make THREADS=4 flat-timing-reset-case`` (83 to 97 s) plants four faults
with ``tests/cases/flat_timing_reset_gating.tcl``: the write enable of the
table SRAM of ``u_bank1`` taken straight from its write-back register, 9 ns
more on the wire out of ``bank_reset_q[3]``, bit 0 of ``tx_data`` of
``u_port2`` taken from the mask register that the port's reset clears, and 9
ns more in the cell that drives ``tx_valid`` of ``u_port6``. Among its
failures (the added delays also make the ordinary setup row negative) the
judge must report these six, and it did:

::

  u_bank1: 1 of 9 enables not held at 0 by rst_n (u_bank1/u_table.u_macro/A_WEN X)
  u_bank1: no ordinary path from bank_reset_q[1]$_DFF_P_ to 1 of 9 pins
  u_bank3: reset setup -7.828 ns at u_bank3/u_image1.u_macro/A_MEN
  u_port2: D pins not constant under 4 of 4 assignments of its own registers with the reset at 0 (...)
  u_port2: no ordinary path from u_reset_sync.sync_second_q$_DFF_P_ to 1 of 20 pins
  u_port6: reset setup -5.897 ns at u_port6.u_output.tx_valid$_DFF_PN0_/D

The other groups kept their figures. ``make THREADS=4 flat-timing-case``
(108 s) still failed setup and hold as it must, and lowered every reset
slack by 1.760 ns, the added uncertainty. The same sessions, run by hand on
the views of the layouts of commit edd8273, whose RTL had no gating, failed
32 times (74 s): no enable held at 0 and no ordinary path from
``bank_reset_q`` in any bank, and in every port 41 startpoints outside, no
D pin constant under any of the four assignments and no ordinary path from
``sync_second_q``.

Not checked:

- Hold through the clears. At the edge at which a write in flight is taken,
  a clear must not change ``A_ADDR`` or ``A_DIN`` within the SRAM's hold
  time, and at the edge at which the port's reset asserts it must not reach
  a transmit D pin within the register's hold time. These paths pass the
  reset tree and a clear, but their shortest was not measured.
- The address and data pins while the enables are low. The kit's SRAM model
  applies the setup and hold checks of ``A_ADDR`` only when ``(A_WEN |
  A_REN) & A_MEN``, those of ``A_DIN`` and ``A_BM`` only when ``A_WEN &
  A_MEN``, and those of ``A_WEN`` and ``A_REN`` only when ``A_MEN``. That
  the macro ignores these pins then rests on the model alone.
- The settling of the paths through the clears before a released bank can
  enable an SRAM again. With a reset of one cycle that edge comes 16 ns
  after ``bank_reset_q`` falls. On the previous layout the longest such
  path took about 10.5 ns from that register's output through the bank's
  tree, a clear and the logic (an estimate from the stages above, not timed
  on this layout).
- A hazard pulse at a transmit D pin from a clear that reaches one of the
  reconvergent gates above after the port's reset has settled them.
- The shift mode, in which every reset comes from the pin, and the late
  reset from ``late_second_q`` through the transmit registers' own clears
  to the ports.

Targets
-------

The bank's budgets are set by pin group (``constraints/fdb_bank.sdc``), and
the top's route stage holds the request pins to them
(``runs/fdb_bank_budgets.rst``). Every target passes. The budget rows are
summarised after the table by the worst bank of each group and side, and
the lines are cut at 130 characters.

::

  target                                                                measured  limit                          result
  access_latency_max                                                           6  <= 7 cycles                    pass
  ports_at_line_rate                                                           8  == 8                           pass
  fbs_in to fbs_out: two registers a bit, buffers only           136 of 136 bits  every bit                      pass  463 buffers
  fbn_in to fbn_out: two registers a bit, buffers only           136 of 136 bits  every bit                      pass  408 buffers
  bank utilization at the floorplan                                        52.0%  52 +- 1%                       pass  cells 319,6
  north channel (u_bank0 to u_bank1)                                    39.84 um  0 < w <= 40 um                 pass
  south channel (u_bank2 to u_bank3)                                    39.84 um  0 < w <= 40 um                 pass
  u_station_south0 D pins under the west corridor, in the band        136 of 136  x 138-664, y 966-1574 um       pass
  u_station_south1 Q pins under the west corridor, in the band        136 of 136  x 138-664, y 966-1574 um       pass
  u_station_north0 D pins under the east corridor, in the band        136 of 136  x 2506-3033, y 966-1574 um     pass
  u_station_north1 Q pins under the east corridor, in the band        136 of 136  x 2506-3033, y 966-1574 um     pass
  slow: fdb_top port registers (936)                                    0.116 ns  <= 0.5 ns of the level mean    pass  insertion 2
  slow: u_bank0 port registers (3928)                                   0.134 ns  <= 0.5 ns of the level mean    pass  insertion 1
  slow: u_bank1 port registers (3928)                                   0.134 ns  <= 0.5 ns of the level mean    pass  insertion 1
  slow: u_bank2 port registers (3928)                                   0.134 ns  <= 0.5 ns of the level mean    pass  insertion 1
  slow: u_bank3 port registers (3928)                                   0.134 ns  <= 0.5 ns of the level mean    pass  insertion 1
  slow: across levels, crossbar registers of both sides (18978)         0.210 ns  <= 0.5 ns of the mean of both  pass  level means
  fast: fdb_top port registers (936)                                    0.033 ns  <= 0.5 ns of the level mean    pass  insertion 0
  fast: u_bank0 port registers (3928)                                   0.043 ns  <= 0.5 ns of the level mean    pass  insertion 0
  fast: u_bank1 port registers (3928)                                   0.043 ns  <= 0.5 ns of the level mean    pass  insertion 0
  fast: u_bank2 port registers (3928)                                   0.043 ns  <= 0.5 ns of the level mean    pass  insertion 0
  fast: u_bank3 port registers (3928)                                   0.043 ns  <= 0.5 ns of the level mean    pass  insertion 0
  fast: across levels, crossbar registers of both sides (18978)         0.068 ns  <= 0.5 ns of the mean of both  pass  level means
  TARGETS PASS: 87 rows, 0 missed

Worst margin of each budget over the four banks:

::

  group            side   margin     bank
  req control      hold   +0.242 ns  u_bank3
  req control      setup  +0.614 ns  u_bank1
  req payload      hold   +0.179 ns  u_bank3
  req payload      setup  +0.537 ns  u_bank0
  req_credit       hold   +0.064 ns  u_bank1
  req_credit       setup  +1.421 ns  u_bank1
  rsp data         hold   +0.158 ns  u_bank0
  rsp data         setup  +0.586 ns  u_bank2
  rsp routing      hold   +0.390 ns  u_bank2
  rsp routing      setup  +0.774 ns  u_bank2
  rst_n, scan_en   hold   +0.231 ns  u_bank1
  rst_n, scan_en   setup  +0.606 ns  u_bank3
  scan_in          hold   +0.174 ns  u_bank2
  scan_in          setup  +2.065 ns  u_bank1
  scan_out         hold   +0.117 ns  u_bank2
  scan_out         setup  +2.999 ns  u_bank1

Antennas in the order the metals are made
-----------------------------------------

``make antenna-check`` at commit 76de604, on the top's merged GDS of the
layout of commit c9d831b (rebuilt unchanged at 8d263f3), both levels and all
four bank copies flat: 47 minutes on two threads, 4.4 GB. The deck is the
kit's antenna deck, changed at run time so that a diode protects a net only
from the layer on which it joins it and every gate is held to the
unprotected ratios (``scripts/antenna_strict.py``). It looks for the
antennas that neither the router nor sign-off's antenna check can see: the
gates behind the bank's input pins, since the bank's abstract has no
antenna values, and nets whose diode only a higher metal reaches.

::

  build/fdb_top/10_finish.gds, top cell fdb_top, 2 threads
  ANTENNA PASS: no marker in 31 rules

``make antenna-check-case`` runs the same deck on three small layouts, a
gate of 0.1 um2 on a Metal2 wire of 40 um2: with no diode it must fail, with
a diode joined on Metal1 pass, and with a diode that only a Metal3 jumper
reaches fail, which the kit's own deck passes. It did all three, and the
kit's deck passed the third.

Metal width, space and notch of the routed top
----------------------------------------------

The top's whole sign-off at commit 60ec7da, on the layout of commit c9d831b
(rebuilt unchanged at 8d263f3), runs the router's checker on the DEF in two
halves of the die, with gcells of 5.285 um. Its reports marked 62 places in
the west half and 33 in the east, on nets of the band's ports and stations:
92 metal spacing and 3 minimum width markers, on Metal1 to Metal4. The
first of them, from its report::

  violation type: Metal Spacing
          srcs: net:u_port3.u_issue.ticket_age\[23\]
          bbox = (151.5800, 1196.2600) - (152.2600, 1196.3050) on Layer Metal2

The route stage's own check had found none. The net's Metal2 there is two
wires 45 nm apart, joined by a via's enclosure and a patch of the router
that together fill the gap between them. The same checker on the same DEF,
run apart on a box of 30 x 30 um around that place, marks nothing when the
layout is read in the global router's gcells of 7.2 um and marks this place
in gcells of 5.285 um; the layout tool's own checker, in gcells of 5.285 um,
marks nothing there.

``make route-metal-check`` at commit dbc3a82 (``scripts/route_metal_check.py``,
8 minutes) reads the top's DEF with the LEF of the cells, the SRAM and the
bank, merges each layer's wires, via metal and pins in tiles of 100 um
with a border of 5 um, and checks the merged metal against the kit's
minimum width and "space or notch" values, measured as the kit's DRC deck
measures them. With ``ROUTE_METAL_MARKERS`` naming the checker's two reports
it also looks at each marked place:

::

  Metal1: 265941 merged polygons in tiles, 0 markers
  Metal2: 264418 merged polygons in tiles, 0 markers
  Metal3: 188955 merged polygons in tiles, 0 markers
  Metal4: 90746 merged polygons in tiles, 0 markers
  Metal5: 57017 merged polygons in tiles, 0 markers
  TopMetal1: 10813 merged polygons in tiles, 0 markers
  TopMetal2: 3232 merged polygons in tiles, 0 markers
  95 places marked by the router's checker in 2 reports: 95 are metal all through with no fault of this check within 0.1 um, 0 are not
  METAL PASS: no width, space or notch marker; checked Metal1 width 0.16 space 0.18, Metal2 width 0.2 space 0.21, [...]

``make route-metal-check-case`` takes the via of that first place out of a
copy of the DEF (``tests/cases/route_metal_hole.txt``), which leaves a hole
of 0.135 x 0.045 um in the net's Metal2. The check then failed with that
net. Run by hand on the same copy, in a window of 100 x 100 um around it,
with the checker's two reports given (``--markers``), it judged the marked
place there not to be metal all through and failed; the other 94 stayed
sound.

What this check leaves out: the wider spacings that the kit asks of wide
metal, metal inside the cells that their LEF does not show, and vias and
cut layers. Those are the DRC deck's, which sign-off's drc check runs on the
GDS. The 95 markers are listed in ``signoff/pending`` as a tool row, with this
check standing in for the routing check's rules item.
