Project checks beside sign-off
==============================

Run with ``make checks`` (scan shift, unknowns after reset, flat timing,
targets; flat timing again with the levels' sign-off reports) on the layouts of commit deed094: the final netlists and extracted
parasitics of both levels (10_finish) for the scan shift, flat timing and
targets, and the RTL and synthesized netlists for the unknowns after reset.
Each check was also run on its bad input with ``make check-cases``, and each
failed there as it must (a bank reset taken from the scanned register, a
reply valid without reset, 2 ns of clock uncertainty, a third register in
one bus bit and a workload that reports 8 cycles).

Scan shift through every chain
------------------------------

::

  chain                  input               flops  inv   seen  result
  scan_bank0_out[0]      scan_bank_in[0]       981    0    981  pass
  scan_bank0_out[1]      scan_bank_in[1]       981    0    981  pass
  scan_bank0_out[2]      scan_bank_in[2]       981   46    981  pass
  scan_bank0_out[3]      scan_bank_in[3]       982   18    982  pass
  scan_bank1_out[0]      scan_bank_in[0]       981    0    981  pass
  scan_bank1_out[1]      scan_bank_in[1]       981    0    981  pass
  scan_bank1_out[2]      scan_bank_in[2]       981   46    981  pass
  scan_bank1_out[3]      scan_bank_in[3]       982   18    982  pass
  scan_bank2_out[0]      scan_bank_in[0]       981    0    981  pass
  scan_bank2_out[1]      scan_bank_in[1]       981    0    981  pass
  scan_bank2_out[2]      scan_bank_in[2]       981   46    981  pass
  scan_bank2_out[3]      scan_bank_in[3]       982   18    982  pass
  scan_bank3_out[0]      scan_bank_in[0]       981    0    981  pass
  scan_bank3_out[1]      scan_bank_in[1]       981    0    981  pass
  scan_bank3_out[2]      scan_bank_in[2]       981   46    981  pass
  scan_bank3_out[3]      scan_bank_in[3]       982   18    982  pass
  scan_top_out[0]        scan_top_in[0]       1328    2   1328  pass
  scan_top_out[1]        scan_top_in[1]       1328    6   1328  pass
  scan_top_out[2]        scan_top_in[2]       1329   20   1329  pass
  scan_top_out[3]        scan_top_in[3]       1328    6   1328  pass
  scan_top_out[4]        scan_top_in[4]       1328   12   1328  pass
  scan_top_out[5]        scan_top_in[5]       1329   10   1329  pass
  scan_top_out[6]        scan_top_in[6]       1328   22   1328  pass
  scan_top_out[7]        scan_top_in[7]       1329    6   1329  pass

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
slack on the same layouts: the bank's whole run with ``--record`` and the
top's slack check (``--only``, own folder), both on commit deed094.

::

  mode   corner  check      flat   fdb_bank   fdb_top  worst endpoint
  func   slow    setup    +0.317     +0.493    +0.784  u_bank1/u_pipe.lane_source_q[3]$_DFF_PN0_/D
  func   slow    hold     +0.065     +0.277    +0.309  u_station_south0.data_out[55]$_DFF_P_/D
  shift  slow    setup   +22.327     +8.683   +22.164  u_bank2/u_pipe.capture_q[1]$_DFF_PN0_/RESET_B
  shift  slow    hold     +0.065     +0.277    +0.309  u_station_south0.data_out[55]$_DFF_P_/D
  func   fast    hold     +0.064     +0.124    +0.092  u_station_north0.data_out[112]$_DFF_P_/D
  shift  fast    hold     +0.064     +0.124    +0.092  u_station_north0.data_out[112]$_DFF_P_/D
  FLAT TIMING PASS: no negative slack across both levels

Flat setup at the slow corner is 0.176 ns below the bank's own figure and
0.467 ns below the top's, on a path inside ``u_bank1`` whose clock comes
through the top's tree. Flat hold is 0.028 ns below the top's at the fast
corner, and 0.244 ns below it at the slow corner, on the frame-buffer
stations' legs; every path still meets.

Targets
-------

No bank instance meets its port budgets: the top delivers the requests,
and in shift the reset and scan enable, later than ``constraints/fdb_bank.sdc``
allows for, and needs the responses earlier. Flat timing meets
every path, so the split of the cycle between the levels is what is wrong;
re-budgeting the bank and rebuilding both levels is open. The 33 budget rows
that pass are left out below, and the lines are cut at 130 characters.

::

  target                                                                measured  limit                          result
  access_latency_max                                                           6  <= 7 cycles                    pass
  ports_at_line_rate                                                           8  == 8                           pass
  fbs_in to fbs_out: two registers a bit, buffers only           136 of 136 bits  every bit                      pass  323 buffers,
  fbn_in to fbn_out: two registers a bit, buffers only           136 of 136 bits  every bit                      pass  414 buffers,
  bank utilization at the floorplan                                        52.1%  52 +- 1%                       pass  cells 321,036
  north channel (u_bank0 to u_bank1)                                    39.84 um  0 < w <= 40 um                 pass
  south channel (u_bank2 to u_bank3)                                    39.84 um  0 < w <= 40 um                 pass
  u_station_south0 D pins under the west corridor, in the band        136 of 136  x 138-664, y 966-1574 um       pass
  u_station_south1 Q pins under the west corridor, in the band        136 of 136  x 138-664, y 966-1574 um       pass
  u_station_north0 D pins under the east corridor, in the band        136 of 136  x 2506-3033, y 966-1574 um     pass
  u_station_north1 Q pins under the east corridor, in the band        136 of 136  x 2506-3033, y 966-1574 um     pass
  slow: fdb_top port registers (936)                                    0.099 ns  <= 0.5 ns of the level mean    pass  insertion 2.1
  slow: u_bank0 port registers (3928)                                   0.139 ns  <= 0.5 ns of the level mean    pass  insertion 1.8
  slow: u_bank1 port registers (3928)                                   0.139 ns  <= 0.5 ns of the level mean    pass  insertion 1.8
  slow: u_bank2 port registers (3928)                                   0.139 ns  <= 0.5 ns of the level mean    pass  insertion 1.9
  slow: u_bank3 port registers (3928)                                   0.139 ns  <= 0.5 ns of the level mean    pass  insertion 1.8
  slow: across levels, crossbar registers of both sides (18978)         0.240 ns  <= 0.5 ns of the mean of both  pass  level means f
  fast: fdb_top port registers (936)                                    0.045 ns  <= 0.5 ns of the level mean    pass  insertion 0.8
  fast: u_bank0 port registers (3928)                                   0.061 ns  <= 0.5 ns of the level mean    pass  insertion 0.7
  fast: u_bank1 port registers (3928)                                   0.061 ns  <= 0.5 ns of the level mean    pass  insertion 0.7
  fast: u_bank2 port registers (3928)                                   0.061 ns  <= 0.5 ns of the level mean    pass  insertion 0.7
  fast: u_bank3 port registers (3928)                                   0.061 ns  <= 0.5 ns of the level mean    pass  insertion 0.7
  fast: across levels, crossbar registers of both sides (18978)         0.094 ns  <= 0.5 ns of the mean of both  pass  level means f
  u_bank0 req_* setup budget                                           -1.645 ns  top within the bank SDC        FAIL  req_data[450]
  u_bank0 rsp_* hold budget                                            -0.101 ns  top within the bank SDC        FAIL  rsp_data[14]
  u_bank0 rsp_* setup budget                                           -0.945 ns  top within the bank SDC        FAIL  rsp_requester
  u_bank0 rst_n, scan_en setup budget                                  -2.264 ns  top within the bank SDC        FAIL  rst_n shift s
  u_bank1 req_* setup budget                                           -2.075 ns  top within the bank SDC        FAIL  req_data[428]
  u_bank1 rsp_* hold budget                                            -0.050 ns  top within the bank SDC        FAIL  rsp_error fun
  u_bank1 rsp_* setup budget                                           -0.837 ns  top within the bank SDC        FAIL  rsp_requester
  u_bank1 rst_n, scan_en setup budget                                  -2.248 ns  top within the bank SDC        FAIL  rst_n shift s
  u_bank2 req_* setup budget                                           -1.564 ns  top within the bank SDC        FAIL  req_data[450]
  u_bank2 rsp_* hold budget                                            -0.051 ns  top within the bank SDC        FAIL  rsp_data[12]
  u_bank2 rsp_* setup budget                                           -1.233 ns  top within the bank SDC        FAIL  rsp_requester
  u_bank2 rst_n, scan_en setup budget                                  -2.322 ns  top within the bank SDC        FAIL  rst_n shift s
  u_bank3 req_* setup budget                                           -2.015 ns  top within the bank SDC        FAIL  req_data[428]
  u_bank3 rsp_* setup budget                                           -1.102 ns  top within the bank SDC        FAIL  rsp_requester
  u_bank3 rst_n, scan_en setup budget                                  -2.233 ns  top within the bank SDC        FAIL  rst_n shift s
  TARGETS FAIL: 71 rows, 15 missed
