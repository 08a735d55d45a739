Project checks beside sign-off
==============================

Run with ``make checks`` (scan shift, unknowns after reset, flat timing,
targets) on the layouts of commit 1d54444, which the later commits leave
unchanged: the final netlists and extracted parasitics of both levels
(10_finish) for the scan shift, flat timing and targets, and the RTL and
synthesized netlists for the unknowns after reset. Each check was also run
on its bad input with ``make check-cases``, which must fail on each of them
(a bank reset taken from the scanned register, a reply valid without reset,
2 ns of clock uncertainty, a third register in one bus bit and a workload
that reports 8 cycles).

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
slack on the same layouts, from each level's sign-off slack check
(``--only slack`` in a folder of its own) on the layouts of commit 1d54444.

::

  mode   corner  check      flat   fdb_bank   fdb_top  worst endpoint
  func   slow    setup    +0.060     +0.237    +0.806  u_bank0/u_queue1.g_slot[2].g_queue[2].g_entry[0].g_other.depend_q$_DFFE_PN0P_/D
  func   slow    hold     +0.290     +0.380    +0.336  tx_data[2]
  shift  slow    setup   +23.165     +8.585   +23.171  u_bank2/u_pipe.capture_q[0]$_DFF_PN0_/RESET_B
  shift  slow    hold     +0.290     +0.380    +0.336  tx_data[2]
  func   fast    hold     +0.058     +0.126    +0.098  u_station_north0.data_out[33]$_DFF_P_/D
  shift  fast    hold     +0.058     +0.126    +0.098  u_station_north0.data_out[33]$_DFF_P_/D

  FLAT TIMING PASS: no negative slack across both levels

Flat setup at the slow corner is 0.177 ns below the bank's own figure and
0.746 ns below the top's, at the same queue register of all four banks
(within a picosecond of each other), so on a path inside the bank whose
clock comes through the top's tree; its start point was not reported. Flat hold is 0.040 ns below the top's own at the fast corner, on the
frame-buffer stations' legs. Every path meets.

Targets
-------

The bank's budgets are set by pin group (``constraints/fdb_bank.sdc``).
Every target passes but one budget: ``u_bank0``'s request payload arrives
up to 0.063 ns after its 5.4 ns budget at the slow corner, while flat timing
meets the path. The budget rows are summarised after the table by the worst
bank of each group and side, and the lines are cut at 130 characters.

::

  target                                                                measured  limit                          result
  access_latency_max                                                           6  <= 7 cycles                    pass
  ports_at_line_rate                                                           8  == 8                           pass
  fbs_in to fbs_out: two registers a bit, buffers only           136 of 136 bits  every bit                      pass  463 buffers,
  fbn_in to fbn_out: two registers a bit, buffers only           136 of 136 bits  every bit                      pass  408 buffers,
  bank utilization at the floorplan                                        52.0%  52 +- 1%                       pass  cells 319,670
  north channel (u_bank0 to u_bank1)                                    39.84 um  0 < w <= 40 um                 pass
  south channel (u_bank2 to u_bank3)                                    39.84 um  0 < w <= 40 um                 pass
  u_station_south0 D pins under the west corridor, in the band        136 of 136  x 138-664, y 966-1574 um       pass
  u_station_south1 Q pins under the west corridor, in the band        136 of 136  x 138-664, y 966-1574 um       pass
  u_station_north0 D pins under the east corridor, in the band        136 of 136  x 2506-3033, y 966-1574 um     pass
  u_station_north1 Q pins under the east corridor, in the band        136 of 136  x 2506-3033, y 966-1574 um     pass
  slow: fdb_top port registers (936)                                    0.112 ns  <= 0.5 ns of the level mean    pass  insertion 2.1
  slow: u_bank0 port registers (3928)                                   0.134 ns  <= 0.5 ns of the level mean    pass  insertion 1.9
  slow: u_bank1 port registers (3928)                                   0.134 ns  <= 0.5 ns of the level mean    pass  insertion 1.9
  slow: u_bank2 port registers (3928)                                   0.134 ns  <= 0.5 ns of the level mean    pass  insertion 1.9
  slow: u_bank3 port registers (3928)                                   0.134 ns  <= 0.5 ns of the level mean    pass  insertion 1.9
  slow: across levels, crossbar registers of both sides (18978)         0.209 ns  <= 0.5 ns of the mean of both  pass  level means f
  fast: fdb_top port registers (936)                                    0.032 ns  <= 0.5 ns of the level mean    pass  insertion 0.8
  fast: u_bank0 port registers (3928)                                   0.043 ns  <= 0.5 ns of the level mean    pass  insertion 0.8
  fast: u_bank1 port registers (3928)                                   0.043 ns  <= 0.5 ns of the level mean    pass  insertion 0.8
  fast: u_bank2 port registers (3928)                                   0.043 ns  <= 0.5 ns of the level mean    pass  insertion 0.8
  fast: u_bank3 port registers (3928)                                   0.043 ns  <= 0.5 ns of the level mean    pass  insertion 0.8
  fast: across levels, crossbar registers of both sides (18978)         0.067 ns  <= 0.5 ns of the mean of both  pass  level means f
  u_bank0 req payload setup budget                                     -0.063 ns  top within the bank SDC        FAIL  req_data[471]
  TARGETS FAIL: 87 rows, 1 missed

Worst margin of each budget over the four banks:

::

  group            side   margin     bank
  req control      hold   +0.243 ns  u_bank3
  req control      setup  +0.217 ns  u_bank0
  req payload      hold   +0.171 ns  u_bank3
  req payload      setup  -0.063 ns  u_bank0
  req_credit       hold   +0.070 ns  u_bank1
  req_credit       setup  +1.321 ns  u_bank1
  rsp data         hold   +0.159 ns  u_bank0
  rsp data         setup  +0.528 ns  u_bank2
  rsp routing      hold   +0.386 ns  u_bank2
  rsp routing      setup  +0.681 ns  u_bank0
  rst_n, scan_en   hold   +0.227 ns  u_bank1
  rst_n, scan_en   setup  +0.588 ns  u_bank3
  scan_in          hold   +0.168 ns  u_bank2
  scan_in          setup  +1.972 ns  u_bank1
  scan_out         hold   +0.129 ns  u_bank2
  scan_out         setup  +2.986 ns  u_bank1
